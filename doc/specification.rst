Scheelite-NCE specification
===========================

Scheelite-NCE compresses numerical operands on the write path of one DDR5
channel controller. It takes 256-sample blocks of int16, int32 or FP32 lanes on
a 512-bit AXI4-Stream, scales each block to fixed point by a gain that a rate
loop sets, finds which of four versions of the block codes smallest, and sends
a header and a block-floating-point packet for every block, in block order, on
a 256-bit AXI4-Stream. The process is ASAP7 and the core clock is 1.1 GHz
(909 ps). The coding method follows "Universal Numerical Encoder and Profiler
Reduces Computing's Memory Wall with Software, FPGA, and SoC Implementations"
(Wegener), Sections 5 and 6, with one difference: the version is chosen for the
same block, not a block late, so every slice stages its block before coding it.

The design has two levels. ``nce_top`` holds the input buffer, the dealer, the
rate loop, the egress and the configuration ring in a vertical spine, and four
copies of the hardened partition ``nce_slice`` (``u_slice0`` to ``u_slice3``)
do the coding. The ports, registers and handshakes are tabulated in the
interface document, and the ring's register map in the register map document.
The Python reference model in ``model/`` implements every rule below bit for
bit and is the source of the testbench's expected results.

This specification describes the design on main. The framing-error count
of the status word is part of the RTL, and the top is built from synthesis
around release 1.0's slice. Every flop of the top is on a scan chain
(Test), and every port's first or last cell stands at its pin (Floorplan).
Release 1.4 (commit 94cabf4, run r39) is signed off at both levels from
one ``make signoff`` of that commit on a clean checkout with an empty build
folder, and main is release 1.4. It differs from release 1.3 (commit
1fdf45c, runs r36 and r37) in the rate loop's order rule (Rate loop) and in
the route ECO's port-cell step (Floorplan). Release 1.3 differs from release 1.2 (commit 9610586, run r35) in the rate loop's
order rule (Rate loop), in the cycle in which ``idle`` rises after a block
closes (the register map, Status), in the input transition limit of the
slice's views (Slice port budgets), and in the clock balance's aim and the
route ECO's skew step (Clocks and clock gating). Figures are given
with the runs that made them.

Targets
-------

=====================================  =======================================
item                                   target
=====================================  =======================================
core clock ``core_clk``                909 ps (functional), 10 ns (scan shift)
ring clock ``ring_clk``                8 ns, asynchronous to ``core_clk``
corner                                 SS, 0.63 V, 100 C with 5% OCV; hold also at FF
uncertainty                            27 ps setup, 8 ps hold
stream port budgets                    410 ps input, 365 ps output
ring port budgets                      4 ns input and output
throughput                             16 samples per cycle (70.4 GB/s)
header latency                         90 cycles from a block's first beat
clock insertion and skew               600 ps and 100 ps, flat over both levels
SLVT share                             25% of cells at most
idle and quarter-load power            15% and 40% of full-load cell power
clock gating                           90% of flops behind leaf gates
output port transition                 320 ps at SS into 10 fF, with no LVT swap for it
static IR drop                         3% per rail at 1.25 times full load
=====================================  =======================================

Data flow
---------

Input formats
~~~~~~~~~~~~~

A beat of ``s_axis_tdata`` carries 16 lanes of 32 bits, lane ``j`` in bits
``32j+31:32j``. Sixteen beats make a block of 256 samples, sample ``16b+j`` in
lane ``j`` of beat ``b``. The format of a block is taken from ``s_axis_tuser``
of its first beat and applies to the whole block.

======  ========  =================================================
tuser   format    sample value
======  ========  =================================================
0       int16     the low 16 bits of the lane, sign extended
1       int32     the lane as a signed 32-bit integer
2       FP32      the lane as an IEEE 754 single-precision number
3       int32     reserved; scaled as int32, and the header carries 3
======  ========  =================================================

Framing
~~~~~~~

The ingress always fills a buffer slot with 16 rows. If ``s_axis_tlast`` comes
on beat ``b`` < 15, the block is closed there, rows ``b+1`` to 15 are written
with zeros while ``s_axis_tready`` is low, and the sticky framing error is set.
If beat 15 comes without ``tlast``, the block is closed there, every following
beat up to and including the next one with ``tlast`` is accepted and
discarded, and the framing error is set. A core reset alone in the middle of a
block therefore looks, after the reset, like a block with an early ``tlast``,
and framing is in step again from the next block.

The ingress also counts the input beats that set the framing error (an
early ``tlast``, or beat 15 without ``tlast``). The count is the status
field ``framing_errors``, 8 bits at offset 56 of the status word. Release
1.0 kept these bits reserved, so a release 1.0 part reads 0 there. The
count saturates at 255 and is cleared with the error, by a core reset or by
a settings load with ``error_clear``. As for the error, a fault taken in the
cycle of a clearing load wins over the clear, so the count reads 1 after it.
The beats dropped after a missing ``tlast`` do not set the error again
and are not counted. A ring reset alone leaves the count in the core, and the
ring reads 0 for it until its next snapshot copy, as for every status field.

Input buffer and dealing
~~~~~~~~~~~~~~~~~~~~~~~~

The input buffer is eight 128x64 register files in four pairs. Pair ``p``
holds lanes ``4p`` to ``4p+3``, so one pair row is a group of four samples. The
buffer has eight slots of 16 rows, and beat ``b`` of a block in slot ``k`` is
written to row ``16k+b`` of all eight files in one cycle. Blocks take slots in
turn (0 to 7) and slices in turn (0 to 3), so slot ``k`` always feeds slice
``k mod 4``. A slot is free again once its slice has read its last group.

In cycle ``t`` the rotating crossbar connects pair ``p`` to slice
``(p - t) mod 4``, so slice ``s`` reads pair ``(s + t) mod 4`` and walks the
pairs in the order 0, 1, 2, 3. Every pair is read by exactly one slice in every
cycle. A slice starts a block in a cycle with ``(s + t) mod 4 = 0`` and then
takes group ``g`` of the block from row ``g div 4`` of pair ``g mod 4``, so
groups reach it in order. If the row that a slice needs has not been written,
the slice skips that turn and tries again four cycles later. A read enable is
raised only for a group that a slice takes. The first group of a block carries
the block's number, format, gain and version mask to the slice, so settings
that change while the block is in flight never reach it.

