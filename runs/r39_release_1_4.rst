r39: release 1.4, both levels from one make signoff of one commit
=================================================================

**r39** is ``make signoff`` of commit 94cabf4 on a clean clone with an
empty build folder: the rate loop's order key (commit 3eeec4b, run r38)
and the route ECO's port-cell step (commit 94cabf4). Both levels give
SIGNOFF PASS and every project script passes, so 94cabf4 is release 1.4.

The build
---------

``make signoff`` of 94cabf4 in ``/var/cache/scheelite/r39`` (a clean clone,
``build/`` an empty folder), started at 11:47:10 and ended at 15:09:02 (3 h 22 min)::

   PASS  stamps (0 stage results removed)
   PASS  slice_gds (2017 s)
   PASS  slice_views (58 s)
   PASS  top_grt (1356 s)
   PASS  top_gds (6008 s)
   PASS  top_views (58 s)
   PASS  slice_picture (7 s)
   PASS  top_picture (8 s)
   PASS  slice_signoff (0 s)
   PASS  top_signoff (1085 s)
   PASS  scan_shift (106 s)
   PASS  four_state, vt_share, gated_flops, slice_floorplan
   PASS  flat_timing (151 s)
   PASS  power_ratio (628 s)
   PASS  regfile_enables (16 s)
   PASS  slice_drop_map, top_drop_map
   PASS  port_cells (1 s)
   PASS  cell_count (2 s)
   PASS  handoff (586 s)
   PASS  port_transitions (15 s)
   23 passed, 0 failed

Up to the route ECO the top came out as run r38's: ``3_place.odb`` is the
same file, the tree step reads the same balance rounds and 3,260 hold
buffers, and global route the same slack (setup +3.3 ps, hold +22.3 ps by
the flow's estimate), since the inputs are the same and the thread counts
are pinned. The route ECO differs by the port-cell step::

   Skew ECO: 1 gates lose balancing buffers, 0 registers change leaf, 0 inputs get hold buffers
   Port ECO: 53 port cells further than 8 um from their pins
   Port ECO: output1317 of m_axis_tdata[65] at 10.29 um from its pin, to the pin
   ...
   Port ECO: 53 port cells moved to their pins, 0 still further than 8 um
   Hold ECO: wires of 31117 nets removed, guides kept
   Setup swap after, 0 cells swapped: worst slack max 6.47, worst slack min 11.18

The ECO's detailed route went from 18,378 violations to 0 in nine passes;
the last six cleared in the stubborn-tiles pass. Sign-off::

   setup/func/SS  0.00587 ns (at least 0), s_axis_tvalid to u_ingress/gen_beat[0].u_gate_beat/g_x1.u_cell/ENA
   hold/func/FF   0.01355 ns (at least 0), u_config/status_snapshot[46]$_DFF_P_/QN to u_egress/packets_out[2]$_SDFFE_PP0P_/SI
   port_skew/func/SS/core_clk 0.025085 ns (at most 0.04545), u_core_reset_sync/second_stage$_DFF_PN0_/CLK at 0.4905, mean 0.4654; 0 of 829 port registers over
   port_skew/func/FF/core_clk 0.026937 ns (at most 0.04545), u_core_reset_sync/second_stage$_DFF_PN0_/CLK at 0.3224, mean 0.2955
   port_skew/func/SS/ring_clk 0.053681 ns (at most 0.4), u_ring/pending$_SDFF_PP0_/CLK at 0.1327, mean 0.1864
   slew/func/TT   50.78 ps (at most 60), u_egress/gen_pair[1].hdr_q[17]$_DFF_P_/CLK
   SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the slice, built again from synthesis with release 1.0's inputs, gives
release 1.0's figures: ``SIGNOFF PASS nce_slice: 28 passed``, setup
+19.29 ps at SS, hold +5.32 ps, mutants 30 of 30 and 19 of 20. The top's
layout picture is ``runs/img/r39_nce_top_routed.png``; ``runs/signoff.csv``
is this run's record.

Figures against release 1.3
---------------------------

Sign-off figures are from each run's ``report.json``, the others from the
project's scripts in the same run; the slice's figures are the same in both.

=====================================  ==================================  ============================================
figure                                 release 1.3 (r37)                   release 1.4 (r39)
=====================================  ==================================  ============================================
top sign-off                           SIGNOFF PASS, 29 checks             SIGNOFF PASS, 29 checks
setup at SS, sign-off                  +27.66 ps                           +5.87 ps
hold at FF, sign-off                   +12.73 ps                           +13.55 ps
port skew, core_clk at SS, TT, FF      37.7, 28.1, 22.5 ps                 25.1, 26.3, 26.9 ps
port skew, ring_clk at SS              52.1 ps                             53.7 ps (limit 400 ps)
flat setup at SS, hold at FF           +18 ps, +5 ps                       +6 ps, +5 ps
flat core_clk insertion at SS          453 to 536 ps                       474 to 540 ps
flat core_clk skew                     83 ps                               65 ps
flat ring_clk skew                     71 ps                               68 ps
worst signal slew at SS, sign-off      291.7 ps                            292.9 ps (``u_dealer/_4059_/A2``)
worst clock slew at TT, sign-off       49.7 ps                             50.8 ps (``u_egress/gen_pair[1].hdr_q[17]``)
worst slice input pin slew at SS       275.2 ps (``u_slice3/scan_in[5]``)  284.9 ps (``u_slice3/in_gain[12]``)
worst output transition, STA at port   96.2 ps                             98.3 ps (``m_axis_tdata[176]``)
worst output transition, Liberty view  80.8 ps                             80.3 ps (``scan_out[36]``)
farthest port cell from its pin        8.59 um                             7.99 um (``hold6007``)
power at full load                     191.22 mW                           191.25 mW
power ratios, top (idle, quarter)      11.4%, 39.8%                        11.3%, 39.7%
IR drop VDD, VSS                       1.505%, 1.264%                      1.505%, 1.274%
SLVT share                             0%                                  0%
gated flops, top                       98.2% (4,470 of 4,551)              98.2% (4,470 of 4,551)
flops on no scan chain                 14 synchronizer flops               14 synchronizer flops
longest chain                          602                                 602
standard cells, synthesis              19,011                              19,021
standard cells, routed top             29,449                              28,721
cell area                              3,852.5 um2                         3,793.7 um2
wire length                            376,875 um                          374,585 um
mutants, all and control               29 of 30, 19 of 20                  29 of 30, 19 of 20
=====================================  ==================================  ============================================

The worst slice input pin slew is STA on the flow's ``6_final.spef`` at SS.
The causes of the figures that are worse than release 1.3's were traced
with STA on the flow's extraction of both final tops (run r37's and this
one), both corners loaded, unless said otherwise:

