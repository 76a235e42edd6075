r34: release 1.2, the top respun with the count in its RTL
==========================================================

**r34** rebuilds the top from synthesis with the framing-error count in its
RTL, every flop of the top on a scan chain and the port buffers at their
pins. It has two parts: trials of the top up to global route on the slice
of r33's build, which found three faults in the new ring clock buffers, and
one ``make signoff`` of a2c2b46 on a clean clone with an empty build
folder, started at that commit. The slice signs off, every project script
passes but flat timing, and the top misses setup by 12.6 ps at SS on one
input port path, so release 1.2 is not signed off and release 1.1 stays the
release. This is the first attempt at that path.

The count in the RTL
--------------------

The first commit applies release 1.1's patch to ``rtl/``, ``tb/`` and
``tests/``, which makes them equal to the specification's locked copy, and
takes ``eco/``, ``flow/eco1`` and the ECO's sign-off configuration out of
the tree. The idle-clock bench becomes an extra bench of
``signoff/nce_top.toml``. ``signoff run signoff/nce_top.toml --only
lock,design,bench`` on that tree::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 26 s
   figures: bench_samples_per_cycle=16 bench_header_latency_cycles=84 ...

Port cells at their pins
------------------------

Cause. The flow buffered the ports inside global placement, which then
pulled each buffer towards its logic. On release 1.1's routed top
``checks/port_cells.py`` reads::

   FAIL  scan_out[8]: output1400 (BUFx2_ASAP7_75t_R) 90.9 um from its pin, limit 10 um
   FAIL  scan_out[9]: output1401 (BUFx2_ASAP7_75t_R) 103.9 um from its pin, limit 10 um
   PORT CELLS FAIL: 868 ports, 437 cells over 10 um, farthest clkbuf_0_ring_clk of ring_clk at 164.81 um

and the STA reading of ``checks/port_transitions.tcl`` on the same
database and SPEF::

   FAIL  scan_out[38]: 391.9 ps at SS, limit 320 ps
   FAIL  scan_out[22]: 356.2 ps at SS, limit 320 ps
   FAIL  scan_out[23]: 343.2 ps at SS, limit 320 ps
   FAIL  m_axis_tdata[102]: 325.2 ps at SS, limit 320 ps
   FAIL  scan_out[1]: 324.3 ps at SS, limit 320 ps
   PORT SLEW FAIL: 301 outputs read, worst scan_out[38] at 391.9 ps

``scan_out[23]`` reads 343.2 ps on the final database because the final
report had swapped its buffer ``output1377`` to LVT. On release 1.0's
database before that swap (``6_1_fill.odb`` with ``6_1_swaps.spef``) the
same script reads it at 401.9 ps, the figure of the integration notes. The
Liberty reading (``checks/port_transitions.py``) passes release 1.1's slow
view with its worst output at 79.7 ps (``m_axis_tdata[207]``): the
abstract gives the buffer's own transition and carries the wire to the port
only as the pin's capacitance (33.7 fF on ``scan_out[23]``). So
``make port-transitions`` runs both readings and fails on either.

Fix. ``flow/scripts/port_cells.tcl``, the hook before global placement,
buffers every port itself (``DONT_BUFFER_PORTS = 1``), places each buffer
on the free sites nearest its pin and sets it FIRM, which also keeps
``remove_buffers`` off it. ``port_cells_release.tcl``, before resizing,
returns the buffers to placed so that repair may size them. A first try
also set them dont-touch, which stopped timing-driven placement::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output1357/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net1356

FIRM alone keeps the buffers (``Removed 1874 buffers`` with and without
dont-touch). The trial's global placement log::

   [INFO RSZ-0027] Inserted 563 BUFx2_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 301 BUFx2_ASAP7_75t_R output buffers.
   Port cells: 866 placed at their pins, farthest 2.23 um from its pin

