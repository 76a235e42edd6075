Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and later by a second reading of the plan. Each
row gives the failing case that was shown, its severity, the fix that went
into the specification, and the test or run that covers it. A row whose test
has not run yet says so. The last two tables keep, in the same form, the
findings on releases 1.0 and 1.1 and what the following releases did with
them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1
     - Pair ``p`` connected to slice ``(p + t) mod 4`` delivers groups 0, 3,
       2, 1, so every difference across a group edge uses the wrong
       neighbour.
     - high
     - Pair ``p`` goes to slice ``(p - t) mod 4``; a slice starts where
       ``(s + t) mod 4 = 0``.
     - bench run ``formats`` (ramp and lane-index blocks, bit-exact packets)
       and a slice assertion that a first group comes exactly after 64
       groups, passing
   * - R2
     - Strict header, packet, header order holds header 1 of a two-block
       burst until about 125 cycles after its first beat.
     - high
     - Headers and packets are two streams on ``m_axis`` told apart by
       ``m_axis_tdest``; headers have priority.
     - bench runs ``burst`` and ``workload`` (``header_latency_cycles`` at
       most 90); 84 on the current RTL
   * - R3
     - Accepting a block only with the sizer idle costs 12 cycles a block at
       full rate (13.5 samples per cycle).
     - high
     - Block-start tag through the scaler and sizer, double-buffered sums,
       ``in_ready`` raised early enough.
     - bench run ``workload`` (``samples_per_cycle`` of 16.0), passing
   * - R4
     - At ``LANES = 2`` the period-4 rotation gives a group every 5 cycles.
     - medium
     - Rotation over single files at ``LANES = 2``.
     - not applicable: only ``LANES = 4`` is built
   * - R5
     - The rate loop's "later block" test freezes at the 16-bit wrap.
     - medium
     - Block numbers compared modulo 2^16, later meaning 1 to 32767 ahead.
     - bench run ``wrap`` and a model unit test of the comparison, passing
   * - R6
     - An early or missing ``tlast``, or a core reset alone in mid-block,
       hangs or misframes the input.
     - high
     - The ingress always fills 16 rows and discards through the next
       ``tlast`` after a missing one; both set the framing error.
     - bench run ``framing`` and model unit tests of framing, passing;
       bench run ``core_reset`` resets the core alone with beat 7 of a block
       next and blocks in flight, and offers that beat from the first cycle
       after the reset ends. ``s_axis_tready`` must stay low for two ring
       periods while the settings come back, and the beat must then open a
       new block that codes bit-exact. Passing on RTL.
   * - R7
     - The slice root gate had no reset term and dropped the wake too early.
     - high
     - Root gate enabled by work, by the reset pipeline on the ungated clock,
       and by ``ctl_wake`` held while the block is read.
     - bench run ``idle`` (first block after a long idle, bit-exact, and a
       core reset pulse of half a period with every slice idle, after which
       only the next block may come out), bench run ``core_reset`` (core
       reset with every slice busy, then the first block on each slice
       bit-exact) and a slice assertion that reset implies the root enable,
       passing; the sign-off gate simulation from random and all-ones states
       passes on the routed slice (runs r15 and r18) and on the routed top
       once the slices' assertions waited for reset (run r18). A root gate
       held open at idle only costs power, and no bench check sees it: the
       dealer's wake and the scaler's busy term stuck open survive the
       mutants check (run r19).
   * - R8
     - A toggle crossing misloaded settings when one side was reset.
     - high
     - Four-phase request and acknowledge with a transfer register.
     - bench run ``ring_reset``: a ring reset alone in mid-traffic, then a
       write with ``ring_shift`` high from the first ring edge after the
       reset ends. The first three edges carry ones that must be ignored,
       so ``ring_out`` must stay 0 through the write, and the settings must
       load whole. Bench run ``core_reset``: a core reset alone in
       mid-traffic with two updates in flight, and the beat offered in the
       first cycle after it held off until the settings are back. Bench run
       ``idle``: ``s_axis_tready`` keeps its level on the first two core
       edges after the earliest request edge, so no load passes the
       synchronizer early. Bench run ``ring_config``: status ``loads``
       equals updates plus core reset exits. Passing on RTL.
   * - R9
     - About 1,500 signals crossed the middle of the spine.
     - medium
     - The north and south slice pairs' streams merge at each end; spine
       width set from the cut count.
     - global route of the top: with the 46.44 um spine it overflowed in the
       middle of the spine (run r14); widened to 60 um, 0 overflow (run r16)
   * - R10
     - Four 64x64 register files do not fit in a column along the slice
       edge.
     - medium
     - Two columns of two, one mirrored, facing a 10 to 12 um channel.
     - ``checks/floorplan.py`` in CI: two columns of two facing an 11 um
       channel, passing on the placed slice; the routed slice has no
       overflow or router violation there (runs r11 and r13)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covering test or run
   * - S1
     - After FP32 data near ±1, all-zero blocks code to 136 bits whatever
       the gain, so the loop raises the gain by about 2.9 octaves a step
       until the next non-zero block saturates.
     - high
     - Zero blocks hold the loop; the gain is capped so that the last peak
       scales to at most ``2^22``; integer blocks are held to unit gain or
       less.
     - bench run ``zeros`` (every format) and model unit tests of the caps,
       passing
   * - S2
     - With port budgets referred to the clock at its port, 450 ps of
       insertion leaves 67 ps for the output path and a large input hold
       deficit.
     - medium
     - Port budgets are referred to the mean clock arrival at the port
       registers, and the stream registers are held within 30 ps of it.
     - sign-off timing with propagated clocks: the slice's port registers
       are within 16.5 ps of the mean and every slack check passes (run
       r26); at the top every slack and clock check passes in the sign-off
       of run r29 (port registers within 35.9 ps of the mean at SS against
       45.5 ps); the flat core_clk skew over both levels was 111 ps against
       100 ps (r29); with the route ECO's skew step it is 97 ps, and every
       sign-off and flat timing check of the top passes in the release run
       (r31: port registers within 34.4 ps of the mean at SS)
   * - S3
     - After a core reset alone, a receiver that was not reset pairs new
       packets with old headers.
     - high
     - The first header after a core reset carries a restart bit, and the
       receiver discards unpaired headers and any unfinished packet.
     - bench run ``core_reset``: a core reset alone in mid-traffic. The
       beat offered in the first cycle after it ends opens the first block
       after the reset, whose header must carry the restart bit and the
       ring's first block number, and no other header may. Passing on RTL.
   * - S4
     - A static version mask changes the choice of blocks already in
       flight.
     - medium
     - The version mask travels with the block's first group, as the gain
       and format do.
     - bench run ``ring_config`` (mask changed while blocks are in flight),
       passing
   * - S5
     - A ring reset during a settings transfer can change the bus while the
       core loads it.
     - medium
     - The transfer register has no reset and is written only while request
       and acknowledge are both low; a pending update waits.
     - bench run ``ring_reset``: a ring reset alone in mid-traffic whose
       first ring edge after the reset carries a shift that must be ignored
       (see R8), then a ring reset swept over 16 offsets around the request
       edge, each followed by headers that must show the old or the new
       settings whole and a ``loads`` count of 0 or 1 more; passing on RTL
       (15 loads completed, 1 kept the old settings)

