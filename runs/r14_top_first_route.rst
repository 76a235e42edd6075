r10, r12 and r14: the top's clock trunk and its first global route
==================================================================

The top's clock follows the plan: ``core_clk`` enters at the south-west
corner, one buffer at the port and one at the foot of the spine in the south
margin, one at the middle of the spine, and one branch buffer on the spine's
centre line at the height of each slice row, so that all four slice pins see
the same wire (``flow/scripts/top_clock_trunk.tcl``). The spine's own leaf
gates and ungated registers hang behind a short delay chain at the middle,
in k-means groups with a buffer each, and the tree builder works below the
gates only. ``clock_balance.tcl`` then pads each group to the slice pins'
arrival plus the slices' mean insertion.

**r10, trials on the r07 placement** (``build/cts_top_trial``, four
threads). The first trial found a fault in the balancing step: it walked the
ungated registers' group up through the trunk to the port and put two
buffers ahead of the port buffer, which delayed every sink by 55 ps. The walk
now stops at trunk buffers. With six delay stages, our own timing session
(SS, functional SDC, late arrivals) gave:

======================================  ============
item                                    trial 2
======================================  ============
slice clock pins                        212 ps
spine sinks, 10th percentile / median   535 / 545 ps
spine sinks, 90th percentile / latest   557 / 573 ps
======================================  ============

**r12, the first full top run** (``make top-final``) took the config's ten
delay stages instead of the six that the trial had been given on the
command line. Its groups all came out about 100 ps behind the target::

   Clock balance: block pins at 208.5 207.7 208.5 207.7 ps
   Clock balance round 0: target 446.1 ps, 59 groups, 0 buffers, 59 groups late
   [INFO RSZ-0032] Inserted 5694 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The slices' outputs reached spine registers that were clocked 100 ps late, so
hold repair ran out of buffers. The chain is now four stages. A trial with
four stages on the r12 placement balanced 67 groups (the register files'
write clocks now included) in four rounds, with the spine's sinks at 471 to
526 ps against slice pins at 222 ps, and our own timing session read +13.9 ps
of setup and +10.8 ps of hold. The flow's repair still left
``u_slice2/scan_out[1]`` to ``scan_out[25]`` 12.9 ps short: a slice's scan
output crosses the whole top to the south edge within the stream's 365 ps
output budget. Scan ports carry no at-speed data in the functional mode, so
they now keep only 100 ps of outside delay there, and shift mode times them.

**r14**, the next full run, with the r13 slice views, got through the tree
(3,297 hold buffers) and overflowed at global route::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   violation type: Horizontal congestion
        comment: capacity:6 usage:7 overflow:1
        bbox = (120.2700, 100.3200) - (120.8400, 100.8900) on Layer -

After 25 of the 30 extra iterations, 184 congested cells remained, all in
the spine between x = 100 and 180 um and y = 80 and 140 um. That is the
middle of the spine, where the register files' pin edges, the crossbar and
the slices' input pins meet. The run was stopped there. The floorplan plan
widens the spine to about 60 um if this happens, and the die is now
280.80 um wide (``SPINE_WIDTH`` in the Makefile).

In the same stop, the netlist runs of the placed top (estimated parasitics,
no tree) put the top's own cells at 46.0% of their full-load power at quarter
load, against 40%. The dealer took 1.20 mW of the 3.05 mW, because its
crossbar multiplexer switched on stale read data each cycle as the phase
rotated. Its selects are now held low between groups. The bench passes
unchanged with that, and the next top run (r16) starts from synthesis.
