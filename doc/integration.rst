Scheelite-NCE integration notes
===============================

``nce_top`` is a hard block of 280.80 um by 231.66 um that sits beside one
DDR5 channel controller, so a chip places it twelve times. It takes the
controller's write data on a 512-bit AXI4-Stream and returns headers and
packets on a 256-bit one, both on the south edge, and it is configured over a
serial ring on the west edge. Inside are four copies of the hardened slice
``nce_slice`` either side of a 60 um spine. The hand-off holds GDS, the LEF
abstract, Liberty views at the slow, typical and fast corners, the netlist,
SPEF and the SDC of both modes, for the top and for the slice, and the IR
report described below.

Release 1.4 is commit 94cabf4 (run r39). Its RTL mends release 1.3's rate
loop, which dropped a non-zero block's result when a zero block's result
after it reached the loop first (the specification, Rate loop), and its
route ECO puts every port cell that stands over 8 um from its pin back
beside it. Both levels were built by one ``make signoff`` of 94cabf4 on a
clean clone with an empty build folder: both give SIGNOFF PASS and every
project script passes. Its figures are given below with run r39; the
slice's equal release 1.0's.

Release 1.3 is commit 1fdf45c (runs r36 and r37). Its RTL mends two faults of release
1.2 in the rate loop's order rule and in the cycle in which ``idle`` rises
after a block closes (the specification, Rate loop, and the register map,
Status), its slice views hold the wires into the slices to 320 ps (Slice
input transitions), and its top's clock balance and route ECO are new
(the specification, Clocks and clock gating). The slice is release 1.0's.
The top was built in run r36 and its route ECO run again in run r37; both
levels give SIGNOFF PASS (the top's at 42476b5 on r37's build) and every
project script passes. No single ``make signoff`` built it from an empty
folder: the run r37 record says which stages come from which commit.
Where release 1.3's figures are not given, this document gives release
1.2's or 1.0's, with the run that made them, for parts that release 1.3
did not change.

Release 1.2 has the framing-error count (the register map, Status) in its
RTL, and its top is built again from synthesis inside release 1.0's outline,
around release 1.0's slice, which is unchanged. Every flop of the top is on
a scan chain (Test), and every port's first or last cell stands at its pin,
so that the output transitions stay within their limit (Output port
transitions). Release 1.2 is commit 9610586. Its figures come from run
r35, one ``make signoff`` of 57d7315 on a clean clone with an empty build
folder, started at that commit, in which both levels met every check; the
top's verdict failed there only on a pending row left from the first
attempt (run r34), which 9610586 removes with no other change, and the
top's sign-off at 9610586 on that build gives SIGNOFF PASS.

``make signoff`` ends with ``make handoff``, which writes the views of
the build it signed off, and with the output transition check.

Release 1.1 added the count as a functional ECO on release 1.0's routed top,
with release 1.0's slice. Its top signed off (``nce_top-eco1``, SIGNOFF
PASS, 31 checks, setup +2.51 ps at SS and hold +0.65 ps at FF, run r33),
and the project's scripts passed on it, flat timing included (hold +0.7 ps
at FF). The count's 24 flops were on no scan chain, and five output ports
left the top over 320 ps, as in release 1.0. Release 1.0 signed off both
levels from an empty build folder (slice SIGNOFF PASS with 28 checks, top
with 29, run r31, figures of commit d69c568), and run r32 rebuilt it with
the same figures.

Both older releases are rebuilt from their own commits. ``make release-1.0``
and ``make release-1.1`` clone commit 82f4aaa or 86de4b9 under ``build/``
and run that commit's ``make signoff`` and ``make handoff`` there. What was
not checked, and what rests on estimates, is listed under Open items.

Outline and floorplan
---------------------

The die is 280.80 um wide and 231.66 um high, with the core 1.08 um inside it
on every side. Signals route on M2 to M7. M8 and M9 carry only the power
mesh, which covers the whole outline, so chip wires must go around the block
and never over it. The specification (Floorplan) derives these sizes.

