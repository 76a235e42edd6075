r32: release 1.0 rebuilt from an empty build folder, and release 1.1's functional ECO on its routed top
=========================================================================================================

**r32** is ``make signoff`` of 82f4aaa (release 1.0) on a fresh clone with
an empty build folder, followed on the same build folder by the functional
ECO of release 1.1 (``make eco``), its sign-off and the project's scripts on
the ECO's top, from the commits of this record.

Part 1: release 1.0 again
-------------------------

``make signoff`` of 82f4aaa in ``/var/cache/scheelite/r32``, started at
14:30 on an empty build folder, on a machine with no earlier build. Its
steps (``build/signoff_steps``)::

   PASS  stamps (0 stage results removed)
   PASS  slice_gds (2515 s)
   PASS  slice_views (55 s)
   PASS  top_grt (1939 s)
   PASS  top_gds (8740 s)
   PASS  top_views (63 s)
   PASS  slice_picture (8 s)
   PASS  top_picture (10 s)
   PASS  slice_signoff (0 s)
   PASS  top_signoff (1604 s)
   PASS  scan_shift (130 s)
   PASS  four_state (1 s)
   PASS  vt_share (2 s)
   PASS  gated_flops (6 s)
   PASS  slice_floorplan (1 s)
   PASS  flat_timing (228 s)
   PASS  power_ratio (717 s)
   PASS  regfile_enables (19 s)
   PASS  slice_drop_map (1 s)
   PASS  top_drop_map (1 s)
   PASS  handoff (816 s)
   20 passed, 0 failed

Both levels came out as in r31, figure for figure. The slice: SIGNOFF
PASS, 28 checks, setup +19.29 ps at SS, hold +5.32 ps at TT, 31.988 mW.
The top: SIGNOFF PASS, 29 checks, setup +4.218 ps at SS, hold +0.787 ps at
FF, 190.96 mW, 18,918 cells after synthesis, wire 3.76e5 um. The top's
detailed route and its route ECO took the same violation counts as r31
(16,269 ... 0, and 16,482, 4,018, 3,662, 339, 33, 4, 3, 3, 0), the setup
swaps 104 cells, and the final report's slew swap again took
``output1377`` (``scan_out[23]``'s buffer, 361 ps) to LVT. Flat timing read
core_clk insertion 440 to 537 ps and 97 ps of skew, as in r31. The top's
build took longer than r31's (146 min against 111 from detailed route to
GDS) because ECO trials shared the machine from 16:47 on.

Part 2: the ECO's plan
----------------------

The patched copy (``make eco-src``) synthesized with the released settings
in 10 s. The first plan compared the two netlists' cones by structure, cell
types included, and found 1,201 changed register inputs: the two
syntheses differ in sizing and buffering everywhere (``INVx1_ASAP7_75t_R``
against ``_L``, ``BUFx6f`` against ``BUFx4f``). With functions in place of
cell names and buffers seen through, 286 remained, among them every
register of the rate loop, whose logic came out restructured (an
``AOI22`` where the released netlist has an ``AO221``) with no change to its
RTL. The plan therefore compares values: both netlists' logic is simulated
on the same 4,096 random vectors at every register, macro and port, each
leaf of a name taking the same vector in both. That gives exactly the
change the RTL makes::

   cones: 32 endpoints (24 new), 101 cone cells, 24 registers, 38 leaves, 10 cells removed

The 24 new registers are ``u_ingress/framing_errors[0:7]``,
``u_config/status_snapshot[56:63]`` and ``u_ring/status_q[56:63]``; the 8
changed inputs are ``u_ring/shift_q[56:63]``'s D pins, whose capture now
takes the status copy instead of a constant 0; the 10 removed cells
(``u_ring/_1308_`` to ``_1317_``) formed that constant capture. A
difference that 4,096 vectors miss would stay out of the plan; sign-off's
equivalence check of the final netlist against the new netlist is the
proof.

Part 3: trials on the top before its route ECO
----------------------------------------------

The edit session ran first on the placed top (3_place, no route) to test
the edits and placement, then on the routed top before its route ECO
(5_route), at six threads beside the release run:

- The first clock choice put all eight count registers on one leaf of the
  ingress status gate. A leaf now takes a third new register only where
  every leaf has two.
