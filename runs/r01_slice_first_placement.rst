r01: first placement of the slice
=================================

The slice was synthesized at full size with ``LANES = 4`` (hierarchical
synthesis, no ABC, RVT and LVT cells), sized by ``flow/floorplan.py`` and taken
through detailed placement with ``make slice-place``.

=============================  ======================================
item                           figure
=============================  ======================================
synthesized standard cells     35,434 (4,302 um2), plus 6 register files
flops                          3,443, all swapped to scan flops
placed instances               41,784, of them 6,525 buffers and 2,463 taps
outline                        109.08 um square
utilization                    53.0% as sized, 56.3% placed
scan chains                    8 of 430 to 431 flops
WNS at global placement        -188.8 ps (TNS -43.7 ns)
WNS at detailed placement      -181.0 ps (TNS -42.9 ns)
=============================  ======================================

Failing endpoints by unit, from a timing session on ``3_place.odb`` with
placement parasitics::

   u_scaler 440 -181.009872
   u_sizer 40 -73.719696

The worst path runs from the slice input register through the scaler's
first stage::

   Startpoint: input_data[87]$_SDFF_PP0_
   Endpoint: u_scaler/stage1_sum[118]$_SDFF_PP0_
   ...
   75.32  654.52 ^ u_scaler/_26216_/Y (AND3x1_ASAP7_75t_R)

Diagnosis: the scaler did the gain-table lookup, the 32 by 9 multiply and the
rounding add in one stage, and the shift with saturation in the second. The
sizer formed the second difference and its width in one stage. Both are
pipelining faults of the RTL, not of the flow.

Fix: the scaler and the version stage each get a third register (the
specification's latency table goes from 82 to 84 cycles), and the per-block
gain decode moves out of the sample path.

``LANES``: 35,434 cells at ``LANES = 4`` is above the planned 26,000 and
within the size ceiling of 52,000. ``LANES = 2`` was not built. From the unit
areas of this synthesis (the scaler, sizer and coder shrink by about half, the
packer, packet buffer and control do not) it would come to about 23,600 cells,
which is nearer to 26,000, but it would halve the throughput to 8 samples per
cycle and lengthen the header latency past 90 cycles, against the
specification's 16 samples per cycle and 90 cycles. We keep ``LANES = 4``.

.. image:: img/r01_nce_slice_place.png
   :width: 350
