r08: slice clock tree with a trunk, strong gates and group balancing
====================================================================

The changes of r06, each kept only where a measurement showed its effect:

=====  ==============================================  =====================  ======
step   change                                          flops min/median/max   spread
=====  ==============================================  =====================  ======
r06    stock tree                                      478 / 534 / 635 ps     157 ps
1      M5 clock-wire estimate                          500 / 522 / 606 ps     106 ps
2      LVT clock buffers                               421 / 451 / 525 ps     104 ps
3      root gate as ICGx8DC (``DRIVE`` 8)              384 / 404 / 449 ps     65 ps
4      leaf gates at x4, larger sink clusters          356 / 381 / 424 ps     67 ps
5      own trunk from the root gate to the leaf gates  median 323, max 367    -
6      all gates LVT, BUFx12f tree, trunk fan-out 8    median 269, max 315    -
7      groups balanced by buffers ahead of each gate   289 / 302 / 325 ps     36 ps
=====  ==============================================  =====================  ======

The wire estimate alone changed little on a 103 um die. The cells did: in the
stock tree each flop sat behind about twelve cells of some 35 ps, among them
two ``ICGx1`` gates and up to three balancing buffers. The flow now builds its
own trunk of one BUFx16f buffer for each group of about eight leaf gates
(``flow/scripts/slice_clock_trunk.tcl``), lets the tree builder work below
the gates only, and then pads each gate's group up to the latest one
(``flow/scripts/slice_clock_balance.tcl``, since renamed ``clock_balance.tcl`` when the top started using it) before the timing repair.

Final tree, SS, propagated clocks, functional SDC read after the tree, in a
timing session of our own:

=====================================  ===============  ===============
item                                   placement        global route
=====================================  ===============  ===============
insertion to flops, min/median/max     290 / 303 / 325  295 / 315 / 339
insertion to register-file clocks      293 to 314       306 to 322
spread of the late arrivals            36 ps            44 ps
worst port register from the mean      15.4 ps          15.4 ps
WNS after repair                       +6.8 ps          +1.5 ps
worst hold, SS and FF                  +9.9 ps          +6.5 ps
hold buffers                           573              573 + 87
worst clock-pin slew at typical        56.9 ps          not measured
=====================================  ===============  ===============

The slice still misses its 250 ps budget by about 75 ps. The slowest group,
the sizer's 356 value flops behind one gate, costs 249 ps on its own: 33 ps
to the root gate, 35 ps in it, 49 ps of trunk, 43 ps in the leaf gate and
89 ps of tree below it, and every other group is padded to it. Together with
the top's planned 300 ps to a slice clock pin this is 625 ps against the
600 ps limit, so either the slice's slowest groups are split over more gates
or the budget moves between the levels once the top's trunk is built. The
root gate's clock-pin slew (56.9 ps) is close to the 60 ps limit. This run
went through global route only, in a build folder of its own; routing and
extraction were not run.
