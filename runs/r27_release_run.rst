r27: trials of a clock rebalance after global route, slew repair on extracted parasitics, a release run cut off
===============================================================================================================

**r27** has two parts. The first is a set of four flow trials of the top's
global-route step, on r26's clock-tree database, which tried to bring the
clock groups back to their target on the global route's parasitics. None was
taken into the flow. The second was ``make signoff`` on a fresh clone of
commit 30b5541, which adds one change to r26's flow: the route ECO repairs
slew on the extracted parasitics. That run was cut off when its machine
stopped, during the top's sign-off, and its build folder and logs were lost
with the machine; none of its figures is used in the records. Run r28
repeats it from a fresh clone of a later commit with the same flow.

Why the port registers spread
-----------------------------

Diagnosis on r26's sign-off database (signoff's SS parasitics, the
registers that input ports reach or that reach output ports, 824 of them in
core_clk) put the late ones in whole gate groups: all 64 registers of
``u_ingress`` beat 2 at 520 to 526 ps, beats 1 and 3 at 488 to 492 ps, while
beat 4 and most egress leaves sat at 418 to 430 ps. Inside a group the
registers agree within 2 ps, so the leaves are balanced and the groups are
not. The clock path of ``u_ingress/write_data[162]`` (beat 2)::

    269.8 ^ clk_trunk_44410/Y (BUFx16f_ASAP7_75t_L)     13 heads, 63.6 fF
    411.9 ^ u_ingress/gen_beat[2].u_gate_beat/clk_balance4457/Y (BUFx4)   +142.1
    442.1 ^ .../clk_balance4522/Y (BUFx4)
    464.6 ^ u_ingress/gen_beat[2].u_gate_beat/g_x1.u_cell/GCLK (ICGx4)
    525.8 ^ u_ingress/write_data[162]$_SDFF_PP0_/CLK

The trunk buffer ``clk_trunk_44410`` drives thirteen gate heads spread over
75 um of the spine, on 285 um of routed wire. Its far heads see about 115 ps
of wire delay. The balancing step after the tree works on placement
parasitics, on which the same register read 449.1 ps: the routed clock came
77 ps later than the step's estimate. Other groups read earlier than their
estimate (``u_ingress/pad``, behind four balancing buffers, 31 ps), so
padding at the tree cannot reach a spread that routing then sets. On a
fresh global route of r26's ``5_1_grt`` database, the same registers read a
mean of 469.6 ps with 46.8 ps of largest deviation (12 registers over
45.5 ps); routed, sign-off read 454.7 ps and 71.6 ps (64 over) for this set
of registers.

Clock rebalance trials (not taken into the flow)
------------------------------------------------

Each trial balanced the groups again after the flow's global-route repairs,
on ``estimate_parasitics -global_routing``, against the tree step's target
(the slices' pins plus their 236 ps mean insertion, 451.2 ps here). A group
more than 15 ps early gained a balancing buffer at its head, and one more
than 15 ps late lost the balancing buffer that drives its head. The scripts
of the last trial are kept as ``runs/r27_rebalance_trial.patch`` against
commit 30b5541.

=====  ========================================  =================  ==========================================
trial  change                                    group spread (ps)  end
=====  ========================================  =================  ==========================================
a      all groups at once; buffers removed by    102.8 to 92.9      71 setup endpoints; repair_timing stopped
       odb edits                                                    with EST-0104
b      all at once; buffers removed by the       102.8 to 50.6      beat 2 (+42.4 ps) and one dealer group
       resizer (remove_buffers); flow SDC read                      (+30.1 ps) late with no buffer left;
       again for the new port budgets                               setup -31.48 ps at the beat gates' ENA;
                                                                    EST-0104 again
c      as b, and a late group with no buffer     102.8 to 82.5      the branch took one dealer group to
       left gets a branch buffer of its own                          -67.8 ps; 8 groups 17 to 68 ps early;
       beside its trunk buffer                                      setup -45.94 ps, EST-0104
d      one move a round on each trunk net (the   102.8 to 51.6      three groups off by -35.2 to +16.4 ps;
       group furthest off), up to 16 rounds;                        setup -12.92 ps repaired to +2.97 ps;
       flow SDC not read again                                      hold 3219 pins, 3957 buffers
=====  ========================================  =================  ==========================================

What the trials showed:

* Removing many groups' buffers at once overshoots, because every head on a
  trunk net shares its load: groups on the same net moved by up to twice a
  buffer's delay. One move per trunk net a round (d) converged.
* Taking balancing buffers out ahead of a clock gate makes the gate's own
  clock earlier, and the gate's enable check from ``s_axis_tvalid`` loses the
  same time (b: -31.48 ps at ``u_ingress/gen_beat[1]``). Repair at global
  route recovered it in d.
* ``repair_timing`` stopped with EST-0104 (inconsistent parasitics state)
  whenever the flow SDC had been read again in the session after the
  edits; in d, without the second read, it ran. The port budgets then stay
  those of the tree step.
* On a fresh global route of each database (the same diagnosis script), d
  gave a mean of 451.8 ps and a largest deviation of 55.6 ps at
  ``u_egress/out_q[144]``, with 2 registers over 45.5 ps, against r26's
  46.8 ps and 12 registers. It cut the count and worsened the worst
  register, and it cost 563 more hold buffers (3957 against 3394).

The global-route estimate itself read the r26 registers 25 ps closer
together than routing did, so a balance on it cannot promise the 45.5 ps
limit either. The trials were not routed, and d was not taken into the flow:
it did not bring the worst register under the limit at global route. It
follows the group balancing at the tree (to the slices' insertion, with the
register files' write clocks among the groups, r13 to r17) as the second
attempt aimed at the groups' spread itself; the leaf changes of r20 and
r26 were aimed at clock-pin slew, and the r26 split moved the spread from
54 to 85 ps. The trials ran at 8, 10, 10 and 6 threads on r26's
``4_cts`` database; a fixed thread count gives the same result each time.

Slew repair on extracted parasitics
-----------------------------------

r26 kept 22 pins over the 0.32 ns slew limit at SS. The worst, ``input928/A``
(the input buffer of ``s_axis_tdata[446]``), sits on net4304 from the
buffer that repair put at the pin (``wire4313``, BUFx12, at y = 75.9 um)
to the input buffer at y = 170.1 um beside its register: 95 um apart, but
detailed route took it through the crowded spine for 262 um, 189 um of it on
M3, with 9.36 kOhm and 37.0 fF. No estimate before routing sees that. The
route ECO session (``hold_eco.tcl``) now reads every pin within 20 ps of the
library's 320 ps limit on the extracted parasitics and puts a BUFx4 halfway
between the pin's driver and it; where a driver's own output is over, the
buffer takes the half of the loads furthest from it. Clock pins, ports and
pins of slices and register files are listed and left. The edits share the
hold ECO's incremental global route and its full detailed route.

Read on r26's routed database without routing, the step found 49 pins
within the margin, buffered 18 nets and left 10 (7 output ports, whose
0.30 to 0.34 ns the flow's SDC load gives and sign-off does not flag, and 3
slice input pins, which keep their own Liberty limit).
