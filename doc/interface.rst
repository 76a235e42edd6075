Scheelite-NCE interface
=======================

``nce_top`` meets the channel controller at two AXI4-Stream ports on
``core_clk`` and at the configuration ring on ``ring_clk``, which is
asynchronous to it. Settings and status cross between the two domains
through handshakes inside the top. The four slices sit behind registered
ports of their own. The coding rules, the header layout and the rate loop
are in the specification, and the ring's fields and the moment each one
takes effect are in the register map.

Top ports
---------

All stream ports are sampled and driven on the rising edge of ``core_clk``,
the ring ports on the rising edge of ``ring_clk``. Reset values hold while the
domain is in reset.

========================  =====  ===  =========  =====  ==================================================
port                      width  dir  clock      reset  meaning
========================  =====  ===  =========  =====  ==================================================
``core_clk``              1      in   -          -      core clock, 909 ps
``core_rst_n``            1      in   async      -      core reset, active low
``ring_clk``              1      in   -          -      ring clock, 8 ns, asynchronous to ``core_clk``
``ring_rst_n``            1      in   async      -      ring reset, active low
``s_axis_tdata``          512    in   core_clk   -      16 lanes of 32 bits, lane ``j`` in bits ``32j+31:32j``
``s_axis_tvalid``         1      in   core_clk   -      beat valid
``s_axis_tready``         1      out  core_clk   0      beat accepted when high with ``tvalid``
``s_axis_tlast``          1      in   core_clk   -      last beat of a block (beat 15)
``s_axis_tuser``          2      in   core_clk   -      format, read on a block's first beat
``m_axis_tdata``          256    out  core_clk   0      header or packet word
``m_axis_tvalid``         1      out  core_clk   0      beat valid
``m_axis_tready``         1      in   core_clk   -      beat taken when high with ``tvalid``
``m_axis_tlast``          1      out  core_clk   0      header beat, or last word of a packet
``m_axis_tdest``          1      out  core_clk   0      1 for a header, 0 for a packet word
``ring_in``               1      in   ring_clk   -      serial settings in
``ring_out``              1      out  ring_clk   0      serial status out, bit 0 of the shift register
``ring_shift``            1      in   ring_clk   -      shift one bit toward ``ring_out``
``ring_update``           1      in   ring_clk   -      copy the shift register to the settings
``ring_capture``          1      in   ring_clk   -      load the status snapshot into the shift register
``scan_in``               40     in   both       -      chains 0 to 7 of the top (7 on ``ring_clk``), 8 to 39 of the slices
``scan_out``              40     out  both       0      chain outputs
``scan_en``               1      in   -          -      scan shift enable
``test_mode``             1      in   -          -      enables every clock gate, bypasses reset synchronizers
========================  =====  ===  =========  =====  ==================================================

Chains ``8 + 8s`` to ``15 + 8s`` belong to ``u_slice`` ``s``. ``scan_en`` and
``test_mode`` are 0 in functional operation.

``ring_clk`` may stop between ring accesses, but it must run for at least one
period while ``core_rst_n`` is low. While it is stopped, no settings reach the
core and the ring's status copy is not refreshed.

Input stream
~~~~~~~~~~~~

``s_axis_tready`` comes from a register and does not depend on
``s_axis_tvalid`` in the same cycle. It is low in reset, until the core has
its settings, while the settings' ``enable`` bit is 0, while the ingress pads
a block after an early ``tlast``, and while the slot for the next beat's
block is not free. An accepted beat is never lost. It is either written to
the buffer or, after a missing ``tlast``, dropped by the framing rule.

The ingress always fills a buffer slot with 16 rows, one per beat, and
counts beats from 0 in each slot. Where a beat falls in that count decides
what ``tlast`` does:

============================  =========================================================  ============
beat                          outcome                                                    run
============================  =========================================================  ============
beat ``b`` < 15, no tlast     row ``b`` written, ``s_axis_tready`` stays high             every run
beat 15 with ``tlast``        block closed, and the next beat starts a block in the      ``workload``
                              next slot, so ``s_axis_tready`` stays high only if that
                              slot is free
beat ``b`` < 15 with          block closed, rows ``b+1`` to 15 written with zeros while  ``framing``
``tlast``                     ``s_axis_tready`` is low for ``15 - b`` cycles, then as    (``b`` = 0,
                              after beat 15, and ``framing_error`` set. A first beat     7, 14)
                              with ``tlast`` makes a one-beat block.
beat 15 without ``tlast``     block closed and ``framing_error`` set. Every following    ``framing``
                              beat up to and including the next one with ``tlast`` is
                              taken and dropped, with ``s_axis_tready`` high.