A slice takes the first group of its next block in the cycle after the last
group of its previous one. It reports ``in_ready`` when it can accept one more
block, counting every block whose first group it has received: it must then
have a staging half that will be free and a header-queue entry. The dealer
looks at ``in_ready`` only when it chooses the next block for a slice, which is
at least 60 cycles after the previous choice for that slice, so the flag
always includes the previous block.

Scaling
~~~~~~~

The gain is kept as its base-2 logarithm ``G``, a signed 13-bit number with
four fraction bits (``-256.0`` to ``255.9375``). With ``G = 16 i + f``
(``0 <= f < 16``) the multiplier is ``M[f] = round(256 * 2^(f/16))``:

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
f      0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
M[f]   256  267  279  292  304  318  332  347  362  378  395  412  431  450  470  490
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Each sample is reduced to a sign ``s``, an unsigned magnitude ``A`` of 32 bits
at most and a shift ``k``:

- integer formats: ``A = |x|`` and ``k = i - 8``;
- FP32 with biased exponent ``e`` and fraction ``m``: ``A = 2^23 + m`` and
  ``k = e - 158 + i``, for ``1 <= e <= 254``. Zeros and denormals (``e = 0``)
  and NaN scale to 0, and infinities to full scale with their sign.

Then ``P = A * M[f]`` (41 bits), and the scaled magnitude is ``P << k`` for
``k >= 0`` and ``(P + 2^(-k-1)) >> -k`` for ``k < 0`` (round half away from
zero). It saturates at ``2^23 - 1``, and the sign is applied last, so scaled
samples ``q`` lie in ``-(2^23 - 1)`` to ``2^23 - 1``. Two examples: int16
``-3`` at ``G = 24`` (``i = 1``, ``f = 8``) gives ``P = 1086``, ``k = -7`` and
``q = -8``; FP32 ``1.0`` at ``G = 160`` gives ``q = 2^10 = 1024``.

The scaler also reports each block's unscaled peak ``p``: the smallest integer
with ``|x| < 2^p`` for every sample that counts. Integer samples count when
non-zero (``p`` is the bit length of the largest magnitude, 1 to 32), FP32
samples when finite, non-zero and normal (``p = e - 126``, so -125 to 128). A
block in which no sample counts is a zero block.

Versions and exponents
~~~~~~~~~~~~~~~~~~~~~~

With ``q(i)`` taken as 0 for ``i < 0``, the four versions are:

=========  ====================================  ===========
version    value at sample ``i``                  widest
=========  ====================================  ===========
0 raw      ``q(i)``                               24 bits
1          ``q(i) - q(i-1)``                      25 bits
2          ``q(i) - 2 q(i-1) + q(i-2)``           26 bits
3          ``q(i) - q(i-2)``                      25 bits
=========  ====================================  ===========

The width ``w(v)`` of a value is the smallest ``n`` with
``-2^(n-1) <= v <= 2^(n-1) - 1``, and 0 for ``v = 0``; so ``w(-1) = 1``,
``w(1) = 2`` and ``w(-4) = 3``. A group's exponent ``E`` is the largest width
of its four members, 0 to 26.

Exponent tokens
~~~~~~~~~~~~~~~

Exponents are coded in 4-bit and 8-bit tokens, as joint exponent encoding in
the reference paper (Section 6), in this exact form:

- the exponent of group 0 goes in an escape;
- after that, at exponent ``E(k)``, if ``E(k) - E(k-1)`` and
  ``E(k+1) - E(k)`` both lie in -1 to +1, one pair token
  ``3 (E(k) - E(k-1) + 1) + (E(k+1) - E(k) + 1)`` (0 to 8) codes both, and
  coding goes on at ``E(k+2)``;
- otherwise ``E(k)`` goes in an escape and coding goes on at ``E(k+1)``;
- the last group (``k = 63``), when it is left alone, goes in a pair token
  with a second difference of 0 if ``E(63) - E(62)`` lies in -1 to +1, and in
  an escape otherwise.

An escape is 8 bits: the nibble ``14 + E[4]`` followed by the nibble
``E[3:0]``. Nibbles 9 to 13 are never sent. A decoder stops after 64
exponents.

Packet layout
~~~~~~~~~~~~~

A packet is a bit stream written LSB first into 256-bit words: bit ``n`` of the
stream is bit ``n mod 256`` of word ``n div 256``. Each token and each mantissa
is written LSB first, and a nibble's bit 0 first. For each group in order, the
token that carries its exponent comes first, when the group starts a token,
and then the group's four mantissas, member 0 first, each the low ``E`` bits of
the member's two's complement value. A pair token therefore precedes the
mantissas of both groups that it codes. The last word is padded with zeros.

The packet length in bits is ``L = sum of token bits + 4 * sum of E``. It is
at least 136 (a zero block: one escape and 32 pair tokens) and at most 7,000,
so a packet is 1 to 28 words. A block with every exponent at 26 codes in
6,792 bits, and the worst case mixes escapes with exponents of 26.

Choice
~~~~~~

The sizer computes ``L`` for all four versions as the groups arrive. The
enabled version with the smallest ``L`` wins, and a tie goes to the lower
version number. The version mask arrives with the block (bit ``v`` enables
version ``v``), and a mask of 0 enables version 0 alone. The coder then reads
the block back from staging and codes only the chosen version, and the packet
must have exactly the header's ``L``; an assertion checks it.

Header
~~~~~~

A header is one 256-bit beat with ``m_axis_tdest = 1`` and ``m_axis_tlast = 1``.

