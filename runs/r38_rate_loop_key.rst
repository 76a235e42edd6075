r38: the rate loop's order key, both levels built from one commit
=================================================================

**r38** mends release 1.3's rate loop, which dropped the result of a
non-zero block whenever the result of a zero block after it had reached the
loop first, and builds both levels again with ``make signoff`` of one
commit, 39ef2e1, on a clean clone with an empty build folder. Both levels
give SIGNOFF PASS and every project script passes but one: ten port cells
stand 10.1 to 11.25 um from their pins, over the 10 um limit
(``make port-cells``). The route ECO now puts such cells back beside their
pins (commit 94cabf4), tried on this run's routed top without routing; run
r39 builds 94cabf4 the same way. Release 1.3 stays the release.

The fault
---------

Release 1.3 let every result in order become the order reference, zero
blocks included, and took only the non-zero ones. Under output
backpressure the slices back up and then finish in bursts in their crossbar
order, so a zero block's result can reach the loop a cycle or more before
that of the non-zero block before it. The zero block then became the
reference, and the earlier non-zero result, though later than the last
result taken, was not later than the reference and was dropped. With zero
blocks at every other place, the loop stopped following the data.

The bench's new run ``zero_stalls`` shows it (``tests/rtl_runs/run.sh
zero_stalls``, on release 1.3's RTL with this commit's bench): 400 FP32
blocks back to back, the even ones zero and the odd ones uniform noise at
1e-3, 1e3 from block 80 and 1e6 from block 240, ``loop_shift`` 0,
``m_axis_tready`` high in every other cycle until the last beat is in::

   ERROR cycle 3063: block 118: gain 148 breaks the rate loop (oldest usable result 109, candidates 109:139 111:138 113:138 115:139 117:139)
   ...
   gains of the blocks 240 to 399: 148 148 148, largest after the step's first header 148
   BENCH FAIL: 431 errors

From block 109 on every block carried gain 148, through both steps of the
amplitude; in the last step, whose peak caps the gain at 32, that
saturates nearly every sample.

The mend
--------

A result's order key is its block number, less 16 for a zero block
(modulo 2^16). A result whose key is later than the order reference makes
its key the reference and is taken if it is not a zero block; the first
result after reset is in order. A zero block thus moves the reference only
to 16 blocks behind itself. A block holds its buffer slot until its slice
has read it and the buffer has eight slots, so no result arrives 16 blocks
ahead of an earlier block's result, and a zero result never makes a later
non-zero result look old; a non-zero result that is not later than the
last one taken is still dropped, and a run of zero blocks of any length
leaves the reference at most 16 blocks behind the next result. Of the
results of one cycle, the loop takes the latest non-zero block's, or the
latest block's when all are zero blocks, which within 16 blocks is the
latest key.

