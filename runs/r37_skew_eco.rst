r37: route ECO of r36's top for its two clock misses, signed off
================================================================

**r37** runs the top's route ECO again on run r36's routed top with a new
skew step, twice. Run r36 had missed flat ``core_clk`` skew (132 ps
against 100 ps) and sign-off's port skew at SS and TT
(``u_ingress/write_data[6]``, 49.97 ps against 45.45 ps). The first ECO
(commit db71496) met both and missed setup by 5.5 ps at a clock gate's
enable; the second (commit 3a00c9f) meets every target, and after the
pending rows came out (42476b5) the top's sign-off reads SIGNOFF PASS.
Nothing ahead of the route ECO was built again: the RTL, the slice, and
the top through detailed route are run r36's.

Where the misses came from
--------------------------

STA on r36's routed top before its route ECO (``5_route.odb`` with the
ECO's own extraction, ``6_eco_before.spef``, both corners loaded; on
r36's final top the flow's arrival times read 31 to 43 ps above
sign-off's, and each port register's distance from the port registers'
mean within -2.6 and +3.7 ps of sign-off's), the latest clock gate groups
at SS::

   gate                                         sinks   arrival at SS      balancing buffers ahead
   u_egress/gen_pair[1].u_gate_skid             257     524.3 to 579.5 ps  1 (42.8 ps)
   u_ingress/gen_beat[0].u_gate_beat             71     501.2 to 549.6 ps  1 (42.6 ps)
   u_egress/gen_pair[1].u_gate_header            46     532.3 to 543.7 ps  3 (28.2 ps the nearest)
   u_egress/gen_pair[1].u_gate_head             257     504.0 to 533.4 ps  0

against slices' sinks at 475.3 to 530.1 ps and the top's earliest at
452.0 ps. The balancing step had matched the groups' means on estimates
before routing, and these groups came out late after it: the skid gate's
group as a whole (median 551.6 ps), which r36's split of one of its
leaf nets could not mend. The ingress beat 0 group's late end was two
registers on far leaves::

   leaf driver                                   at        its registers
   clkbuf_3_5__f_u_ingress/clk_beat[0]           (138.2, 106.1)   write_addr[1], write_addr[4], write_data[6] (142.3, 52.9): 549.6 ps
   clkbuf_3_4__f_u_ingress/clk_beat[0]           (147.3, 33.2)    eleven write_data registers, 510.8 to 513.0 ps
   clkbuf_3_1__f_u_ingress/clk_beat[0]_split     (142.5, 97.7)    write_addr[2], write_addr[6], write_data[18] (150.1, 26.5): 541.0 ps
   clkbuf_3_3__f_u_ingress/clk_beat[0]           (151.5, 24.8)    ten write_data registers, 504.2 to 505.1 ps

so the tree's clustering had hung ``write_data[6]`` 56.7 um from its leaf
driver while a leaf of the same gate 25.3 um away clocks its neighbours
37 ps earlier.

r36's skew step had put a BUFx12f halfway along the skid gate's long leaf
net (11 leaf buffers, 52.1 ps of wire delay) and reckoned 36.4 ps of gain.
The net stayed long (54 fF, 68 to 107 ps of slew after the buffer) and the
late end went from 579.5 to 585.8 ps: half a wire's delay comes back as the
buffer's own. That step is dropped; ``runs/r37_clock_wire_split.patch``
puts it back on db71496 or later.

The new skew step
-----------------

``flow/scripts/clock_skew_eco.tcl`` keeps its early step (delay buffers
after early leaf drivers; none were needed here) and replaces the late one:

* A gate whose sinks reach past the flat window's late end, or whose port
  registers reach past the band that the port skew limit leaves about
  their mean (45 ps less 8 ps, ``NCE_PORT_SKEW_LIMIT_PS`` and
  ``NCE_ECO_PORT_SKEW_MARGIN_PS``), loses balancing buffers ahead of it,
  each buffer's gain measured on the design (the arrival at the gate's
  clock pin less the arrival at the buffer's input), as far as its earliest
  sink and earliest port register stay inside, and (second ECO) as far as
  the setup slack at the gate's own enable covers the gain, 3 ps and
  ``NCE_ECO_GATE_SETUP_ALLOWANCE_PS`` (12 ps).
* (second ECO) A late register on a leaf whose driver is far from it moves
  to the nearest leaf of the same gate whose driver is less than half as
  far and whose registers arrive inside the window and the band.