==========  ======================================================
bits        field
==========  ======================================================
15:0        block number, wrapping
17:16       format (tuser of the block's first beat)
19:18       version
20          restart: the first header after a core reset
31:21       0
44:32       gain ``G``, signed
47:45       copies of bit 44
60:48       packet length ``L`` in bits
63:61       0
68:64       packet length in words, ``ceil(L / 256)``
255:69      0
==========  ======================================================

Output order
~~~~~~~~~~~~

Headers and packets share ``m_axis`` as two streams, each in block order,
told apart by ``m_axis_tdest`` (1 for a header, 0 for packet words). A packet
ends with ``m_axis_tlast`` on its last word. A header beat may be placed
between two words of an earlier block's packet, and has priority over packet
words. The packet of block ``n`` never starts before header ``n`` has left.
Packet words go out as they become ready.

A receiver pairs the ``n``-th header with the ``n``-th packet. When a header
has the restart bit set, the receiver must first discard every header whose
packet has not ended with its ``tlast``, and any packet without its ``tlast``,
because a core reset drops the blocks in flight. The restart header itself
belongs to the first packet after the reset.

Rate loop
~~~~~~~~~

Sizes are compared as base-2 logarithms with four fraction bits. For
``x >= 1`` with ``h = floor(log2 x)``, let ``r`` be the four bits below the
leading one (``(x >> (h-4)) & 15``, or ``(x << (4-h)) & 15`` for ``h < 4``);
then ``LOG(x) = 16 h + T[r]`` with
``T = 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15``
(``round(16 log2(1 + r/16))``), and ``LOG(0) = 0``.

When a slice finishes sizing block ``m``, coded with gain ``G(m)``, it reports
``m``, ``G(m)``, ``L``, the peak ``p`` and the zero flag. When two or more
results arrive in one cycle, the loop considers only one of them: the latest
non-zero block's, or the latest block's when all are zero blocks. A result's
order key is ``m`` for a non-zero block and ``m - 16`` for a zero block
(modulo 2^16). A result is in order if it is the first since reset, or if its
key is later than the order reference (1 to 32767 ahead, modulo 2^16). The
key of a result in order becomes the order reference, and the loop takes the
result only if it is not a zero block. A result out of order is dropped.
Taking a result sets

- the block size ``S = 256 (1 + ceil(L / 256))``, counting the header beat
  and the padding;
- the loop state ``Z = clamp(G(m) + ((LOG(B) - LOG(S)) >>> K), Gmin, Gmax)``,
  where ``B`` is the target in bits per block and ``>>>`` is an arithmetic
  shift (rounding down);
- the peak ``P = p``.

A block dealt before the loop has taken any result since reset starts from
``Ginit``. Any other block starts from ``min(Z, 16 (22 - P))``, so that the
last peak scales to at most ``2^22`` and leaves a bit of headroom. In both
cases an integer block is then limited to ``G <= 0``, because above unit gain
an integer only gains zero low bits, and last the gain is clamped to ``Gmin``
to ``Gmax``. New settings apply from the next block dealt. The loop keeps
``Z`` as it was formed, clamped to the limits in force when it was taken, and
clamps only the gain that it offers, so limits that are lowered and widened
again before the next result give the old state back. A block takes the loop
state formed from the last result that reached the top at least three cycles
before the block's first group is read. A target of 2.2:1 is
``B = 8192 / 2.2 = 3724``.

Zero blocks hold the loop because their size does not depend on the gain.
The next non-zero block is coded with the state from before them. Results
can arrive out of block order, since the slices finish in their crossbar
order, but a block holds its buffer slot until its slice has read it, its
result follows the read by the slice's sizing latency, and the buffer has
eight slots, so no result arrives 16 blocks ahead of the result of an
earlier block. A zero block's result therefore never makes a
later non-zero result look old: every non-zero result whose block is later
than that of the last result taken is taken, and one that is not later is
dropped. And because zero blocks still move the order reference, to 16
blocks behind themselves, the loop follows the data again from the first
non-zero result after them, however long the run of zero blocks.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring is a 96-bit shift register on ``ring_clk`` from ``ring_in`` to
``ring_out``. While ``ring_shift`` is high, each ring clock moves it one bit
toward ``ring_out``, taking ``ring_in`` at bit 95; ``ring_out`` is bit 0. A
cycle with ``ring_update`` high copies the shift register into the settings
registers, and one with ``ring_capture`` high loads the shift register from
the status snapshot. Update uses the shift register as it was before the
edge, and capture takes priority over shift. The fields are in the register
map document.

Settings cross to ``core_clk`` through a transfer register that has no reset
and is written only while the request and the synchronized acknowledge are
both low. The ring writes it and raises the request in one cycle, after each
update, and also when a synchronized level from the core says that the core
has left reset and holds no settings. The core loads the transfer register on
a rising synchronized request and raises its acknowledge; the ring drops the
request after the acknowledge, and the core drops the acknowledge after the
request. An update that arrives while a transfer is under way is kept pending
and sent when the handshake is complete. The core applies new settings to
every block whose first group is requested after the load. A block whose
first group was requested in the two cycles before the load keeps the old
version mask and format but takes its gain under the new limits, and
``target_bits`` acts one cycle after ``loop_shift``. The core takes the first
block number only at the first load after a core reset.

Status crosses the other way through a snapshot register, also without reset,
that the core refreshes whenever its request and the synchronized acknowledge
are both low. The ring copies it on a rising synchronized request. How old a
captured status can be is given in the register map, When the status is
sampled.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through two-stage synchronizers, one for each clock, and one register
that distributes the synchronous reset. The ring therefore leaves reset on the
third rising edge of ``ring_clk`` after ``ring_rst_n`` rises and acts on its
controls from the fourth: it ignores ``ring_shift`` on the first three edges
and shifts on the fourth. The core's reset is held for three more cycles in
the spine (``RESET_HOLD``), so the slices leave reset on the fourth edge of
``core_clk`` and the spine on the sixth. Nothing of this shows at the ports,
because ``s_axis_tready`` stays low until the core has its settings. A core
reset pulse of about 2 ns or less, while the ring has a request up for a core
that needed settings, can reset the core without the ring seeing it, and the
core then waits for settings that the ring never sends until a longer core
reset or a ring reset. The interface document, Top ports, gives the rule for
``ring_clk`` that avoids this. Core flops use a synchronous reset from the
synchronizer, pipelined into each slice, so that every core flop except the
synchronizers can be a scan flop. No port accepts a transfer while the logic
behind it is in reset: ``s_axis_tready`` and ``m_axis_tvalid`` are forced low
by the asynchronous reset itself, and the ring ignores ``ring_shift``,
``ring_update`` and ``ring_capture``.

A core reset alone clears all core state and drops the blocks in flight,
including headers and packets not yet sent. The settings stay in the ring.
When the reset ends, the core asks for them and keeps ``s_axis_tready`` low
until it has them, the block number restarts at the ring's first block
number, and the first header carries the restart bit.

A ring reset alone sets the ring's settings register to its defaults, clears
its shift register and its status copy to 0, and drops a pending update and a
raised request. A load that the core has already seen requested may still
complete, because the transfer register has no reset and holds its value.
Otherwise the core keeps its settings until the next update, or until a core
reset, after which it loads the ring's settings, which are the defaults after
a ring reset.

Throughput and latency
----------------------

At four samples per cycle a slice takes a block every 64 cycles, so four
slices take 16 samples per cycle. Every slice is then busy in every cycle and
runs its blocks back to back. The output carries 256 bits per cycle, and at a
ratio of 2.2:1, headers and padding counted, a block needs 14.6 output beats
in its 16 cycles.

The testbench prints ``FIGURE samples_per_cycle``, the input samples accepted
divided by the cycles from the first to the last accepted beat of the
full-load run with ``m_axis_tready`` high, and ``FIGURE
header_latency_cycles``, the worst cycles from a block's first input handshake
to its header handshake with ``m_axis_tready`` high. The 90-cycle target
holds for a block whose slice is free, which means that the header of the
block four before it and the packet of the block eight before it have left
before its first beat. The bench takes the figure over every block of the
runs that check latency, whether its slice was free or not. The budget for
that latency is:

==========================================================  ======  =====
step                                                        cycles  total
==========================================================  ======  =====
s_axis register and buffer write                            2       2
crossbar phase, worst case                                  3       5
register-file read, output, crossbar and slice registers    4       9
remaining 63 groups                                         63      72
scaler                                                      3       75
versions and exponents                                      3       78
token cost, block sums, choice                              3       81
header out of the slice, egress, m_axis register            3       84
==========================================================  ======  =====

That leaves 6 of the 90 cycles. The scaler and the version stage each took a
third register after the first placement, where the multiply and the
second-difference widths missed the period at the slow corner. The packer's fill pointer, an 8-bit add and
the word-boundary select, closes in one cycle, and the shift that follows it
is pipelined.

Only ``LANES = 4`` is built. The accepted value 2 would read a block in 128
cycles and halve the throughput, and 3 would split a group across cycles.

Size
----

The requirements estimated 26,000 cells for each slice and 13,000 for the
top's own logic. Release 1.2 keeps release 1.0's slice, which has 27,726
standard cells after synthesis (4,089 flops, 3,670.2 um2, run r32), 7% over
its estimate. Release 1.0's top had 18,918 standard cells of its own after
synthesis in the same run (4,526 flops, 2,593.6 um2), 46% over, so over both
levels ``18,918 + 4 x 27,726 = 129,822`` cells, 11% over the requirements'
figure of about 117,000. These counts replace the estimate. Nothing was
added to the design or taken out of it to meet the estimate.

Release 1.2's top is synthesized again with the framing-error count in its
RTL. The count adds 24 flops (8 count bits in ``u_ingress``, 8 snapshot bits
in ``u_config`` and 8 status bits in ``u_ring``) and the logic that counts,
saturates and clears. Its counts come from run r35 (``make cell-count``,
which counts the standard cells of the synthesized and the final database
by unit, and counts the cells that the flow adds at the top, such as port,
clock and hold buffers, under ``nce_top``). Release 1.3's top, with the
rate loop's new order reference and the ``idle`` mend, has 19,011 cells
after synthesis (``u_rate_loop`` 3,525, ``u_ingress`` 1,989) and 29,449
after its route ECO (run r37, whose record gives every unit). Release
1.4's top, with the rate loop's order key, has 19,021 cells after synthesis
(``u_rate_loop`` 3,535) and 28,721 after its route ECO (run r39).

The table counts the top's synthesized netlist by unit, with Yosys ``stat``
and the ASAP7 Liberty files. A unit's row holds every standard cell under its
instance, clock gates and wrapper cells included. The eight register files
and the four slices are not counted. The routed top has more cells, because
the flow adds port buffers, tie cells, the clock tree, and hold and repair
cells, and the last column counts the final netlist the same way.

.. list-table::
   :header-rows: 1
   :widths: 34 9 10 9 10 14 14

   * - unit
     - planned
     - cells, 1.0 (r32)
     - flops, 1.0 (r32)
     - area (um2), 1.0 (r32)
     - cells after synthesis, 1.2 (r34, r35)
     - cells after route, 1.2 (r35)
   * - ``u_ingress``
     - 3,000
     - 1,950
     - 581
     - 267.1
     - 1,995
     - 3,547
   * - ``u_input_buffer``, without its register files
     -
     - 1,065
     - 516
     - 179.3
     - 1,065
     - 3,321
   * - ``u_dealer``
     - 3,500
     - 4,007
     - 781
     - 533.9
     - 4,007
     - 3,823
   * - ``u_rate_loop``
     - 1,500
     - 3,527
     - 452
     - 442.1
     - 3,631
     - 3,470
   * - ``u_egress``
     - 3,500
     - 6,801
     - 1,704
     - 938.9
     - 6,801
     - 6,219
   * - ``u_config``
     -
     - 537
     - 161
     - 73.5
     - 553
     - 478
   * - ``u_ring``
     - 1,200
     - 975
     - 322
     - 151.1
     - 1,015
     - 928
   * - reset synchronizers (``u_core_reset_sync``, ``u_ring_reset_sync``)
     -
     - 12
     - 4
     - 2.1
     - 12
     - 21
   * - reset distribution and idle flag in ``nce_top``
     -
     - 44
     - 5
     - 5.7
     - 44
     - 7,126
   * - control and wrappers
     - 300
     -
     -
     -
     -
     -
   * - **logic of the top's own**
     - 13,000
     - 18,918
     - 4,526
     - 2,593.6
     - 19,123
     - 28,933

The estimate's ring figure covered the crossings to and from ``core_clk``,
which the build splits into ``u_ring`` on ``ring_clk`` and ``u_config`` on
``core_clk`` (1,512 cells together in release 1.0). Its 300 cells of control
and wrappers covered the input buffer's wrappers, the reset synchronizers and
the top's own registers, which came to 1,121. Release 1.0's flops are the
4,512 that its scan chains hold and the 14 synchronizer flops.

The egress and the rate loop make most of the difference, 5,328 of the
5,918 cells over the estimate in release 1.0. The egress holds 1,704 flops:
a head and a skid register for packet words at each end of the spine
(4 x 257 bits), the ``m_axis`` register and its skid register
(2 x 258 bits), and the header registers. The rate loop keeps each slice's
last sizing result until that slice's next block and forms the gain in a
five-cycle pipeline of logarithms, differences and clamps, which is more
than twice the logic that was estimated. The dealer came out 507 cells over
its estimate and the ingress 1,050 under. The input buffer's 516 flops are
the registered read port of each pair (4 x 128 bits).

Clocks and clock gating
-----------------------

``core_clk`` enters at the south-west corner. The top's trunk runs along the
south margin to the foot of the spine, up the spine, and out to the four
slice clock pins at the middle of each slice's spine-facing edge, with one
branch buffer for each slice row on the spine's centre line so that all four
pins see the same wire. The trunk starts with its port buffer by the pin
(Floorplan, Port cells). The top's flops and register files are leaves of
the same trunk, behind a short delay chain. Their groups are balanced to the
arrival at the slice pins plus the slice's mean insertion from its pin, so
they sit in the middle of the slices' sinks. That insertion is 291 ps,
midway between the released slice's late sink arrivals at SS (270 to
312 ps after a 30 ps edge at its pin, run r36). The balancing step works on
placement estimates, which read the top's sinks 41 ps early against the
slice pins (run r36), so it aims at the pins plus 250 ps.