The slices are placed so that every slice's pins face the spine. Positions
are the lower-left corners of the placed outlines (run r16 database; the
macro placement script places them the same way in every run since).

==========  =============  ===========  =================  ==========================
instance    corner         orientation  lower left (um)    outline (um)
==========  =============  ===========  =================  ==========================
u_slice0    south-west     R0           5.00, 9.98         103.14 x 103.14
u_slice2    north-west     MX           5.00, 123.25       103.14 x 103.14
u_slice1    south-east     MY           172.14, 9.98       103.14 x 103.14
u_slice3    north-east     R180         172.14, 123.25     103.14 x 103.14
==========  =============  ===========  =================  ==========================

In the R0 master all slice pins are on the east edge on M4 and M6, with
``core_clk`` at the middle of that edge. The eight input-buffer register
files (``fakeregfile_128x64``) stand in the spine in two columns of four,
from y = 47.95 um to 188.35 um, the west column at x = 115.14 um (MY) and the
east column at x = 156.78 um (R0).

Pins
----

Every signal pin is on the south or the west edge. The table gives each
group's place along its edge, in um from the south-west corner. The groups,
edges and layers are set by the top's pin script and are the same in every
release. The positions are release 1.0's, read from the routed top database
(run r24). Release 1.2's were not read for this document, and its LEF
abstract holds them. The LEF abstract of
each release holds every pin shape.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 16 28

   * - group
     - pins
     - edge
     - layer
     - position (um)
   * - ``core_clk``
     - 1
     - south
     - M5
     - x = 2.51
   * - ``scan_in[39:0]``
     - 40
     - south
     - M5 (6), M7 (34)
     - x = 95.70 to 100.09
   * - ``scan_en``, ``core_rst_n``
     - 2
     - south
     - M5
     - x = 99.42, 99.61
   * - ``test_mode``
     - 1
     - south
     - M7
     - x = 95.82
   * - ``s_axis_tdata[511:0]``
     - 512
     - south
     - M5 (354), M7 (158)
     - x = 119.39 to 153.30
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[1:0]``,
       ``s_axis_tready``
     - 5
     - south
     - M7
     - x = 142.93 to 150.99
   * - ``m_axis_tdata[255:0]``
     - 256
     - south
     - M5 (215), M7 (41)
     - x = 153.37 to 180.06
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
       ``m_axis_tdest``
     - 4
     - south
     - M7
     - x = 153.55 to 155.22
   * - ``scan_out[39:0]``
     - 40
     - south
     - M5
     - x = 180.16 to 183.90
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,
       ``ring_shift``, ``ring_update``, ``ring_capture``
     - 7
     - west
     - M6
     - y = 122.25 to 123.02
   * - ``VDD``, ``VSS``
     - mesh
     - -
     - M9, M8
     - see Power grid and bumps

The stream pins lie under the spine, ``s_axis`` west of ``m_axis``, so the
controller's write path should arrive from the south. The ring pins face the
gap between ``u_slice0`` and ``u_slice2``. Each port's first or last cell
stands within 10 um of its pin (the specification, Floorplan). The ports
and their timing are specified in the interface document.

Power grid and bumps
--------------------

The top's grid has M1 and M2 rails and M5 and M6 straps in the spine, M7
straps over the whole die that land on the slices' M6 supply pins, and M8
and M9 meshes. Each slice has 19 VDD and 19 VSS straps on M6 as its supply
pins. The chip connects only to M9.

=====  ==========  ==========  ==========  ==================  ==================
layer  direction   width (um)  pitch (um)  VDD at (um)         VSS at (um)
=====  ==========  ==========  ==========  ==================  ==================
M7     vertical    0.544       10.8        x = 2.98 + 10.8k    x = 2.08 + 10.8k
M7     vertical    0.544       5.4         over each slice     over each slice
M8     horizontal  1.9         6.0         y = 5.63 + 6k       y = 2.63 + 6k
M9     vertical    1.9         6.0         x = 3.13 + 6k       x = 0.13 + 6k
=====  ==========  ==========  ==========  ==================  ==================

