r35: release 1.2, setup repair with a margin
============================================

**r35** is the second attempt at the setup miss of r34 (``s_axis_tvalid``
into the ingress beat clock gates, -12.6 ps at SS). Setup repair of the top
now aims 30 ps above zero, a margin read from the gap between the flow's
global-route estimate and sign-off in r34. One ``make signoff`` of 57d7315
on a clean clone with an empty build folder, started at that commit, met
timing at the top (setup +6.0 ps at SS, hold +13.6 ps at FF) and passed
every project script. Its top verdict was SIGNOFF FAIL only because
``signoff/pending`` still held the row of r34's miss, under which nothing
failed any more. Commit 9610586 removes that row and the flat-timing row
and changes nothing else; sign-off of the top on this run's build at that
commit gives SIGNOFF PASS (below). Release 1.2 is 9610586.

Cause and change
----------------

r34's sign-off read the failing endpoints 15 to 23 ps worse than the
flow's own estimate after repair at global route. The estimate is
``report_checks -format end`` on r34's ``5_1_grt.odb`` (the flow's
``open_5_1_grt``, global-route parasitics), sign-off's the ``slack`` rows
of ``timing/func/SS/sta.tsv``, both at SS::

   endpoint                                              estimate  sign-off
   u_ingress/gen_beat[7].u_gate_beat/g_x1.u_cell/ENA        +2.1     -12.6
   u_ingress/gen_beat[6].u_gate_beat/g_x1.u_cell/ENA        +3.2     -12.2
   u_ingress/gen_beat[5].u_gate_beat/g_x1.u_cell/ENA       +18.6      -4.3
   u_ingress/gen_beat[0].u_gate_beat/g_x1.u_cell/ENA       +17.0      -1.1
   u_ingress/fill_rows[0]$_SDFFE_PP0P_/D                    +2.9      -0.8
   u_ingress/write_en$_DFF_P_/D                            +52.4     +25.0

Repair had stopped at +2.1 ps because it aims at zero. Of the endpoints
within 30 ps of zero at sign-off, the ingress ones read up to 27 ps worse
there than estimated (``write_en`` above), and the rate loop's better;
within 60 ps, some of the ingress's ``write_data`` inputs read up to 61 ps
worse, from estimates over 100 ps. ``SETUP_SLACK_MARGIN = 30`` in
``flow/nce_top/config.mk`` makes repair aim 30 ps above zero after the
clock tree and at global route (and in the floorplan step's sizing, which
changed nothing that its metrics show: the run's resized placement has
r34's instance count, area and slack). A trial on r34's
``5_1_grt.odb``, ``repair_timing -setup_margin 30 -hold_margin 15
-repair_tns 100`` with the flow's settings::

   worst slack max 2.09
   [INFO RSZ-0094] Found 23 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 6 buffers.
   [INFO RSZ-0051] Resized 13 instances: 4 up, 0 up match, 0 down, 9 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack max 29.37

Release run
-----------

``make signoff`` of 57d7315 in ``/var/cache/scheelite/r35`` (a fresh
clone, ``build/`` an empty folder), started at 08:58 and ended at
12:55 (3 h 57 min; the last 15 minutes beside the next run's slice
build)::

   PASS  stamps (0 stage results removed)
   PASS  slice_gds (2169 s)
   PASS  slice_views (55 s)
   PASS  top_grt (1352 s)
   PASS  top_gds (7332 s)
   PASS  top_views (78 s)
   PASS  slice_picture, top_picture
   PASS  slice_signoff (0 s)
   FAIL  top_signoff (1248 s)
   PASS  scan_shift (123 s)
   PASS  four_state, vt_share, gated_flops, slice_floorplan
   PASS  flat_timing (194 s)
   PASS  power_ratio (819 s)
   PASS  regfile_enables, slice_drop_map, top_drop_map
   PASS  port_cells (1 s)
   PASS  cell_count (2 s)
   PASS  handoff (747 s)
   PASS  port_transitions (15 s)
   22 passed, 1 failed

The slice gives ``SIGNOFF PASS nce_slice: 28 passed``, with release 1.0's
figures. Placement matches r34's in its metrics (``3_4_place_resized``: setup +22.15 ps,
hold -26.96 ps estimated, 28,008 instances in both). Repair after the
clock tree found 33 endpoints under the margin and stopped at +17.2 ps
(5 buffers, 37 cells resized, 22 of them to LVT); repair at global route
found 19 and reached it::

   repair_timing -setup_margin 30 -hold_margin 15 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 19 endpoints with setup violations.
       final |  0 |  13 |  0 |  0 |  2 | +0.0% |  30.762 | ... | u_rate_loop/cap_clamped\[4\]$_SDFF_PP0_/D
   [INFO RSZ-0051] Resized 13 instances: 2 up, 0 up match, 0 down, 11 VT
   [INFO RSZ-0032] Inserted 356 hold buffers.

