r29: the trunk trial's routed top read by sign-off, taken into the flow, and the route ECO run on it; the top signs off
=======================================================================================================================

**r29** has four parts: sign-off's clock, slack and electrical checks on
the routed top of r28's trunk trial, the two flow changes that followed
from them (commit cef6dac), the route ECO and finish of that commit's flow
on the trial's routed database with a whole sign-off of the result, and a
hold step for input ports with the sign-off that passed.
It is not a release run: ``make signoff`` from a clean checkout would take more
than seven hours on this machine (estimated from r28: the slice alone 87
minutes, the top's detailed route two hours at 14 threads, and this run:
the ECO's second detailed route 2 h 36 min at ten), which is more than the time this
work had, so a release run started at the session's start was stopped
after 19 minutes, while it was still building the slice, and the cores
went to the steps below.

Part 1: the r28 trial's routed top
----------------------------------

``signoff run signoff/nce_top.toml --only slack,clocks,electrical`` on the
trial's ``6_final`` (trunk groups of four leaf gates, no dummy loads, no
route ECO; the slice of the r28 release run)::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 33 pins over; worst input909/A 0.4612 ns (at most 0.32), reset_hold[0]$_DFF_P_/SI 0.4527 ns
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.029173 ns (at least 0), s_axis_tdata[429] to u_ingress/write_data[429]$_SDFF_PP0_/D; 2 of 10463 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 104.71 ps (at most 60), u_dealer/gen_slice[1].vmask_q[3]$_DFF_P_/CLK; 3 of 4526 pins over

The port-skew items passed at every corner: the spread of the port
registers that r26 left at 85.4 ps against 45.5 is under the limit with
the smaller trunk groups. The fixed diagnosis script of r27 read the same
database: 829 port registers, mean 440.6 ps at SS, largest deviation
34.2 ps (``u_egress/out_q[144]``), none over 45.5 ps; at TT mean 336.5 ps,
largest 36.2 ps. Against r26 the clock-pin slew at TT fell from 9 pins to 3.

The three misses, read from the paths:

- setup. ``s_axis_tdata[429]`` reaches its input buffer ``input909`` (BUFx2)
  through a BUFx12 that repair put at the pin and a long routed wire: 461 ps
  of slew at the buffer's input, and 250.6 ps through the BUFx2 itself. The
  second miss is the gating check of ``u_ingress/gen_beat[6].u_gate_beat``
  from ``s_axis_tvalid`` at -1.0 ps. The flow's own SDC reads the same paths
  at -43.6 ps and -15.4 ps (seven gate enables of the ingress under zero).
- electrical. The same class as r26 (routed detours on long data nets), 33
  pins, every one inside the design and none a port or a slice pin; the
  trial ran without the route ECO, whose slew step is meant for them.
- clocks. Three dealer clock pins: ``vmask_q[3]`` alone on a leaf net from
  a BUFx12f 41 um away, routed with 2.9 kOhm and 22 fF (105 ps at TT), and
  ``wake_q`` and ``ready_q[3]`` at the far end of a seven-sink leaf net
  (87 and 86 ps). Leaf nets stay on the signal layers, and detailed route
  took these round the crowded spine.

Part 2: the flow changes (commit cef6dac)
-----------------------------------------

- ``NCE_TRUNK_FANOUT`` 8 to 4 and ``-dont_use_dummy_load`` in ``CTS_ARGS``,
  the trial's two settings, since sign-off passed the port skew on them.
- The route ECO (``hold_eco.tcl``) gains a clock-pin step: every register
  clock pin over ``NCE_ECO_CLOCK_SLEW_PS`` (62 ps at SS; sign-off's limit is
  60 ps at TT, about 4% under SS on these leaves) gets one
  ``NCE_ECO_CLOCK_BUFFER`` (BUFx4_ASAP7_75t_L, the balancing buffer)
  halfway between its leaf driver and the pins over the limit, in the same
  session and route as the hold and slew steps. Pins of slices and register
  files keep their own Liberty limits and are listed.

Part 3: the route ECO and finish on the trial's routed top
----------------------------------------------------------

