Scheelite-NCE interface
=======================

This document gives what is seen at the ports of both levels and how requests
that meet on one resource are resolved. The coding rules, the header layout
and the rate loop are in the specification; the ring fields are in the
register map.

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

Input stream
~~~~~~~~~~~~

``s_axis_tready`` is low in reset, until the core has its settings, while the
settings' enable bit is 0, while the ingress pads a block after an early
``tlast``, and while the slot for the next beat's block is not free. It does
not depend on ``s_axis_tvalid`` in the same cycle. An accepted beat is never
lost: it is either written to the buffer or, after a missing ``tlast``,
discarded by the framing rule.

Output stream
~~~~~~~~~~~~~

``m_axis`` follows AXI4-Stream: once ``m_axis_tvalid`` is high, the beat and
its sideband hold until ``m_axis_tready`` takes it. A header beat may appear
between two words of an earlier packet, since it is a transfer of another
TDEST. Headers and packets are each in block order. There is no ``tkeep``:
every beat is 32 bytes, and header bits above 68 are 0.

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
since the previous block's first group reached the slice.

Where requests meet
-------------------

=================================  ===========================================================================
resource                           outcome
=================================  ===========================================================================
input buffer write and read        A slot is written only after its previous block's last group was read, and a
                                   row is read only after it was written, so one row is never written and read
                                   in the same cycle. The register-file wrapper asserts this.
crossbar pairs                     Each pair is read by exactly one slice in each cycle, by the rotation, so
                                   two slices never meet on a pair.
staging read and write             A half is written only after the coder has started reading the block held
                                   there, and both move one row per cycle with the coder never stalling, so the
                                   read of a row always comes before its overwrite. The wrapper asserts that a
                                   row is never read and written in one cycle.
packet buffer full                 The coder starts a block only when the buffer has room for the block's
                                   sized length, so a write never finds it full.
packet buffer empty                ``pkt_valid`` is low until the next word is written; a read and a write in
                                   one cycle are both served.
header queue                       An entry is reserved when a block's first group is accepted, so a push never
                                   finds the queue full. A push and a pop in one cycle are both served.
egress, header against packet      A header beat wins over a packet word in the same cycle. A packet never
                                   starts before its own header has left.
rate loop results                  Results from several slices in one cycle: the latest block wins and the
                                   others are dropped. An older result than the one last taken is dropped.
settings transfer                  An update during a transfer is kept pending and sent after the handshake.
                                   Two updates in that time leave only the later settings. A load and a ring
                                   reset in one window: the load completes with the transfer register's value.
status snapshot                    A capture while the snapshot is being copied takes the previous copy whole.
ring controls in one cycle         ``ring_update`` uses the shift register as it was before the edge; with
                                   ``ring_capture`` and ``ring_shift`` both high, capture wins.
core reset during a transfer       The core's acknowledge goes low; the ring sees the request answered when the
                                   core's level says it has no settings, and sends them again.
=================================  ===========================================================================