The positions are the straps' lower or left edges (run r26 database; M8
and M9 unchanged since r24). Over the slices the M7 straps of each rail
repeat every 5.4 um from the slice's own outline, with a VDD and VSS pair
on each slice's centre line (for example VDD at x = 176.01 + 5.4k over
``u_slice1``), since the drop analysis feeds a slice's current into its M6
pins at their middle. The M8 straps span y = 2.63 to 229.53 um, clear of both pin
edges, and the M7 straps stop at y = 1.45 um, above the south edge's M7
pins.

Each rail has a bump every 50 um in x and y over the whole outline, with
16 um pads that land on the M9 straps of their own rail, and the ground
bumps sit 25 um east and south of the supply bumps. The drop analysis feeds
each rail at up to three points 6 um apart on every strap of its rail under
each pad. ``flow/bump_sources.py`` derives these points from the top's
floorplan and writes them to the top's sign-off configuration. The pattern
that fed the drop figures of run r26 (unchanged since r24) is:

=====  =====  =================================  ============
rail   bumps  centres (um)                       feed points
=====  =====  =================================  ============
VDD    24     (25 + 50i, 50 + 50j), i = 0 to 5,  180
              j = 0 to 3
VSS    25     (50 + 50i, 25 + 50j), i = 0 to 4,  182
              j = 0 to 4
=====  =====  =================================  ============

The hand-off's IR report lists the pattern that fed its own figures, so a
later bump arrangement shows there first. A copy must be placed with its
origin on the chip's bump grid and in the orientation that the analysis
assumed (R0). A copy placed in another orientation or at another offset from
the grid needs new feed points and a new drop analysis.

Clocks
------

``core_clk`` enters at the south-west corner, 2.51 um from the west edge, on
M5, and should come straight from the controller's clock spine. The top's
trunk runs along the south margin to the foot of the spine, up the spine,
and out to the four slice clock pins. ``ring_clk`` (125 MHz, asynchronous to
``core_clk``) enters on the west edge with the other ring pins and has its
own small tree. Its first cell, the buffer ``ring_clk_port``, stands at the
pin and drives the tree's root buffer ``ring_clk_root``.

The insertion delay is given two ways. Signoff's clock check gives the mean
arrival at the top's port registers, which is the reference of every port
budget, at each corner. The project's flat timing gives the spread over every
sink of both levels, at SS only.

=========================================  =======  =============  ========  ========  ======
figure                                     release  SS             TT        FF        run
=========================================  =======  =============  ========  ========  ======
``core_clk``, mean at the port registers   1.4      465.4 ps       356.3 ps  295.5 ps  r39
``ring_clk``, mean at the port registers   1.4      186.4 ps       142.4 ps  117.6 ps  r39
``core_clk``, worst port register off it   1.4      25.1 ps        26.3 ps   26.9 ps   r39
``core_clk``, flat, every sink             1.4      474 to 540 ps  not run   not run   r39
``core_clk``, flat skew                    1.4      65 ps          not run   not run   r39
``ring_clk``, flat, every sink             1.4      142 to 209 ps  not run   not run   r39
``core_clk``, mean at the port registers   1.3      458.1 ps       350.9 ps  291.5 ps  r37
``ring_clk``, mean at the port registers   1.3      187.4 ps       142.7 ps  117.7 ps  r37
``core_clk``, worst port register off it   1.3      37.7 ps        28.1 ps   22.5 ps   r37
``core_clk``, flat, every sink             1.3      453 to 536 ps  not run   not run   r37
``core_clk``, flat skew                    1.3      83 ps          not run   not run   r37
``ring_clk``, flat, every sink             1.3      141 to 212 ps  not run   not run   r37
``core_clk``, mean at the port registers   1.2      447.4 ps       345.1 ps  288.2 ps  r35
``ring_clk``, mean at the port registers   1.2      194.2 ps       148.9 ps  123.7 ps  r35
``core_clk``, worst port register off it   1.2      21.2 ps        23.6 ps   26.0 ps   r35
``core_clk``, flat, every sink             1.2      458 to 545 ps  not run   not run   r35
``core_clk``, flat skew                    1.2      86 ps          not run   not run   r35
``ring_clk``, flat, every sink             1.2      145 to 233 ps  not run   not run   r35
``core_clk``, mean at the port registers   1.0      443.4 ps       340.6 ps  283.5 ps  r31
``ring_clk``, mean at the port registers   1.0      187.4 ps       139.4 ps  113.9 ps  r31
``core_clk``, worst port register off it   1.0      34.4 ps        30.6 ps   31.4 ps   r31
``core_clk``, flat, every sink             1.0      440 to 537 ps  not run   not run   r31
``core_clk``, flat skew                    1.0      97 ps          not run   not run   r31
``ring_clk``, flat, every sink             1.0      175 to 208 ps  not run   not run   r31
=========================================  =======  =============  ========  ========  ======