- The route of 383 nets (232 with wires) went through its first pass with
  2,163 violations, then 464, and stopped in its second optimization
  iteration, 65 minutes in::

     [ERROR DRT-1231] Pin u_dealer/gen_slice\[2\].data_q\[58\]$_DFF_P_/SE does not have access point

  That flop stands 8 um from the nearest new cell, so no neighbourhood
  rule short of a wide one would have taken its net: stripping every cell
  within 1.5 um and two rows of a new cell took 2,032 nets and still left
  it out. The pin is seeded into the first attempt
  (``flow/eco1/access_pins.txt``); the second attempt adds the pins that
  stop the first, and a third lays every net again from its guide.

Part 4: the ECO
---------------

First ECO run
~~~~~~~~~~~~~

``make eco`` of 82f4759 on the build folder of part 1, started at 18:11 as
soon as the top's GDS was written, beside the release run's sign-off and
scripts. It ended at 19:08 (57 minutes), on its first attempt: the seeded
pin kept the router from stopping. ::

   ECO placement: 125 cells, farthest 4.7 um from its target
   ECO route: 386 nets to route, wires of 235 removed
   ECO route: detailed route took 2982 s
   ECO route: 0 routing violations left
   ECO route: 0 antenna violations
   ECO repair, setup round 0: 0 endpoints through new cells under 3 ps, 0 cells to LVT

The detailed route took 2,284 violations after its first pass, then 490,
400, 30 and 0. The final report's slew swaps took 11 drivers to LVT and
left 20 pins of the ECO over 320 ps, and the sign-off of that database
failed on two checks of 30::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 20 pins over; worst eco1_cell_17/A 0.3473 ns (at most 0.32)
   FAIL  frozen       5 of 7 items passed
           fail listed: 4 frozen.except names that match no change: u_config/status_snapshot\[5[6-9]\]*, ...

The slew came from the cells' drive. Synthesis sized the new cells for no
wire, and the count registers (``DFFHQNx1``) stand among the ingress status
gate's leaves, 65 to 87 um from their cone, so their outputs and the
inverters towards the configuration snapshot drove 66 to 89 um of wire:
418 ps at SS as RVT, 347 ps after the LVT swaps. The edit session now
gives every new cell whose output net spans more than 20 um its twin of
drive 3 or more before placement (8f10beb): 24 cells, the 16 count and
snapshot registers and ``status_q[63]`` to ``DFFHQNx3`` among them. The
frozen check prints a register as ``u_config.status_snapshot[56]$_DFF_P_``
and matched none of the bracketed patterns; the table now names each bit
from its index on (its frozen check on the first run's database then
passed: 125 cells added, 10 removed, 0 resized, 0 moved, 702 nets
rerouted). Everything else passed on the first run: equivalence with the
new netlist, structure, crossings, slack (setup +3.40 ps at SS, hold +1.39
ps at FF), clocks (port skew 34.4 ps), IR drop (1.50% VDD, 1.26% VSS), DRC,
LVS, gate simulation, coverage, mutants (29 of 30 and 19 of 20) and the
goals.

Second ECO run
~~~~~~~~~~~~~~

``make eco`` of 8f10beb in a second clone whose build folder links the
slice, the released top and the slice's sign-off of part 1 (so that the
first run's database stayed in place for its sign-off), started at 19:13
and ended at 20:07, again on its first attempt::

   ECO drive: u_ingress/framing_errors\[2\]$_SDFFE_PP0P_ from DFFHQNx1_ASAP7_75t_R to DFFHQNx3_ASAP7_75t_R, its net spans 86.9 um
   ECO placement: 125 cells, farthest 5.5 um from its target
   ECO route: 385 nets to route, wires of 234 removed
   ECO route: detailed route took 2745 s
   ECO route: 0 routing violations left
   ECO route: 0 antenna violations
   ECO repair, setup round 0: 0 endpoints through new cells under 3 ps, 0 cells to LVT

The route went 2,219, 475, 414, 32, 3, 3, 0. The final report's slew swaps
found only the released top's ports over the limit (they are judged by no
check; the integration notes list them) and swapped nothing. Its sign-off,
``signoff run signoff/nce_top_eco1.toml -j 8 --record`` of 440c1f8::

   SIGNOFF PASS nce_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... synth_cells=19123 ... cell_area_um2=3813.7 wire_length_um=3.7894e+05 power_mw=190.98
            period_ns=0.909 setup_slack_ns=0.002506 hold_slack_ns=0.000355 timed_endpoints=21582

