r04: slice placement after the scaler and sizer took a third stage
==================================================================

The fixes from r01: the scaler now forms the product in carry-save form from
Booth digits that the slice decodes once per block, adds and shifts coarsely
in its second stage, and shifts finely, saturates and applies the sign in
its third. The sizer adds each difference in a low and a high half. The
header latency in the bench went from 82 to 84 cycles. Run with
``make slice-place``.

=============================  =====================  =====================
item                           r01                    r04
=============================  =====================  =====================
synthesized cells (all)        35,434                 27,866
logic cells (signoff size)     -                      25,267
flops                          3,443                  4,050 (scan)
scaler area                    1,630 um2              1,199 um2
outline                        109.08 um              103.14 um
utilization as sized           53.0%                  53.7%
WNS at global placement        -188.8 ps              +53.4 ps
WNS at detailed placement      -181.0 ps              +46.5 ps
failing endpoints              480                    0
placed standard cells          39,315                 27,046 (1,428 buffers)
Vt mix of placed cells         RVT and LVT            22,697 RVT, 4,349 LVT, no SLVT
=============================  =====================  =====================

From ``signoff run signoff/nce_slice.toml --only size``::

   pass cells: 25267 cells (at most 78000), buffers and ties aside; 52000 planned
   figures: synth_cells=27866 logic_cells=25267 registers=4089

``LANES``: with 25,267 logic cells the slice at ``LANES = 4`` is within 3% of
the planned 26,000, so ``LANES = 4`` stays. ``LANES = 2`` was not built.

The floorplan check (``checks/floorplan.py``) on this run's global placement
found 2,856 unconnected supply pins on buffers that timing-driven placement
had added, and lost the chains at buffers that repair put on scan nets. The
flow now runs ``global_connect`` after global and detailed placement, and the
chain trace passes through buffers; the chains then read 8 of at most 507
flops, all 4,050 scan flops chained.

.. image:: img/nce_slice_place.png
   :width: 350