The limits are 600 ps of insertion and 100 ps of skew at SS, flat over both
levels. In release 1.0 the sinks inside a slice are 480 to 537 ps from the
top's clock port at SS in the flat analysis (run r31), and the worst port
register and the flat skew are within their limits, the skew by 3 ps.
Release 1.2 keeps the slice, but its flat arrivals follow the rebuilt trunk.

The port budgets count from the mean arrival at the port registers, so the
integrator balances the controller's clock spine to deliver the clock to the
controller's stream registers at that same time. For release 1.2 that is
447.8 ps after the clock reaches ``core_clk`` at SS (release 1.0: 443.4 ps,
run r31). The insertion delay then takes nothing from the budgets. The top's Liberty views are written from an SDC with no
driving cell on ``core_clk`` or ``ring_clk``, as the slice's are, so the
chip's own clock driver comes in front of the pin in the chip's timing; the
hand-off SDC names the driving cell that the block was signed off with.

Port budgets
------------

Budgets are outside delays, in ps, from the mean arrival of the port's clock
at the port registers. The SDC assumes a ``BUFx4_ASAP7_75t_R`` driving every
input and 10 fF on every output. Hold is checked with an outside delay of 0.

===================================================  ========  =========  ===============  =============
ports                                                clock     input      output           mode
===================================================  ========  =========  ===============  =============
``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``   core_clk  410        -                functional
``s_axis_tready``                                    core_clk  -          365              functional
``m_axis_tdata``, ``tvalid``, ``tlast``, ``tdest``   core_clk  -          365              functional
``m_axis_tready``                                    core_clk  410        -                functional
``ring_in``, ``ring_shift``, ``ring_update``,        ring_clk  4,000      4,000            functional
``ring_capture``, ``ring_out``
``scan_in``, ``scan_out`` except chain 7             core_clk  100        100              functional
``scan_in[7]``, ``scan_out[7]``                      ring_clk  4,000      4,000            functional
``core_rst_n``, ``ring_rst_n``                       -         909 max    -                functional
``scan_en``, ``test_mode``                           -         held 0     -                functional
``core_rst_n``, ``ring_rst_n``                       -         held 1     -                shift, 100 MHz
``scan_en``, ``test_mode``                           core_clk  4,000,     -                shift, 100 MHz
                                                               held 1
every other port                                     own       4,000      4,000            shift, 100 MHz
===================================================  ========  =========  ===============  =============

The resets assert asynchronously, and their release is bounded to one core
period from the pin with no hold check, because a two-stage synchronizer
takes it. The scan ports keep 100 ps in functional mode only so that they
stay constrained, since the scan multiplexers are held off and the tester
strobes ``scan_out`` in shift.