dropped beat with ``tlast``   dropping ends, and the next beat starts a block in the     ``framing``
                              next slot once it is free                                  (``tlast``
                                                                                         on beat 19)
============================  =========================================================  ============

A core reset in the middle of a block makes the rest of that block look like
a block with an early ``tlast``, and framing is in step again from the next
block (run ``core_reset``).

The ingress also counts every beat that sets ``framing_error``, in the
status field ``framing_errors`` (8 bits at offset 56). The count saturates
at 255 and is cleared, with the error, by a core reset or a settings load
with ``error_clear``. The beats dropped after a missing ``tlast`` do not set
the error again, so they are not counted. Release 1.0 kept that field
reserved, so a release 1.0 part reads 0 there. The register map gives the
status word and the cycle of the clear.

Output stream
~~~~~~~~~~~~~

``m_axis`` follows AXI4-Stream. ``m_axis_tvalid`` comes from a register, and
once it is high the beat and its sideband hold until ``m_axis_tready`` takes
it. Headers and packets are each in block order. A header beat may appear
between two words of an earlier packet, since it is a transfer of another
TDEST, and a header wins over a packet word that is ready in the same cycle.
The packet of block ``n`` never starts before header ``n`` has left. There is
no ``tkeep``. Every beat is 32 bytes, and header bits above 68 are 0.

Configuration ring
~~~~~~~~~~~~~~~~~~

The three controls act on the rising edge of ``ring_clk`` and may be high
together. Update always takes the shift register as it stood before the edge,
and capture wins over shift.

=========  ==========  ===========  ==================================================================
shift      update      capture      on the edge
=========  ==========  ===========  ==================================================================
1          0           0            shift one bit toward ``ring_out``, ``ring_in`` into bit 95
0          1           0            settings register from bits 79:0, and a transfer to the core
1          1           0            both, the settings taking the bits from before the shift
0          0           1            shift register from the status copy, bits 95:64 cleared
                                    (95:56 in release 1.0)
1          0           1            capture only, and the bit on ``ring_in`` is lost
0 or 1     1           1            update from the bits shifted in so far, and capture
=========  ==========  ===========  ==================================================================

The testbench raises update and capture in separate cycles, so the rows with
two controls come from the RTL.

Settings and status crossing
----------------------------

Settings go to the core through a transfer register that has no reset. The
ring writes it and raises its request on one edge, and only when its request
and the synchronized acknowledge are both low. It sends on the edge after an
update, and also whenever a synchronized level from the core says that the
core has left reset and holds no settings. The core loads the transfer
register on the third or fourth ``core_clk`` edge after the request rises and
acknowledges until the request falls. One transfer occupies the crossing for
about seven ring cycles. The register map gives the load timing of each
field.

Status comes the other way through a snapshot register, also without reset,
that the core refreshes whenever its status handshake is idle. The ring
copies it on a rising synchronized status request. The timing is in the
register map under When the status is sampled.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through two-stage synchronizers. The ring's registers leave reset on the third
rising edge of ``ring_clk`` after ``ring_rst_n`` rises and act from the
fourth. In the core the slices leave reset on the fourth ``core_clk`` edge,
and the spine logic on the sixth, so the core acts on its ports from the
seventh edge.

Core reset alone
~~~~~~~~~~~~~~~~

``s_axis_tready`` and ``m_axis_tvalid`` go low as soon as ``core_rst_n``
falls, because they are gated by the reset synchronizer's output. A beat on
offer is not taken, and an ``m_axis`` beat on offer is withdrawn. All core
state is cleared, and the blocks in flight are dropped with their headers and
packets. The ring keeps its settings.

After the release the core signals that it needs settings, and the ring
sends its settings register. The core loads it, and ``s_axis_tready``
rises in the second cycle after the load if ``enable`` is 1. Block numbers
restart at ``first_block``, and the first header carries the restart bit.
The ``core_reset`` run asserts the reset with beat 7 of a block held back,
checks that both handshakes are off 0.1 of a period later, and releases the
reset at least 12 cycles later. It offers beat 7 from the first cycle after
the release, checks that ``s_axis_tready`` stays low for at least two ring
periods, and sees the beat taken as the first beat of a block with an early
``tlast``.

If a transfer is under way when the reset comes, the core ignores a request
that is still up when it leaves reset. The ring takes the rise of the core's
level as the answer and sends again, with its latest settings, so the core
loads the ring's current settings once after the reset. An update made while
the core is in reset reaches the core the same way, as its first load, and
its ``first_block`` is used. Every testbench run brings the core up like
this.

