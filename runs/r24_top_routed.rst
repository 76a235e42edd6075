r24: the top routed clean on the moved M8 grid, with the route ECOs in its final report
=======================================================================================

**r24** is ``make top-final NUM_CORES=8`` from synthesis, on r23's slice
(its results and views copied from the release run's build folder), with
the M8 straps 2.5 um off the die edge (r23's route fault). Its route ECOs,
added during the run, are hold buffers at the pin on extracted parasitics
(``hold_eco.tcl``) and threshold-flavour swaps for setup
(``setup_swap.tcl``); the last form of them runs after the fill step
(``route_eco.tcl``), and the final report and GDS were made again with it.

Clock tree and global route
---------------------------

::

   Control net test_mode: 85 loads behind 6 leaf buffers and a root buffer
   Clock trunk: 4 slice pins, 10 group buffers for 73 leaf gates, 68 ungated registers, 4 delay stages
   Clock balance: block pins at 214.0 213.2 214.1 213.3 ps
   Leaf clock buffers moved to their sinks: 474

Global route (14 min 54 s) had no overflow and no GRT-0273: the clock nets
kept their non-default rule. Repair left hold short (``RSZ-0064``, 20 hold
buffers), and the pin buffers closed it on the estimate::

   Hold at the pin, round 0: 2940 inputs under 25 ps, 2955 buffers in all
   Hold at the pin, round 1: 9 inputs under 25 ps, 2964 buffers in all
   worst slack min 13.76

Detailed route
--------------

Detailed route converged in 1 h 14 min at eight threads, against r23's
stall at the south-edge pins::

   15798 3641 3186 280 19 4 4 0

Route ECOs in the final report
------------------------------

The first final report read, on the flow's extraction, setup -5.52 ps and
hold +4.39 ps. The hold ECO (3 ps margin) found nothing to do. The worst
setup path ran from ``s_axis_tvalid`` (410 ps input budget) through the
ingress enable logic to ``u_ingress/gen_beat[6].u_gate_beat`` ENA::

   901.86 ^ s_axis_tvalid (in)
   1069.53 v u_ingress/_1380_/Y (OR4x1_ASAP7_75t_L)
   1176.23 ^ u_ingress/gen_beat[6].u_gate_beat/g_x1.u_cell/ENA (ICGx4_ASAP7_75t_L)
   1248.52 ^ u_ingress/gen_beat[6].u_gate_beat/g_x1.u_cell/CLK, less 27 ps uncertainty
           and 50.86 ps setup
   -5.58   slack (VIOLATED)

Every cell of the data path was LVT already, so the swap of RVT cells to
LVT (six cells on four paths under 3 ps) moved nothing. The gate's clock
pin arrives 339.5 ps after the port at SS, behind three balancing buffers
of its own. Their RVT twins, same footprint and pins, delay the gate and its
registers. The final report now ends::

   Hold ECO: 0 inputs to buffer, 0 left as they are
   Setup swap: 6 cells to LVT in all
   Gate clock: u_ingress/gen_beat\[6\].u_gate_beat/g_x1.u_cell, 3 own clock buffers to RVT
   Gate clock: u_ingress/gen_beat\[7\].u_gate_beat/g_x1.u_cell, 1 own clock buffers to RVT
   worst slack max 6.63
   worst slack min 4.64

No cell moved and no wire changed.

The first sign-off run on that database failed routing and LVS::

   fail rules/Min_Area/M2: 11600 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 2087 ...
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECOs had extracted the design in the final report's own session, before
it wrote the database. They now run after the fill step, each in an
openroad session of its own (``route_eco.tcl``): the hold session writes
``6_1_fill.odb`` only after a new detailed route and never after an
extraction, and the setup session only writes the list of swaps
(``6_1_swaps.tcl``), which the final report applies before it writes the
database. The gate-clock step also swaps one buffer at a time now, until the
enable meets the margin::

   Hold ECO: 0 inputs to buffer, 0 left as they are
   Setup swap, round 0: 4 endpoints under 3 ps, 6 cells to LVT
   Gate clock: u_ingress/gen_beat\[6\].u_gate_beat/g_x1.u_cell, 2 of 3 own clock buffers to RVT, enable slack 8.10 ps
   Gate clock: u_ingress/gen_beat\[7\].u_gate_beat/g_x1.u_cell, 1 of 1 own clock buffers to RVT, enable slack 11.91 ps
   Setup swap after, 9 cells swapped:
   worst slack max 6.63
   worst slack min 4.64

The second sign-off run passed routing (6 of 6) and LVS (7 of 7).
