r22: the top with leaf buffers on their sinks and hold buffers at the pin, stopped in detailed route
====================================================================================================

**r22** was ``make top-final NUM_CORES=8`` with the fixes that r20 pointed
to: leaf clock buffers moved onto the centre of their sinks
(``leaf_buffers.tcl``), a 15 ps hold margin in repair, the clock layer range
(M4 to M7) for the tree's inner nets, hold buffers at the register pins after
global route (``hold_fix.tcl``, 25 ps margin, 10 ps a buffer) and the M8 and
M9 meshes at 1.9 um every 6 um. Its global route read, on the flow's
estimates::

   Hold at the pin: 2974 pins, 3191 buffers
   hold -54.6 ps before the pin buffers, -9.55 ps after, 3 endpoints negative
   (u_dealer gen_slice[3] data_q[14] and data_q[70], D and SI)
   setup +7.07 ps

The machine stopped during its detailed route, and every result of it was
lost with the build folder. No figure of r22 was judged by sign-off. The
release run r23 ran the same configuration from a clean checkout.
