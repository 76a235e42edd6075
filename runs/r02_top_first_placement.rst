r02: first placement of the top
===============================

The top was synthesized with the slice as a black box from an abstract of the
placed slice (r01) and placed with ``make top-place SLICE_ABSTRACT_SOURCE=3_place``.

=============================  ======================================
item                           figure
=============================  ======================================
synthesized cells              20,140, including 8 register files and 4 slices
placed standard cells          20,510, of them 2,819 buffers and 4,512 scan flops
die                            278.64 x 243.54 um, spine 46.44 um
scan chains                    7 of 599 to 600 on core_clk, 1 of 317 on ring_clk
WNS at global placement        -3,840 ps
=============================  ======================================

Diagnosis: the worst path ran from ``test_mode`` through the ring's reset
bypass to ``ring_out``, under the 909 ps bound between the clocks and against
the 4 ns output delay of ``ring_out``. The next ones came from ``scan_en``,
timed as a core input with the 410 ps stream budget into some 4,500 scan
enables (-379 ps). Both are faults of the flow SDC, which left ``test_mode``
and ``scan_en`` free so that repair would see the shift paths. With both tied
to 0 the top showed +23.9 ps.

Fix: the flow SDC holds ``test_mode`` at 0, as the functional mode does, and
times ``scan_en`` without an outside delay (sign-off times it in shift mode
with its 4 ns budget). A bound of one ring period on the ring reset's path to
``ring_out`` was tried as well and taken out again: with ``test_mode`` held,
``signoff run --early`` reported that it matched no path, since the reset
reaches ``ring_out`` only through the synchronizer's asynchronous clear.
