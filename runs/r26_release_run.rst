r26: the second release run; the slice signs off, the top's drop and slack pass, its slew and port clocks do not
===============================================================================================================

**r26** is ``make signoff`` on a fresh clone of commit 7188498 with an empty
build folder. The slice was built at eight threads and the top at ten, and
the slice's sign-off ran beside the top's build. Its steps, from
``build/signoff_steps``:

====================  ======  ==============================================
step                  end     note
====================  ======  ==============================================
slice_gds             PASS    40 min
slice_views           PASS    three timing views, one corner a session
top_gds               PASS    2 h 14 min, two detailed routes (below)
top_views             PASS
slice_picture         PASS
top_picture           PASS
slice_signoff         PASS    SIGNOFF PASS, 28 checks
top_signoff           FAIL    SIGNOFF FAIL: ir passed under a pending row
                              that was then stale; clocks and electrical
                              open (below)
scan_shift            PASS    slice 8 chains (longest 507), top 40 (600)
four_state            PASS
vt_share              PASS    0 SLVT cells at both levels
gated_flops           PASS    slice 99.5%, top 98.2%
slice_floorplan       PASS
flat_timing           FAIL    slack passes; core_clk skew 130 ps over 100
power_ratio           PASS    top 10.6% and 39.2%, all 3.7% and 34.6%
regfile_enables       PASS    24,512 enabled cycles, none at idle
slice_drop_map        PASS
top_drop_map          PASS
handoff               PASS    every view of both levels and the IR report
====================  ======  ==============================================

The run ended ``17 passed, 2 failed`` (top_signoff, flat_timing), 3 h 42 min
after it started. The hand-off folder's IR report gives the sum at 1.25
times full load as 2.386% on VDD and 2.152% on VSS against 3%, the slice
taking 21% and 27% of it.

The slice
---------

The slice came out as in r23, figure for figure: SIGNOFF PASS with 28
checks, setup +19.29 ps at SS, hold +5.32 ps at TT, 31.99 mW at full load,
drop 0.40% on VDD and 0.46% on VSS, clock slew 30.3 ps at TT and port skew
16.5 ps.

The top's build
---------------

The top's flow carried the fixes of r25::

   Control net test_mode: 85 loads behind 13 leaf buffers, 29 repeaters and a root buffer
   Clock balance round 0: target 449.6 ps, 74 groups, 72 buffers, 0 groups late
   (21 leaves split, clknet_3_7__leaf_u_ingress\/clk_beat\[0\] among them)
   [INFO RSZ-0034] Found 176 slew violations.
   Hold at the pin: 3176 pins, 3394 buffers
   worst slack min 1.73

Global route had no overflow. Detailed route converged in 55 min at ten
threads (16362, 3773, 3400, 309, 22, 4, 4, 0). The hold ECO found one input
under its margin, so the design was routed again from the guides (56 min,
clean), and the setup swaps closed the final report::

   Hold ECO: 1 inputs to buffer, 0 left as they are
   Setup swap before:   worst slack max -8.35   worst slack min 7.94
   Setup swap, round 0: 2 endpoints under 3 ps, 6 cells to LVT
   Setup swap after, 6 cells swapped:   worst slack max 8.26   worst slack min 7.94

The top's sign-off
------------------

::

   pass drop/VDD 1.5048 % (at most 1.9), 9.48 mV at u_slice0 (56.57, 60.561)
   pass drop/VSS 1.2594 % (at most 1.9), 7.93 mV at u_input_buffer/gen_pair[1].u_file_high/u_macro (119.32, 100.128)
   fail pending/* nothing fails under the pending row nce_top:ir: remove the row
   pass setup/func/SS 0.001702 ns, s_axis_tvalid to u_ingress/gen_beat[6].u_gate_beat/g_x1.u_cell/ENA
   pass hold/func/FF 0.010266 ns, u_dealer/ready_q[1]$_SDFF_PP0_/QN to u_dealer/gen_slice[1].group[3]$_SDFFE_PP0P_/SI
   fail slew/func/SS 22 pins over; worst input928/A 0.4696 ns (at most 0.32), input903/A 0.4528 ns
   fail port_skew/func/SS/core_clk 0.085384 ns (at most 0.04545), u_ingress/write_data[162]$_SDFF_PP0_/CLK at 0.5264, mean 0.441; 192 of 829 port registers over
   fail slew/func/TT 103.09 ps (at most 60), u_dealer/gen_slice[1].data_q[26]$_DFF_P_/CLK; 9 of 4526 pins over
   SIGNOFF FAIL nce_top (not signed off): 26 passed; failed: ir; open: clocks, electrical

The M7 straps over the slices closed the drop on both rails. The ir check
failed only because the pending row that r24 had needed was still there;
the row is removed, and ``signoff run signoff/nce_top.toml --only ir`` with
it removed, on the same layout, ended ``PASS  ir  2 of 2 items passed``.

========================  ==============  ==============
figure                    r24             r26
========================  ==============  ==============
drop, VDD / VSS           1.99% / 2.37%   1.50% / 1.26%
setup at SS               +13.60 ps       +1.70 ps
hold at FF                +6.72 ps        +10.27 ps
slew over 0.32 ns at SS   65 pins         22 pins
clock-pin slew at TT      111.3 ps        103.1 ps
port skew at SS           54.4 ps, 1 reg  85.4 ps, 192 regs
power at full load        190.6 mW        191.3 mW
flat hold at FF           -2 ps           +5 ps
flat core_clk skew        97 ps           130 ps
========================  ==============  ==============

The slew fixes cleared every control pin (test_mode included) and most
data pins. What is left are two input buffers of the ``s_axis`` pins that
stand about 165 um from their south-edge pins, and long dealer and egress
nets. The split of wide clock leaves cleared r24's ingress leaf, but the
port registers now spread 85 ps from their mean and the flat skew grew from
97 to 130 ps (insertion 444 to 573 ps, latest
``u_dealer/gen_slice[1].block[1]``): a split copy carries half the load and
runs early, the other half late, and the balancing step moves whole gate
groups, not single leaves. Flat timing now passes its slack at both corners
and in both modes (hold +5 ps at FF, setup +2 ps at SS), so the 8 ps margin
at the slice inputs served.

Not checked in this run
-----------------------

The top's sign-off verdict with the stale row removed comes from the
``--only ir`` run above, not from a full run. No third attempt on the top's
data-net slew was made.