The 600 ps insertion limit and the 100 ps skew limit hold at SS flat over
both levels, so each is split between the trunk and the slice. The first
estimate gave the trunk 300 ps and the slice 250 ps. The split below is
taken from the built trunk instead. The balancing step of run r16 put the
slice pins at 214.5 ps on average (its 450.5 ps target less the 236 ps).
In the flat analysis of run r17 the pins arrive at 202 to 234 ps, which is
each slice's flat sink arrivals less its own. Inside the released slice,
the sinks are 266 to 308 ps from the pin (late arrivals with no driver on
the port, run r36).

===========================================  =========  ======  ==================================
share                                        insertion  skew    measured
===========================================  =========  ======  ==================================
trunk, port to the slice pins                250 ps     35 ps   202 to 234 ps, 32 ps apart (r17)
slice, clock pin to its sinks                300 ps     40 ps   266 to 308 ps, 42 ps apart (r36)
top's own sinks outside the slices' window   none       15 ps   1 ps below, 10 ps above (r17)
margin                                       50 ps      10 ps
total, release 1.0                           600 ps     100 ps  440 to 537 ps, 97 ps (r31)
total, release 1.2                           600 ps     100 ps  458 to 545 ps, 86 ps (r35)
total, release 1.3                           600 ps     100 ps  453 to 536 ps, 83 ps (r37)
total, release 1.4                           600 ps     100 ps  474 to 540 ps, 65 ps (r39)
===========================================  =========  ======  ==================================

