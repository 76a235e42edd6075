Scheelite-NCE ring register map
===============================

The configuration ring is a 96-bit shift register on ``ring_clk`` with two
registers behind it. The settings register is loaded from the shift register
by ``ring_update`` and copied by the core across the clock crossing. The
status copy is refreshed from the core all the time and is loaded into the
shift register by ``ring_capture``. Settings can only be written and status
can only be read, so the settings never come back out of the ring.

Bit ``o`` of the shift register is offset ``o``, and a field of width ``n``
at offset ``o`` holds bits ``o`` to ``o+n-1`` with its LSB at ``o``. Bit 0
drives ``ring_out``. Each rising edge of ``ring_clk`` with ``ring_shift``
high moves the register one bit toward ``ring_out`` and takes ``ring_in`` at
bit 95.

Access
------

To write the settings, shift in 96 bits, the bit for offset 0 first and the
bit for offset 95 last, and then raise ``ring_update`` for one ring cycle.
Update copies the shift register as it stood before its edge, so it has to
come in a cycle after the 96th shift. An update in the same cycle as that
shift would load the word one bit short.

To read the status, raise ``ring_capture`` for one ring cycle and then shift
96 times. After the capture edge the bit for offset 0 is on ``ring_out``, and
each shift brings the next one.

A read and a write are normally one pass: capture, shift the new settings in
while the status comes out, then update. The testbench reads the status this
way in its ``framing``, ``ring_config`` and ``ring_reset`` runs. Because a
capture overwrites the shift register, never raise ``ring_update`` after a
capture until 96 settings bits have been shifted in again, or the status
bits will be loaded as settings.

After ``ring_rst_n`` rises, the ring ignores its controls on the first three
rising edges of ``ring_clk`` and acts from the fourth. The ``ring_reset`` run
of the testbench holds ``ring_shift`` high from the first edge after the
release, with three leading ones as padding, and checks that none of them
reaches ``ring_out``.

Settings
--------

The reset value is what a ring reset puts in the settings register. A core
reset puts the same values in the core's own copy, which the core replaces
at its first load after the reset. Gains are signed 13-bit base-2
logarithms with four fraction bits, so one unit is 1/16 of an octave.

======  =====  =================  ======  ========  =================================================
offset  width  field              access  reset     meaning
======  =====  =================  ======  ========  =================================================
0       1      ``enable``         write   1         ``s_axis`` accepts beats when 1
1       1      ``error_clear``    write   0         the load clears ``framing_error`` and
                                                    ``framing_errors``
2       4      ``version_mask``   write   0xF       bit ``v`` enables version ``v``, and 0 enables
                                                    version 0 alone
6       3      ``loop_shift``     write   1         ``K``, the rate loop's shift, 0 to 7
9       16     ``target_bits``    write   3724      ``B``, target bits per block, header beat and
                                                    padding counted (3724 is 2.2:1)
25      13     ``gain_init``      write   0         ``Ginit``, the gain before the loop has a result
38      13     ``gain_min``       write   -4096     ``Gmin`` (0x1000)
51      13     ``gain_max``       write   4095      ``Gmax`` (0x0FFF)
64      16     ``first_block``    write   0         block number of the first block after a core
                                                    reset
80      16     reserved           write   0         not copied to the settings register, write 0
======  =====  =================  ======  ========  =================================================

With ``gain_min`` above ``gain_max`` every block gets ``gain_max``.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

The update edge starts a transfer. The ring raises its request on the next
rising edge of ``ring_clk``, and the core loads the whole 80-bit word on the
third or fourth ``core_clk`` edge after that, about 11 ns after the update
edge. Below, that core edge is the load edge ``L``, and cycle ``L+n`` is the
core cycle that ends ``n`` edges after it. The ``idle`` run of the testbench
checks that ``s_axis_tready`` keeps its old level for two core edges after
the request edge. A transfer keeps the crossing busy
for about seven ring cycles. An update in that time waits and is sent when
the transfer ends, and several updates in that time are sent once, with the
latest settings. Every update is therefore loaded within ten ring cycles
(80 ns) of its update edge unless a reset comes in between, and the status
field ``loads`` counts it.

The load is not aligned to block boundaries. Each block carries its format,
version mask, gain and block number from the dealer with its first group, so
a block that a slice has started is never affected. The dealer takes these
values at two points: the mask and the format in the cycle in which it
requests the block's first group from the input buffer, and the gain three
cycles later.

==========================================  ==========================================================================
field                                       acts from
==========================================  ==========================================================================
``enable``                                  ``s_axis_tready`` follows it from cycle ``L+2``, so one more beat can be
                                            taken in cycle ``L+1``. Cleared in the middle of a block, it leaves the block
                                            open, neither padded nor dropped, and the rest of the block is taken once it
                                            is set again. Blocks already buffered are still dealt and coded.
``error_clear``                             A load with the bit set clears ``framing_error`` and ``framing_errors`` on
                                            edge ``L+1``. An error from a beat taken on edge ``L`` or later is set again
                                            or stays set, because a new error wins over the clear in the same cycle. The
                                            count starts again from such a beat, so a beat taken on edge ``L`` leaves it
                                            at 1. The bit stays set in the ring's settings register, so every later
                                            load clears again, including the one after a core reset. Write it back to 0
                                            with the next update.
