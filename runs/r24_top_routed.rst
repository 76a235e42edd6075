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

Sign-off
--------

The third sign-off run, with the pending list rewritten for r24, ended::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 65 pins over; worst u_egress/_07926_/B 0.559 ns (at most 0.32), input952/A 0.4697 ns
   PASS  slack        42 of 43 items passed
   OPEN  clocks       11 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.054377 ns (at most 0.04545), u_ingress/write_data[4]$_SDFF_PP0_/CLK at 0.5002, mean 0.4459
         fail slew/func/TT: 111.31 ps (at most 60), u_ingress/write_addr[2]$_DFF_P_/CLK; 11 of 4526 pins over
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.9933 % (at most 1.9), 12.6 mV at u_slice1 (223.71, 60.561)
         fail drop/VSS: 2.3683 % (at most 1.9), 14.9 mV at u_slice3 (223.71, 176.199)
   PASS  drc          3 of 3 items passed, 1070 s
   SIGNOFF OPEN nce_top (not signed off): 26 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

(The slack check of the run before passed every timing item and failed only
because the pending list still held its r19 row.)

==========================  ==================  ===================  =======
figure                      r19 (r16 DB)        r24                  limit
==========================  ==================  ===================  =======
setup, func SS              -23.5 ps            +13.60 ps            0
hold, func and shift FF     -16.5 ps            +6.72 ps             0
removal, shift              -98.8 ps            resets held high     0
slew on data pins, SS       2.62 ns, 120 pins   0.559 ns, 65 pins    0.32 ns
clock-pin slew, TT          97.0 ps, 41 pins    111.3 ps, 11 pins    60 ps
port-register skew, SS      35.1 ps             54.4 ps, 1 register  45.5 ps
static drop VDD / VSS       1.40 / 1.88%        1.99 / 2.37%         1.9%
power (signoff window)      85.5 mW, whole run  190.6 mW, full load  -
DRC violations after route  0                   0                    0
==========================  ==================  ===================  =======

The drop rose because the power window is now the full-load stretch, not
because the grid lost metal. The test_mode tree's leaf nets to the clock
gates' SE pins no longer appear in the slew list, but its root net to the
six leaf buffers does: 0.445 ns at ``test_mode_leaf4258/A`` at FF and up to
0.42 ns on three other leaf inputs, against 0.32 ns. One root buffer drives
leaves spread over the spine, and a second level or a stronger root is the
fix. scan_en and the two resets have one load each at the top. So not every
static control net meets slew yet; capacitance and fanout pass in both modes
(electrical: 7 of 13 items pass, every failing item is slew).

The project's scripts on the r24 netlists (``/var/cache`` logs of this run
are not committed)::

   SCAN SHIFT PASS: nce_top, 40 chains, longest 600 flops
   PASS  nce_top: 0 of 85284 cells SLVT, 0.0% (at most 25.0%)
   PASS  gated flops: 4445 of 4526 flops behind leaf gates, 98.2% (at least 90.0%)
   FLAT TIMING FAIL: hold slack -0.002 ns (func FF, shift FF)
       scan_in[16] -> u_slice1/u_coder/pair_low[25]$_DFF_P_/SI
       func SS setup +14 ps, insertion 444 to 541 ps, skew 97 ps
   top 10.9% / 39.3%, slices 1.8% / 33.3%, all 3.6% / 34.6%: POWER RATIO PASS
   REGFILE ENABLES PASS (24512 enabled port cycles at quarter load, 0 at idle)
   four-state: PASS

What limits each open item, and what the next run should try, is in
``signoff/pending``.

Hand-off
--------

``make handoff`` on r24's top and r23's slice wrote 16 views for each level
(GDS, LEF, Liberty, netlists, SPEF and SDC at SS, TT and FF, both modes)
and the notes, and then stopped in the IR report, which could not read a
power window given by the name of a bench figure. With that fixed, the
report was written into the same folder::

   nce_top: verdict OPEN, 9 inputs as signed off
   ir_report: wrote build/handoff.partial/ir_report.rst and nce_slice_ir.png, nce_top_ir.png
   VSS   0.463    2.368  2.831  3.539    3        -0.539    16.3           83.7