The ring clock's first cell was the tree builder's root, 164.8 um from the
pin. The hook now puts a buffer ``ring_clk_port`` at that pin too. The
trial found two faults with it. The trunk step named the port net
``ring_clk`` to the tree builder, which then had one sink::

   [WARNING CTS-0105] Net "ring_clk" already has clock buffer ring_clk_port1401. Skipping...

so the trunk step now names the buffer's output net. With the buffer a
BUFx12f, the tree builder's own cell, it skipped that net too::

   [WARNING CTS-0105] Net "net1392" already has clock buffer ring_clk_port1401. Skipping...

so the buffer is now the trunk's BUFx16f. The tree was then built, but the
tree builder moved the driver of its net, ``ring_clk_port``, from 1.7 um
off its pin after placement to 122.0 um after the clock tree, which
``checks/port_cells.py`` read on the trial's global route::

   FAIL  ring_clk: ring_clk_port1401 (BUFx16f_ASAP7_75t_L) 122.0 um from its pin, limit 10 um
   PORT CELLS FAIL: 868 ports, 1 cells over 10 um, farthest ring_clk_port1401 of ring_clk at 121.99 um

A second buffer, ``ring_clk_root``, now follows the one at the pin, and the
trunk step hands the tree builder the net below it (commit 102e010). The
trial of that commit stopped in the trunk step::

   [ERROR FLW-0902] ring_clk passes 1 buffers before its tree, not its port and root buffers

since ``remove_buffers`` had taken the new buffer out before global
placement. ``ring_clk_root`` now also stands by the pin, FIRM until
resizing (commit a2c2b46). The trial of that commit, after the clock tree::

   ring_clk_port1401 BUFx16f_ASAP7_75t_L [1.188, 122.58] PLACED
   ring_clk_root1402 BUFx16f_ASAP7_75t_L [111.834, 132.84] PLACED
   PORT CELLS PASS: 868 ports, 0 cells over 10 um, farthest hold5483 of s_axis_tdata[135] at 6.22 um

The release run was started on 102e010 and on f11399a before, and each
time stopped in the slice's build once the trial had found the fault, so
its final start was at a2c2b46 (04:39), with an empty build folder.

Every flop on a chain
---------------------

``checks/scan_chains.tcl`` counted only scan flops, so release 1.1's 24
plain flops passed unseen. It now fails on any flop or latch that is not a
scan flop, but for the synchronizers' flops with asynchronous set or reset,
which the kit has no scan flop for. On release 1.1's top::

   FAIL  nce_top holds 24 flops or latches that are no scan flop: u_ring/status_q\[63\]$_SDFF_PP0_ (DFFHQNx3_ASAP7_75t_R), ...
   Scan: nce_top, 40 chains, 4512 of 4512 own scan flops chained, longest 600, 24 other flops, 14 synchronizer flops

and on release 1.0's::

   Scan: nce_top, 40 chains, 4512 of 4512 own scan flops chained, longest 600, 0 other flops, 14 synchronizer flops

With the count in the RTL its flops are swapped and stitched as every
other flop.

The early end of the flat skew
------------------------------

Flat timing of release 1.1 read the top's earliest core_clk sink at
``u_ingress/write_en`` (440.4 ps at SS on release 1.0's top, 444.6 ps on
the ECO's) against ``u_slice1``'s latest at 537.5 ps. A trace of both
clock paths on r33's databases (flat view as ``checks/flat_timing.tcl``
loads it, func at SS):

==========================================  ==========  ============
cell                                        type        arrival (ps)
==========================================  ==========  ============
``clk_trunk_port`` .. ``clk_trunk_middle``  BUFx16f     145.4
``clk_delay`` (3 x BUFx2, 1 x BUFx16f)      trunk       258.3
``clk_trunk_registers``                     BUFx16f     318.8
``clk_balance4429``                         BUFx4       347.9
``clkbuf_0`` .. ``clkbuf_3_6_0``            BUFx12f     437.8
``u_ingress/write_en`` clock pin            SDFHx1      440.4
==========================================  ==========  ============

