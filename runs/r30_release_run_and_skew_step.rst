r30: stage reuse by content, a release run from an empty build folder up to the top's detailed route, and a flat clock skew step for the route ECO
================================================================================================================================================

**r30** has three parts: the stage reuse by content that lets a release
run go on in a later session (commit 1ee84ac), ``make signoff`` on a fresh
clone of that commit with an empty build folder, and the diagnosis of the
flat core_clk skew on the r29 top with the route ECO step that follows from
it (commits a3bd8a9, f889ec2), tried as dry runs only.

Part 1: stage reuse by content
------------------------------

A clean ``make signoff`` takes longer than a working session on this
machine (r29: the slice 87 minutes at eight threads, each of the top's two
detailed routes 2 to 2.6 hours), and the flow judges its stages by file
dates, which a fresh checkout renews. ``flow/stamps.py``, now the first
step of ``make signoff``, keeps the hash and date of every committed file
in ``build/source_stamps.json``; on a new checkout beside a kept build
folder it gives unchanged files their dates back and, for each changed
file, removes the results of the first stage that reads it and of every
later stage of that level (hook scripts and the scripts they run, ``NCE_*``
variables by the scripts that read them, the flow's own variables by stage,
the design files, the Makefile's flow lines).

Checks that were run:

- ``tests/stamps`` (in ``make ci``): nine cases on a copy of the
  repository, among them a changed route ECO script or ECO variable
  restarting the top at its ECO, a changed placement variable restarting the
  slice at placement, a spine RTL file restarting only the top, a Makefile
  target alone restarting nothing; a broken stamp file stops the script
  (seen to fail on that bad input).
- On the kept build folder of r28 (slice routed, top to global route), a
  fresh clone of the present commit: the stamps removed the top's results
  from its clock tree on (the trunk and ECO settings changed since r28) and
  kept the slice; ``make -n slice-final`` then had nothing to do. With one
  RTL file touched and no stamps run, the flow started the slice again from
  synthesis; after the stamps, nothing again. The flow's ``finish`` step
  always merges the GDS again (its rule depends on a target that is never
  a file), which takes a few minutes.

Thread counts are pinned in ``checks/signoff.sh``: the slice alone at 14,
the top at 10 up to global route beside the slice's sign-off (four), and at
14 from detailed route on.

Part 2: the release run
-----------------------

``make signoff`` on a fresh clone of 1ee84ac with an empty build folder,
started at the session's start. Its steps so far, from
``build/signoff_steps``::

   PASS  stamps (0 stage results removed)
   PASS  slice_gds (4234 s)
   PASS  slice_views (96 s)
   SIGNOFF PASS nce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  top_grt (2437 s)

The slice built in 71 minutes at 14 threads (87 at eight in r28) and came
out with the sign-off figures of r23, r26 and r28: setup +19.29 ps at SS,
hold +5.32 ps at TT, 31.99 mW at full load, 27,726 cells after synthesis,
wire 143,100 um. The top reached global route in 41 minutes and its first
detailed route started at 20:48.

The top's first detailed route converged in 1 h 50 min at 14 threads with
the violation counts of r28's trial in its first three iterations (16,269,
4,087, 3,364), and the route ECO then read it as it read that trial in r29
(17 slew nets, two clock nets, no hold input). The top's clock-tree
database came out byte for byte as r29's (``4_cts.odb``, same checksum), so
this run reproduces the trial up to its route: the clock tree built at ten
threads as the trial's at four, and the slice at 14 threads gave the sign-off
figures of eight. The run was stopped at 22:45, in its route
ECO, which ran the form of 1ee84ac, without the skew step: that step
(a3bd8a9) came after the run's start, and the ECO's second detailed route
(2 to 2.6 h) could not end before this work had to land. The build folder
is kept with the top routed (``5_route.odb``); the stage stamps will remove
the half-begun ECO's files, since its scripts have changed, and a later
``make signoff`` of the present commit takes the run up from the ECO.

``runs/img/r30_nce_top_routed.png`` is the top after its first detailed
route (before the route ECO).

.. image:: img/r30_nce_top_routed.png
   :width: 360

A dry run of the present ECO session on this routed top (before the route
ECO, as the flow would run it) planned::

   Skew ECO: slices' sinks 480.5 to 536.9 ps, top's 440.8 to 549.8 ps at SS; window 451.9 to 536.9 ps
   Skew ECO: clknet_1_0__leaf_u_egress\/gen_pair\[1\].clk_head, 2 far loads, longest wire 68.1 ps, 91 registers below, at most 47.7 ps earlier; setup none under that, 31 endpoints outside for hold buffers
   Skew ECO: 18 early leaf drivers, 1 clock nets to split
   Skew ECO: 97 buffers

Part 3: the flat core_clk skew
------------------------------

