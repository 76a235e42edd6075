r25: the top's drop traced to the slices' centre line, and trials of the slew, clock-leaf and hold fixes at global route
=====================================================================================================================

**r25** collects the trials behind the release run's top fixes. The drop runs are
signoff's own ``ir`` scripts from the r24 sign-off run, read back with a
changed database or changed layer resistances. The flow trials are the top
from its power grid to global route (``5_1_grt``), on r23's slice views, in a
build folder of their own at eight threads (r25a) and from the clock tree at
four threads (r25b).

Where the top's drop came from
------------------------------

r24 read 2.37% on VSS and 1.99% on VDD against the 1.9% share, worst at the
east slices' centre line (x = 223.71 um). The node currents in
``ir/VSS.current.csv`` show how the analysis feeds a slice: its current
enters each of its M6 supply pins at one node, the middle of the pin, and
runs along the pin to the next M6-M7 via::

   M6 218.08 -> 223.71   1.311 mA
   M6 223.71 -> 228.88   1.354 mA
   M6-M7 vias at x = 218.08 and 228.88, the top's M7 straps every 10.8 um

The west slices' centre line (x = 56.57 um) lies 0.4 um from a VSS strap,
the east slices' 5 um from the nearest strap of either rail. Signoff's VSS
script was run again with one layer's resistance set to nearly zero:

========================  ===========
layer made ideal           VSS drop
========================  ===========
none (r24 as signed off)   2.37%
M6                         0.88%
M7                         2.17%
M8 and M9                  1.67%
V6, V7 or V8               2.25 to 2.33%
M4, V4, M5 and V5          2.37%
========================  ===========

So most of the drop sat in the M6 run from the slice's centre line to the
top's M7. Both slices' centre lines fall near half a 10.8 um pitch apart
(phases 2.57 and 7.71 um), so no single offset at that pitch serves both.
The supply wires of the r24 database were removed and the grid written
again by ``pdngen``, and signoff's scripts read it:

=======================================================  =======  =======
grid                                                     VDD      VSS
=======================================================  =======  =======
r24 grid, written again                                  1.99%    2.37%
M7 every 5.4 um over the whole die                       1.48%    1.30%
M7 every 5.4 um over the slices only (macro grid)        1.50%    1.25%
the second, in the r25a flow, on its global route        1.50%    1.24%
=======================================================  =======  =======

The second was taken, because the top routes no signal over the slices on
M7 (0 um of 45,212 um of M7 signal wire in r24), while the spine keeps its
M7 tracks. The power figures are r24's; the release run gives the final
ones.

Flow trial r25a
---------------

r25a ran the commit's first form: repeaters on the test_mode tree, a 30%
slew margin in repair, the split of wide clock leaves and the slice-input
hold margins::

   Control net test_mode: 85 loads behind 6 leaf buffers, 13 repeaters and a root buffer
   Leaf clknet_3_7__leaf_u_ingress\/clk_beat\[0\] split: 5 of 10 registers to clkbuf_3_7__f_u_ingress\/clk_beat\[0\]_split
   (20 leaves split in all)
   [INFO RSZ-0034] Found 203 slew violations.      (25 in r24)
   [INFO RSZ-0038] Inserted 247 buffers in 157 nets.
   Hold at the pin: 3332 pins, 3660 buffers        (2949 and 2964 in r24)
   worst slack min 15.34

Global route had no overflow. Signoff's func constraints at SS on the global
route's estimate, the same reading of r24's ``5_1_grt`` in brackets, gave
setup -7.01 ps (+4.93 ps) at ``u_egress/u_gate_out`` ENA, hold +57.39 ps
(+43.00 ps) and 40 pins over the slew limit (10). Of the 40, 22 were clock
gates' SE pins behind one test_mode leaf buffer, which drove 24 of them over
41 by 107 um (0.508 ns): the k-means groups are not bounded in size. The
rest were long data nets that the hold buffers, placed after repair, had
changed (``hold_pin_*`` inputs, dealer register outputs, up to 0.40 ns).

Two fixes followed: leaf groups of the control tree are halved until they
span at most 40 um, and slew repair runs again after the hold buffers of the
global-route step. The first, tried
alone on r25a's placement with placement parasitics, read 147 ps at worst on
the test_mode nets.

Flow trial r25b
---------------

r25b ran from the clock tree with both::

   Control net test_mode: 85 loads behind 13 leaf buffers, 29 repeaters and a root buffer
   [INFO RSZ-0034] Found 176 slew violations.      (repair at global route)
   Hold at the pin, round 1: 18 inputs under their margin, 3394 buffers in all
   [INFO RSZ-0034] Found 16 slew violations.       (repair after the hold buffers)
   final |     +0.0% |       0 |       0 |            16 |         0
   worst slack min 1.73

The second repair changed no cell: it found 16 pins over the margin and
could fix none of them. Global route had no overflow. On the same reading
as above, r25b gave 10 pins over the slew limit (40 in r25a, 10 in r24),
none of them a test_mode pin, hold +14.37 ps at SS, but setup -33.52 ps at
SS::

   494.7  494.7   clock network delay (mean of the port registers)
   410.0  904.7 ^ input external delay
    33.2  937.9 ^ s_axis_tdata[446] (in)
    58.1  996.0 ^ wire4313/Y (BUFx12_ASAP7_75t_R)      43.1 fF of wire
   283.6 1279.6 ^ input928/Y (BUFx2_ASAP7_75t_R)       0.533 ns at its input
    28.1 1307.7 ^ u_ingress/_2368_/Y (AND2x2_ASAP7_75t_L)
   429.8 1338.8   clock network delay at u_ingress/write_data[446]
   -33.5          slack (VIOLATED)

Two things meet on this path. The input buffer of ``s_axis_tdata[446]``
stands about 165 um from its pin on the south edge, beside the register
that it feeds, and the buffer that repair put at the pin drives the whole
distance, so the wire's own resistance gives 0.533 ns of slew. And the
register's clock arrives 65 ps before the port registers' mean, where r24
had one register 54 ps after it: the split leaves carry less load and run
early, and the balancing step moves whole groups, not single leaves. Two of
the other nine slew misses are input buffers of the same kind, and the rest
dealer register outputs.

Before this reading, the second repair was blamed for the change from r25a
and taken out of the flow again before the release run. The release run's
global route, without it, came out the same as r25b in every figure above
(3394 hold buffers, flow hold 1.73 ps, setup -33.52 ps), so the change came
from the clock tree step (the control tree's new groups and the leaf
split), not from the second repair. The causes to take up next are the
input pins' distance to their registers (a repeater halfway, or input
buffers held at their pins), and the port registers' leaves, which the
balancing step should bring to the mean one by one.

What was not checked
--------------------

The setup miss at global route (-7.01 ps) was left to detailed route and
the setup ECO, which r24 saw recover 20 to 45 ps. Neither trial was routed.