* Paths that moved registers launch get the hold step's buffers where their
  hold at FF would drop under ``NCE_ECO_SKEW_HOLD_MARGIN_PS`` (8 ps in the
  first ECO, 15 ps in the second), counting both moves on paths between
  moved registers; a move whose captured paths would lose setup is left.

The port registers are found as sign-off's port skew check names them: the
registers at the ends of setup paths from input ports and to output ports,
scan and test ports aside (``NCE_ECO_PORT_SKEW_SKIP``). The flow finds 819
of them; sign-off's check reads 832.

``flow/stamps.py`` restarted the top from synthesis when db71496 removed
the old step's three variables from the top's configuration; a removed
``NCE_*`` variable that no script reads now restarts nothing (c363396),
since the script that read it changed and restarts its own stage.

First ECO (db71496)
-------------------

``make signoff`` at c363396 in r36's build folder (``/var/cache/scheelite/r36``,
from 03:56; the stamps removed the top's results from the route ECO on and
kept the rest; stopped at 05:10 after flat timing, once the top's sign-off
had failed)::

   Skew ECO: 819 port registers, mean 493.1 ps, 452.0 to 549.6 ps at SS; band 456.1 to 530.1 ps
   Skew ECO: 3 gates lose balancing buffers, 56 inputs get hold buffers
   Skew ECO: 71 buffers added, 3 balancing buffers taken out
   Setup swap after, 0 cells swapped: worst slack max -5.66, worst slack min 4.17

The skid, header and beat 0 gates each lost one buffer. Sign-off met port
skew (37.7 ps at SS, ``u_egress/out_q[127]`` at the early end) and flat
timing met the skew limit (82 ps), but::

   setup/func/SS  -0.005541 ns (at least 0), s_axis_tvalid to u_ingress/gen_beat[0].u_gate_beat/g_x1.u_cell/ENA; 1 of 10514 endpoints miss
   hold/func/FF    0.004367 ns (at least 0), u_egress/gen_pair[1].skid_q[203]$_DFF_P_/QN to u_egress/gen_pair[1].head_q[135]$_DFF_P_/SI
   SIGNOFF FAIL nce_top (not signed off): 27 passed; failed: slack, clocks

The beat 0 gate's clock pin came 35.8 ps earlier at SS, but its enable's
setup fell by 46.4 ps (STA, flow parasitics): the pin now took the edge of
the trunk net above (17.5 to 66.4 ps of slew), which raised the gate's
setup time from 56.8 to 61.7 ps, and the routed enable arrived 5.7 ps
later. The step had judged only the paths into the registers below the
gate. At ``head_q[135]/SI`` it had reckoned at least 8 ps of hold after one
buffer, and sign-off read 4.4 ps. The clocks check failed only on the
pending row under which nothing failed any more.

Second ECO (3a00c9f)
--------------------

With the gate's enable judged, the beat 0 gate keeps its buffer (enable
setup 40.2 ps, gain 42.6 ps), and the two ingress registers move leaf::

   Skew ECO: u_ingress/gen_beat[0].u_gate_beat/g_x1.u_cell, 71 sinks 501.2 to 549.6 ps (port registers 64, 501.2 to 549.6), 19.5 ps late, gate enable setup 40.2 ps, 1 balancing buffers ahead; 0 out, gate enable setup, ...
   Skew ECO: u_ingress/write_data[18]$_SDFF_PP0_/CLK at 541.0 ps, 78.3 um from clkbuf_3_1__f_u_ingress/clk_beat[0]_split; clkbuf_3_3__f_u_ingress/clk_beat[0] 3.6 um away clocks its registers by 505.1 ps: 36.0 ps earlier at SS, 24.8 at FF
   Skew ECO: u_ingress/write_data[6]$_SDFF_PP0_/CLK at 549.6 ps, 56.7 um from clkbuf_3_5__f_u_ingress/clk_beat[0]; clkbuf_3_4__f_u_ingress/clk_beat[0] 25.3 um away clocks its registers by 513.0 ps: 36.6 ps earlier at SS, 28.8 at FF
   Skew ECO: 2 gates lose balancing buffers, 9 registers change leaf, 108 inputs get hold buffers
   Skew ECO: 149 buffers added, 2 balancing buffers taken out
   Setup swap after, 0 cells swapped: worst slack max 27.56, worst slack min 12.14

