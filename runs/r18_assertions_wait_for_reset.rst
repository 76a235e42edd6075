r18: RTL assertions wait for reset; gate-level runs of the top pass
==================================================================

In r17 every gate-level run of the top failed from the random starts. At the
top, signoff simulates the slices as their RTL inside the top's netlist, and
the slices' assertions judged state that their two-stage reset pipeline had
not yet cleared::

   fail synth/test=workload: fails from seed1, seed2, seed3: %Error: nce_packer.sv:105: Assertion failed
     in nce_top_tb.dut.u_u_slice2.u_packer: nce_packer: block starts with fill 162

The packer, the packet buffer and the slice now check only after their reset
has been held for four cycles (``checks_on``, a flag that only a reset can
set, with a zero initial value). With that, one seed out of three still
failed in a register-file wrapper, which has no reset of its own::

   fail synth/test=workload: fails from seed3: %Error: nce_regfile_128x64.sv:48: Assertion failed
     in nce_top_tb.dut.u_u_slice1.u_staging.u_file_low: nce_regfile_128x64: row 64 read and written in one cycle

The wrappers now check from the eighth falling clock edge on. The flags and
counters feed nothing but assertions, so synthesis drops them. A synthesis of
the slice with them ran clean, and the netlists were not rebuilt for this
change. Then ``signoff run signoff/nce_top.toml --only design,gatesim,bench``
reported::

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 25 s
   FAIL  gatesim      24 of 25 items passed, 86 s
           fail pending/*: nothing fails under the pending row nce_top:gatesim: remove the row

All 24 runs passed, and the gatesim row was taken off ``signoff/pending``.
Because the slice's RTL changed, its full sign-off run was repeated on the
same database:

::

   PASS  gatesim      24 of 24 items passed, 540 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 616 s
   SIGNOFF PASS nce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of r15, and the same two control-logic mutants
survive.

**r19** is the top's full sign-off run again, on the landed RTL and the
r16 database, with the pending list in place::

   PASS  gatesim      24 of 24 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 1348 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN nce_top (not signed off): 26 passed; open: slack, clocks, electrical

The open checks and their figures are those of r17, since the database is the
same.