with frozen's figures ``cells_added=125 cells_removed=10 cells_resized=0
cells_moved=0 nets_rerouted=744``, all seven frozen items passed, the goals
(``cells_moved`` 0 of at most 0, ``cells_added`` 125 of at most 125,
``nets_rerouted`` 744 of at most 1,500), equivalence with the patched
netlist (4,566 registers, 261 outputs, 1,896 macro inputs), electrical
(worst slew 302 ps at SS, ``output1104/Y``), clocks (port skew 34.5 ps at
SS, clock slew 53.0 ps at TT), IR drop 1.50% VDD and 1.26% VSS, DRC, LVS
and mutants 29 of 30 and 19 of 20 (the main bench alone 28 and 17).

The project's scripts on the ECO's top (``NCE_TOP_VARIANT=eco1``, the
released slices)::

   PASS scan_shift 143s
   PASS four_state 1s
   PASS vt_share 2s
   PASS gated_flops 6s
   FAIL flat_timing 226s
   PASS power_ratio 892s
   PASS regfile_enables 20s

Flat timing read setup met, core_clk insertion 445 to 537 ps and 96 ps of
skew at SS, and one hold endpoint under zero at FF in both modes::

   FLAT func FF hold_worst_path scan_in[17] -> u_slice1/u_packet_buffer/pkt_data[46]$_SDFF_PP0_/SI (core_clk to core_clk)
                      -0.1   slack (VIOLATED)

The released top's flat timing has the same path at +0.0 ps (r31, r32),
with the launch clock at the port at 261.2 ps and the slice flop's capture
clock at 325.7 ps. After the ECO they read 263.7 and 328.3 ps. The miss
stands in ``signoff/pending``; the first ECO run passed flat timing on the
same path. The power ratio read the top at 10.9% and 39.4% (released
39.3%), and SLVT stays at 0%. ``make handoff`` (release 1.1) ran on the
second clone after the sign-off.

Figures before and after
------------------------

=========================================  ================  ==============
figure                                     r32 release 1.0   r32 ECO (1.1)
=========================================  ================  ==============
sign-off                                   PASS, 29          PASS, 30
setup slack at SS                          +4.22 ps          +2.51 ps
hold slack at FF                           +0.79 ps          +0.36 ps
worst slew at SS (judged pins)             under 320 ps      302 ps
power at full load                         190.96 mW         190.98 mW
cells after synthesis (top)                18,918            19,123
standard-cell area                         3,797.3 um2       3,813.7 um2
wire length                                376,000 um        378,941 um
timed endpoints                            21,534            21,582
IR drop VDD and VSS                        1.50%, 1.26%      1.50%, 1.26%
port skew at SS, core_clk                  34.4 ps           34.5 ps
mutants, all and control                   28/30, 17/20      29/30, 19/20
flat core_clk skew at SS                   97 ps             96 ps
flat hold at FF                            +0.0 ps           -0.1 ps
power ratio, top idle and quarter          10.9%, 39.3%      10.9%, 39.4%
cells added, removed, resized, moved       -                 125, 10, 0, 0
nets rerouted                              -                 744
=========================================  ================  ==============

The ECO's mutant figures count its second bench, which sign-off does not
count at a release. The figures of the main bench alone are 28 of 30 and
17 of 20, as release 1.0's.

What was not run or not met
---------------------------

- Flat timing on the ECO's top misses hold by 0.1 ps at FF
  (``signoff/pending``). Not fixed: a fix needs a buffer at the top's side
  of ``scan_in[17]`` and another route.
- One ``make signoff`` of the final commit from a clean checkout, which
  would run release 1.0 and the ECO in one go, was not run. Part 1 is
  ``make signoff`` of 82f4aaa from an empty build folder, and the ECO, its
  sign-off, the scripts and the hand-off ran after it on that build
  folder's results from the commits named.
- The ECO's route takes about 50 minutes at 14 threads for 385 nets: the
  router's passes sweep the whole die whatever is stripped.
- The seeded access pin (``flow/eco1/access_pins.txt``) comes from a trial
  on the top before its route ECO; a different released database may stop
  the first attempt on another pin, which the second attempt then takes.
- The plan's comparison by simulation rests on 4,096 random vectors; a
  change that they miss would stay out of the plan, and sign-off's
  equivalence check (which passed) would find it.
- The 24 new registers are on no scan chain (the integration notes, Test).
- The released top's output-port transitions (five ports over 320 ps at
  SS into 10 fF) are unchanged by the ECO and listed in the integration
  notes.