The flow of cef6dac ran ``do-finish`` on a copy of the trial's routed
database (``5_route``) at ten threads, the count that ``make signoff`` pins
for the top. The route ECO read::

   Hold ECO before:   worst slack max -43.59   worst slack min 11.63
   Hold ECO: 0 inputs to buffer, 0 left as they are
   Slew ECO: 54 pins within 20 ps of the limit, 17 nets to buffer, 7 left
   Clock ECO: 2 clock nets to buffer   (vmask_q[3] 109.2 ps, wake_q 91.6 ps, ready_q[3] 91.4 ps at SS)
   Hold ECO: wires of 31013 nets removed, guides kept

The seven pins left are output ports (``scan_out[23]`` at 402 ps the worst,
five more ``scan_out`` bits and ``m_axis_tdata[102]``), whose slew the
flow's 10 fF port load gives and sign-off does not flag, and one slice pin
(``u_slice3/scan_in[0]``, 380 ps, under its own Liberty limit). Detailed
route converged clean in 2 h 36 min at ten threads (16387, 3976, 3433,
316, 51, 7, 7, 0 violations). The setup swaps then read ``worst slack max
-16.52`` before and ``-1.05`` after 11 swaps, on the flow's SDC.

A first ``finish`` call after ``do-finish`` found the copied database's
earlier stages older than the clone's files and started the flow again from
synthesis; it was stopped in placement, the trial's stage files up to
``3_place`` were copied back unchanged (``1_2_yosys.v`` compared equal),
and the GDS was written from the new ``6_final`` by ``do-gds``. Nothing of
``4_cts`` on was touched.

