Scheelite-NCE ring register map
===============================

The ring is one 96-bit shift register. Bit 0 is next to ``ring_out`` and is
the first bit shifted out, and a field of ``n`` bits at offset ``o`` occupies
bits ``o`` to ``o+n-1``, LSB at ``o``. To write the settings, shift in 96 bits,
the bit for offset 0 first and the bit for offset 95 last, and pulse
``ring_update``. To read the status, pulse ``ring_capture`` and shift 96 bits
out. The bit at offset 0 is on ``ring_out`` before the first shift.

Settings
--------

Written by ``ring_update``. Reset values are taken at ``ring_rst_n``.

======  =====  =================  =======  ======================================================
offset  width  field              reset    meaning
======  =====  =================  =======  ======================================================
0       1      ``enable``         1        input accepted when 1
1       1      ``error_clear``    0        a load with this bit set clears the framing error
2       4      ``version_mask``   0xF      bit ``v`` enables version ``v``; 0 enables version 0 only
6       3      ``loop_shift``     1        ``K``, the rate loop's shift
9       16     ``target_bits``    3724     ``B``, target bits per block, header and padding counted
25      13     ``gain_init``      0        ``Ginit``, signed, four fraction bits
38      13     ``gain_min``       -4096    ``Gmin``
51      13     ``gain_max``       4095     ``Gmax``
64      16     ``first_block``    0        block number after a core reset
80      16     reserved           0        written as 0
======  =====  =================  =======  ======================================================

Status
------

Loaded into the shift register by ``ring_capture``, from the latest snapshot.

======  =====  ===================  ===========================================================
offset  width  field                meaning
======  =====  ===================  ===========================================================
0       16     ``blocks_in``        blocks closed by the ingress since core reset, wrapping
16      16     ``headers_out``      headers sent since core reset, wrapping
32      13     ``gain_last``        gain of the last block dealt
45      1      ``framing_error``    sticky: early or missing ``tlast`` seen
46      1      ``idle``             no block in the buffer, the slices or the egress
47      1      ``core_ready``       the core is out of reset and holds settings
48      8      ``loads``            settings loads since core reset, wrapping
56      40     reserved             0
======  =====  ===================  ===========================================================

All status fields are 0 after a ring reset until the next snapshot arrives.