The key is formed in the pick stage of ``rtl/nce_rate_loop.sv``, where
release 1.3's routed top had 262.8 ps of setup slack at SS
(``step_block[3]``, STA on run r37's final top with its ``6_final.spef``);
the choice stage, at 62.1 ps there (``result_q[11]`` to ``chosen_q[3]``),
only selects on the zero flags ahead of its block compare. The pipeline
keeps its depth, so header latency and throughput do not change. The
reference model (``model/nce/rate_loop.py``), the specification's Rate loop
paragraph and the interface document's row for rate-loop results state the
same rule (commit 3eeec4b).

Tests (commit 3eeec4b):

* ``zero_stalls`` on the mended RTL::

     gains of the blocks 240 to 399: 34 -21 -127, largest after the step's first header 21
     BENCH PASS

  Every header's gain is checked against the rate-loop rule (it must come
  from a non-zero result no older than the latest one whose header left
  four cycles before the block's first beat), and every block that starts
  after the header of a block of the last step has left must have a gain
  of at most that block's peak cap, 32. The run's packets are not checked
  against a table: its gains span about 430 values over 400 blocks, which
  the case files' table cannot hold.
* ``zero_run`` (32767 zero blocks) passes on the mended RTL, with the
  gains after the run that the reference model gives.
* Model unit test ``test_zero_result_before_earlier_block``: zero results
  ahead of the non-zero block before them, which must be taken; fails on
  release 1.3's model (``assertTrue`` on block 3), passes on the new one.

The first run of ``zero_stalls`` on the mended RTL failed on zero blocks
(``block 110: gain 158 breaks the rate loop (oldest usable result 105 ...)``):
the bench held each block to the oldest result that the block before it
had used, but zero block 110's slice read it before zero block 108's slice
read 108, while that slice waited for a staging half, so 110 bound an
older state. A slice reads its own blocks in order; blocks of different
slices can be read in either order. The bench now holds a block only to
the result and settings that its own slice's previous block used. Sign-off's
twelve bench runs pass with that check (16 of 16 items, header latency 84,
16.0 samples per cycle), and its mutants (29 of 30 and 19 of 20, the same
survivors as release 1.3) and coverage (lines 99.1%, branches 96.2%) are
unchanged, from ``signoff run --only lock,design,bench,coverage,mutants``
on 3eeec4b's RTL.

The bench's stream source now holds 8,192 beats, for the run's 6,400.
``tests/rtl_runs/run.sh`` (formerly ``tests/zero_run/run.sh``) runs both
runs that sign-off's bench, at twelve runs, does not hold; CI runs it
(``rtl_runs``, 36 s, in CI on 3eeec4b: 14 passed, 0 failed).

The build
---------

``make signoff`` of 39ef2e1 in ``/var/cache/scheelite/r38`` (a clean clone,
``build/`` an empty folder), started at 08:41:02 and ended at 11:54:06
(3 h 13 min)::

   PASS  stamps (0 stage results removed)
   PASS  slice_gds (1926 s)
   PASS  slice_views (52 s)
   PASS  top_grt (1156 s)
   PASS  top_gds (5636 s)
   PASS  top_views (53 s)
   PASS  slice_signoff
   PASS  top_signoff (1049 s)
   PASS  scan_shift, four_state, vt_share, gated_flops, slice_floorplan
   PASS  flat_timing (187 s)
   PASS  power_ratio, regfile_enables, slice_drop_map, top_drop_map
   FAIL  port_cells (1 s)
   PASS  cell_count (2 s)
   PASS  handoff (683 s)
   PASS  port_transitions (17 s)
   22 passed, 1 failed

The slice, built again from synthesis, gives release 1.0's figures
(``SIGNOFF PASS nce_slice: 28 passed``, setup +19.29 ps at SS, hold
+5.32 ps, 27,726 cells after synthesis, 4,158.9 um2). The top::

   setup/func/SS  0.007512 ns (at least 0), s_axis_tvalid to u_ingress/gen_beat[0].u_gate_beat/g_x1.u_cell/ENA
   hold/func/FF   0.013337 ns (at least 0), u_config/status_snapshot[46]$_DFF_P_/QN to u_egress/packets_out[2]$_SDFFE_PP0P_/SI
   port_skew/func/SS/core_clk 0.025382 ns (at most 0.04545), u_core_reset_sync/second_stage$_DFF_PN0_/CLK at 0.4915, mean 0.4661; 0 of 829 port registers over
   port_skew/func/FF/core_clk 0.027125 ns (at most 0.04545), u_core_reset_sync/second_stage$_DFF_PN0_/CLK at 0.3232, mean 0.296
   slew/func/TT   53.031 ps (at most 60), u_egress/gen_pair[1].hdr_q[17]$_DFF_P_/CLK
   SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with 191.24 mW at full load, IR drop 1.505% (VDD) and 1.274% (VSS), 19,021
cells after synthesis and 28,721 after route, 3,793.7 um2 and 374,790 um of
wire. Flat timing: ``core_clk`` 475 to 540 ps at SS, skew 66 ps;
``ring_clk`` skew 68 ps; setup +8 ps at SS, hold +5 ps at FF. Power ratios
of the top 11.3% and 39.7%. Output transitions 80.2 ps in the slow view
(``scan_out[36]``) and 101.2 ps by STA at the port (``m_axis_tdata[149]``,
whose port buffer stands 9.16 um from its pin). The hand-off's verdicts
are PASS at both levels; its notes say release 1.4, as 39ef2e1's Makefile
labels them, though this build is not released. The top's layout picture is
``runs/img/r38_nce_top_routed.png``.

The top's clock balance came out as in run r36 (``Clock balance round 0:
target 463.8 ps, 75 groups, 72 buffers, 1 groups late``, 3,260 hold
buffers after the tree against 3,132). Global route had no overflow, setup
+3.3 ps and hold +22.3 ps by the flow's estimate, the worst setup path again
``s_axis_tvalid`` into the ingress beat 0 gate's enable. The route ECO's
skew step took one balancing buffer out ahead of
``u_rate_loop/gen_result[2].u_gate_result`` (4.9 ps late) and changed
nothing else.

The worst setup path is 27 ps tighter than in release 1.3 (STA with the
flow's extraction, both corners loaded; run r37's final top against this
one)::

                                          r37          r38
   gate's clock pin, arrival at SS        339.7 ps     320.6 ps
   clock slew at the pin                  15.7 ps      91.0 ps
   gate's setup time                      57.2 ps      65.0 ps
   enable's arrival                       1130.1 ps    1130.5 ps
   slack                                  +34.4 ps     +7.1 ps