Seven egress head registers of pair 1 also moved leaf, 2 to 8 ps earlier.
The ECO's detailed route took 40 min (15420 to 0 violations in nine
passes), the whole ECO step 43 min. On the final database (flow STA at SS)
``write_data[6]`` reads 512.5 ps, ``write_data[18]`` 505.6 ps, and the top's
sinks 453.3 to 536.0 ps. ``make signoff`` at 3a00c9f in the same folder
(from 05:12)::

   PASS  stamps (20 stage results removed)
   PASS  top_gds (2803 s)
   FAIL  top_signoff (1222 s)
         SIGNOFF FAIL nce_top (not signed off): 28 passed; failed: clocks
   PASS  scan_shift, four_state, vt_share, gated_flops, slice_floorplan
   PASS  flat_timing (154 s)
   PASS  power_ratio (712 s)
   PASS  regfile_enables, slice_drop_map, top_drop_map, port_cells, cell_count

(the run was stopped at 06:47 in ``make handoff``, whose views would have carried
the failing verdict; the hand-off ran again after the sign-off below),

with the clocks check failing only on the pending row::

   port_skew/func/SS/core_clk 0.037701 ns (at most 0.04545), u_egress/out_q[127]$_SDFF_PP0_/CLK at 0.4204, mean 0.4581; 0 of 832 port registers over
   port_skew/func/TT/core_clk 0.028102 ns (at most 0.04545), u_egress/out_q[127]$_SDFF_PP0_/CLK at 0.3228, mean 0.3509
   port_skew/func/FF/core_clk 0.022504 ns (at most 0.04545), u_egress/out_q[127]$_SDFF_PP0_/CLK at 0.269, mean 0.2915
   pending/port_skew/func/*/core_clk nothing fails under the pending row nce_top:clocks:port_skew/func/*/core_clk: remove the row
   setup/func/SS  0.02766 ns (at least 0), s_axis_tvalid to u_ingress/slot_full[6]$_SDFF_PP0_/D
   hold/func/FF   0.012729 ns (at least 0), u_egress/gen_pair[1].skid_q[206]$_DFF_P_/QN to u_egress/gen_pair[1].head_q[206]$_DFF_P_/D

and flat timing::

   FLAT func SS core_clk_insertion_min_ns 0.453 u_egress/out_q[127]$_SDFF_PP0_/CLK
   FLAT func SS core_clk_insertion_max_ns 0.536 u_egress/gen_pair[1].head_q[75]$_DFF_P_/CLK
   FLAT func SS core_clk_skew_ns 0.083
   FLAT func SS setup_wns_ns 0.018, FLAT func FF hold_wns_ns 0.005
   FLAT TIMING PASS

42476b5 removes the two pending rows and nothing else. In the same
clone, after ``git pull`` of 42476b5, ``signoff run signoff/nce_top.toml
-j 8 --record`` read the run's build again (06:48 to 07:08)::

   PASS  slack        42 of 42 items passed, 199 s
   PASS  clocks       16 of 16 items passed, 330 s
   SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the figures above; ``runs/signoff.csv`` is this sign-off's record.
d057408 labels the hand-off release 1.3, and ``make handoff`` and ``make
port-transitions`` ran there::

   nce_slice: verdict PASS, 4 inputs as signed off
   nce_top: verdict PASS, 9 inputs as signed off
   PASS  301 output pins read, 0 over 320 ps, worst scan_out[34] at 80.8 ps
   PORT SLEW PASS: 301 outputs read, worst m_axis_tdata[231] at 96.2 ps

The hand-off's notes name both levels' views release 1.3.

Figures against release 1.2
---------------------------

Sign-off figures are from each run's ``report.json``, the others from the
project's scripts in the same run; the slice is release 1.0's in both.