The early end is one short leaf of the tree below the trunk branch of the
68 ungated registers. Balancing pads a group at its head from its mean
(one BUFx4 here), so a leaf 13 um from its branch point stays 90 ps ahead
of the group's far leaves. The skew step of the route ECO then delayed the
five other early leaves of that tree by a BUFx4 each but skipped this one,
because it counted no hold room there: a scan-in hold of 21.2 ps at FF on
``u_dealer/ready_q[3]``, a register that the same session then moved
behind its own clock slew buffer. The next early sink is a register
file's write clock (444.7 ps), which the skew step does not collect, since
it takes its sinks from ``all_registers -clock_pins``. One BUFx4 on the
short leaf would move its five registers to about 474 ps, and with the
write clock's gate too the skew would be about 87 ps (estimates from the
trace, not tried).

Release run
-----------

``make signoff`` of a2c2b46 in ``/var/cache/scheelite/r34`` (a fresh clone,
``build/`` an empty folder), started at 04:39 and ended at 08:02::

   PASS  stamps (0 stage results removed)
   PASS  slice_gds (2222 s)
   PASS  slice_views (63 s)
   PASS  top_grt (1613 s)
   PASS  top_gds (5866 s)
   PASS  top_views (54 s)
   PASS  slice_signoff (0 s)
   FAIL  top_signoff (1008 s)
   PASS  scan_shift (91 s)
   PASS  four_state, vt_share, gated_flops, slice_floorplan
   FAIL  flat_timing (134 s)
   PASS  power_ratio (534 s)
   PASS  regfile_enables, slice_drop_map, top_drop_map
   PASS  port_cells (1 s)
   PASS  cell_count (1 s)
   PASS  handoff (513 s)
   PASS  port_transitions (14 s)
   21 passed, 2 failed

The slice gives ``SIGNOFF PASS nce_slice: 28 passed``, with release 1.0's
figures. The top's global route had no overflow (``Total 0 / 0 / 0``),
setup +3.19 ps and hold +11.99 ps on the flow's estimate, as in the trial.
Detailed route converged in 50 min (17056, 4506, 3740, 268, 71, 15, 15, 0
violations), and the route ECO's second detailed route in 45 min. The
final report swapped no output's driver::

   Slew swap: 11 pins within 10 ps of 320 ps, 0 drivers swapped, 11 left; 9 pins over the limit after

The nine are slice input pins, which the flow leaves to the slice's own
Liberty limit (below).

The top's sign-off::

   FAIL  slack        41 of 42 items passed, 70 s
         fail setup/func/SS: -0.012583 ns (at least 0), s_axis_tvalid to u_ingress/gen_beat[7].u_gate_beat/g_x1.u_cell/ENA; 5 of 10511 endpoints miss, by 0.03092 ns in all
   SIGNOFF FAIL nce_top (not signed off): 28 passed; failed: slack

The path, from ``timing/func/SS/setup.rpt``::

   0.4100    0.8947 ^ input external delay
   0.0031    0.8978 ^ s_axis_tvalid (in)
   0.0285    0.9262 ^ input1058/Y (BUFx6f_ASAP7_75t_L)          29.9 fF
   0.0722    0.9984 v u_ingress/_1417_/Y (INVx3_ASAP7_75t_L)
   0.0753    1.0737 v u_ingress/_1419_/Y (OR4x2_ASAP7_75t_L)
   0.0332    1.1070 ^ u_ingress/_1420_/Y (NAND2x2_ASAP7_75t_L)
   0.0659    1.1729 ^ u_ingress/rebuffer4826/Y (BUFx2_ASAP7_75t_L)  15.2 fF, 5 gates
   0.0095    1.1824 ^ u_ingress/gen_beat[7].u_gate_beat/g_x1.u_cell/ENA
             1.1698   data required time
            -0.0126   slack (VIOLATED)