Global route had no overflow (``Total 0 / 0 / 0``). Detailed route
converged in 58 min (17038, 4448, 3868, 544, 85, 11, 10, 9, 9, 0
violations), and the route ECO's second detailed route too (17388 to 0).
The route ECO read the routed top::

   Hold ECO before:   worst slack max -32.10,  worst slack min 14.29
   Slew ECO: 40 pins within 20 ps of the limit, 11 nets to buffer, 11 left
   Setup swap before: worst slack max -6.53
   Setup swap, round 0: 2 endpoints under 3 ps, 9 cells to LVT
   Setup swap after, 9 cells swapped: worst slack max 7.60

and the final report swapped no output's driver (``Slew swap: 6 pins
within 10 ps of 320 ps, 0 drivers swapped``; the six are slice
``scan_in`` pins, left to the slice's view as in r34).

The top's sign-off in the run::

   FAIL  slack        42 of 43 items passed, 90 s
         fail pending/*: nothing fails under the pending row nce_top:slack: remove the row
   SIGNOFF FAIL nce_top (not signed off): 28 passed; failed: slack

with every timing item passing::

   setup/func/SS   0.006 ns (at least 0), s_axis_tlast to u_ingress/framing_fault$_DFF_P_/D
   hold/func/FF    0.013618 ns (at least 0), u_egress/gen_pair[1].head_q[107]$_DFF_P_/QN to u_egress/skid_q[107]$_DFF_P_/D

The worst setup endpoints at SS (``timing/func/SS/sta.tsv``)::

   +6.0 ps  u_ingress/framing_fault$_DFF_P_/D                    from s_axis_tlast
   +6.5 ps  u_ingress/gen_beat[0].u_gate_beat/g_x1.u_cell/ENA   from s_axis_tvalid
   +11.5 ps u_ingress/gen_beat[1].u_gate_beat/g_x1.u_cell/ENA   from s_axis_tvalid
   +14.1 ps u_ingress/write_data[440]$_SDFF_PP0_/D              from s_axis_tdata[440]
   +15.2 ps u_ingress/ready_q$_DFF_P_/D                         from s_axis_tvalid
   +15.8 ps u_ingress/gen_beat[5].u_gate_beat/g_x1.u_cell/ENA   from s_axis_tvalid
   +17.1 ps u_ingress/write_data[389]$_SDFF_PP0_/D              from s_axis_tdata[389]
   +19.8 ps u_rate_loop/chosen_q[3]$_SDFF_PP0_/D                from u_rate_loop/gen_result[3].result_q[11]

The release commit was cut with both of r34's rows in ``signoff/pending``,
which the tool requires to be removed once nothing fails under them. The
row should have left with the fix it was waiting for.

Sign-off of the release commit
------------------------------

In the same clone, after the run, ``git pull --ff-only`` took 9610586
(``signoff/pending`` emptied, no other file changed), and ``signoff run
signoff/nce_top.toml -j 8 --record`` read the run's build again (ended
13:14)::

   PASS  electrical   13 of 13 items passed, 64 s
   PASS  slack        42 of 42 items passed, 64 s
   PASS  clocks       16 of 16 items passed, 214 s
   PASS  ir           2 of 2 items passed, 397 s
   PASS  drc          3 of 3 items passed, 1157 s
   SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures as in the run (``runs/signoff.csv`` came out
unchanged). ``make handoff`` and ``make port-transitions`` then ran again
there, so that the views' notes carry the passing verdict::

   nce_top: verdict PASS, 9 inputs as signed off
   PASS  301 output pins read, 0 over 320 ps, worst scan_out[39] at 79.8 ps
   PORT SLEW PASS: 301 outputs read, worst m_axis_tdata[54] at 89.8 ps

The slice's sign-off in the run had no pending row and stands. So release
1.2's sign-off rests on one clean build of 57d7315 and a sign-off of its
results at 9610586, not on one ``make signoff`` of 9610586 from an empty
build folder.

The new worst setup paths
-------------------------

With the beat gates met, the routed top's worst setup paths before the
route ECO were two other inputs of the same stream, read by the ECO's
first session on extracted parasitics (the same database through the
flow's ``open_5_3_fillcell`` with ``6_eco_before.spef``, slow corner)::

   u_ingress/write_data[398]$_SDFF_PP0_/D   -32.10 ps
   u_ingress/write_data[417]$_SDFF_PP0_/D   -19.33 ps

   0.4100  0.8971 ^ input external delay
   0.0027  0.8997 ^ s_axis_tdata[398] (in)
   0.0644  0.9641 ^ input873/Y (BUFx2_ASAP7_75t_R)           13.5 fF
   0.1392  1.1033 ^ u_ingress/place4307/Y (BUFx2_ASAP7_75t_R) 35.8 fF, slew 297 ps
   0.1648  1.2681 ^ u_ingress/_2468_/Y (AND2x2_ASAP7_75t_R)
          1.2360   data required time

The same path read +6.1 ps on the final global-route database (32.6 fF,
265 ps at ``place4307/Y``), while repair had read every endpoint at
+30.8 ps or more when it stopped. After it the step legalized and routed
the changed nets again, and the hold step at the pin put in 3,554 buffers
and legalized once more (``total displacement 12963.7 u``, ``max
displacement 10.5 u``, ``delta HPWL 3 %``), with no setup repair after
either. The 24.7 ps lost on this path between repair and the final
global-route database came from those steps; how much from each was not
measured. Extraction then took 38 ps more (the wire's delay into the AND2
and its slew, and the clock arrivals). The route ECO's slew step buffered the
net halfway (its pin read 370 ps; the final netlist drives ``_2468_/B``
from ``slew_eco_net_12792``), and its setup swaps brought the worst to
+7.6 ps on the flow's extraction; sign-off reads +6.0 ps on
``s_axis_tlast`` into ``u_ingress/framing_fault``. The setup margin of
release 1.2 is therefore thin. The trace points to two weak buffers on a
long input wire and to steps that move cells after the last setup repair.
Not changed in this run.

Figures against release 1.1
---------------------------

Release 1.1 is the ECO's top of r33, release 1.2 the top of this run; r34
is the first attempt. Sign-off figures are from each run's
``report.json``, the others from the project's scripts in the same run.

=====================================  ========================  ========================  ==========================
figure                                 release 1.1 (r33)         r34                       release 1.2 (r35)
=====================================  ========================  ========================  ==========================
top sign-off                           SIGNOFF PASS, 31 checks   SIGNOFF FAIL, slack       SIGNOFF PASS at 9610586
setup at SS, sign-off                  +2.51 ps                  -12.58 ps                 +6.00 ps
hold at FF, sign-off                   +0.65 ps                  +13.76 ps                 +13.62 ps
flat setup at SS, func                 +3 ps                     -13 ps                    +6 ps
flat hold at FF                        +0.7 ps                   +5 ps                     +5 ps
flat core_clk insertion at SS          445 to 541 ps             454 to 538 ps             458 to 545 ps
flat core_clk skew                     96 ps                     84 ps                     86 ps
flat ring_clk skew                     34 ps                     89 ps                     87 ps
port skew, core_clk at SS              34.5 ps                   24.4 ps                   21.2 ps
port skew, ring_clk at SS              23.0 ps                   59.0 ps                   58.4 ps (limit 400 ps)
worst signal slew at SS, sign-off      302.3 ps                  298.7 ps                  296.4 ps (``u_dealer/_3385_/Y``)
worst clock slew at TT, sign-off       53.0 ps                   51.0 ps                   47.6 ps
worst output transition, STA at port   391.9 ps                  93.1 ps                   89.8 ps (``m_axis_tdata[54]``)
worst output transition, Liberty view  79.7 ps                   79.9 ps                   79.8 ps (``scan_out[39]``)
farthest port cell from its pin        164.8 um                  8.38 um                   6.22 um
worst slice input pin slew, final rpt  382.8 ps                  457.4 ps                  419.7 ps (``u_slice3/scan_in[2]``)
power at full load                     190.98 mW                 191.04 mW                 191.03 mW
power ratios, top (idle, quarter)      10.9%, 39.4%              10.8%, 39.4%              10.8%, 39.5%
IR drop VDD, VSS                       1.504%, 1.259%            1.505%, 1.263%            1.505%, 1.263%
SLVT share                             0%                        0%                        0%
gated flops, top                       98.2%                     98.2%                     98.2% (4,469 of 4,550)
flops on no scan chain                 24, and 14 synchronizer   14 synchronizer flops     14 synchronizer flops
longest chain                          600                       602                       602
standard cells, synthesis              19,123                    19,123                    19,123
standard cells, routed top             28,724                    29,123                    28,933
wire length                            378,940 um                371,779 um                371,901 um
mutants, all and control               29 of 30, 19 of 20        29 of 30, 19 of 20        29 of 30, 19 of 20
=====================================  ========================  ========================  ==========================

Worse than release 1.1, with causes (those of r34 stand):

* Flat ring_clk skew and ring port skew: the ring's tree below
  ``ring_clk_root`` (r34). Within 100 ps and 400 ps.
* Slice input pin slew: the ``scan_in`` nets to the far slices, driven
  from the south-edge pins (r34); sign-off's slew check on the top's own
  pins passes and flat timing has no miss on them.
* Routed cells (+209 against release 1.1, 190 fewer than r34) and power
  (+0.05 mW): hold buffers, as in r34; repair at global route put in 356
  hold buffers where r34's put in 26, after its setup moves. Not traced
  further.

Better than r34 beyond the fix: the farthest port cell (6.22 um, the hold
buffer ``hold5487`` at ``s_axis_tdata[135]``, against 8.38 um).

Cells of the top by unit (``make cell-count``, this run)::

   unit                           1_synth.odb           6_final.odb
   top                                     44                  7126
   u_config                               553                   478
   u_core_reset_sync                        6                    11
   u_dealer                              4007                  3823
   u_egress                              6801                  6219
   u_ingress                             1995                  3547
   u_input_buffer                        1065                  3321
   u_rate_loop                           3631                  3470
   u_ring                                1015                   928
   u_ring_reset_sync                        6                    10
   total                                19123                 28933

Scan, port cells and port transitions in this run::

   Scan: nce_top, 40 chains, 4536 of 4536 own scan flops chained, longest 602, 0 other flops, 14 synchronizer flops
   SCAN SHIFT PASS: nce_top
   PORT CELLS PASS: 868 ports, 0 cells over 10 um, farthest hold5487 of s_axis_tdata[135] at 6.22 um
   PASS  301 output pins read, 0 over 320 ps, worst scan_out[39] at 79.8 ps
   PORT SLEW PASS: 301 outputs read, worst m_axis_tdata[54] at 89.8 ps

Not run or not checked here: a clean ``make signoff`` of 9610586 itself (one
was started at 12:40 on a fresh clone and stopped at 12:55 in the slice's
build, because it could not end before this work had to land); ``make release-1.0`` and ``make release-1.1``; a setup repair
after the hold step at the pin, and larger port buffers on the long
stream inputs, which the paths above point to.