=====================================  ==========================  ==============================
figure                                 release 1.2 (r35)           release 1.3 (r37)
=====================================  ==========================  ==============================
top sign-off                           SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
setup at SS, sign-off                  +6.00 ps                    +27.66 ps
hold at FF, sign-off                   +13.62 ps                   +12.73 ps
port skew, core_clk at SS              21.2 ps                     37.7 ps (limit 45.45 ps)
port skew, ring_clk at SS              58.4 ps                     52.1 ps (limit 400 ps)
flat setup at SS, hold at FF           +6 ps, +5 ps                +18 ps, +5 ps
flat core_clk insertion at SS          458 to 545 ps               453 to 536 ps
flat core_clk skew                     86 ps                       83 ps
flat ring_clk skew                     87 ps                       71 ps
worst signal slew at SS, sign-off      296.4 ps                    291.7 ps (``output1388/A``)
worst clock slew at TT, sign-off       47.6 ps                     49.7 ps (``u_dealer/gen_slice[1].wake_q``)
worst slice input pin slew at SS       419.7 ps                    275.2 ps (``u_slice3/scan_in[5]``)
worst output transition, STA at port   89.8 ps                     96.2 ps (``m_axis_tdata[231]``)
worst output transition, Liberty view  79.8 ps                     80.8 ps (``scan_out[34]``)
farthest port cell from its pin        6.22 um                     8.59 um (``input910``)
power at full load                     191.03 mW                   191.22 mW
power ratios, top (idle, quarter)      10.8%, 39.5%                11.4%, 39.8%
IR drop VDD, VSS                       1.505%, 1.263%              1.505%, 1.264%
SLVT share                             0%                          0%
gated flops, top                       98.2% (4,469 of 4,550)      98.2% (4,470 of 4,551)
flops on no scan chain                 14 synchronizer flops       14 synchronizer flops
longest chain                          602                         602
standard cells, synthesis              19,123                      19,011
standard cells, routed top             28,933                      29,449
cell area                              3,805.7 um2                 3,852.5 um2
wire length                            371,901 um                  376,875 um
mutants, all and control               29 of 30, 19 of 20          29 of 30, 19 of 20
=====================================  ==========================  ==============================

The worst slice input pin slew is STA on the flow's ``6_final.spef`` at SS.
Worse than release 1.2, with causes as far as they were traced:

* Hold at FF (-0.89 ps): the worst hold path runs from the egress skid
  gate's group of pair 1, which the route ECO clocked 21.9 ps earlier at
  FF, to the head gate's group, which kept its clock
  (``skid_q[206]`` to ``head_q[206]/D``); the step reckoned at least
  15 ps there with its hold buffers, and sign-off read 12.73 ps.
* Port skew of ``core_clk`` at SS (+16.5 ps, within 45.45 ps): the early end
  is ``u_egress/out_q[127]``, 37.7 ps before the port registers' mean. It
  read 37.3 ps early in run r36's sign-off as well, before any route ECO,
  so it comes with r36's balance aim at the middle of the slices' sinks;
  not traced further.
* Clock slew at TT (+2.1 ps), output transitions (+6.4 ps by STA, +1.0 ps in the view) and the
  farthest port cell (+2.4 um): within their limits, as in run r36; not
  traced.
* Routed cells (+516), cell area and wire length: the route ECO's 149
  buffers and r36's hold buffers (1,240 at global route against 356 in
  r35, 3,132 after the tree). Not traced further.
* Power (+0.19 mW) and the top's power ratios (+0.6 and +0.3 points, both
  within 15% and 40%): more clock and hold buffers, and the balancing
  buffers ahead of the gates run while the gates are shut. Not measured
  apart.

Cells of the top by unit (``make cell-count``, second ECO)::

   unit                           1_synth.odb           6_final.odb
   top                                     44                  7965
   u_config                               553                   477
   u_core_reset_sync                        6                    11
   u_dealer                              4007                  3844
   u_egress                              6801                  6454
   u_ingress                             1989                  3219
   u_input_buffer                        1065                  3145
   u_rate_loop                           3525                  3378
   u_ring                                1015                   947
   u_ring_reset_sync                        6                     9
   total                                19011                 29449

Scan and port cells in the second ECO's run::

   Scan: nce_top, 40 chains, 4537 of 4537 own scan flops chained, longest 602, 0 other flops, 14 synchronizer flops
   SCAN SHIFT PASS: nce_top
   PORT CELLS PASS: 868 ports, 0 cells over 10 um, farthest input910 of s_axis_tdata[430] at 8.59 um

How release 1.3 was built
-------------------------

No ``make signoff`` ran from an empty build folder at one commit. The
slice and the top up to detailed route are run r36's, built in
``/var/cache/scheelite/r36`` at f774aa3 (slice), 82897bb (top from the
tree step on) and 5e3fbd8 (route ECO on); the stamps kept them at every
later commit because their inputs are the same in content (the run r36
record gives the one exception, the ``:=`` of 16251b6, checked by building
the tree step again). Run r37's two ``make signoff`` runs in that folder
built the top again from its route ECO on. The slice's sign-off ran again
in both and gives ``SIGNOFF PASS nce_slice: 28 passed``.

Not run or not checked here: a ``make signoff`` of one commit from an
empty build folder; ``make release-1.0``, ``make release-1.1`` and
``make release-1.2``. The layout picture of this top is
``runs/img/r37_nce_top_routed.png``, which the README shows as well.