``ring_clk`` runs for a period during every core reset (Top ports) so that
the ring sees the reset. The core's level is low from the start of the reset
to the seventh core edge after the release, and the ring must sample it low
to tell a new request from the one it left up. If the ring misses the reset
while it has a request up for a core that needed settings, both sides wait,
``core_ready`` stays 0, ``s_axis_tready`` stays low and updates stay pending
until a longer core reset, or a ring reset after which the ring sends its
defaults. A shorter reset is harmless if the core held settings before it,
because the level then rises from a low that the ring has already seen. The
``idle`` run of the testbench uses one of half a core period.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset of any length takes full effect. ``ring_out`` goes low as soon
as ``ring_rst_n`` falls. On the second ring edge after the fall the shift
register and the status copy are cleared to 0, the settings register takes
its defaults, and a pending update and a raised request are dropped.
``ring_out`` then reads 0 until new bits are shifted in or a capture loads the
status. A control on the first edge after the fall may act, but its effect is
cleared on the second edge. The core and the streams go on, and the core
keeps the settings that it holds.

The ring raises its request on the ring edge after the update edge, or later
if another transfer is still under way. If ``ring_rst_n`` falls before that
edge, nothing is sent and the core keeps its old settings. If it falls after
that edge, the request stays up for at least two ring cycles, far longer than
the core's synchronizer needs, so the load completes with the new settings
from the transfer register. A reset that falls at the edge itself gives one
outcome or the other. The outcome is therefore set in the ring domain and does
not depend on the crossing. The ``ring_reset`` run sweeps the reset from 9 ns
before the request edge to 17 ns after it. The earliest step kept the old
settings, and all 15 later steps, from 0.1 ns after the edge on, loaded the
new ones, with every block coded under one set or the other whole.

After a ring reset the ring's settings register holds the defaults while the
core holds the settings it loaded last. A core reset before the next update
therefore loads the defaults. The status reads 0 until the next copy, while
the core keeps its own status, ``framing_errors`` included.

Both resets
~~~~~~~~~~~

The order of release is free, but if the core leaves reset before the ring
has its settings, it loads the defaults (``enable`` = 1) and takes input
under them until the first update. The bring-up in the register map releases
the ring first and the core after the first update.

Slice ports
-----------

Every slice port is registered inside the slice. The ``in_`` fields other than
``in_valid`` and ``in_data`` are read only with ``in_first``.

========================  =====  ===  ==================================================================
port                      width  dir  meaning
========================  =====  ===  ==================================================================
``core_clk``              1      in   core clock, gated inside by the root gate
``core_rst_n``            1      in   synchronous reset, active low, from the top's synchronizer
``in_valid``              1      in   a group is present
``in_first``              1      in   the group is group 0 of a block
``in_data``               128    in   four lanes, member ``j`` in bits ``32j+31:32j``
``in_format``             2      in   block format
``in_gain``               13     in   block gain ``G``
``in_vmask``              4      in   enabled versions
``in_block``              16     in   block number
``in_ready``              1      out  one more block can be accepted
``size_valid``            1      out  sizing result, one cycle a block
``size_block``            16     out  block number of the result
``size_gain``             13     out  the block's gain
``size_bits``             13     out  packet length ``L`` of the chosen version
``size_peak``             9      out  unscaled peak ``p``, signed
``size_zero``             1      out  zero block
``hdr_valid``             1      out  head of the four-entry header queue is valid
``hdr_ready``             1      in   pops the head when high with ``hdr_valid``
``hdr_block``             16     out  block number
``hdr_format``            2      out  format
``hdr_version``           2      out  chosen version
``hdr_gain``              13     out  gain
``hdr_bits``              13     out  packet length in bits
``pkt_valid``             1      out  packet word valid
``pkt_ready``             1      in   takes the word when high with ``pkt_valid``
``pkt_data``              256    out  packet word
``pkt_last``              1      out  last word of the packet
``ctl_wake``              1      in   keeps the root clock gate open
``scan_in``               8      in   scan chain inputs
``scan_out``              8      out  scan chain outputs
``scan_en``               1      in   scan shift enable
``test_mode``             1      in   test mode
========================  =====  ===  ==================================================================

Groups of one block arrive in order, 64 of them, with gaps allowed only
between rows (after groups 3, 7, and so on). The first group of a block
arrives at the earliest in the cycle after the previous block's last group.
The dealer starts a block for a slice only when it has seen ``in_ready`` high
since the previous block's first group reached the slice. A slice leaves
reset on the fourth core edge after ``core_rst_n`` rises, and the spine looks
at its outputs only from the seventh.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
buffer row, slot or stream in the same cycle, and the testbench run that
shows it. Where no run is named, the outcome comes from the RTL.