Diagnosis. Flat timing of r29 (both final netlists and SPEFs, func, SS,
read with the sinks listed one by one) put the top's 4,217 core_clk sinks
at 439.5 to 550.6 ps and the slices' 16,248 at 480.5 to 538.7 ps:

- The late end is 14 registers (``u_egress/gen_pair[1].head_q``, 546.9 to
  550.6 ps) below two leaf buffers of the egress head gate,
  ``clkbuf_leaf_17`` and ``clkbuf_leaf_18``. Their feeding net
  (``clknet_1_0__leaf_u_egress/gen_pair[1].clk_head``, twelve leaf buffers,
  61 fF) reaches them with 67 and 68 ps of wire delay at SS and 207 and
  209 ps of slew; every other top sink is at 530 ps or earlier.
- The early end is the short branch of the tree that clocks the registers
  on the trunk (``clkbuf_1_1_0_clk_trunk_registers``): ingress, rate loop,
  dealer and egress control registers at 439.5 to 448 ps, with 44 sinks
  under 450 ps. The other branch of the same tree reaches its leaf buffers
  through 57 to 71 ps of wire and its sinks at up to 530 ps.
- The slices' window is 272 to 315 ps after each slice's clock pin, and
  ``u_slice1``'s pin is reached 13 ps after the other three (222.3 against
  208.8 to 209.3 ps at SS): the south trunk buffer feeds ``u_slice0``
  through 11.4 ps of wire and ``u_slice1`` through 24.7 ps.

The step (``flow/scripts/clock_skew_eco.tcl``, in the hold ECO session).
The top's sinks are to lie between the slices' latest sink less the 100 ps
limit, with 15 ps kept, and that latest sink; the slices' sinks come from
their pins' arrival plus 272 and 315 ps (from the figures above). Early leaf
drivers get a balancing buffer (BUFx4_ASAP7_75t_L, measured in the design
at 29.0 ps at SS and 14.7 ps at FF) right after them, taking all their
loads, as far as the window's late end, the sinks' hold at FF less 8 ps and
their outputs' setup allow. Clock buffer inputs with 30 ps of wire or more
above late sinks get one BUFx12f_ASAP7_75t_L halfway along the wire; every
register below that net may then be clocked up to 0.7 of the wire's delay
earlier, and the outside ends of paths that they launch with less hold
than that plus 8 ps get the hold step's buffers.

Dry runs. Each read the routed top of r29, extracted it, planned the step,
and compared global-route parasitics before and after the edits (the edits
then go to the ECO's detailed route, which the dry runs did not run). The
figures are estimates of that kind:

==========================================  ========  ==================  =============================
form of the step                            buffers   top sinks at SS     worst hold at FF afterwards
==========================================  ========  ==================  =============================
buffer before the driver, 10 ps kept        6         442.6 to 530.0 ps   11.4 ps (12.0 before)
buffer before the driver, 15 ps kept        29        444.4 to 518.6 ps   -6.3 ps (scan path into a
                                                                          dealer register)
after the driver, 20 ps of hold kept        12        440.3 to 530.0 ps   3.4 ps (see below)
after the driver, 8 ps of hold kept, hold   107       450.0 to 530.0 ps   6.6 ps between registers,
buffers at outside paths (committed)                                      3.2 ps on ``scan_in[2]``
==========================================  ========  ==================  =============================

- A buffer in front of the driver took load off the net above it, so the
  driver's neighbours came 5 to 8 ps earlier, which lowered the early end
  and, with the delayed capture, broke hold; the step now puts it after
  the driver.
- Splitting one far load off a net sped up the other far load too:
  ``clkbuf_leaf_18``, left out for a hold path, came 37 ps earlier at FF
  with ``clkbuf_leaf_17``'s split, and the scan path from ``head_q[249]``
  into ``u_input_buffer/gen_pair[2].data_q[45]`` fell to 3.4 ps. The step
  now judges each net as a whole and buffers the outside paths' ends
  (31 endpoints, 79 buffers, all scan inputs).
- The 3.2 ps on ``scan_in[2]`` is an input-port path, whose budget follows
  the mean arrival of the port registers, which the early buffers move; the
  swap session's port-hold step sets those budgets again and swaps for
  hold under 12 ps.
- The dry run's first form stopped the placer with a floating-point
  exception on the first insertion in front of a single pin; the session
  now sets up the placer's grid, with every cell locked, before any
  insertion. The hold step's own single-pin insertions met the same stop
  whenever they had work (r29 had none).

With the committed form the estimate puts the flat core_clk skew at
538.7 - 450.0 = 88.7 ps against 100 ps, if the slices' sinks stay where
r29 read them. It has not been through a detailed route, an extraction or
flat timing; the release run above is to take it at its route ECO.
