r31: release run from an empty build folder, SIGNOFF PASS at both levels, and an incremental route trial for the ECO
======================================================================================================================

**r31** is ``make signoff`` of 9b16a70 on a fresh clone with an empty build
folder, started at the session's start and taken up at the top's final
report after two fixes (ee5d46b, d69c568), which ends with SIGNOFF PASS at
both levels and every project script passing (the figures of release 1.0,
commit d69c568), and a trial, on its routed slice, of a route ECO that
routes only the nets it touches.

The build folder of r30 (top routed, kept under ``/var/cache``) was not on
the machine at the session's start, so nothing of r30 was taken up: every
stage of both levels ran again from the committed files. This machine's
cores run at 2.45 GHz (r30's at 2.0 GHz).

Part 1: the release run
-----------------------

``make signoff`` on a fresh clone of 9b16a70 in
``/var/cache/scheelite/release31``, started at 02:34 with an empty build
folder. Its steps, from ``build/signoff_steps`` (first attempt)::

   PASS  stamps (0 stage results removed)
   PASS  slice_gds (1979 s)
   PASS  slice_views (63 s)
   PASS  top_grt (1811 s)
   PASS  top_gds (6669 s)
   PASS  top_views (80 s)
   PASS  slice_picture (8 s)
   PASS  top_picture (12 s)
   PASS  slice_signoff (0 s)
   FAIL  top_signoff (1570 s)
   PASS  scan_shift (167 s)
   ...   (stopped in flat_timing, see below)

The slice built in 33 minutes at 14 threads (its detailed route 18 min,
eight passes, 9,624 violations after the first) and signed off as in r26,
r28 and r30: SIGNOFF PASS, 28 checks, setup +19.29 ps at SS, hold +5.32 ps
at TT, 31.99 mW at full load, 27,726 cells after synthesis. The top reached
global route in 30 minutes; its first detailed route took 53 minutes at 14
threads with r30's violation counts (16,269, 4,087, 3,364, then 257, 24,
2, 1, 1, 0).

The route ECO (54 min 40 s) read the routed top as the dry run on r30 had
(worst slack max -43.59 ps and min +11.63 ps on the flow's SDC before it;
no hold input under its margin; 17 slew nets; two clock nets; the skew
step's 18 early leaf drivers, one split clock net and 31 hold endpoints, 97
buffers), and its full detailed route converged clean (16,482, 4,018,
3,662, 339, 33, 4, 3, 3, 0). The setup swaps then read -8.46 ps before and
+4.22 ps after (104 cells), the six ingress beat gates' own clock buffers
to RVT among them.

This is the first routed top with the skew step. Flat timing of the first
attempt's final netlists (``checks/flat_timing.sh``, func mode at SS,
before the run was stopped in its shift mode)::

   FLAT func SS core_clk_top_insertion_min_ns 0.440 u_ingress/write_en$_DFF_P_/CLK
   FLAT func SS core_clk_top_insertion_max_ns 0.530 u_dealer/gen_slice[0].wake_q$_DFF_P_/CLK
   FLAT func SS core_clk_top_skew_ns 0.089
   FLAT func SS core_clk_insertion_max_ns 0.537 u_slice1/u_sizer/low_top[3][1]$_DFF_P_/CLK
   FLAT func SS core_clk_skew_ns 0.097
   FLAT func SS setup_wns_ns 0.004
   FLAT func SS hold_wns_ns 0.027

The top's sinks moved from 440-551 ps (r29) to 440-530 ps, as the dry runs
estimated (450-530), and the flat core_clk skew from 111 ps to 97 ps
against the 100 ps limit. The early end (``u_ingress/write_en``) did not
move; which leaf driver clocks it and why the skew step left it in place
was not traced in this run, and the 3 ps left under the limit rest on it
and on the slices' late end.

Sign-off of the top failed on one pin::

   FAIL electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst output1377/Y 0.361 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst output1377/Y 0.361 ns (at most 0.32)
   SIGNOFF FAIL nce_top (not signed off): 28 passed; failed: electrical

(setup +4.22 ps, hold +0.79 ps, 190.96 mW in the same run). ``output1377``
is the flow's output buffer (BUFx2_ASAP7_75t_R) of ``scan_out[23]``, fed by
``u_slice1/scan_out[7]`` at (172.1, 10.0) um and placed at (180.8, 115.3)
um, 115 um north of its port on the south edge, so it drives 115 um of
wire to the port. The route ECO had read it (``6_eco_slew.rpt``:
``output1377/Y 300.00 361.16 -61.16 (VIOLATED)``) and passed it by without
a line: its slew step buffers the far half of a driver's input pins, and
this net's only load is a port. r29's sign-off passed it on a route of the
same placement, so its wire came out shorter or higher there.