In release 1.0 every port met its budget, and the worst input path was
``s_axis_tvalid`` to the enable of an ingress beat clock gate, +1.7 ps at SS
(run r26). In release 1.2's first attempt that path missed by 12.6 ps at
SS (5 of the eight beat gates' enables, run r34), since the port's buffer
now stands at its pin and drives the whole wire to the ingress. With setup
repair aiming 30 ps above zero, release 1.2 meets it (run r35): the worst
input path is ``s_axis_tlast`` into ``u_ingress/framing_fault`` at +6.0 ps
at SS, and the beat gates' enables +6.5 ps at their worst
(``gen_beat[0]``). The stream inputs that run from the south edge up the spine
are the top's thinnest setup margin (run r35 record). In release 1.3 the
top's worst setup path is ``s_axis_tvalid`` into ``u_ingress/slot_full[6]``
at +27.7 ps at SS (run r37). In release 1.4 it is ``s_axis_tvalid`` into the
enable of the ingress beat 0 clock gate at +5.9 ps at SS (run r39), whose
clock pin takes a slow edge from the trunk (the run r39 record).

Output port transitions
-----------------------

Every output port's transition at SS into 10 fF must be at most 320 ps, with
no LVT swap made for it (the specification, Targets). The port's last cell
stands at its pin (see Pins), so the wire between them adds little.
``make port-transitions`` reads the transitions twice, from the top's slow
Liberty view at 10 fF and by STA at the ports of the routed top with its
parasitics:

===========================  =====================  ================  ======  =====
reading                      worst port             transition at SS  limit   run
===========================  =====================  ================  ======  =====
slow Liberty view, 10 fF     ``scan_out[36]``       80.3 ps           320 ps  r39
STA on the routed top        ``m_axis_tdata[176]``  98.3 ps           320 ps  r39
slow Liberty view, 10 fF     ``scan_out[34]``       80.8 ps           320 ps  r37
STA on the routed top        ``m_axis_tdata[231]``  96.2 ps           320 ps  r37
slow Liberty view, 10 fF     ``scan_out[39]``       79.8 ps           320 ps  r35
STA on the routed top        ``m_axis_tdata[54]``   89.8 ps           320 ps  r35
===========================  =====================  ================  ======  =====

Release 1.1 missed the limit because its port buffers stood up to 160 um
from their pins, and its Liberty view shows a buffer's own transition with
the wire to the port only as pin capacitance, so the view read 79.7 ps at
worst where the final report of run r31 read 402 ps on ``scan_out[23]``.

Slice input transitions
-----------------------

The slice is signed off with a ``BUFx4_ASAP7_75t_R`` driving every input,
and its timing views give every input pin the kit's 320 ps transition
limit, so the top's repair and sign-off hold the wires into the slices to
it. A chip that places the slice itself must do the same. On release
1.3's top the worst slice input pin reads 275.2 ps at SS
(``u_slice3/scan_in[5]``, run r37, STA on the flow's extraction), and on
release 1.4's 284.9 ps (``u_slice3/in_gain[12]``, run r39). Release 1.2's views had no such limit, and its top left
``u_slice3/scan_in[2]`` at 419.7 ps (run r35).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each asserts asynchronously
and is released through a two-stage synchronizer on its own clock, so a
domain leaves reset on the third rising edge of its clock after its reset
pin rises, and acts on its inputs from the fourth. While a domain is in
reset its ports take no transfer: ``s_axis_tready`` and ``m_axis_tvalid``
are held low by the asynchronous reset itself, and the ring ignores
``ring_shift``, ``ring_update`` and ``ring_capture``. A domain's clock must
run for its release to take effect. The interface document, Top ports, says
when ``ring_clk`` may stop.

A core reset alone clears every core flop and drops the blocks in flight, with
their headers and packets not yet sent. The settings stay in the ring. After
the release the core asks the ring for its settings and holds
``s_axis_tready`` low until it has them. Block numbers restart at the ring's
``first_block``, and the first header carries the restart bit. The receiver
must then discard every header whose packet has not ended with its ``tlast``,
and any packet without its ``tlast`` (specification, Output order). If the
controller goes on with a block that the reset cut, the ingress takes the rest
of it as a block with an early ``tlast`` and sets the framing error, and
framing is in step again from the next block.

A ring reset alone sets the ring's settings register to its defaults, clears
its shift register and status copy to 0, and drops a pending update and a
raised request. The core keeps the settings that it holds until the next
update. A load that the core has already seen requested may still complete
with the value sent before the reset, because the transfer register has no
reset.

When both resets are asserted together, the safe release is the one in the
ring bring-up below: the ring first, then the core after the settings are
written. If both are released together, the core loads the ring's reset
values (``enable`` = 1), so it accepts input with default settings until the
first update.

Ring bring-up
-------------

The ring is a 96-bit shift register on ``ring_clk``. Its fields are in the
register map document. A chip that starts every channel the same way
follows these steps, which the testbench uses before each run:

1. Hold ``core_rst_n`` low, with ``core_clk`` and ``ring_clk`` running.
2. Release ``ring_rst_n``. The ring acts on its controls from the fourth
   rising edge of ``ring_clk`` after the release.
3. Shift the 96 settings bits in with ``ring_shift`` high, the bit for
   offset 0 first and the bit for offset 95 last.
4. Raise ``ring_update`` for one ring cycle.
5. Release ``core_rst_n``. The core leaves reset, asks for the settings, and
   raises ``s_axis_tready`` once it has loaded them and ``enable`` is 1. The
   testbench fails the run if that takes longer than 40 ring periods plus 16
   core cycles.
6. To confirm, raise ``ring_capture`` for one ring cycle and shift 96 bits
   out. ``core_ready`` (offset 47) is 1 and ``loads`` (offset 48) counts the
   loads since the core reset.

Settings can be changed at any time by steps 3 and 4, and they apply to
every block dealt after the core loads them. A status read shifts the
register, so a complete settings word must be shifted in again before the
next update. How old a captured status can be is given in the register map,
When the status is sampled.

Test
----

Every flop of the top and of the slices is a scan flop on a chain, except
the top's 14 synchronizer flops with an asynchronous set or reset, for which
the kit has no scan flop (the specification, Test). The top has 40 chains:
8 of its own, chain 7 on ``ring_clk``, and 8 for each slice. In release 1.2
the 24 flops of the framing-error count are on the top's chains like every
other flop.

==============================================  ========  ============  =========================
chains                                          clock     flops         output
==============================================  ========  ============  =========================
0, 2, 4 (top)                                   core_clk  601 each      inverted
1, 3, 5, 6 (top)                                core_clk  602 each      true
7 (top)                                         ring_clk  325           inverted
``8 + 8s`` to ``15 + 8s`` (``u_slice`` ``s``)   core_clk  506 or 507    ``11 + 8s`` and ``15 + 8s``
                                                                        inverted (507 flops),
                                                                        the rest true (506)
==============================================  ========  ============  =========================

An inverted chain returns its pattern at ``scan_out`` complemented. The
slice's lengths and polarities are those of release 1.0's slice in the scan
shift simulation on the final netlists (run r24), and the top's come from
runs r34 and r35. The longest chain sets the shift, 602 cycles at 100 MHz (600
cycles, 6.0 us, in release 1.0).

Test protocol:

- ``test_mode`` is high for the whole test. It enables every clock gate and
  bypasses the reset synchronizers.
- ``scan_en`` is high during shift. Shift runs at 100 MHz on both
  ``core_clk`` and ``ring_clk``, and chain 7 shifts on ``ring_clk``.
- The tester holds ``core_rst_n`` and ``ring_rst_n`` deasserted (high)
  throughout scan shift. A reset may be asserted only with the shift clock
  stopped.
- In functional operation ``scan_en`` and ``test_mode`` are 0.

Only the functional and shift modes are constrained and signed off. A capture
cycle with ``test_mode`` high has no timing mode of its own.

Power
-----

Power is taken at SS (0.63 V, 100 C) from the final netlists of both levels,
with extracted parasitics and the testbench's activity (the project's
power-ratio script). Full load is random FP32 at the full input rate. The
register-file figures come from the register files' Liberty and are
estimates. The table gives release 1.0's figures (run r26), and release
1.2's (run r35, the same script) are 1.30, 4.76 and 12.04 mW for the top's
own cells, 10.8% and 39.5%, with the slices' and register files' figures
unchanged.

==============  ================  =================  ================  ================
run             top's own cells   four slices'       register files    all
                                  cells              (estimate)
==============  ================  =================  ================  ================
idle            1.31 mW           0.79 mW            4.12 mW           6.23 mW
quarter load    4.82 mW           15.08 mW           31.52 mW          51.42 mW
full load       12.30 mW          45.25 mW           95.95 mW          153.50 mW
==============  ================  =================  ================  ================

Standard-cell power at idle is 3.7% of full load and at quarter load 34.6%,
and for the top's own cells 10.6% and 39.2% (limits 15% and 40%). Signoff's
own power check takes the workload run's full-rate stretch (921 to
1,636 ns), and charges each slice the 31.99 mW of its own run (r26), for
191.3 mW over the block. For
comparison, the specification's register-file figures (1.4 mW per 128x64
file and 0.9 mW per 64x64 file at full access) add up to 36.8 mW for the
block's 32 files.