The trunk's share is 16 ps above its latest pin. That covers the step from
the flow's estimate to extracted parasitics, which moved the pins from
214.5 ps on average to 202 to 234 ps. The released slice's latest sink
(308 ps) is 8 ps over the slice's insertion share, and its spread (42 ps) is
2 ps over its skew share. The margin covers both, and the limits judge
only the flat totals. The slices' sinks span 445 to 513 ps in
the flat analysis, and the top's own sinks are balanced into that window,
so they need no insertion share. They may widen it by 15 ps, and they widen
it by 11 ps (444 to 523 ps, r17). On the rebuilt levels of r24 the slices'
sinks span 480 to 532 ps and the top's own 444 to 541 ps, so the top's
sinks widen the window by 45 ps, 30 ps over their 15 ps, and the skew
(97 ps) is 3 ps under its limit: the skew margin is spent, by the top's
leaves, not by the trunk. The latest flat sink (541 ps) is 59 ps under the
insertion limit. In the release run r26 the slices' sinks span 479 to
535 ps and the top's own 444 to 573 ps, and the skew (130 ps) misses its
limit by 30 ps: the split of wide leaves made the latest top leaves later
still (``u_dealer/gen_slice[1].block[1]``), and the balancing step moves
whole gate groups, not single leaves. With trunk groups of four leaf
gates (run r29) the slices' sinks span 480 to 539 ps and the top's own 440
to 551 ps (``u_egress/gen_pair[1].head_q[89]``), and the skew is 111 ps,
11 ps over. The route ECO's skew step (a balancing buffer after each early
leaf driver and a buffer halfway along each long clock wire above late
sinks) brought the top's own sinks to 440 to 530 ps in the release run r31,
with the slices' at 480 to 537 ps, and the skew to 97 ps, 3 ps under the
limit: the top's sinks still widen the slices' window by 40 ps at its early
end (``u_ingress/write_en``, which the step left in place), and the skew
margin stays spent. Release 1.2's top is built again with the same trunk and
skew step, and the early end of its flat skew is traced in run r34. Release
1.3's top, balanced at the middle of the slices' sinks, came out of
detailed route at 452 to 580 ps (run r36): the balancing step matches the
groups' means on estimates before routing, and the egress skid and header
gate groups of pair 1 came out late as a whole, behind the balancing
buffers that the step had put ahead of their gates, while the tree had
hung two ingress port registers on far leaves. The route ECO's skew step now takes
such buffers out, measured one by one on the routed design, where the
gate's own enable keeps its setup, and moves a late register that the tree
hung on a far leaf to a nearer leaf of the same gate; it holds the port
registers inside a band about their mean as well as the flat window.
Release 1.3's top reads 453 to 536 ps with the slices' sinks at 475 to
531 ps, and the skew is 83 ps (run r37); release 1.4's reads 474 to 540 ps,
and the skew is 65 ps (run r39). The
slice's share is checked from its clock pin, with late arrivals at SS and
no driver on the port, and the flat limits with ``checks/flat_timing.sh`` on
both routed levels.

Port budgets are counted from the mean arrival of ``core_clk`` at the port
registers, which is how the integrator balances the controller's clock spine
against this block. Insertion delay therefore does not consume them, and the
skew among the stream registers is held to 30 ps instead.