The fix is in the final report, whose stage is the last one (ee5d46b): the
slew swaps (``flow/scripts/slew_swap.tcl``) read the parasitics that the
setup swap session extracted after the ECO and swap the driver of every pin
within 10 ps of the 320 ps limit at SS to its LVT twin, which keeps the
footprint and every wire. Tried first on this run's final database in a
separate session: output1377/Y 361.03 ps as RVT, 293.69 ps as LVT. The
placement of the port buffer, which is the cause, is left to a later run
that takes the top from placement again (listed below).

The run was stopped in its flat timing, and ``make signoff`` of ee5d46b
then took it up at the final report (the stamps removed the top's final
stage and views). The flow skipped its final report, since its target is
the report's log, which stayed newer than the kept fill stage, and the GDS
merge found no final DEF. d69c568 has the stamps remove that log with the
final stage, and remove a final report log that has no final database (two
stamps cases, each seen to fail on the previous script). ``make signoff``
of d69c568 then went on from the final report:

   PASS  stamps (1 stage results removed)
   PASS  slice_gds (11 s)
   PASS  slice_views (0 s)
   PASS  top_grt (3 s)
   PASS  top_gds (226 s)
   PASS  top_views (79 s)
   PASS  slice_picture (12 s)
   PASS  top_picture (12 s)
   PASS  slice_signoff (0 s)
   PASS  top_signoff (1276 s)
   PASS  scan_shift (133 s)
   PASS  four_state (1 s)
   PASS  vt_share (3 s)
   PASS  gated_flops (7 s)
   PASS  slice_floorplan (2 s)
   PASS  flat_timing (198 s)
   PASS  power_ratio (659 s)
   PASS  regfile_enables (15 s)
   PASS  slice_drop_map (1 s)
   PASS  top_drop_map (1 s)
   PASS  handoff (663 s)
   20 passed, 0 failed

The run ended at 07:13, 4 h 39 min after its start at 02:34 (the top's
final report was taken up at 06:06).

The final report's slew swaps::

   Slew swap: output1377/Y at 361.03 ps, driver output1377 to BUFx2_ASAP7_75t_L
   Slew swap: u_egress/_07724_/C at 313.29 ps, driver u_egress/place3086 to BUFx2_ASAP7_75t_L
   Slew swap: 9 pins within 10 ps of 320 ps, 2 drivers swapped, 7 left; 6 pins over the limit after