In r37 a balancing buffer drove the gate's clock pin; here the balancing
step gave the beat 0 gate none, and the pin hangs on a trunk buffer with
eight other loads, whose 91 ps edge raises the gate's setup time.

Other figures worse than release 1.3's, with their causes as traced (STA
with the flow's extraction on run r37's and this run's final tops, unless
said otherwise):

* Port skew of ``core_clk`` at FF, 27.1 ps against 22.5 ps (at SS 25.4 ps
  against 37.7 ps, better): the late end at every corner is the core reset
  synchronizer's second stage, a port register through the reset gating of
  ``m_axis_tvalid``. It hangs on a leaf of the register trunk's tree whose
  buffer sits 68.9 ps (cell and wire) below its level-one buffer, and
  arrives at 527.9 ps at SS and 335.9 ps at FF against 499.6 ps and
  312.8 ps in r37.
* Port skew of ``ring_clk`` at SS, 53.7 ps against 52.1 ps (limit 400 ps):
  the early end ``u_ring/pending`` now sits beside its leaf buffer (0.6 ps
  of wire against 5.8 ps) and arrives 4.2 ps earlier, while the mean moved
  0.9 ps.
* Clock slew at TT, 53.0 ps against 49.7 ps (limit 60 ps), at
  ``u_egress/gen_pair[1].hdr_q[17]``: the tree hung it on a leaf of 11 sinks
  and 20.3 fF (9.8 fF in r37), 17.4 ps of wire from the leaf buffer; 57.8 ps
  at SS against 17.4 ps.
* Worst signal slew at SS, 293.2 ps against 291.7 ps (limit 320 ps), at
  ``u_dealer/_3765_/B1``: one BUFx5 from placement's buffering drives a
  64-load select net of the dealer (50 to 54 fF).
* Power, 191.24 mW against 191.22 mW: by sign-off's instance power the
  top's own cells draw 0.03 mW more, ``u_ingress`` 0.19 mW more (3,482
  cells after route against 3,219) and ``u_input_buffer`` 0.09 mW and the
  clock cells 0.08 mW less.
* IR drop at VSS, 1.274% against 1.264%, at the same register file
  (``u_input_buffer/gen_pair[2].u_file_high``); the register files draw
  0.025 mW more and ``u_ingress`` beside them in the spine 0.19 mW more.
  Not traced further.
* Output transition by STA, 101.2 ps against 96.2 ps, at
  ``m_axis_tdata[149]``, whose port buffer stands 9.16 um from its pin;
  the new port-cell step moves it (over 8 um).
* Cells after synthesis, 19,021 against 19,011: ``u_rate_loop`` 3,535
  against 3,525, the order key's subtraction and the choice's select on the
  zero flags.

Port cells
----------

``make port-cells`` failed on ten cells::

   FAIL  m_axis_tdata[65]: output1317 (BUFx2_ASAP7_75t_R) 10.3 um from its pin, limit 10 um
   FAIL  s_axis_tdata[130]: hold6524 (BUFx2_ASAP7_75t_R) 10.6 um from its pin, limit 10 um
   ...
   FAIL  s_axis_tdata[428]: input907 (BUFx2_ASAP7_75t_R) 11.2 um from its pin, limit 10 um
   PORT CELLS FAIL: 868 ports, 10 cells over 10 um, farthest input907 of s_axis_tdata[428] at 11.25 um

Seven are hold buffers that the repair after the tree put first on
``s_axis_tdata`` inputs; the other three are port buffers that
legalization shifted once they were released. No step after placement
held port cells to their pins; release 1.3's farthest was 8.59 um.

``flow/scripts/port_cells_eco.tcl`` (commit 94cabf4) runs in the route ECO
after its own insertions: every port's first or last cell further than
``NCE_ECO_PORT_CELL_UM`` (8 um) from its pin, measured as
``checks/port_cells.py`` measures, goes onto the pin's point inside the
core and is left unlocked, so that the ECO's detailed placement, which
moves only new cells, legalizes it beside the pin; the ECO's detailed
route then routes its nets with all others. Tried on this run's
``6_final.odb`` in an openroad session without routing (fillers removed,
every other cell locked, as in the ECO)::

   far10 10
   far8 53
   Total cells: 53, Diamond Move Success: 53 (100.00%)
   after: moved 53, left 0
   worst after 7.992 s_axis_tdata[164]

and ``check_placement`` reported nothing. Run r39
(``runs/r39_release_1_4.rst``) is ``make signoff`` of 94cabf4 from an
empty build folder, with the step in its route ECO.

Not run or not checked here: ``make release-1.0`` to ``make release-1.3``.