Sign-off of that database (``signoff run signoff/nce_top.toml -j 8
--record``, slice of the r28 release run)::

   pass setup/func/SS   +0.012273 ns
   fail hold/func/FF    -0.000797 ns, s_axis_tdata[107] to u_ingress/write_data[107]$_SDFF_PP0_/D; 3 of 10456 endpoints miss, by 0.001694 ns in all
   fail hold/shift/FF   the same three
   pass slew/func/SS    0 pins over; worst output1377/Y 0.3169 ns (at most 0.32)
   pass port_skew/func/SS/core_clk  0.035891 ns (at most 0.04545), u_ingress/write_data[162] at 0.4789, mean 0.443; 0 of 829
   pass drop/VDD 1.5043 %, drop/VSS 1.2587 % (at most 1.9)
   fail pending/*: nothing fails under the pending rows nce_top:electrical and nce_top:clocks: remove the rows

Every other check passed (DRC, LVS, routing, equivalence to the synthesised
netlist and the RTL, bench, gate-level runs, mutants 28 of 30 and 17 of 20,
coverage, power 190.9 mW). Electrical and clocks pass for the first time at
the top, so their pending rows are removed. The log of this sign-off run was
overwritten by the step that was meant to print it (a name clash in the
run's own driver script); the lines above were read from it and from its
``report.json`` before the next run emptied the folder.

The three hold misses are input-port paths. The SDC counts the port
budgets from the register nearest the mean clock arrival
(``at_mean_arrival``); the flow chose ``u_egress/gen_pair[1].head_q[253]``
when it wrote ``5_route.sdc``, sign-off chose
``u_rate_loop/gen_result[3].result_q[3]`` on the final parasitics, whose
FF arrival is later. The ECO session read ``s_axis_tdata[107]`` at
+19.0 ps of hold; with the budgets set again from the register nearest the
mean on its own extraction it read +8.4 ps; sign-off read -0.8 ps.

Part 4: hold at input ports by threshold swaps (commits 5d4888d, 7337f6d)
-------------------------------------------------------------------------

The setup-swap session (``setup_swap.tcl``) now sets the stream inputs'
budgets again from the register nearest the mean on its extraction, and
swaps the LVT data cells of every input-port hold path under
``NCE_ECO_PORT_HOLD_MARGIN_PS`` (12 ps: the 9.2 ps left between that view
and sign-off, plus a little) to their RVT twins, from the endpoint back,
undoing any swap that takes the endpoint's setup under 3 ps. A swap keeps
the footprint, so nothing is routed again; the final report applies the
list. The first form of the step (5d4888d, margin 8 ps on the SDC's own
reference) found no endpoint, which is how the reference's share of the gap
was found; it was replaced before any database was written from it.

Run on the same routed database (only the swap session, the final report
and the GDS, as ``make`` would run them after the hold ECO)::

   Port hold: budgets of the stream inputs from u_rate_loop/gen_result[3].result_q[37]$_DFF_P_/CLK
   Port hold, round 0: 126 endpoints under 12 ps, 123 cells to RVT
   Port hold, round 1: 82 endpoints under 12 ps, 0 cells to RVT
   Setup swap after, 134 cells swapped:   worst slack max 12.44   worst slack min 2.11

Sign-off of the result (``signoff run signoff/nce_top.toml -j 8
--record``, the same slice)::

   pass setup/func/SS        0.012273 ns, s_axis_tvalid to u_ingress/gen_beat[7].u_gate_beat/g_x1.u_cell/ENA
   pass hold/func/TT         0.007369 ns, s_axis_tdata[107] to u_ingress/write_data[107]$_SDFF_PP0_/D
   pass hold/func/FF         0.001498 ns, s_axis_tdata[116] to u_ingress/write_data[116]$_SDFF_PP0_/D
   pass slew/func/SS         0 pins over; worst output1377/Y 0.3169 ns (at most 0.32)
   pass slew/func/TT (clocks) 51.668 ps (at most 60), u_egress/out_q[144]$_SDFF_PP0_/CLK; 0 of 4526 pins over
   pass port_skew/func/SS/core_clk 0.035891 ns (at most 0.04545), u_ingress/write_data[162] at 0.4789, mean 0.443; 0 of 829
   pass port_skew/func/TT/core_clk 0.031063 ns; FF 0.03164 ns
   pass drop/VDD 1.5043 %, drop/VSS 1.2587 % (at most 1.9)
   pass total 190.9 mW on the run test=workload, mode func, corner SS
   pass mutants 28 of 30, control 17 of 20; routing 0 violations; DRC deck 258 rules
   SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the run's figures to ``runs/signoff.csv`` (setup
+12.27 ps, hold +1.50 ps, 190.92 mW, cell area 3,789.5 um2, wire
375,917 um). The steps of ``checks/signoff.sh`` after the top's build ran on
the same databases::

   PASS  top_views, top_picture, scan_shift (40 chains, longest 600), vt_share (0% SLVT)
   PASS  gated_flops (top 4030 of 4050, 99.5%)
   FAIL  flat_timing: core_clk skew 0.111 ns over 0.100 ns (func SS)
   PASS  power_ratio (top 10.8% and 39.3%, slices 1.8% and 33.3%, all 3.6% and 34.6%)
   PASS  regfile_enables, top_drop_map, handoff

Flat timing: setup +12 ps at SS and hold +0 ps at FF in both modes pass;
core_clk reaches the top's sinks at 440 ps (``u_ingress/write_en``) to
551 ps (``u_egress/gen_pair[1].head_q[89]``) and the slices' at 480 to
539 ps, so the skew is 111 ps against 100 (130 ps in r26). ring_clk: 177
to 213 ps, 36 ps. The hand-off step (``make handoff``) passed last (1022 s),
with every view of both levels written and read back; the driver's count
was ``10 passed, 1 failed`` (flat_timing).

Against r26 (the last release run's top):

=====================================  ====================  ====================
figure                                 r26                   r29
=====================================  ====================  ====================
sign-off verdict                       FAIL (electrical,     SIGNOFF PASS
                                       clocks open)
setup at SS                            +1.70 ps              +12.27 ps
hold at FF                             +10.27 ps             +1.50 ps
data pins over 0.32 ns at SS           22 (worst 0.470 ns)   0 (worst 0.317 ns)
clock pins over 60 ps at TT            9 (worst 103.1 ps)    0 (worst 51.7 ps)
port registers, worst off the mean     85.4 ps               35.9 ps
flat core_clk skew                     130 ps                111 ps
power at full load                     191.3 mW              190.9 mW
drop VDD / VSS                         1.50% / 1.26%         1.50% / 1.26%
=====================================  ====================  ====================

What this run is not. The top's clock tree and first route are those of
r28's trial (tree and global route at four threads, detailed route at 14)
on r28's placed top; ``make signoff`` pins ten threads, so a clean run of
7337f6d gives a different route, which has not been run or signed off.
The route ECO, swap session, final report and GDS ran at ten threads from
the committed scripts, in a scratch clone whose ``build`` linked that top
and r28's slice. Hold at FF passes by 1.5 ps, on input ports whose budgets
the flow can only estimate (the reference register is chosen on the
flow's extraction, 9.2 ps apart from sign-off's on this database); the
12 ps margin was set from this one database.

Layout: ``runs/img/r29_nce_top_routed.png``.
