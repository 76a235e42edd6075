r11: slice routed to GDS and its first full sign-off run
=======================================================

Detailed routing restarted from the r09 global-route database
(``do-5_2_route``, eight threads) and came out clean. Fill, GDS and the final
report followed with ``make slice-final``, and the three timing views were
written from ``6_views.sdc``, a copy of the routed SDC without the clock
port's driving cell, one corner a session.

=======================  ==========
router pass              violations
=======================  ==========
0 (initial)              6,177
1                        1,184
2                        930
3                        27
4                        0
=======================  ==========

Routing took 35 minutes. Then ``signoff run signoff/nce_slice.toml``:

::

   PASS  slack        36 of 36 items passed, 196 s
   PASS  corners      11 of 11 items passed, 196 s
   PASS  routing      6 of 6 items passed, 206 s
   PASS  power        3 of 3 items passed, 425 s
   PASS  clocks       10 of 10 items passed, 450 s
   PASS  ir           2 of 2 items passed, 509 s
   PASS  drc          3 of 3 items passed, 740 s
           note: the deck ran on 36 of the die's 121 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 815 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL nce_slice (not signed off): 26 passed; failed: gatesim, record

==========================================  =====================================
figure (signoff report)                     value
==========================================  =====================================
setup slack, func, SS / TT / FF             +8.2 / +254.9 / +326.4 ps
hold slack, func, SS / TT / FF              +10.6 / +7.0 / +3.2 ps
mean clock arrival at the flops, SS         263.1 ps (with the port's BUFx4 driver)
clock skew, port skew, clock slew           33.6 ps, 17.7 ps, 39.7 ps
power, workload run                         15.20 mW (10.15 mW of it register files)
static drop, VDD / VSS                      0.209% / 0.145% (limit 0.5%)
cell area, utilization                      4,107.9 um2, 55.7% with the register files
wire length, vias                           142,636 um, 298,323
router and deck markers                     0 and 0 (19,101 stock markers not judged)
==========================================  =====================================

The drop map below is drawn by ``flow/ir_map.py`` from signoff's node
voltages (VDD left, VSS right, red at 0.38 mV and above). The worst spots sit
at the register files' pin edges.

.. image:: img/r11_nce_slice_ir.png
   :width: 500

Three faults came out of this run.

- **Gate-level runs.** Every bench run failed on ``files.synth`` and on the
  routed netlist from the random and all-ones starts, with ``s_axis_tready
  high in core reset`` at cycle 0. The bench starts with the reset already
  low, so no falling edge reaches the asynchronous resets, and the registers
  clear on the first clock edge. The bench's check sampled that same edge.
  Its other reset checks already started at cycle 1, and this one now does
  too. The design was not changed.
- **A net and an instance with one name.** The balancing step named its
  buffers and their nets ``clk_balance`` and insert_buffer numbered both from
  one counter, so a buffer and another buffer's net were both
  ``clk_balance3751``. Icarus refused the final netlist, and OpenSTA could not
  place that net's SPEF nodes. The clock scripts now name their nets apart,
  and a final-report hook (``flow/scripts/final_names.tcl``) renames any such
  net. It renamed that one net here.
- **Register-file write clocks.** Measured in our own timing session from the
  views' SDC, the flops' late arrivals run from 244 to 278 ps (mean 238 ps
  midway between early and late), the read clocks of the register files
  from 251 to 269 ps, and their write clocks from 137 to 171 ps. The
  register files' Liberty makes only ``rclk`` a register clock, so the
  balancing step never saw ``wclk``. That is about 140 ps of spread at the
  slice alone, against the 100 ps flat skew limit. The balancing step now
  takes the write clocks by name, and the slice is rebuilt from its clock
  tree in r13.

``runs/signoff.csv`` had no row, since the run was made without
``--record``. Not run here: the flat timing across both levels, the power
ratio and the enable check, which need the routed top.

.. image:: img/nce_slice_routed.png
   :width: 350