Each slice has one root clock gate at its clock pin, enabled while the slice
has work, while its reset pipeline runs, and while ``ctl_wake`` is high. The
top raises ``ctl_wake`` when a block is waiting for the slice and holds it
while the block is being read, so the first group always finds the slice
clock running. The slice's reset pipeline and its wake register run on the
ungated clock. Leaf gates enable register banks by stage valid, or by reset,
and each register-file clock is gated by its own enable. At idle no register
file is enabled and the slice clocks are stopped.

``ring_clk`` has its own small tree in the top. The pin drives a BUFx16f,
``ring_clk_port``, which the flow places at the pin as it places the port
buffers (Floorplan, Port cells), and that drives a second BUFx16f,
``ring_clk_root``, whose net the tree builder takes. The tree builder moves
the driver of its net to the middle of the ring's registers (164 um from the
pin in release 1.1), so the buffer at the pin must not be that driver. Both
are the trunk's cell rather than the tree builder's, since the tree builder
skips a net whose driver is one of its own buffers.

Floorplan
---------

The floorplan follows the data flow. Blocks come in at the south edge, are
written into the register files in the middle of the spine, go sideways
through the crossbar to the four slices, and come back to the spine as
headers and packets that run down to the south edge again. The numbers below
come from synthesis in run r04, and ``flow/floorplan.py`` prints the same
derivation each time it sizes the outlines. The frozen RTL, which r08 and the
later runs were built from, synthesizes 0.6% smaller (5,152.6 against
5,182.6 um2 of cells and register files), and the outlines were kept. With
the RTL frozen they are fixed: the slice outline is 103.14 um square and the
die 280.80 um by 231.66 um. A later RTL change needs a reason from a report, a
review or a failing test, is given in the run record that follows it, and
leaves these outlines as they are unless the record says why.

Release 1.1 added the framing-error count as a functional ECO on release
1.0's routed top, with the change to the RTL kept as a patch. Release 1.2
takes that change into the RTL and rebuilds the top from synthesis inside
the same outlines, with release 1.0's slice (run r34 records it).

The slice is square. Its standard cells (27,866 cells, 3,684.5 um2 after
synthesis), the extra area of the scan flops that replace the plain ones
(298.1 um2) and its six register files (1,498.1 um2) fill 54% of the core:
``sqrt(5,480.7 / 0.54) = 100.74 um``, rounded up to the 0.54 um placement grid
as 100.98 um, plus a 1.08 um margin on each side for a 103.14 um die. All its
pins are on the spine-facing edge (east in the R0 master) on M4 and M6, with
``core_clk`` at the middle of that edge. The four packet register files stand
in two columns of two behind an 8 um pin-access strip along that edge. The
west column is mirrored so that both pin edges face an 11 um logic channel
between the columns. The two staging files
stand back to back near the centre, 20 um west of the packet files, with one
pin edge toward the scaler and sizer and one toward the coder. The slice
routes on M2 to M6.

As sized, the slice fills 53.7% of its 100.98 um core. Routed, it has
29,067 cells of 4,152.7 um2, and with the register files it fills 56.1%
(run r15). The growth is mostly hold buffers, 1,174 of them after the clock
tree (run r13). At that density the slice routed clean with +9.95 ps of
setup slack (run r13).

The top is a rectangle. The width of the spine comes from the signals that
cross its middle, about 1,000, at 40% of the raw M3, M5 and M7 tracks, with M3
lost over the two register-file columns:
``(1,000 / 0.4 + 464) / 64.2 tracks per um = 46.15 um``, so 46.44 um on the
grid. That is wider than the two columns of files and their central logic
column need (36.72 um). The top's first global route with that spine
overflowed (run r14). The overflow was horizontal, in the middle of the
spine where the register files' pin edges, the crossbar and the slices'
input pins meet, and a count of the wires along the spine does not see it.
The spine is therefore widened to 60 um, where the same 1,000 signals take
``1,000 / (60 x 64.2 - 464) = 29.5%`` of the tracks. With it the top's global
route had no overflow, at 26.4% use of M3 and 23.2% of M5 (run r16). The
die is then

- wide: ``2 x 5 + 2 x 103.14 + 2 x 2 + 60 = 280.80 um`` (5 um margins, 2 um
  halos between the slices and the spine rows);
- high: ``10 + 2 x 103.14 + 10 + 5 = 231.66 um`` (a 10 um south margin for the
  clock trunk and the stream pins, a 10 um gap between the south and north
  slice of a column, and a 5 um north margin).

The routed top's die is 65,050.1 um2, that is 280.80 um by 231.66 um
(run r17).

``u_slice0`` is placed R0 in the south-west, ``u_slice2`` MX in the
north-west, ``u_slice1`` MY in the south-east and ``u_slice3`` R180 in the
north-east, so every slice's pins face the spine. The eight input-buffer files
stand in the spine in two columns of four, set back 5 um from the spine's
edges, with their pin edges facing the central logic column. The stream pins
are on the south edge under and around the spine, ``s_axis`` west of
``m_axis``, with the scan and test pins beside them. The ring pins are on the
west edge at the height of the gap between ``u_slice0`` and ``u_slice2``, and
``core_clk`` enters at the south-west corner. The top routes on M2 to M7.

The slice's grid has M1 and M2 rails, M5 straps over the logic and the
register files (whose supply pins are on M4), and M6 straps that are its
supply pins. The top has the same grid in the spine, M7 straps over the whole
die that meet the slices' M6 pins, twice as dense over the slices, and M8
and M9 meshes. Each rail has a bump
every 50 um in x and y, and the ground bumps are offset from the supply bumps
by 25 um in both directions.

Port cells
~~~~~~~~~~