IR drop
-------

The specification allows 3% static drop per rail at 1.25 times full-load
power, split as 0.5% for the slice and 1.9% for the top at full-load power.
The slice is analysed from its own M6 pins, and the top from the bumps down
to the slices' pins, so the two add. The figures are signoff's at
full-load power, as the hand-off's IR report (written by
``flow/handoff/ir_report.py``) lists them with the bump pattern and the drop
maps. The table gives release 1.0's figures (run r26). Release 1.2 keeps
the slice, and its top's drop is 1.505% on VDD and 1.263% on VSS
(runs r34 and r35).

====  ================  ================  =======  ===========  =====
rail  slice             top               sum      1.25 x sum   limit
====  ================  ================  =======  ===========  =====
VDD   0.404% (2.54 mV)  1.505% (9.48 mV)  1.909%   2.386%       3%
VSS   0.463% (2.91 mV)  1.259% (7.93 mV)  1.722%   2.152%       3%
====  ================  ================  =======  ===========  =====

The top's worst nodes are at ``u_slice0``'s centre line, (56.57, 60.56) um,
on VDD and at the input-buffer file ``u_input_buffer/gen_pair[1].u_file_high``
at (119.32, 100.13) um on VSS. The sum takes both levels' worst nodes
together, which is an upper bound. Both levels meet their shares and the sum
meets 3% on both rails with 0.61 points to spare on VDD. The register files'
power in the analysis is what their Liberty and the configurations'
per-file figures give, so every drop figure is an estimate.

