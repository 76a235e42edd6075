r20: the top with its first closure fixes, a post-route hold ECO that failed, and the drop at full load
=====================================================================================================

**r20** is ``make top-final NUM_CORES=8`` from synthesis with the fixes that
r17 pointed to: eight beat-register gates in ``u_ingress`` (one per register
file), a buffer tree on ``test_mode`` ahead of the clock tree, resets held
high in the shift constraints, leaf clusters of at most 12 sinks within
20 um, and ``set_routing_layers -clock M4-M7`` before global route. The
control script found one net to build::

   Control net test_mode: 85 loads behind 6 leaf buffers and a root buffer
   Control net scan_en: 1 loads, left to repair
   Clock trunk: 4 slice pins, 10 group buffers for 73 leaf gates, 68 ungated registers, 4 delay stages

Global route had no overflow. Its repair left setup at +1.0 ps but hold at
-33.7 ps on 14 endpoints (``RSZ-0064 Unable to repair all hold checks within
margin``), all scan inputs of the dealer's crossbar registers. The path
report at global route shows why::

   11   25.1    7.2   14.4  357.1 ^ clkbuf_4_14__f_u_dealer/gen_slice[3].clk_data/Y (BUFx12f_ASAP7_75t_L)
                147.1   48.9  406.0 ^ u_dealer/gen_slice[3].data_q[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              -33.7   slack (VIOLATED)

The leaf buffer stood at (153.7, 139.6) and its eleven registers at x = 168,
y = 144 to 159. Its guides ran on M2 and M3 up to y = 189 and back. Over the
whole tree, 100 leaf buffers were more than 10 um from the centre of their
sinks (the worst 53 um), because the tree builder leaves a leaf buffer at its
branch point of the H-tree. The clock layer range reached only the tree's
inner nets: their guides were mostly on M4 and M5 (2,053 and 818 boxes,
against 1,277 on M2 and 1,243 on M3 near the pins), while the leaf nets
stayed on the signal layers (M2 8,216, M3 4,035, M4 478). r22 moves the leaf
buffers onto their sinks. It first ran without the layer range, which was
taken for useless, and its global route then gave a trunk group net 94 ps of
wire delay at FF, so the range came back before r22's detailed route.

Detailed routing ended clean after eight passes (13,586, 2,861, 2,589, 263,
18, 1, 1, 0 violations) in 52 minutes. The build did not reach GDS, because
the next configuration was committed while it ran and the flow restarted from
placement on it (r22).

Post-route hold ECO
-------------------

The ECO script, run after fill placement on r16's routed database, extracted
the design, repaired hold at every corner with 15 ps of margin and routed the
changed nets again. Extraction agreed with sign-off (hold -16.3 ps against
-16.5 ps in r17). Repair went in as planned::

   ECO before:
   worst slack max -28.8
   worst slack min -16.3
   [INFO RSZ-0046] Found 973 endpoints with hold violations.
   ECO: 955 cells added, 1891 nets to route again

The incremental detailed route did not finish. With the routed cells left
free (first trial, 3,701 nets rerouted) and with them locked so that only the
new buffers moved (second trial, 1,891 nets), it ended the same way::

   Error2: bp.y() >= ep.y()( 129069 47565 ) ( 129069 47565 )
   Error: checkConnectivity break, net u_egress/net3830
   Error: checkConnectivity break, net test_mode

Routing again after an ECO of 955 buffers would need a full detailed route
(52 minutes here), so the ECO was dropped. The flow's hold repair keeps
15 ps of margin instead of 10, and the leaf clock nets that made the
estimate and the extraction differ are shortened (r22).

Drop at full load
-----------------

Sign-off's power check had averaged the whole workload run (3,225 ns), of
which only 921 to 1,636 ns run at the full input rate. Both configurations
now take power over that window (``power.from_ns = "load_start_ns"``). The
slice's own run gives 31.9 mW at full load, against 15.2 mW over the whole
run, and still passes its share:

=================================  ==========  ==========  =========
nce_slice                          VDD         VSS         limit
=================================  ==========  ==========  =========
whole run, 15.2 mW (r15)           0.21%       0.15%       0.5%
full load, 31.9 mW (r21)           0.40%       0.45%       0.5%
=================================  ==========  ==========  =========

On r16's top database, the top's drop was tried with the bump pattern and the
window (``signoff run --only power,ir`` on copies of the configuration):

==================================================  ==========  ==========  =========
nce_top on the r16 database                         VDD         VSS         limit
==================================================  ==========  ==========  =========
r17: whole run, 30 VDD and 20 VSS bumps             1.40%       1.88%       1.9%
whole run, 24 VDD and 25 VSS bumps                  1.48%       1.70%       1.9%
full load, 24 and 25 bumps, 1.6 um M8/M9 mesh       2.30%       2.20%       1.9%
==================================================  ==========  ==========  =========

The last row charges each register file 6.2 mW: the platform's Liberty gives
4.8 mW at a full clock, and sign-off adds the specification's 1.4 mW on top.
That trial also charged the slices only their abstract's Liberty power, since
the slice's window run was partial and the top reads a block's power only
from a complete run. So the full-load figure with the slices' 31.9 mW is
higher still. A trial with a view of the register file that carries no
Liberty power, so that each file is charged the specification's 1.4 mW alone,
gave 0.99% and 1.05%, again without the slices. It was not adopted, and the
platform's view stays. The mesh on M8 and M9 was widened to 1.9 um straps
every 6 um (r22).