===============================  ================  ============================================================
resource                         run               outcome
===============================  ================  ============================================================
input slot, beat and release     ``workload``,     A slot is released only after its last row was read, which
                                 ``backpressure``  needs its block closed, and a first beat needs its slot free
                                                   in the cycle before, so the slot being filled is never the
                                                   one released. A beat and the release of another slot in one
                                                   cycle are both served. A released slot can take a first
                                                   beat from the second cycle after the release.
input buffer row, write and      ``workload``      A beat is written in the cycle after it is taken, and the
read                                               dealer reads its row no earlier than the cycle after that.
                                                   A slot's rows are rewritten only after its release. One row
                                                   is never written and read in the same cycle, and the
                                                   register-file wrapper asserts this.
block still arriving while       ``workload``,     The dealer can request a block's first group in the cycle
the dealer reads it              ``backpressure``  after its first beat is taken, long before its ``tlast``.
                                                   A slice that needs a row not yet written, after a pause in
                                                   the input, skips that turn and tries again four cycles
                                                   later.
crossbar pairs                   every run         Each pair is read by exactly one slice in each cycle, by the
                                                   rotation, so two slices never meet on a pair.
staging read and write           every run         A half is written only after the coder has started reading
                                                   the block held there, and both move one row per cycle with
                                                   the coder never stalling, so the read of a row always comes
                                                   before its overwrite. The wrapper asserts that a row is
                                                   never read and written in one cycle.
packet buffer full               ``backpressure``  The coder starts a block only when the buffer has room for
                                                   the block's sized length, so a write never finds it full.
packet buffer empty              every run         ``pkt_valid`` is low until the next word is written. A read
                                                   and a write in one cycle are both served.
header queue                     ``backpressure``  An entry is reserved when a block's first group is
                                                   accepted, so a push never finds the queue full. A push and
                                                   a pop in one cycle are both served.
``m_axis``, header against       every run         A header ready in the same cycle as a packet word goes
packet word                                        first. A packet never starts before its own header has
                                                   left. Every run checks the order.
``m_axis`` register against      ``backpressure``  With ``m_axis_tready`` low the beat holds, and the next one
``m_axis_tready``                                  waits in a skid register. The monitor checks the hold rule
                                                   in every run.
rate loop results                ``zero_stalls``   When several slices report in one cycle, the latest
                                                   non-zero block wins, or the latest block when all are
                                                   zero blocks, and the others are dropped. A result is
                                                   dropped when its order key (its block, less 16 for a
                                                   zero block) is not later than the order reference;
                                                   otherwise its key becomes the reference, and it is
                                                   taken if it is not a zero block (the specification,
                                                   Rate loop).
framing error and                ``framing``       A new framing error wins over ``error_clear`` in the same
``error_clear``                                    cycle, so the error stays set. The run checks a clear that
                                                   follows the errors.
framing-error count and          ``framing``       As for the error, a new fault wins over the clear in the
``error_clear``                                    same cycle, so ``framing_errors`` reads 1 after it. The run
                                                   times a clearing load to the edge that takes a fault beat,
                                                   and checks that cycle at the ports.
``enable`` cleared in mid-block  ``idle``          The block stays open and takes its remaining beats when
                                                   ``enable`` is set again. The run clears ``enable`` between
                                                   blocks and checks that no beat is taken.
ring controls in one cycle       -                 Update uses the shift register from before the edge, and
                                                   capture wins over shift, as in the ring table above.
status copy and capture          -                 A capture on the edge that copies a new snapshot takes the
                                                   previous copy whole.
update during a transfer         -                 The update waits as pending and is sent when the handshake
                                                   is complete. Several updates in that time leave only the
                                                   latest settings, sent once. An update on the edge that
                                                   sends is sent again afterwards.
update during a core reset       every run         The settings reach the core as its first load after the
                                                   reset, with their ``first_block``.
core reset during a transfer     -                 The core ignores the request left up. The ring takes the
                                                   core's rising level as the answer and sends its latest
                                                   settings again. ``ring_clk`` must run for a period during
                                                   the reset (Top ports).
                                                   Run ``core_reset`` shows the transfer after the reset.
ring reset during a transfer     ``ring_reset``    Decided by the request edge, as under Ring reset alone. The
                                                   core holds the old or the new settings whole.
ring reset with an update        -                 The pending update is dropped, and the core keeps what it
pending                                            loaded last.
===============================  ================  ============================================================