Open items and what was not checked
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 60 12

   * - item
     - state
     - run
   * - release run
     - Release 1.4: one ``make signoff`` of 94cabf4 on a clean clone with
       an empty build folder gives SIGNOFF PASS at both levels and every
       project script passes (r39); ``make release-1.4`` itself has not
       been run. Release 1.3: no ``make signoff`` from an empty folder at one
       commit. The slice and the top up to detailed route were built in
       run r36 at three commits with the same stage inputs, and run r37
       built the top again from its route ECO on; the top's sign-off at
       42476b5 on that build gives SIGNOFF PASS, the slice's SIGNOFF PASS
       in the same run. Release 1.2: one ``make signoff`` of 57d7315 on a clean clone with
       an empty build folder, started at that commit, gives slice SIGNOFF
       PASS and top SIGNOFF FAIL only on the stale pending row of the
       first attempt (r34), with every timing item and project script
       passing. The release commit 9610586 removes the row and nothing
       else; the top's sign-off at 9610586 on r35's build gives SIGNOFF
       PASS. A clean ``make signoff`` of 9610586 itself has not been run.
       Release 1.0's run (r31) had been taken up at the top's final report
       after later commits, and release 1.1's clean-checkout run (r33)
       began at one commit and took later ones by fast-forward.
     - r39, r37, r36, r35, r34, r31, r33
   * - top hold margins
     - release 1.4: +13.6 ps at FF in sign-off
       (``u_config/status_snapshot[46]`` to ``u_egress/packets_out[2]/SI``)
       and +5 ps in flat timing; setup +5.9 ps at SS in sign-off and +6 ps
       flat. Release 1.3: +12.7 ps at FF in sign-off
       (``u_egress/gen_pair[1].skid_q[206]`` to ``head_q[206]``) and +5 ps
       in flat timing; setup +27.7 ps at SS in sign-off and +18 ps flat.
       Release 1.2: +13.6 ps at FF in sign-off and +5 ps in flat timing;
       setup +6.0 ps at SS in both.
       Release 1.0: hold +0.79 ps at FF in sign-off (``s_axis_tdata[116]``),
       +0 ps in flat timing (``scan_in[17]`` into ``u_slice1``, no
       endpoint under zero). Release 1.1: +0.65 ps in sign-off, +0.7 ps flat
       (``s_axis_tdata[116]``)
     - r39, r37, r35, r31, r33
   * - flat core_clk skew
     - release 1.4: 65 ps against 100 ps (474 to 540 ps). Release 1.3: 83 ps against 100 ps (453 to 536 ps). Release 1.2: 86 ps against 100 ps (458 to 545 ps). The early end
       of release 1.1's window is traced in run r34. Release 1.0: 97 ps, with the top's own sinks
       widening the slices' window by 40 ps at its early end
       (``u_ingress/write_en``). Release 1.1: 96 ps
     - r39, r37, r35, r34, r31, r33
   * - output-port transitions and port cells
     - release 1.4: worst output 98.3 ps by STA and 80.3 ps in the view,
       farthest port cell 8.0 um from its pin. Release 1.3: worst output 96.2 ps by STA and 80.8 ps in the view,
       farthest port cell 8.6 um from its pin. Release 1.2: worst output 89.8 ps by STA and 79.8 ps in the view
       (``make port-transitions``), farthest port cell 6.2 um from its pin
       (``make port-cells``). Releases 1.0 and
       1.1: five output ports over 320 ps at SS into 10 fF, the worst
       ``scan_out[23]`` at 402 ps, whose buffer stood 115 um from its port
       and met its own slew only by an LVT swap in the final report
     - r39, r37, r35, r31
   * - current density on the grid
     - not judged by signoff and not checked
     - -
   * - dynamic drop
     - not analysed
     - -
   * - capture with ``test_mode`` high
     - no timing mode of its own
     - -
   * - DRC
     - the deck ran on 140 of the top's 696 windows and on the slice's sample, and
       153,148 markers at the top in 19 rules that stock ASAP7 blocks also break
       are not judged
     - r24, r23
   * - register-file layout
     - the register files are black boxes with no layout, so the GDS holds their
       LEF outline only and the deck and the connectivity trace see only their pins
     - r23, r24
   * - LVS
     - no device-level comparison, because ASAP7 has no LVS deck; signoff traces the
       GDS's metal and vias to the cells' pins and finds no open or short
     - r23, r24
   * - antenna
     - not checked, because ASAP7 has no antenna rules
     - r24

Some figures rest on estimates. The register files have a typical-only timing
model and an abstract, so every path that touches them is an estimate. The
SDC gives them twice the usual derate (10%). Their power, and with it the
block's power and every IR figure above, is an estimate too. The activity
for power comes from simulation without cell delays, so glitch power is left
out.