Findings on release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covering test or run
   * - P1
     - Five output ports leave the top with transitions over the 320 ps
       limit at SS into the flow's 10 fF load, the worst ``scan_out[23]``
       at 402 ps, because the flow places the output buffers near their
       logic rather than at their pins.
     - medium
     - Not fixed in release 1.1, whose ECO on the routed top could not
       move the port buffers. Release 1.2 rebuilds the top from synthesis
       and places every port buffer at its pin (Q5, Q6).
     - the top's final report of run r31, which gives the five ports'
       transitions. The fix is covered by ``make port-cells`` and
       ``make port-transitions`` in runs r34 and r35
   * - P2
     - ``tests/stamps`` tested a build script (the stage stamps), which the
       requirements put out of scope.
     - low
     - The test left the project and CI; ``flow/stamps.py`` stays.
     - CI of release 1.1 (no stamps step)
   * - P3
     - The specification counted the routed top of run r16 (16,954 cells of
       the top's own) while the README gave 18,918 after synthesis.
     - low
     - Both give the standard cells after synthesis by unit, from one run.
     - the specification, Size (run r32)
   * - P4
     - The top's five surviving mutants of run r31 were listed in no one
       place.
     - low
     - Each is listed with the test tried or the reason no check can see
       it. The idle clock bench, an extra bench of the top's sign-off,
       requires the slices' root clocks to stop at idle and catches three.
     - the specification, Verification; ECO sign-off of run r32 (29 of 30,
       19 of 20)

Findings on release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covering test or run
   * - Q1
     - The README's status had grown to some forty lines of release
       history, ahead of the targets table.
     - low
     - The README opens with the design, one small picture and the targets
       table, with a short status.
     - the README of release 1.2
   * - Q2
     - The release run of r33 started at one commit (60361bd) and took
       later commits by fast-forward before its ECO step, so its figures
       belong to no single commit.
     - medium
     - A release's figures come from one ``make signoff`` of the release
       commit on a clean clone with an empty build folder, started at that
       commit.
     - run r35, which gives release 1.2's figures (run r34 the first
       attempt's); the top's verdict of r35 came at 9610586, a commit
       that removes only the stale pending row, on the same build
   * - Q3
     - CI ran 21.5 minutes against its aim of 20.
     - low
     - CI without the ECO steps (the patched copy and its lock, design and
       bench checks), since the count is now in the RTL.
     - ``.ci/run`` on a clean clone of a2c2b46 with an empty environment:
       13 passed, 0 failed, 19.8 minutes, while the release run of r34
       built the top beside it
   * - Q4
     - The 24 flops of the framing-error count (8 in ``u_ingress``, 8 in
       ``u_config``, 8 in ``u_ring``) were on no scan chain, and the scan
       check counted only scan flops, so it passed.
     - medium
     - Every flop of the top is a scan flop on a chain, except the 14
       synchronizer flops with an asynchronous set or reset, for which the
       kit has no scan flop. The scan check fails on any other flop or
       latch that is not a scan flop.
     - ``make scan-shift``, seen to fail on release 1.1's top (24 flops)
       and to pass on release 1.0's. Release 1.2's chains in runs r34 and r35
       (chains of 601 and 602 flops on core_clk, 325 on ring_clk, 14
       synchronizer flops off the chains)
   * - Q5
     - Global placement pulled the flow's port buffers toward their logic,
       up to 160 um from their pins, and the clock tree builder put the
       ring clock's root among the ring's registers, 164 um from its pin.
     - medium
     - Every port's buffer, and ``ring_clk_port`` for the ring clock, is
       placed at its pin before global placement and held there until
       resizing. A port's first or last cell may stand at most 10 um from
       its pin (the specification, Floorplan).
     - ``make port-cells``, seen to fail on release 1.1's top (437 cells
       over 10 um, the farthest 164.8 um). Release 1.2 in run r35: 0 cells
       over, the farthest 6.22 um. Its cost in run r34, a setup miss of
       12.6 ps on ``s_axis_tvalid``, is met in run r35 (+6.0 ps at SS) by
       setup repair aiming 30 ps above zero
   * - Q6
     - Five outputs left the top at 324 to 402 ps at SS into 10 fF, while
       the top's slow Liberty view read 79.7 ps at worst, because the
       abstract lists the wire to the port only as the pin's capacitance
       (33.7 fF on ``scan_out[23]``).
     - medium
     - Every output's transition at SS into 10 fF is held to 320 ps with no
       LVT swap for it, and is read both from the Liberty view and by STA
       at the ports of the routed top with its parasitics.
     - ``make port-transitions``, run by ``make signoff`` after
       ``make handoff``. Release 1.2 in run r35: worst output 89.8 ps by STA
       and 79.8 ps in the view, no swap on an output's driver
   * - Q7
     - The flat core_clk skew keeps only 3 to 4 ps of its 100 ps limit
       (97 ps in release 1.0, 96 ps in release 1.1), because the top's own
       sinks open the window below the slices' at its early end
       (``u_ingress/write_en``, 40 ps below in release 1.0).
     - medium
     - The early end was traced on release 1.1's databases: one short leaf
       of the tree below the trunk branch of the 68 ungated registers, which
       balancing pads only at the group's head and which the skew step
       skipped for a scan-in hold of 21.2 ps. No fix is made yet; one
       BUFx4 on that leaf and the register file's write clock in the skew
       step's sinks would give about 87 ps (estimate).
     - trace in run r34; release 1.2's flat skew 86 ps (run r35)