Every input and output port of the top is buffered at its pin. Before
global placement, ``flow/scripts/port_cells.tcl`` gives each port its buffer
(``buffer_ports``), puts the buffer on the free sites nearest the pin, and
holds it FIRM through global placement. At resizing
(``port_cells_release.tcl``) the buffers are released to placed, so repair
may size them and legalization may shift them by a few sites. ``ring_clk``
gets its buffer at the pin in the same step (Clocks). Two ports start with
another cell: ``core_clk`` with the clock trunk's port buffer, which the
trunk step places 2 um in from the pin, and ``test_mode`` with the root of
its control tree, which its own step places by the pin. Later steps can
still leave a port's cell further out: hold repair after the tree puts its
buffer first on an input's net, and legalization shifts the released port
buffers. The route ECO therefore takes every port's first or last cell that
stands more than 8 um from its pin onto the pin's point and legalizes it
there before its detailed route (``port_cells_eco.tcl``,
``NCE_ECO_PORT_CELL_UM``; run r38 had ten cells at 10.1 to 11.25 um without
it; release 1.4's farthest is 7.99 um, run r39).

The first cell of an input and the last cell of an output must stand at
most 10 um from the port's pin on the routed top, measured in x plus y from
the centre of the pin to the nearest point of the cell. ``make port-cells``
(``checks/port_cells.py``) checks it. We derive the distance from the output
transition target. The port buffer is a BUFx2 (RVT), whose transition at SS
rises by about 7.1 ps per fF and reaches 320 ps at about 45 fF, so the
10 fF port load leaves about 35 fF for the wire. The flow's signal wire has
0.173 fF/um and 32.3 ohm/um. We take the transition at the far end as the
root sum of squares of the driver's transition and 2.2 times the wire's
Elmore delay, and with the wire's own resistance counted, a straight wire
reaches 320 ps at about 135 um. Routed wires run longer than the straight
line and on narrower layers, so the estimate is optimistic. In release 1.0,
for example, ``scan_out[23]`` read 402 ps before the final report's LVT
swap, with its buffer 115 um from the pin in a straight line. At 10 um the estimate gives about 89 ps, against
77 ps with the buffer at the pin. That keeps the wire's share of the
transition small, and 10 um is about a tenth of the shortest distance that
broke the limit.

In release 1.1 the flow buffered the ports itself, and global placement
pulled each buffer toward its logic, up to 160 um from its pin. On that top
``make port-cells`` finds 437 cells over 10 um, the farthest 164.8 um away.

Test
----

Every flop of the slice and of the top is a scan flop on a chain, except the
synchronizers' flops with an asynchronous set or reset (14 in the top,
``DFFASRHQNx1``), because the kit has no scan flop with an asynchronous
set or reset. There are 8 chains per slice and 8 in the top, chain 7 on
``ring_clk``, none longer than 700 flops and none ending on a
synchronizer's first stage. Shift runs at 100 MHz on both clocks with
``scan_en`` and ``test_mode`` high. ``test_mode`` enables every clock gate and bypasses the reset
synchronizers. The scan ports stand in the RTL with outputs tied low until
the flow stitches the chains.

The scan check (``checks/scan_chains.tcl``, run by ``make scan-shift``)
walks every chain and fails on any flop or latch that is neither on a chain
nor one of those synchronizer flops. It passes on release 1.0's top and
fails on release 1.1's, whose 24 flops of the framing-error count were on no
chain. In release 1.2 the count's flops are scan flops like the rest: the
8 count bits in ``u_ingress`` and the 8 snapshot bits in ``u_config`` on
the ``core_clk`` chains, and the 8 status bits in ``u_ring`` on chain 7.

Scan chains
~~~~~~~~~~~

The flow puts each clock's scan flops in a serpentine order over the placed
rows and cuts that order into the number of chains that ``SCAN_CHAINS`` gives
in the level's flow configuration: ``core_clk 8`` in the slice, and
``core_clk 7 ring_clk 1`` in the top. The chains on the final netlists are:

==========================  =======  ==========  ======  =======  =====
chains                      release  scan flops  chains  longest  run
==========================  =======  ==========  ======  =======  =====
slice, ``core_clk``         1.0      4,050       8       507      r17
top, ``core_clk``           1.0      4,195       7       600      r17
top, ``ring_clk``           1.0      317         1       317      r17
top, ``core_clk``           1.2      4,211       7       602      r34, r35
top, ``ring_clk``           1.2      325         1       325      r34, r35
==========================  =======  ==========  ======  =======  =====

Release 1.2 keeps release 1.0's slice and its chains. The top's 4,195 core
flops of release 1.0 would fit 6 chains of 700 with 5 flops to spare, so the
top has 7 and keeps about 100 flops of room in each, which easily takes the
16 core flops that release 1.2 adds. The slice has 8, which keeps its chains
shorter than the top's, so the slices do not lengthen the shift (6 would
hold 675 flops each). The top's ports carry 40 chains: its own on
``scan_in[7:0]`` and ``scan_out[7:0]``, chain 7 being the ring chain, and
chain ``c`` of ``u_slice`` ``s`` on bit ``8 + 8s + c``. A shift takes as
many clocks as the longest chain has flops, which in release 1.0 was 600
(6 us at 100 MHz). The scan shift simulation passed through all 40 chains on
release 1.0's final netlists (run r17), and on release 1.2's in runs r34
and r35.

Test protocol
~~~~~~~~~~~~~

The tester holds ``core_rst_n`` and ``ring_rst_n`` deasserted (high)
throughout scan shift, and asserts them only while the shift clocks are
stopped. In test mode the reset synchronizers are bypassed, so a reset port
acts directly on the synchronizer flops' asynchronous resets and on every
other register's reset, with no clocked stage in between. Shift-mode timing
therefore holds both reset ports at 1 by case analysis. The flow's
constraints keep no hold (removal) check from the reset ports, because in
functional mode they pass through the two-stage synchronizers and in shift
they are constant.

Slice port budgets
------------------

Every slice port is registered on both sides of the boundary, so a path
across it is a clock-to-output, a wire across the channel and a setup. The top
and the slice each get half of the 909 ps period less the 27 ps uncertainty.
The slice's inputs are constrained as arriving 300 ps after the mean clock at
its registers and its outputs as needed 300 ps before the next edge, which
leaves each side over 500 ps for its own part of the path.

The slice's timing views give every input pin the kit's 320 ps transition
limit, which its own sign-off assumes by driving each input with a
BUFx4. The top's repair, its route ECO and its sign-off therefore hold the
wires into the slices to that limit, as they do for a cell's input.

Power and IR drop
-----------------

IR drop is at most 3% per rail at 1.25 times full-load power. A static drop
scales with the current, so that is 2.4% at the full-load power that
sign-off computes. The slice and top drops add, because a slice's grid hangs
from the top's M7 straps at its M6 pins. The top's grid carries the current
of the whole block from the bumps, and a slice's grid only its own, so the
top takes the larger share: 1.9% for the top and 0.5% for the slice.
Register files draw 1.4 mW (128x64) and 0.9 mW (64x64) each at full access.
Power is taken at SS, 0.63 V and 100 C, over the workload run's stretch at
the full input rate (921 to 1,636 ns), where each slice draws 31.99 mW
(run r23).