Cause. The port buffer ``input1058`` now stands at its pin on the south
edge and drives the whole wire to the ingress, so the port-to-logic stage
takes about 70 ps where release 1.1 had 65 ps with a BUFx12f repeater
(``place4257``) that global placement had put halfway. The resynthesized
ingress also reaches the five gate enables through a BUFx2 rebuffer at
66 ps. From the port to the enable the path takes 287.7 ps against 248.5 ps
in release 1.1, which met it at +9 ps. The capture clock is 21 ps later
than in release 1.1 and pays back half of that. The flow's route ECO saw
the miss and ran out of LVT swaps::

   Setup swap before:   worst slack max -20.91
   Setup swap, round 0: 9 endpoints under 3 ps, 10 cells to LVT
   Setup swap, round 1: 4 endpoints under 3 ps, 0 cells to LVT
   Setup swap after, 16 cells swapped:   worst slack max -10.28

Fix, for the next attempt. The miss needs drive, not threshold. An STA
trial on this run's database and SPEF (``replace_cell`` with the extracted
wires kept, func at SS, 5% OCV; its baseline equals sign-off's, -12.6 ps,
5 endpoints, -30.9 ps) read:

=====================================  ========  =======  ==========
change                                 WNS (ps)  failing  TNS (ps)
=====================================  ========  =======  ==========
none                                   -12.6     5        -30.9
``rebuffer4826`` to BUFx3_L            -4.7      2        -6.1
``rebuffer4826`` to BUFx4_L            -4.3      2        -5.5
``rebuffer4826`` to BUFx6f_L           -7.0      2        -10.7
``input1058`` to BUFx12f_L             -5.5      2        -10.6
``u_ingress/_1417_`` to INVx5_L        -10.5     3        about -23
repeater halfway on the port wire      worse     6        estimate
=====================================  ========  =======  ==========

Only two of the five endpoints lie behind ``rebuffer4826``; the other
three hang on ``place3199`` from the same NAND2, which the larger rebuffer
loads more. The rebuffer at BUFx4_L with the port buffer at BUFx12f_L
should close all five (about +7 ps and +2.8 ps at the worst two, inferred
from the single trials; the combined trial did not run). Hold at those
endpoints stays above 140 ps at SS and the design's worst hold at FF at
+13.8 ps in every trial. Both cells are wider than the ones they replace
and their rows are full beside them, so the change needs a legalized
placement and a route of the touched nets, as a scripted ECO stage on the
routed top or as sizing before route. The miss stands in
``signoff/pending`` with flat timing, which reads the same path at -13 ps.
It is the first attempt, and release 1.1 stays the release.

Figures against release 1.1
---------------------------

Release 1.1 is the ECO's top of r33 (part 1, ``nce_top-eco1``), release 1.2
the top of this run. Sign-off figures are from each run's ``report.json``,
the others from the project's scripts.

=====================================  ====================================  ======================================
figure                                 release 1.1 (r33)                     release 1.2 (r34)
=====================================  ====================================  ======================================
top sign-off                           SIGNOFF PASS, 31 checks               SIGNOFF FAIL, 28 passed, slack
setup at SS, sign-off                  +2.51 ps                              -12.58 ps, 5 endpoints
hold at FF, sign-off                   +0.65 ps                              +13.76 ps
flat setup at SS, func                 +3 ps                                 -13 ps
flat hold at FF                        +0.7 ps                               +5 ps
flat core_clk insertion at SS          445 to 541 ps                         454 to 538 ps
flat core_clk skew                     96 ps                                 84 ps
flat ring_clk skew                     34 ps                                 89 ps
port skew, core_clk at SS              34.5 ps                               24.4 ps
port skew, ring_clk at SS              23.0 ps                               59.0 ps (limit 400 ps)
worst signal slew at SS, sign-off      302.3 ps (``output1104/Y``)           298.7 ps (``input1078/Y``)
worst clock slew at TT, sign-off       53.0 ps                               51.0 ps
worst output transition, STA at port   391.9 ps (``scan_out[38]``)           93.1 ps (``m_axis_tdata[62]``)
worst output transition, Liberty view  79.7 ps                               79.9 ps (``scan_out[37]``)
farthest port cell from its pin        164.8 um                              8.38 um
worst slice input pin slew, final rpt  382.8 ps (``u_slice3/scan_in[0]``)    457.4 ps (``u_slice2/scan_in[2]``)
power at full load                     190.98 mW                             191.04 mW
power ratios, top (idle, quarter)      10.9%, 39.4%                          10.8%, 39.4%
IR drop VDD, VSS                       1.504%, 1.259%                        1.505%, 1.263%
SLVT share                             0%                                    0%
gated flops, top                       98.2% (4,469 of 4,550)                98.2% (4,469 of 4,550)
flops on no scan chain                 24, and 14 synchronizer flops         14 synchronizer flops
longest chain                          600                                   602
standard cells, synthesis              19,123                                19,123
standard cells, routed top             28,724                                29,123
wire length                            378,940 um                            371,779 um
mutants, all and control               29 of 30, 19 of 20                    29 of 30, 19 of 20
=====================================  ====================================  ======================================

