r09: slice from synthesis to detailed routing with the r08 clock tree
=====================================================================

The whole slice flow, ``make slice-route``, on the RTL and settings of the
landed commit, in the project's build folder. The clock stage repeated r08
exactly (seven trunk buffers for 55 leaf gates, ten balancing rounds to a
277.9 ps target, 573 hold buffers, WNS +6.8 ps after repair).

=====================================  ==========================
item                                   figure
=====================================  ==========================
standard cells after global route      28,459 (2,581 buffers, 4,050 scan flops, 56 clock gates), 4,108 um2
Vt mix                                 23,348 RVT, 5,111 LVT, no SLVT
WNS after global route and repair      +1.31 ps in the flow SDC (TNS 0), 87 more hold buffers
global route overflow                  0 on every layer
layer usage                            M2 37.9%, M3 31.6%, M4 14.1%, M5 7.2%, M6 8.6%
wire length (global route)             191,052 um
=====================================  ==========================

From the global router::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              225134         85314           37.89%             0 /  0 /  0
   M3              298128         94092           31.56%             0 /  0 /  0
   Total          1159946        243750           21.01%             0 /  0 /  0

Detailed routing started with no overflow and timing met, as planned, and
was converging when it was stopped at the end of the session:

=======================  ==========
router pass              violations
=======================  ==========
0 (initial)              6,177
1                        1,184
2                        930
3, at 70%                648
=======================  ==========

Each pass took 10 to 15 minutes on four threads. No routed database, DRC
count or GDS came out of it. The saved global-route
database (``5_1_grt.odb``) is where the next run starts. What was not
checked: routed timing, extraction, hold at the fast corner and every
sign-off check.

.. image:: img/r09_nce_slice_grt.png
   :width: 350
