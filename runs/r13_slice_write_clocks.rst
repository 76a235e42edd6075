r13: slice rebuilt from its clock tree with the write clocks balanced
====================================================================

r11 found the register files' write clocks 90 to 140 ps ahead of the flops,
because their Liberty makes only ``rclk`` a register clock and the balancing
step never saw ``wclk``. The balancing step now takes every
``*/u_macro/wclk`` pin by name (``NCE_BALANCE_EXTRA_PINS``), and the slice was
rebuilt from the clock tree on (``make slice-final slice-abstract``, eight
threads), with synthesis, floorplan and placement kept from r11.

Clock sinks in our own timing session (SS, routed SPEF, the views' SDC with no
driver on the clock port, late arrivals):

=================================  ================  ================
item                               r11               r13
=================================  ================  ================
flops                              244 to 278 ps     243 to 279 ps
register-file read clocks          251 to 269 ps     249 to 270 ps
register-file write clocks         137 to 171 ps     245 to 267 ps
spread over all sinks              141 ps            36 ps
mean insertion, midway early/late  238 ps            236 ps
balancing groups                   51                57
hold buffers after the tree        573               1,174
=================================  ================  ================

The write clocks now sit with the rest, and the whole slice spreads over
36 ps. The later write clocks moved hold onto the register files' inputs,
which took 601 more hold buffers. The top balances its own groups to the
mean insertion of this run (``NCE_BALANCE_BLOCK_INSERTION_PS`` = 236).

Routing was clean after five passes (6,100, 1,225, 1,109, 26, 1, 0
violations) in 24 minutes, and the final report gives +9.95 ps of setup
slack in the flow SDC. The slice still misses the plan's 250 ps share from
its clock pin at its latest sinks (279 ps), and meets it on the mean. The flat
limits (600 ps and 100 ps over both levels) are what the requirements set,
and they are measured by ``checks/flat_timing.sh`` once the top is routed.

The sign-off run on this database is in r15.

.. image:: img/nce_slice_routed.png
   :width: 350