* Setup at SS, +5.87 ps against +27.66 ps (and flat setup, +6 ps against
  +18 ps): the worst path is ``s_axis_tvalid`` into the ingress beat 0
  gate's enable, which read +34.4 ps in r37 and +7.0 ps here. The enable
  arrives as before (1130.1 ps and 1130.7 ps), but the balancing step gave
  this gate no balancing buffer, and its clock pin hangs on a trunk buffer
  with eight other loads: it takes the clock at 320.6 ps against 339.7 ps,
  with a 91.7 ps edge against 15.7 ps, which raises the gate's setup time
  from 57.2 ps to 64.9 ps. Run r38 gives the same path.
* Port skew of ``core_clk`` at FF, 26.9 ps against 22.5 ps (at SS 25.1 ps
  against 37.7 ps, at TT 26.3 ps against 28.1 ps, both better): the late
  end at every corner is the core reset synchronizer's second stage, a
  port register through the reset gating of ``m_axis_tvalid``. It hangs on
  a leaf of the register trunk's tree whose buffer sits 69.4 ps (cell and
  wire) below its level-one buffer, and arrives at 526.9 ps at SS and
  335.2 ps at FF against 499.6 ps and 312.8 ps in r37.
* Port skew of ``ring_clk`` at SS, 53.7 ps against 52.1 ps: the early end
  ``u_ring/pending`` sits beside its leaf buffer (0.6 ps of wire against
  5.8 ps) and arrives 4.3 ps earlier, while the mean moved 1.0 ps.
* Worst signal slew at SS, 292.9 ps against 291.7 ps, at
  ``u_dealer/_4059_/A2``: one BUFx6f from placement's buffering drives a
  66-load select net of the dealer (49 to 53 fF).
* Worst clock slew at TT, 50.8 ps against 49.7 ps, at
  ``u_egress/gen_pair[1].hdr_q[17]``: the tree hung it on a leaf of 11
  sinks and 20 fF (9.8 fF in r37), 16.5 ps of wire from the leaf buffer;
  55.8 ps at SS against 17.4 ps.
* Worst slice input pin, 284.9 ps against 275.2 ps (limit 320 ps), at
  ``u_slice3/in_gain[12]``: an INVx1 of the dealer drives it over about
  21 um with one more load (17.5 fF), 279.0 ps at its output.
* Power, 191.25 mW against 191.22 mW: by sign-off's instance power the
  top's own cells and register files draw 0.03 mW more; ``u_ingress``
  0.19 mW more (3,482 cells after route against 3,219, hold buffers on its
  write paths), ``u_input_buffer`` 0.09 mW and the clock cells 0.08 mW less.
* IR drop at VSS, 1.274% against 1.264%, at the same register file
  (``u_input_buffer/gen_pair[2].u_file_high``): the register files draw
  0.025 mW more and ``u_ingress`` beside them in the spine 0.19 mW more.
  Not traced further.
* Output transition by STA, 98.3 ps against 96.2 ps (limit 320 ps), at
  ``m_axis_tdata[176]``: its port buffer (``output1184``, BUFx2) stands by
  the pin with 11.9 fF of load, but its input comes from an INVx1 of the
  egress about 40 um away (8.8 fF of wire), whose slow edge slows the
  buffer's own (STA on this run's final top only).
* Cells after synthesis, 19,021 against 19,011: ``u_rate_loop`` 3,535
  against 3,525, the order key's subtraction and the choice's select on the
  zero flags.

How release 1.4 was built
-------------------------

One ``make signoff`` of 94cabf4 on a clean clone with an empty build
folder, as above: every stage, both sign-offs, the project's scripts and
the hand-off views come from that commit. Later commits on main change only
documents, run records, ``runs/signoff.csv`` and the Makefile's
``make release-1.4``. Not run here: ``make release-1.0`` to
``make release-1.4`` themselves.
