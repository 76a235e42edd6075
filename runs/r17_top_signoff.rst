r16 and r17: top routed to GDS, its first sign-off run and the flat checks
========================================================================

**r16** is ``make top-final`` (eight threads) from synthesis, with the
dealer's crossbar selects held low between groups, the 60 um spine and the
r13 slice views. The tree balanced 67 groups to 450.5 ps, 2,077 hold buffers
went in after the tree and 50 after global route, and global route had no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              715856        188921           26.39%             0 /  0 /  0
   M5              532820        123407           23.16%             0 /  0 /  0
   Total          3153219        621345           19.71%             0 /  0 /  0

Detailed routing ended clean after ten passes (10,458, 3,399, 3,227, 481, 69,
26, 25, 19, 19, 0 violations) in 69 minutes. The final report gave -28.8 ps of
setup slack in the flow SDC. The GDS merge then stopped, because the config
did not name the slice's GDS, and ``do-gds`` merged it once
``ADDITIONAL_GDS`` was set.

.. image:: img/nce_top_routed.png
   :width: 350

**r17** is ``signoff run signoff/nce_top.toml -j 6 --record`` on that
database, with the project's own checks beside it:

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 120 pins over; worst u_input_buffer/gen_pair[3].u_file_high/u_gate_read/g_x1.u_cell/SE 2.624 ns (at most 0.32)
   FAIL  slack        42 of 48 items passed
           fail setup/func/SS: -0.023487 ns (at least 0), s_axis_tvalid to u_ingress/u_gate_beat/g_x1.u_cell/ENA; 14 of 10456 endpoints miss
           fail hold/func/FF: -0.016476 ns (at least 0), u_dealer/gen_slice[3].data_q[5]$_DFF_P_/QN to u_rate_loop/gen_result[3].result_q[12]$_DFF_P_/SI; 10 of 10449 endpoints miss
           fail removal/shift/SS: -0.098814 ns (at least 0), core_rst_n to u_core_reset_sync/first_stage$_DFF_PN0_/RESETN; 2 of 14 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 97.006 ps (at most 60), u_rate_loop/gen_result[2].result_q[48]$_DFF_P_/CLK; 41 of 4526 pins over
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: nce_packer.sv:105: Assertion failed in nce_top_tb.dut.u_u_slice2.u_packer: nce_packer: block starts with fill 162
   PASS  routing, lvs, ir, power, bench, coverage, equiv, rtl, crossings, sdc, constrained, exceptions, corners, parasitics, macros

::

   PASS  mutants      2 of 2 items passed, 1274 s
   PASS  drc          3 of 3 items passed, 1292 s
           note: the deck ran on 140 of the die's 696 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL nce_top (not signed off): 25 passed; failed: gatesim, slack, clocks, electrical

The verdict is FAIL rather than OPEN because ``signoff/pending`` was written
while this run was going. Other figures of the run: 16,954 logic cells of
the top's own (118,022 over both levels), 85.5 mW in the workload run with
81.7 mW of it in the slices and register files, a static drop of 1.875%
(VSS), 356,759 um of wire, no router or deck marker, 99.1% of lines and 95.9%
of branches covered, and 28 of 30 mutants caught (16 of 20 in control
logic). The new survivors are the dealer's wake term stuck at 1 and a clock
gate's reset term in the settings path, both power-only.

What each failure is, as far as the reports show:

- **electrical.** ``test_mode`` reaches every clock gate's test enable, and
  the flow's repair leaves a net alone while the SDC holds it by case
  analysis, so that net has no buffer at all. A buffer tree put in with
  ``insert_buffer`` before the clock tree is the fix.
- **setup at the clock-gating check.** A leaf gate sits at the head of its
  group, about 100 ps ahead of its flops, and ``u_gate_beat``'s enable comes
  straight from ``s_axis_tvalid`` with its 410 ps input budget. The gate needs
  the balancing buffers ahead of it rather than behind, or a registered
  enable.
- **hold at the fast corner.** Ten scan inputs of the rate loop, fed by the
  dealer's crossbar registers, miss by up to 16.5 ps. Hold repair used a
  10 ps margin at the slow and fast corners of the flow; the fast corner
  with extracted parasitics is worse than the flow's estimate.
- **removal in shift.** In shift the synchronizer is bypassed and the tester
  drives ``core_rst_n`` against the mean clock arrival at the top's
  registers, while the synchronizer's first stage sits on a leaf that
  arrives earlier.
- **clock slew at typical.** 41 clock pins below one rate-loop gate see
  97 ps. Global route dropped the non-default rule on some clock nets to
  relieve congestion (GRT-0273), which points at those nets.
- **gate-level runs.** The slices are simulated as their RTL at the top, and
  the packer's assertion judges the slice's state before its reset pipeline
  has acted. Every run stopped there, so the top netlist's own behaviour from
  random starts is not shown. The assertions need a qualifier that only the
  slice's reset can set.

Each of these is a row in ``signoff/pending``. None was waived, and no ECO
was run on this database.

The project's own checks on the routed databases:

=====================================  =============================================  ======
check                                  figure                                         result
=====================================  =============================================  ======
flat insertion, core_clk, SS           444 to 523 ps (limit 600)                      pass
flat skew, core_clk, SS                79 ps (limit 100)                              pass
flat skew, ring_clk, SS                43 ps, insertion 168 to 211 ps                 pass
flat setup, func SS / FF               -23 ps / +186 ps                               fail
flat hold, func SS / FF                +14 ps / -16 ps                                fail
flat shift, SS / FF                    setup +602 / +770 ps, hold -99 / -76 ps        fail
slice sinks from the top               u_slice0 452 to 488 ps, u_slice1 477 to 513 ps -
power ratio, top's own cells           idle 11.0%, quarter load 39.6%                 pass
power ratio, slices                    idle 1.7%, quarter load 32.9%                  pass
power ratio, all                       idle 3.5%, quarter load 34.2%                  pass
register-file enables                  24,512 enabled port cycles at quarter load,    pass
                                       each with an access; 0 at idle
scan shift, final netlists             8 slice chains (longest 507), 40 top chains    pass
                                       (longest 600)
SLVT share, final databases            0 of 66,121 slice and 80,565 top cells         pass
                                       (fill and taps counted)
flops behind leaf gates                slice 99.5%, top 98.2%                         pass
=====================================  =============================================  ======

Standard-cell power in the power-ratio script (SS, our own netlist runs and
extraction) was 1.94 mW idle, 19.09 mW at quarter load and 55.83 mW at full
load, with 4.12, 31.52 and 95.95 mW of register files on top. The top's own
quarter-load ratio sits 0.4 points under its limit.

The flat timing, power-ratio and enable scripts were each seen to fail on a
bad input while they were written: a missing or mismatched SPEF, a slice
netlist given as the top, a limit relaxed past 600 ps, a dump read at the
wrong scope (activity on 0.17% of the pins), and a quarter-load dump with one
write gate's enable forced high (283 enabled cycles with no access).

The top's own views (``make top-abstract``: LEF, and slow, typical and fast
Liberty, one corner a session) were written from the r16 database. Unlike
the slice's, they keep the SDC's driving cell on ``core_clk``, which stands
for the chip's clock driver.

The static drop with the bumps as sources is 1.40% on VDD and 1.88% on VSS,
against 1.9%. The map (VDD left, VSS right, red at 6.7 mV and above):

.. image:: img/r17_nce_top_ir.png
   :width: 500