The seven left are six output ports (``scan_out[23]`` 402 ps the worst,
under the flow's 10 fF port load; sign-off does not judge port slews) and
the slice pin ``u_slice3/scan_in[0]`` (383 ps), which keeps its own Liberty
limit; the six "over the limit after" are those ports and that pin.

Sign-off (``signoff run signoff/nce_top.toml -j 8 --record``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
         setup/func/SS 0.004218 ns, u_rate_loop/chosen_q[0]$_SDFF_PP0_/QN to u_rate_loop/step_value[3]$_DFF_P_/D
         hold/func/FF 0.000787 ns, s_axis_tdata[116] to u_ingress/write_data[116]$_SDFF_PP0_/D
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/core_clk 0.034376 ns (at most 0.04545), 0 of 829 port registers over
         slew/func/TT 53.011 ps (at most 60)
   PASS  ir           2 of 2 items passed
         drop/VDD 1.5043 % (at most 1.9), drop/VSS 1.259 % (at most 1.9)
   PASS  mutants      2 of 2 items passed
         all 28 of 30 caught, control 17 of 20 caught
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's sign-off ran again beside it with the same figures (SIGNOFF
PASS, 28 checks). The slack, power (190.96 mW) and wire figures equal the
first attempt's: neither swapped buffer lies on a worst path. Flat timing
(``checks/flat_timing.sh``, ``FLAT TIMING PASS``):

==============================  ==========  ==========  ==========  ==========
figure                          func SS     shift SS    func FF     shift FF
==============================  ==========  ==========  ==========  ==========
setup WNS                       +4 ps       +578 ps     +188 ps     +749 ps
hold WNS                        +27 ps      +27 ps      +0 ps       +0 ps
core_clk insertion              440-537 ps  -           -           -
core_clk skew                   97 ps       -           -           -
ring_clk insertion              175-208 ps  -           -           -
ring_clk skew                   33 ps       -           -           -
==============================  ==========  ==========  ==========  ==========

The worst hold at FF (both modes) is ``scan_in[17]`` into
``u_slice1/u_packet_buffer/pkt_data[46]``'s scan input, with no endpoint
under zero. The own scripts: power ratio top 10.9% and 39.3%, slices 1.8%
and 33.3%, all 3.7% and 34.6% (limits 15% and 40%); 24,512 enabled
register-file port cycles at quarter load, each with an access, none at
idle; 40 scan chains shift (longest 600 flops); no SLVT cell; 99.5% and
98.2% of flops behind leaf gates.

Before and after, the top:

==========================  ======================  ======================
figure                      r29 (staged)            r31 (make signoff)
==========================  ======================  ======================
sign-off                    PASS, 29 checks         PASS, 29 checks
setup at SS                 +12.27 ps               +4.22 ps
hold at FF                  +1.50 ps                +0.79 ps
flat core_clk skew          111 ps                  97 ps
flat core_clk insertion     440-551 ps              440-537 ps
port registers off mean     35.9 ps                 34.4 ps
power at full load          190.92 mW               190.96 mW
route ECO buffers           19 (17 slew, 2 clock)   116 (97 of the skew step)
==========================  ======================  ======================

``runs/img/r31_nce_top_routed.png`` (also ``nce_top_routed.png``) is the
routed top of this run.

Open and weak points, listed:

- ``scan_out[23]``'s output buffer stands 115 um from its port; the LVT
  swap meets the limit with 26 ps in hand, and the cause (the placement
  of the flow's port buffer) has not been taken up, as that needs the top
  from placement again.
- The route ECO's slew step passes by a driver whose net feeds only a port
  without a line; the final report's slew swap now catches such a pin, but
  the ECO's own report was not changed here, since that would have
  restarted the top at its ECO.
- The top's hold at FF (+0.79 ps in sign-off, +0 ps flat) and the flat
  skew (3 ps under) leave little room; the skew step left the early end
  (``u_ingress/write_en``, 440 ps) in place, and why was not traced.
- ``slew_swap.tcl`` parses ``report_check_types`` as ``hold_eco.tcl`` does
  (the duplicates tool marks the two as shared boilerplate); they stay
  apart, since they belong to two stages.
- The closing notes of the sign-off tool were read again for this run:
  the views of both levels were already written one corner a session
  (``make slice-abstract``, ``make top-abstract``) and from an SDC with no
  driving cell on the clock ports, so nothing changed there.

Part 2: an incremental route for the route ECO (trial, not adopted)
-------------------------------------------------------------------

The route ECO's detailed route lays every net of the top again from its
guide (its wires removed), because a first trial on the routed slice with
only the new buffers' nets stripped stood at 697,593 violations at 90% of
its first pass; at the top that route took 2 h 36 min at ten threads in
r29. A route of only the changed nets would shorten a release run. The
trial form (``runs/r31_incremental_eco_trial.patch``, not in the flow)
split the ECO in two sessions: ``hold_eco.tcl`` plans on extracted
parasitics and writes its edits by name, and a new edit session loads the
database afresh, so that the router's patches of untouched nets stay (an
extracting session drops them, r24), inserts the buffers, removes the
wires of the touched nets alone and routes, with the full route as the
fallback when the incremental one fails.

It was run on the routed slice of this release run (``5_route.odb``, no
extraction in the session), with one hold buffer at the D pin of every
hundredth register (40 buffers, 80 nets on their pins), at four threads
beside the top's build:

- The 80 nets alone: the first pass stood at 203 violations at 90% and
  stopped with ``[ERROR DRT-1231] Pin u_scaler/g_stage3\[1\].window\[5\]$_DFF_P_/SE
  does not have access point``, a scan-enable pin on a net that the ECO had
  not touched, as the sign-off tool's closing notes describe for ASAP7.
- Also the nets of every run of cells that abut a new buffer in its row
  (127 nets): the same stop on the same pin, 465 violations at 90%.
- Also that pin's net (128 nets): the first pass ended with 756 violations
  after 37 cpu-minutes (9 min 37 s), the second with 210 after 39
  cpu-minutes; stopped by hand there.

The full detailed route of the same slice in this release run (14
threads) took 2 h 45 min of CPU in all, its passes 46, 55, 37 and 20
cpu-minutes for 9,624, 1,496, 1,262 and 43 violations, then a few seconds
each to zero. Each incremental pass swept the whole block as a full one
does and cost about as much CPU as a full route's first two passes, so the
incremental form would have saved at most a pass or two, and it needs a
round more for every pin that loses its access point (the flop with the
lost access point was not among the cells that abut a new buffer). It was
not adopted; the route ECO keeps the full route.
