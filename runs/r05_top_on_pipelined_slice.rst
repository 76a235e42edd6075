r05: top placement on the abstract of the pipelined slice
=========================================================

The slice of r04 is 103.14 um on a side, so the top shrank to 266.76 by
231.66 um with the same 46.44 um spine. Run with ``make top-place
SLICE_ABSTRACT_SOURCE=3_place``.

=====================================  ===============  ===============
item                                   flow SDC         functional SDC
=====================================  ===============  ===============
WNS at global placement                -51.3 ps         -
WNS at detailed placement              -57.8 ps         +46.2 ps
TNS at detailed placement              -9.90 ns         0
worst hold at detailed placement       -                +38.2 ps
=====================================  ===============  ===============

Placed: 20,728 standard cells (3,037 buffers, 4,512 scan flops, 70 clock
gates), 18,248 RVT and 2,480 LVT, 3,089 um2, and 12 macros. The floorplan
check passes all 16 items, with 8 chains of at most 600 flops and the 32 slice
chains joining their ports to their slice.

The flow's worst paths all end on scan-enable pins::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_egress/out_q[242]$_SDFF_PP0_
      20   22.5  174.3  135.6  852.3 ^ place6175/Y (BUFx2_ASAP7_75t_R)
                             -57.8   slack (VIOLATED)

Diagnosis: the flow SDC leaves ``scan_en`` free so that repair sees the shift
paths, and timed its fan-out to 4,512 scan flops over 230 um within the core
period. Scan enable only changes in scan shift, which sign-off times at 10 ns.
The functional-mode figures come from a timing session of our own on
``3_place.odb`` with ``constraints/nce_top_func.sdc`` and placement
parasitics, the slice by its slow Liberty view; its worst endpoints are the
ingress slot flags::

   u_ingress/slot_full[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  841.25  795.02   46.23 (MET)

Fix: the flow SDC of both levels bounds the ``scan_en`` fan-out to 5 ns, as
shift mode allows, instead of the core period. The slice's own functional
figure on the same footing is +46.5 ps.

.. image:: img/nce_top_place.png
   :width: 350
