r07: top placement with the scan-enable bound in the flow SDC
=============================================================

The fix of r05: the flow SDC bounds the ``scan_en`` fan-out to 5 ns, as scan
shift allows, instead of the core period. Same RTL as r05; the slice abstract
was written again from the slice's latest placement. Run with ``make
top-place SLICE_ABSTRACT_SOURCE=3_place``.

=====================================  ===============  ===============
item                                   r05              r07
=====================================  ===============  ===============
WNS at global placement, flow SDC      -51.3 ps         +49.0 ps
WNS at detailed placement, flow SDC    -57.8 ps         +65.4 ps
WNS at detailed placement, functional  +46.2 ps         +65.4 ps
worst hold, functional, ideal clocks   +38.2 ps         +49.9 ps
placed standard cells                  20,728           20,297
buffers                                3,037            2,606
=====================================  ===============  ===============

Both levels now meet the period at placement with positive slack in the
flow SDC and the functional one. The worst remaining paths
are the release of the ring reset into a handshake synchronizer's clear and
the ingress write data into the input-buffer register files::

   Startpoint: u_ring_reset_sync/second_stage$_DFF_PN0_
   Endpoint: u_ring/u_sync_ack/first_stage$_DFF_PN1_
   Startpoint: u_ingress/write_data[391]$_SDFF_PP0_
   Endpoint: u_input_buffer/gen_pair[3].u_file_low/u_macro
