r03: top placement with the corrected flow SDC
==============================================

Same netlist and slice abstract as r02, flow SDC as corrected there.

=============================  ======================================
item                           figure
=============================  ======================================
WNS at global placement        -23.6 ps (TNS -0.75 ns)
WNS at detailed placement      -29.3 ps (TNS -1.02 ns)
=============================  ======================================

The worst path is the release of the core reset synchronizer into the
asynchronous clear of a handshake synchronizer::

   Startpoint: u_core_reset_sync/second_stage$_DFF_PN0_
   Endpoint: u_config/u_sync_status_ack/q$_DFF_PN1_
   -29.28   slack (VIOLATED)

This is a recovery check on the synchronized core reset, a net that reaches
every handshake synchronizer of the spine. It is within the 45 ps allowed at
placement and is left for the clock tree stage, where the clock arrivals and
repair change it.

.. image:: img/r03_nce_top_place.png
   :width: 350