Worse figures and their causes:

* Setup and flat setup: the port path above.
* Flat ring_clk skew and ring port skew: the ring's tree now hangs below
  ``ring_clk_root``, which the tree builder moved into the ring's registers,
  and the synchronizer ``u_ring/u_sync_needs/q`` is its earliest sink at
  148 ps against 237 ps for ``u_ring/shift_q[45]``. The cause inside the
  tree was not traced. Both stay well within their limits (100 ps and
  400 ps).
* Slice input pin slew: the ``scan_in`` nets to the far slices are now
  driven from the pins on the south edge over the whole way, and the flow's
  slew steps leave slice pins to the slice's own Liberty limit, which the
  slice view does not set. Sign-off's slew check (320 ps on the top's own
  pins) passes, and flat timing, which reads through the slices' netlists,
  has no miss on these paths in either mode.
* Cells after route (+399) and power (+0.06 mW): global route's repair put
  in 316 hold buffers where release 1.0's put in 3, and the hold step at
  the pin 3,569 buffers against 3,279. The cause was not traced.

Cells of the top by unit (``make cell-count``, this run)::

   unit                           1_synth.odb           6_final.odb
   top                                     44                  7460
   u_config                               553                   479
   u_core_reset_sync                        6                    11
   u_dealer                              4007                  3820
   u_egress                              6801                  6260
   u_ingress                             1995                  3530
   u_input_buffer                        1065                  3159
   u_rate_loop                           3631                  3467
   u_ring                                1015                   926
   u_ring_reset_sync                        6                    11
   total                                19123                 29123

Scan, port cells and port transitions in this run::

   Scan: nce_top, 40 chains, 4536 of 4536 own scan flops chained, longest 602, 0 other flops, 14 synchronizer flops
   SCAN SHIFT PASS: nce_top
   PORT CELLS PASS: 868 ports, 0 cells over 10 um, farthest input872 of s_axis_tdata[397] at 8.38 um
   PASS  301 output pins read, 0 over 320 ps, worst scan_out[37] at 79.9 ps
   PORT SLEW PASS: 301 outputs read, worst m_axis_tdata[62] at 93.1 ps

The farthest port cell started 1.3 um from its pin and was shifted along
its row by each legalization after release (151.1, 153.3, 156.3 um across
placement, clock tree and global route). It stays within 10 um, but
keeping the port cells fixed after resizing would stop the drift.

The flat skew fell to 84 ps because the top's early end moved: the route
ECO's skew step read the top's sinks at 450.5 to 530.0 ps against the
slices' 480.7 to 533.1 ps and put in no buffer. The early end is now
``u_egress/gen_pair[1].head_q[137]`` at 454 ps and the late end
``u_ingress/write_addr[4]`` at 538 ps. Whether the leaf traced above still
stands alone in the new tree was not checked.

Not run or not checked here: ``make release-1.0`` and ``make
release-1.1`` (about four and a half and five and a half hours); the
combined STA trial of the two upsizes; FF hold at the five endpoints
themselves.