``version_mask``                            Blocks whose first group is requested in cycle ``L+1`` or later.
``loop_shift``                              Sizing results that reach the rate loop's step stage in cycle ``L+1`` or
                                            later.
``target_bits``                             Sizing results that reach the step stage in cycle ``L+2`` or later.
``gain_init``, ``gain_min``, ``gain_max``   The gain offered to the dealer is clamped again on edge ``L+1``, so blocks
                                            whose first group is requested in cycle ``L-1`` or later are within the new
                                            limits. The loop state keeps the value that it was given, clamped to the
                                            limits in force when its result was taken, and only the offered gain is
                                            clamped to the new ones. Limits that are lowered and widened again before
                                            the next result therefore give the old state back. ``gain_init`` is used
                                            only until the loop takes its first result after a core reset.
``first_block``                             Only the first load after a core reset. Blocks are then numbered in arrival
                                            order from ``first_block``, wrapping at 2^16. Later loads ignore the field.
==========================================  ==========================================================================

A block whose first group is requested in cycle ``L-1`` or ``L`` therefore
carries the old version mask with a gain under the new limits. The
``ring_config`` run changes the settings twice while blocks flow, and checks
every header against the settings in force around its block's first beat.
The exact cycles above come from the RTL.

Status
------

The reset column gives the value that a core reset sets in the core. Every
field is read-only, and none is cleared by a read. Release 1.0 kept bits 56
to 63 reserved, so a release 1.0 part reads 0 in ``framing_errors``.

======  =====  ===================  =====  ===========================================================
offset  width  field                reset  meaning
======  =====  ===================  =====  ===========================================================
0       16     ``blocks_in``        0      blocks closed by the ingress, padded and cut blocks
                                           included, counted one core edge after the edge that
                                           takes the last beat or forms the last padded row,
                                           wrapping at 2^16
16      16     ``headers_out``      0      header beats taken on ``m_axis``, wrapping at 2^16
32      13     ``gain_last``        0      gain ``G`` of the last block dealt, signed, changed on
                                           the edge that hands the block's first group to its
                                           slice
45      1      ``framing_error``    0      sticky, set one core edge after the edge that takes a
                                           beat with an early ``tlast`` or a beat 15 without
                                           ``tlast``
46      1      ``idle``             1      1 while the core holds no block. It falls in the cycle
                                           after the edge that takes a block's first beat, and
                                           rises in the cycle after the edge that takes the last
                                           word of the last block's packet on ``m_axis``.
47      1      ``core_ready``       0      the core has loaded settings since its reset
48      8      ``loads``            0      settings loads since the core reset, the first one
                                           included, wrapping at 256
56      8      ``framing_errors``   0      input beats that set ``framing_error`` since the last
                                           core reset or load with ``error_clear``, saturating at
                                           255
64      32     reserved             0      reads 0
======  =====  ===================  =====  ===========================================================

The counters ``blocks_in``, ``headers_out`` and ``loads`` are cleared only by
a core reset, and ``framing_error`` and ``framing_errors`` by a core reset or
a load with ``error_clear``. The count follows the error's rule in the cycle
of a clearing load. A fault taken in that cycle wins over the clear,
so the count reads 1 after it. ``framing_error`` is not set again
while the ingress drops beats after a missing ``tlast``, so those beats are
not counted either, and ``idle`` does not look at them. A ring reset alone
leaves the count in the core, and the ring reads 0 for it, as for every
field, until its next snapshot copy.

When the status is sampled
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core writes every status field into its snapshot register in one core
cycle and offers it to the ring. The ring copies it on the third or fourth
ring edge after that, and when the handshake has ended the core takes the next
snapshot, about every six ring cycles. ``ring_capture`` loads the latest copy.
The fields of one read therefore come from the same core cycle, and they are
at most ten ring cycles (80 ns) old at the capture edge. A capture on the edge
that copies a new snapshot gets the previous copy whole.

During a core reset the core takes no snapshot. The first snapshot after it
records the status of the cycle after the 69th core edge after ``core_rst_n``
rises, which is 63 cycles after the spine leaves reset, so that a handshake
cut short by the reset has ended. Until the ring copies it, a capture returns
the status from before the reset.

After a ring reset every field reads 0, ``core_ready`` included, until the
ring's first copy. The core's snapshot request stays up through a ring reset,
so that copy is the snapshot that the core offered before or during the
reset, and it can be as old as the reset. The copies after it are at most
ten ring cycles old again. After ``ring_clk`` has stopped, a capture can
likewise return status from before the stop until the ring's second copy
after the clock starts again.

Bring-up
--------

1. Hold ``core_rst_n`` and ``ring_rst_n`` low with both clocks running.
2. Release ``ring_rst_n`` and let three ring edges pass.
3. Shift in the settings and raise ``ring_update`` for one cycle.
4. Release ``core_rst_n``. The core asks the ring for its settings register,
   loads it, and raises ``s_axis_tready`` once it has them if ``enable`` is 1.
5. Capture the status and check ``core_ready`` and ``loads``.

If the core leaves reset before the update, it loads the defaults
(``enable`` = 1) and takes input under them until the update arrives. The
interface document, Top ports, says when ``ring_clk`` must run.
