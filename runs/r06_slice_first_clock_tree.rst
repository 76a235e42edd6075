r06: first clock tree of the slice
==================================

The slice of r04 was taken on through clock tree synthesis with the
platform's settings (``make slice-route``; the flow's own ``4_cts_final``
report and a timing session of our own on ``4_1_cts.odb`` with the functional
SDC, propagated clocks and placement parasitics).

=====================================  ==========================
item                                   figure
=====================================  ==========================
insertion to the 4,050 flops           485 to 635 ps, median 533 ps
insertion to the register-file clocks  518 to 536 ps
skew among the flops                   150 ps
worst setup after the tree's repair    -29.9 ps
worst hold                             +15.9 ps
=====================================  ==========================

The flow's skew report::

   Clock core_clk
    634.45 source latency wake$_DFF_P_/CLK ^
    -96.70 target latency u_gate_root/u_cell/CLK ^
   --------------
    564.75 setup skew

Diagnosis: the specification gives the slice 250 ps from its clock pin to
any flop or register file, and this tree takes about twice that. Every sink
sits behind two clock gates, the root gate at the clock pin and a leaf gate,
both the kit's smallest ``ICGx1`` as the wrapper instantiates it, and each
drives a buffered subtree. The tree builder also took the platform's clock
wire estimate of 51 ohm/um, where M5 has 19. It then delayed the three flops
on the ungated clock (the wake register and the reset pipeline) to about
635 ps to match the gated sinks, while the root gate itself is clocked at
about 80 ps, so the wake register's path into the root gate's enable has
only some 350 ps.

Fix, for the next run: the clock-gate wrapper takes a drive strength so that
the root gate is the kit's strongest ICG cell, the tree is built with the M5
clock-wire estimate and large buffers, and the wake register and reset
pipeline are excluded from balancing (they only feed the root gate's enable).
The budget split between top and slice is then set from what the slice
reaches.
