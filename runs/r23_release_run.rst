r23: the release run from a clean checkout; the slice signs off, the top's detailed route does not converge
===========================================================================================================

**r23** is ``make signoff`` on a fresh clone of commit 1843a14 with an empty
build folder, the first release-style run. Its steps and their ends, from
``build/signoff_steps``:

====================  ======  ==============================================
step                  end     note
====================  ======  ==============================================
slice_gds             PASS    slice to GDS, NUM_CORES=8, 36 min
slice_views           PASS    three timing views, one corner a session
top_gds               FAIL    detailed route stopped at pass 33 (below)
top_views             FAIL    no routed top; it started the route again, stopped
slice_picture         PASS
top_picture           FAIL    no routed top
slice_signoff         PASS    SIGNOFF PASS, 27 checks, record written
top_signoff           FAIL    no routed top: only design, size, bench,
                              coverage and mutants ran, and passed
scan_shift            FAIL    the slice's 8 chains shifted (longest 507);
                              no top netlist
four_state            PASS
vt_share              FAIL    no routed top
gated_flops           FAIL    no routed top
slice_floorplan       PASS
flat_timing           FAIL    no routed top
power_ratio           FAIL    no routed top
regfile_enables       FAIL    no routed top
slice_drop_map        PASS
top_drop_map          FAIL    no top sign-off run
handoff               FAIL    the slice's 16 views written; no routed top
====================  ======  ==============================================

The run ended ``7 passed, 12 failed``. Every failure follows from the top's
route.

The slice
---------

The slice was built anew from synthesis on the landed RTL and passed::

   PASS  slack        36 of 36 items passed, 138 s
   PASS  ir           2 of 2 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 486 s
   PASS  drc          3 of 3 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 612 s
   SIGNOFF PASS nce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  =============  =============  ==========
figure                                 r21 (r13 DB)   r23            limit
=====================================  =============  =============  ==========
setup, func SS                         +9.95 ps       +19.29 ps      0
hold, func and shift FF                +4.0 ps        +5.33 ps       0
power, full-load window                31.9 mW        31.99 mW       -
static drop, VDD / VSS                 0.40 / 0.45%   0.40 / 0.46%   0.5%
clock-pin slew at TT                   38.6 ps        30.3 ps        60 ps
port-register skew, SS                 -              16.5 ps        45.5 ps
mutants, all / control                 30/30, 19/20   30/30, 19/20   85%, 70%
synthesized cells                      27,866         27,726         -
=====================================  =============  =============  ==========

The worst setup path runs from ``input_int32`` into ``u_scaler``'s first
sum stage; the worst hold path from the packet buffer into the packer's
scan input. ``runs/signoff.csv`` holds r23's figures for the slice.

The top's detailed route
------------------------

The top's global route had no overflow, and its hold buffers at the pin left
an estimated hold slack of +14.47 ps::

   Hold at the pin, round 0: 2896 inputs under 25 ps, 3057 buffers in all
   Hold at the pin, round 1: 7 inputs under 25 ps, 3064 buffers in all
   worst slack min 14.47

Detailed route then stalled. Its violation count by pass::

   15487 3961 3371 412 89 69 69 50 50 48 48 48 48 45 92 58 56 55 55 50
   50 50 86 62 57 50 50 48 47 47 155 64 59

The report after pass 30 held 48 violations (17 metal spacing, 14 end of
line, 11 shorts, 6 end-of-line keep-out), every one within 0.4 um of the
south edge, between pins on M7 or between a pin and VSS::

   violation type: Short
	srcs: net:s_axis_tdata[495] net:VSS
	bbox = (131.4080, 0.1300) - (131.4240, 0.1670) on Layer M7

The pin ``s_axis_tdata[495]`` sits on M7 at x = 131.392 to 131.424 um,
y = 0 to 0.069 um, inside the x range of a VSS M7 strap (131.408 to
131.952 um) that reached down to y = 0.13 um. The straps came down that far
to meet the first M8 strap, which the grid's offset of 0 put on the south
edge (y = 0.13 to 2.03 um). A pin under a strap 61 nm away has no way out on
its own layer, and the router pushed its exits along the die edge on M6 into
the neighbouring pins. The route was stopped after pass 33 at 59 violations
(1 h 37 min), since it was not converging.

The M8 mesh now starts 2.5 um off the edge: its straps span y = 2.63 to
229.53 um, and the M7 straps stop at 1.45 um, over the M6 rail. An offset of
1.5 um, tried first, put the last M8 strap on the north edge instead
(229.63 to 231.53 um) and was dropped before placement. The top was built
again with the new grid on r23's slice (r24).
