r28: a release run stopped at the top's detailed route; the slice signs off again; a trial of smaller trunk groups without dummy loads
=====================================================================================================================================

**r28** has two parts: ``make signoff`` on a fresh clone of commit ea87b98
(the flow of 30b5541, with the route ECO's slew repair), which was stopped
during the top's first detailed route, and a trial of the top's clock trunk
from that run's placed top.

The release run
---------------

The run started with an empty build folder. Its steps, from
``build/signoff_steps``::

   PASS  slice_gds (5236 s)
   PASS  slice_views (111 s)
   SIGNOFF PASS nce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice came out as in r23 and r26, figure for figure (setup +19.29 ps at
SS, hold +5.32 ps at TT, 31.99 mW at full load, 27,726 cells after
synthesis); ``--record`` left ``runs/signoff.csv`` unchanged. The slice's
build took 87 minutes against 41 in r26, 60 of them in detailed route
(6 h 25 min of CPU time at eight threads) on this machine's 2.0 GHz cores.

The top's build reached global route as in r26: the same trunk (``Clock
trunk: 4 slice pins, 10 group buffers for 73 leaf gates``), the balancing
step at a target of 449.6 ps with 5 groups late, 176 slew violations found
by repair, ``Hold at the pin: 3176 pins, 3394 buffers`` and ``worst slack
min 1.73``. The run was stopped 2 h 37 min after its start, ten minutes into
the top's first detailed route: at this pace the top's two detailed routes,
its sign-off and the project's scripts would have ended after the time this
work had left, so the cores went to the trunk trial below. The run gives no
top figure beyond global route, and the slew repair on extracted parasitics
(30b5541) has still not been through the top's sign-off.

Trial: trunk groups of four leaf gates, no dummy loads
------------------------------------------------------

Cause. r27's diagnosis put the port registers' spread in whole gate groups
behind the trunk buffers, whose groups of about eight leaf gates (up to 13
in r26) spread over 75 um of the spine: the far heads saw about 115 ps of
wire delay on the routed trunk, 77 ps more than the balancing step's
estimate. The wire's delay grows with the square of its length, so smaller
groups cut both the delay and the error. Separately, r26's worst clock pin
at TT (``u_dealer/gen_slice[1].data_q[26]``, 103 ps) sat on a leaf that the
tree builder had loaded with a dummy cell (INVx8), and the top held 262 such
cells.

Change. ``NCE_TRUNK_FANOUT`` from 8 to 4 (19 group buffers in place of 10),
and ``-dont_use_dummy_load`` added to the tree builder's ``CTS_ARGS``; both
on the command line, from copies of r28's placed top and routed slice. The
tree and global route ran at four threads, detailed route at 14.

At the tree and at global route. The diagnosis script of r27 (the 829
registers that input ports reach or that reach output ports, in
``core_clk``, at SS; the same count as signoff's port-skew check) read:

=====================================  ====================  ====================
figure                                 r28 release run       trial
=====================================  ====================  ====================
trunk group buffers                    10                    19
dummy load cells                       262                   0
balancing: groups late at the end      5 of 74               13 of 74
port registers, tree step estimate     mean 451.4, dev 20.6  mean 452.7, dev 19.8
port registers, fresh global route     mean 470.5, dev 40.7  mean 466.8, dev 35.0
  10th / 50th / 90th percentile, max   454 / 466 / 493, 511  454 / 469 / 479, 497
  ``u_ingress/write_data[162]``        511.1                 481.6
clock-pin slew at SS, global route     241.6 ps (data_q[26]) 143.6 ps (a rate-loop
                                                             result leaf)
hold buffers at the pin, global route  3176 pins, 3394       2996 pins, 3279
hold after them (worst slack min)      +1.73 ps              +21.37 ps
setup at global route                  no violation          5 endpoints repaired,
                                       (RSZ-0098)            +2.3 ps
=====================================  ====================  ====================

Detailed route of the trial converged clean in 2 h 0 min at 14 threads
(16269, 4087, 3364, 257, 24, 2, 1, 1, 0 violations), and the flow finished
it to GDS without the route ECO (an empty swap list), so that its clocks
could be read. The routed database's clock figures were not read: the
diagnosis script on the routed trial stopped on its own error
(``invalid command name "sta::corners"``) and no sign-off of the trial ran
before this record was written. The trial is therefore judged only at the
tree and at global route, where it cut the late tail of the port registers
by 14 ps, removed the 241.6 ps clock pin, and cost nothing in hold; its new
worst leaf (a rate-loop result leaf at 143.6 ps) and 13 late groups are the
weaknesses to read first. It is not taken into the flow: the two settings
stand here as the next change to route and sign off, with the routed
clocks read before a release run.
