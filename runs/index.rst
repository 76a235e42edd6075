Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty, from
placement parasitics and ideal clocks unless the stage says otherwise. From
r04 on, WNS and hold are those of the functional mode's SDC; the flow SDC's
figures are in the records. Area is standard-cell
area without taps; the register files come on top.

=====  ==========  ===========================  =========  ==========  =========  ========  ===  ==============
run    level       stage reached                WNS (ps)   TNS (ns)    hold       overflow  DRC  area (um2)
=====  ==========  ===========================  =========  ==========  =========  ========  ===  ==============
r01    nce_slice   detailed placement           -181.0     -42.9       -          -         -    4,302 (synth)
r02    nce_top     global placement             -3,840     -           -          -         -    -
r03    nce_top     detailed placement           -29.3      -1.02       -          -         -    -
r04    nce_slice   detailed placement           +46.5      0           +16.5      -         -    3,909
r05    nce_top     detailed placement           +46.2      0           +38.2      -         -    3,089
r06    nce_slice   clock tree                   -29.9      -           +15.9      -         -    -
r07    nce_top     detailed placement           +65.4      0           +49.9      -         -    3,051
r08    nce_slice   global route                 +1.5       -           +6.5       -         -    -
r09    nce_slice   detailed route, stopped      +1.3       0           -          0         -    4,108
r10    nce_top     clock tree trials            -12.9      -           +10.8      -         -    -
r11    nce_slice   GDS, signoff run             +8.2       0           +3.2       0         0    4,108
r12    nce_top     clock tree, failed           -55.9      -           -          -         -    -
r13    nce_slice   GDS                          +9.95      0           +4.0       0         0    4,153
r14    nce_top     global route, stopped        -          -           -          >0        -    -
r15    nce_slice   signoff PASS                 +9.95      0           +4.0       0         0    4,153
r16    nce_top     GDS                          -28.8      -0.13       -          0         0    -
r17    nce_top     signoff run, open            -23.5      -0.12       -16.5      0         0    -
r18    both        gate-level runs, slice PASS  -          -           -          -         -    -
r19    nce_top     signoff OPEN                 -23.5      -0.12       -16.5      0         0    -
r20    nce_top     detailed route, superseded   +1.0 (GR)  0 (GR)      -33.7 GR   0         0    -
r21    nce_slice   signoff PASS at full load    +9.95      0           +4.0       0         0    4,153
r22    nce_top     detailed route, lost         +7.1 (GR)  -           -9.6 GR    0         -    -
r23    nce_slice   release run: signoff PASS    +19.29     0           +5.33      0         0    4,159
r23    nce_top     detailed route, stopped      -          -           +14.5 GR   0         59   -
r24    nce_top     signoff OPEN                 +13.60     0           +6.72      0         0    3,747
r25    nce_top     global route trials          -33.5 GR   -           +14.4 GR   0         -    -
r26    nce_slice   release run: signoff PASS    +19.29     0           +5.32      0         0    4,159
r26    nce_top     release run: signoff OPEN    +1.70      0           +10.27     0         0    3,864
r27    nce_top     global route trials          +2.97 GR   -           -          0         -    -
r28    nce_slice   release run: signoff PASS    +19.29     0           +5.32      0         0    4,159
r28    nce_top     trunk trial, routed          +2.3 GR    -           +21.4 GR   0         0    -
r29    nce_top     staged route ECO: PASS       +12.27     0           +1.50      0         0    3,790
r30    nce_slice   release run: signoff PASS    +19.29     0           +5.32      0         0    4,159
r30    nce_top     release run, routed          -          -           +21.4 GR   0         -    -
r31    nce_slice   release run: signoff PASS    +19.29     0           +5.32      0         0    4,159
r31    nce_top     release run: signoff PASS    +4.22      0           +0.79      0         0    3,797
r32    nce_slice   release run: signoff PASS    +19.29     0           +5.32      0         0    4,159
r32    nce_top     release run: signoff PASS    +4.22      0           +0.79      0         0    3,797
r32    eco1        ECO run 1: signoff FAIL      +3.40      0           +1.39      0         0    3,813
r32    eco1        ECO run 2: signoff PASS      +2.51      0           +0.36      0         0    3,814
r33    eco1        ECO run 3 (hold cell): PASS  +2.51      0           +0.65      0         0    3,814
r34    nce_top     trial, global route          +3.19 GR   0           +11.99 GR  0         -    -
r34    nce_slice   release run: signoff PASS    +19.29     0           +5.32      0         0    4,159
r34    nce_top     release run: signoff FAIL    -12.58     -0.031      +13.76     0         0    3,819
r35    nce_top     trial on r34, global route   +29.37 GR  -           -          -         -    -
r35    nce_slice   release run: signoff PASS    +19.29     0           +5.32      0         0    4,159
r35    nce_top     release run: FAIL, old row   +6.00      0           +13.62     0         0    3,806
r35    nce_top     9610586: signoff PASS        +6.00      0           +13.62     0         0    3,806
r36    nce_top     first top, global route      -2.53 GR   -0.004      +23.59 GR  -         -    -
r36    nce_top     second top, global route     +31.63 GR  0           +22.98 GR  0         -    -
r36    nce_top     route ECO, tool abort        +29.09     -           +12.16     0         0    -
r36    nce_slice   release run: signoff PASS    +19.29     0           +5.32      0         0    4,159
r36    nce_top     release run: FAIL, clocks    +24.80     0           +9.61      0         0    3,857
r36    nce_top     cb039ec: signoff OPEN        +24.80     0           +9.61      0         0    3,857
r37    nce_top     first ECO: FAIL, slack       -5.54      -0.006      +4.37      0         0    3,847
r37    nce_slice   release run: signoff PASS    +19.29     0           +5.32      0         0    4,159
r37    nce_top     second ECO: FAIL, old row    +27.66     0           +12.73     0         0    3,853
r37    nce_top     42476b5: signoff PASS        +27.66     0           +12.73     0         0    3,853
r38    nce_slice   39ef2e1: signoff PASS        +19.29     0           +5.32      0         0    4,159
r38    nce_top     global route                 +3.32 GR   0           +22.33 GR  0         -    -
r38    nce_top     39ef2e1: signoff PASS        +7.51      0           +13.34     0         0    3,794
r39    nce_slice   94cabf4: signoff PASS        +19.29     0           +5.32      0         0    4,159
r39    nce_top     global route                 +3.32 GR   0           +22.33 GR  0         -    -
r39    nce_top     94cabf4: signoff PASS        +5.87      0           +13.55     0         0    3,794
=====  ==========  ===========================  =========  ==========  =========  ========  ===  ==============

Overflow and DRC are not measured before routing, and hold before the clock
tree only with ideal clocks. GR marks the flow's global-route estimate.

Records
-------

.. toctree::

   r01_slice_first_placement
   r02_top_first_placement
   r03_top_placement
   r04_slice_pipelined
   r05_top_on_pipelined_slice
   r06_slice_first_clock_tree
   r07_top_scan_enable_bound
   r08_slice_clock_trunk
   r09_slice_route
   r11_slice_routed
   r13_slice_write_clocks
   r14_top_first_route
   r15_slice_signoff
   r17_top_signoff
   r18_assertions_wait_for_reset
   r20_top_closure_trials
   r21_slice_full_load
   r22_top_interrupted
   r23_release_run
   r24_top_routed
   r25_top_grid_and_slew_trials
   r26_release_run
   r27_release_run
   r28_release_run
   r29_top_trunk_and_clock_eco
   r30_release_run_and_skew_step
   r31_release_run
   r32_release_1_1
   r33_eco_hold_and_release_run
   r34_release_1_2
   r35_release_1_2
   r36_rtl_mends_top
   r37_skew_eco
   r38_rate_loop_key
   r39_release_1_4