=====  ======  ==================================================  ==========
level  share   static drop, full load                              run
=====  ======  ==================================================  ==========
slice  0.5%    0.40% on VDD, 0.46% on VSS                          r26
top    1.9%    1.50% on VDD, 1.26% on VSS, bumps as sources        r26
sum    2.4%    1.91% on VDD and 1.72% on VSS, so 2.39% and 2.15%
               at 1.25 times full load
=====  ======  ==================================================  ==========

These are release 1.0's figures. Release 1.2 keeps the slice, and its
rebuilt top's drop is 1.505% on VDD and 1.263% on VSS (runs r34 and r35).

The slice keeps 0.04 points of its share, the top 0.40 points on VDD and
0.64 on VSS. The split was set on the whole run's power (85.5 mW in r17,
15.2 mW for a slice in r15); at full load the slices draw twice that. The
drop analysis feeds a slice's current into each of its M6 pins at the pin's
middle, which is the slice's centre line, and with M7 straps every 10.8 um
that line fell 5 um from the nearest strap on the east slices: the M6 run
to it gave most of the top's drop (2.37% on VSS in r24). The top's M7
straps over the slices are therefore every 5.4 um, with a pair on each
slice's centre line (run r25 traced the cause, r26 signed it off). The
worst nodes are now at ``u_slice0``'s centre line on VDD and at an
input-buffer file on VSS.

Verification
------------

The self-checking testbench (``nce_top_tb``) drives both streams and the
ring, and judges every header, packet word and status capture against the
reference model's results. It has twelve runs (workload, burst, idle,
quarter, formats, backpressure, framing, core_reset, ring_reset,
ring_config, wrap and zeros). Sign-off runs it on the RTL and on the final
netlists, and measures its line and branch coverage and the mutants that it
catches. The idle run ends with a sweep of core resets, each followed by one
whole, cut or padded block that closes on core edge 67 to 71 after the
release, and the status capture over the first snapshot after the reset
must read ``idle`` 0 while that block is inside. Two more runs
are on the RTL in CI (``tests/rtl_runs/run.sh``) and not in sign-off's
bench, which holds twelve runs at most. zero_run codes eight small FP32
blocks, 32767 zero blocks and two large ones, and checks that the last block
takes the gain of the one before it from the reference model; it takes over
half a million cycles. zero_stalls offers 400 FP32 blocks back to back, zero
blocks at the even places and uniform noise at the odd ones, whose scale
steps from 1e-3 to 1e3 at block 80 and to 1e6 at block 240, with
``m_axis_tready`` high in every other cycle until the input has taken the
last beat and ``loop_shift`` 0. The slices then finish in bursts, and a
zero block's result can reach the rate loop before that of the noise block
before it. Every gain is checked against the rate-loop rule, and every
block that starts after the header of a block of the last step has left must
have a gain of at most 32, that block's peak cap; its packets are not
checked against a table, which would not fit the case files over the gains
that the run takes. Every status capture is checked against a model of the
framing-error count. The framing and core_reset runs give the count several
faults, saturation (300 faults read 255), a clearing load in the cycle of a
fault (which reads 1, and the bench checks at the ports that the load was
taken in exactly that cycle), a core reset alone with a fault in the first
cycle after it, and a ring reset alone.

The top's sign-off also runs a second bench, ``nce_idle_clock_tb``, which
runs the idle test and requires every slice's root clock to stop in its
quiet stretch. It looks inside the design, which the main bench may not do,
so sign-off counts it for mutants and coverage but not at a release.
Release 1.1 had the count, these bench checks and the second bench only in
a patch applied to a copy of release 1.0's sources. In release 1.2 they are
the design's own.

Five mutants of the top survive the main bench on release 1.0's RTL (28 of
30 caught, 17 of 20 in control logic, run r31). The idle clock bench
catches three of them, so with it the top loses two (29 of 30 and 19 of 20
in runs r32 and r33, on the patched copy of release 1.1, whose RTL is that
of release 1.2). Release 1.2's own figures, from runs r34 and r35, are the same: 29 of 30 and 19 of
20, with the coder's busy terms and the synchronizer's reset surviving.

=================================================  ===================================================
surviving mutant                                   test tried, or why no check can see it
=================================================  ===================================================
``u_slice3`` scaler, busy term inverted            The slice's root clock gate stays open at idle and
                                                   nothing else changes. Caught by the idle clock
                                                   bench.
``u_dealer`` wake term of slice 0 stuck at 1       As above. Caught by the idle clock bench.
``u_dealer`` wake term of slice 1 stuck at 1       As above. Caught by the idle clock bench.
``u_slice1`` coder, busy terms stuck at 0          Redundant. The packet buffer's busy term keeps the
                                                   slice clock on from a job's start until its last
                                                   word leaves, so the mutant changes no signal and no
                                                   power. The idle clock bench passes on it.
``u_config.u_sync_status_ack`` without reset       The core may take one extra snapshot on the edge
                                                   before its reset takes hold. The ring sees it only
                                                   when a ring edge falls inside that one-cycle
                                                   request, and the copy is still within the status
                                                   word's age bound, so no check at the ports can
                                                   tell it from a correct capture.
=================================================  ===================================================

Output port transitions are read twice by ``make port-transitions``, which
``make signoff`` runs after ``make handoff``: from the top's slow hand-off
Liberty at 10 fF (``checks/port_transitions.py``), and by STA at the ports
of the routed top with its parasitics (``checks/port_transitions.tcl``).
The Liberty reading alone is not enough. The abstract gives the buffer's own
transition and shows the wire to the port only as the pin's capacitance
(33.7 fF on ``scan_out[23]``), so that reading passed release 1.1's view at
79.7 ps worst, and only the STA reading fails it. In run r35 the worst
output of release 1.2 reads 89.8 ps by STA (``m_axis_tdata[54]``) and
79.8 ps in the Liberty view (``scan_out[39]``), and the final report made no
swap on any output's driver (run r34: 93.1 ps and 79.9 ps).
