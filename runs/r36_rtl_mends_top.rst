r36: the top built again with two RTL mends, not signed off
============================================================

**r36** builds the top again for two faults of release 1.2's RTL and two
changes of its flow, around release 1.0's slice, which is unchanged. The
rate loop refused every result for up to 32768 blocks after a run of 32767
zero blocks, ``idle`` read 1 for one cycle as a block closed, the wires
into the slices' input pins were checked by no level, and the top's clock
balance aimed at a slice insertion from run r13. All four are mended, and
the slice signs off, but the new top misses two clock targets: port skew
at SS and TT on one ingress register (49.97 ps against 45.45 ps) and flat
``core_clk`` skew (132 ps against 100 ps). Both stand in
``signoff/pending``; the top's sign-off reads SIGNOFF OPEN and release 1.2
stays the release.

RTL and bench
-------------

The rate loop took a result only when it was not a zero block, and its
order reference (``last_block``) moved only with a taken result. After
32767 zero blocks the next result was 32768 ahead of the reference, which
the modular compare (1 to 32767 ahead) refuses, and so was every later one
until the block numbers came round. Every result in order now moves the
reference, zero blocks included, and only a non-zero one is taken; a
result out of order is still refused. The model and the documents follow
the same rule (commit e270a18).

``idle`` was formed as ``~block_open & (blocks_in == packets_out)``.
``block_open`` fell on the edge that closes a block, and ``blocks_in``
counts it one edge later, so in that cycle the block was neither open nor
counted. ``block_open`` now stays up while the ``closed`` register is set.

Both mends have a test that fails on the RTL before them and passes after
(commit 1b836de, both RTL trees run with the new bench):

* ``zero_run`` (``tests/zero_run/run.sh``, 529,014 cycles, in CI): eight
  small FP32 blocks, 32767 zero blocks and two large FP32 blocks B and C,
  every header against the reference model. Before the mend::

     ERROR cycle 527184: block 10: gain 260 breaks the rate loop (oldest usable result 9, candidates 9:16)
     ERROR cycle 527261: block 10 (number 32776): gain 260, the reference model gives 16
     BENCH FAIL: 2 errors

  and after it ``gains after the zero run: 260 (block 32775, L 1344), 16
  (block 32776)``, ``BENCH PASS``.
* the ``idle`` run's closing-edge sweep (in sign-off's bench): a core
  reset, then one whole, cut or padded block closing on core edge 67 to
  71 after the release, and a capture over the first snapshot. Before the
  mend, all three kinds fail at edge 69::

     ERROR cycle 16010: status over the whole block 8 closed on edge 69: idle 1 with the block dealt (gain_last 2045) and in neither blocks_in nor headers_out

  and ``signoff run --only lock,design,bench`` reads ``fail
  run/test=idle: BENCH FAIL: 3 errors``; after it the bench passes (16 of
  16).

Slice input transitions
-----------------------

The slice is signed off with a ``BUFx4_ASAP7_75t_R`` on every input, and
``write_timing_model`` gives its input pins no ``max_transition``, so no
level held the top's wires into them (release 1.2: ``u_slice3/scan_in[2]``
at 419.7 ps at SS in the final report, run r35). The slice's views now get
the kit's 320 ps on every input pin and bus (``flow/view_limits.py``, run by
the views' rule), so the top's repair and its sign-off's electrical check
include them, and the route ECO's slew step and the final slew swaps treat
``nce_slice`` pins like a cell's (``NCE_SLEW_BLOCKS``; the register files
keep their own limits). On the routed top of this run the worst slice
input pin reads 264.8 ps at SS (``u_slice3/scan_in[5]``, STA on the flow's
``6_final.spef``), the final report's slew swaps found no pin within 10 ps
of 320 ps, and sign-off's electrical check passes with the views' limit
(worst pin at SS ``output1388/A``, 294.2 ps).

Clock balance
-------------

The balancing step aimed the top's groups at the slice pins plus 236 ps,
the slice's mean insertion of run r13. STA of the released slice's routed
database, with its own extraction at SS, gives its sinks' late arrivals::

   no driver on the pin:   265.78 to 308.15 ps, mean 287.94 ps
   a 30 ps edge at the pin: 269.98 to 312.36 ps, mean 292.23 ps

and midway on the second, 291 ps, is the slice's figure now
(``NCE_SLICE_INSERTION_PS``).

The first top of this run (commit f774aa3) aimed at the pins plus 291 ps,
and was stopped in detailed route, after global route showed the cause
below. The balancing step's placement estimate had put the block pins at
213.7 ps on average and the target at 504.6 ps. Global route read the pins
at 221.2 to 233.2 ps and the top's own 4,226 sinks at 526.2 to 636.3 ps,
556.5 ps on average: 41 ps past the middle of the slices' sinks, where the
aim was that middle. The egress registers, later still, moved the mean
arrival at the port registers (the reference of the stream input budgets)
away from the ingress beat gates, whose groups were already late and got
no buffer::

   Clock balance round 0: target 504.6 ps, 75 groups, 75 buffers, 0 groups late
   [INFO RSZ-0032] Inserted 2207 hold buffers.                        (after the tree)
   [WARNING RSZ-0062] Unable to repair all setup violations.           (global route)
   u_ingress/gen_beat[3].u_gate_beat/g_x1.u_cell/ENA  -2.53 (VIOLATED)
      584.2  clock network delay (propagated), at u_egress/gen_pair[1].head_q[67]
      410.0  input external delay
      399.7  clock network delay (propagated), at the gate's CLK

where release 1.2's repair at global route had reached +30.8 ps on every
endpoint (run r35). Sign-off reads these endpoints 15 to 23 ps worse than
that estimate (run r34), so that top would have missed setup.

The balancing step now aims at the pins plus 250 ps in its own estimate:
the slice's 291 ps less the 41 ps that the estimate reads the top's sinks
early against the pins (``NCE_BALANCE_ESTIMATE_GAP_PS``, commit 82897bb).
The second top (this run's release build) came out centred::

   Clock balance round 0: target 463.6 ps, 75 groups, 72 buffers, 0 groups late
   global route:  pins 221.8 to 232.9 ps, top sinks 475.9 to 597.2 ps, mean 520.6 ps
   worst slack max 31.63, worst slack min 22.98                       (final global-route database)

against a middle of the slices' sinks at 516 ps (the pins' mean plus
291 ps).

Release run
-----------

One build folder, ``/var/cache/scheelite/r36`` (a fresh clone, ``build/``
an empty folder), served the whole run. The slice was built there from
f774aa3 (22:43 to 23:19, ``make slice-final NUM_CORES=14`` and ``make
slice-abstract``), and ``make signoff`` then ran three times in it:

* at f774aa3 (23:21): the first top, stopped in detailed route (above);
* at 82897bb (23:55): the stamps removed the top's results from the tree
  step on (``nce_top from cts: flow/nce_top/config.mk changed, variable
  NCE_BALANCE_BLOCK_INSERTION_PS``) and kept the slice and the top through
  placement. The top routed clean, and the fill step stopped (below);
* at 5e3fbd8 (01:03): the stamps removed the top's results from the route
  ECO on (``nce_top from eco: flow/scripts/clock_skew_eco.tcl changed``)
  and kept the rest. This is the run whose figures are given here.

So no ``make signoff`` ran from an empty folder at one commit. The kept
stages' inputs are the same in content at every commit after f774aa3,
except the top's configuration, whose balance aim changed from ``=`` to
``:=`` (16251b6, same text for the stamps). The tree step run again at
16251b6 on a copy of the placed top wrote the same database (``4_1_cts``
sha1 ``13e0d872df9c88ed5ca9`` at both commits). The second run's last
steps overlapped the third's start, and both appended to one log, whose
lines of the third run are::

   PASS  stamps (2 stage results removed)
   PASS  slice_gds (10 s)
   PASS  slice_views (0 s)
   PASS  top_grt (2 s)
   PASS  top_gds (2536 s)
   PASS  top_views (60 s)
   PASS  slice_picture (7 s)
   PASS  top_picture (9 s)
   PASS  slice_signoff (0 s)
   FAIL  top_signoff (1061 s)
   PASS  scan_shift (107 s)
   PASS  four_state, vt_share, gated_flops, slice_floorplan
   FAIL  flat_timing (166 s)
   PASS  power_ratio (614 s)
   PASS  regfile_enables, slice_drop_map, top_drop_map
   PASS  port_cells (1 s)
   PASS  cell_count (2 s)
   FAIL  handoff (267 s)
   FAIL  port_transitions (14 s)
   19 passed, 4 failed

``make handoff`` stopped on the slice's new views
(``nce_slice_slow.lib: no clock pin``, since the hand-off's Liberty step
looked for the clock attribute right after the direction), so the
Liberty half of ``make port-transitions`` had no view to read; its STA
half passed (``PORT SLEW PASS: 301 outputs read, worst m_axis_tdata[231]
at 94.9 ps``). 172e5de mends the hand-off.

In the same clone, after the run, ``git pull --ff-only`` took cb039ec
(the hand-off's mend, ``signoff/pending`` with the two misses, Makefile
targets), and ``signoff run signoff/nce_top.toml -j 8 --record`` read the
run's build again::

   OPEN  clocks       14 of 16 items passed, 298 s
         fail port_skew/func/SS/core_clk: 0.049967 ns (at most 0.04545), u_ingress/write_data[6]$_SDFF_PP0_/CLK at 0.5106, mean 0.4606; 1 of 832 port registers over [open: ...]
   SIGNOFF OPEN nce_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

with the run's figures (``runs/signoff.csv`` is this sign-off's record).
``make handoff`` then stopped at its notes step, whose new label ("1.3
candidate") reached the script as two arguments; after 5cfe52f, which
quotes it, ``make handoff`` and ``make port-transitions`` ran there::

   nce_slice: verdict PASS, 4 inputs as signed off
   nce_top: verdict OPEN, 9 inputs as signed off
   PASS  301 output pins read, 0 over 320 ps, worst scan_out[34] at 80.9 ps
   PORT SLEW PASS: 301 outputs read, worst m_axis_tdata[231] at 94.9 ps

The hand-off's slice Liberty carries the 320 ps limit on its 188 input pins
and buses.

The slice gives ``SIGNOFF PASS nce_slice: 28 passed`` with release 1.0's
figures (setup +19.29 ps at SS, hold +5.32 ps at TT).

The top
~~~~~~~

Global route had no overflow (``Total 3157785 636300 20.15% 0 / 0 / 0``).
After the tree, repair stopped at +18.2 ps (31 endpoints) and put in 3,132
hold buffers; at global route it reached the margin::

   [INFO RSZ-0094] Found 27 endpoints with setup violations.
       final |  0 |  6 |  0 |  0 |  0 | +0.0% |  31.789 | ... | u_rate_loop/state_gain\[4\]$_SDFF
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0032] Inserted 1240 hold buffers.

and the hold step at the pin ended at ``worst slack min 23.59``. Detailed
route converged in 44 min (12024, 3258, 2824, 187, 15, 3, 3, 0
violations).

The route ECO of the second run stopped the tool. Planning the split of
the egress head gate's late leaf net, the skew step read a setup slack at
each hold endpoint while it walked the list of path ends from its hold
search; that read starts a timing update, after which the rest of the
list is dead, and the next read aborted::

   Skew ECO: clknet_1_1__leaf_u_egress\/gen_pair\[1\].clk_head, 5 far loads, longest wire 31.1 ps, 151 registers below, at most 21.8 ps earlier; setup none under that, 8 endpoints outside for hold buffers
   /usr/include/c++/14/bits/stl_vector.h:1149: ... operator[](size_type) const [with _Tp = sta::TableBlock<sta::Edge>*; ...
   Signal 6 received
    7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin
   Error: density_fill.tcl, 18 child killed: SIGABRT

5e3fbd8 reads each search's path ends out first, as the hold ECO's own
search does. In the third run the route ECO read the routed top::

   Hold ECO before:    worst slack max 29.09, worst slack min 12.16
   Hold ECO: 0 inputs to buffer, 0 left as they are
   Slew ECO: 0 pins within 20 ps of the limit, 0 nets to buffer, 0 left
   Clock ECO: 4 clock nets to buffer
   Skew ECO: slices' sinks 475.3 to 530.1 ps, top's 452.0 to 579.5 ps at SS; window 445.1 to 530.1 ps
   Skew ECO: clknet_1_1__leaf_u_egress\/gen_pair\[1\].clk_skid, 11 far loads, longest wire 52.1 ps, 143 registers below, at most 36.4 ps earlier; setup none under that, 124 endpoints outside for hold buffers
   Skew ECO: 204 buffers
   Setup swap after, 0 cells swapped: worst slack max 26.99, worst slack min 11.18

Its second detailed route took 39 min (11787 to 0 violations). The final
report found no pin within 10 ps of 320 ps (``Slew swap: 0 pins within 10
ps of 320 ps``), slice pins included.

The top's sign-off::

   FAIL  clocks       14 of 16 items passed, 260 s
         fail port_skew/func/SS/core_clk: 0.049967 ns (at most 0.04545), u_ingress/write_data[6]$_SDFF_PP0_/CLK at 0.5106, mean 0.4606; 1 of 832 port registers over
         fail port_skew/func/TT/core_clk: 0.04603 ns (at most 0.04545), u_ingress/write_data[6]$_SDFF_PP0_/CLK at 0.3986, mean 0.3526; 1 of 832 port registers over
   SIGNOFF FAIL nce_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

with every other check passing, timing included::

   setup/func/SS   0.024801 ns (at least 0), s_axis_tvalid to u_ingress/slot_full[4]$_SDFF_PP0_/D
   hold/func/FF    0.009609 ns (at least 0), u_egress/gen_pair[1].skid_q[187]$_DFF_P_/QN to u_egress/gen_pair[1].skid_q[190]$_DFF_P_/SI
   electrical slew/func/SS  0 pins over; worst output1388/A 0.2942 ns (at most 0.32)

and flat timing::

   FLAT func SS core_clk_top_insertion_min_ns 0.454 u_egress/out_q[127]$_SDFF_PP0_/CLK
   FLAT func SS core_clk_top_insertion_max_ns 0.586 u_egress/gen_pair[1].skid_q[153]$_DFF_P_/CLK
   FLAT func SS core_clk_u_slice1_insertion_max_ns 0.531 u_slice1/u_sizer/low_top[3][1]$_DFF_P_/CLK
   FLAT TIMING FAIL: core_clk skew 0.132 ns over 0.100 ns (func SS)

Setup +19 ps at SS and hold +5 ps at FF flat, both modes.

The two misses
~~~~~~~~~~~~~~

Both are late top sinks behind a gate whose group the balancing step
delayed. STA on the final database with the flow's ``6_final.spef``
(slow corner), for the flat miss::

   clk_delay4986/Y (BUFx16f_ASAP7_75t_L)             91.9 fF, 89.8 ps slew
   clk_trunk_145004/Y (BUFx16f_ASAP7_75t_L)           76.6 ps
   u_egress/gen_pair[1].u_gate_skid/clk_balance5109/Y (BUFx4_ASAP7_75t_L)   53.0 ps
   u_egress/gen_pair[1].u_gate_skid/g_x1.u_cell/GCLK (ICGx4_ASAP7_75t_L)    20.9 ps
   clkbuf_0_u_egress/gen_pair[1].clk_skid/Y          18.3 ps
   clkbuf_1_1__f_u_egress/gen_pair[1].clk_skid/Y     25.1 ps
   slew_eco_13494/Y (BUFx12f_ASAP7_75t_L)            29.1 ps   the clock slew buffer
   clkbuf_leaf_19_u_egress/gen_pair[1].clk_skid_split/Y (BUFx12f)   56.5 ps   the skew split
   u_egress/gen_pair[1].skid_q[153]$_DFF_P_/CLK      1409.9 ps (909 + 500.9)

The route ECO put both of its clock buffers on the skid gate's far leaf
in one session: the slew step's buffer halfway to the pins over 62 ps
(``skid_q[187]`` at 128.5 ps), and behind it the skew step's split,
planned on the net without the first buffer to gain up to 36.4 ps. The
far sinks came out later, 586 ps flat against the 579.5 ps that the plan
read. For the port skew miss, ``u_ingress/write_data[6]`` and
``write_data[18]`` hang on a far leaf of beat gate 0
(``clkbuf_3_5__f_u_ingress/clk_beat[0]``, 52.2 ps into 19.2 fF), whose
group the balancing step delayed by a 54.1 ps BUFx4 (``clk_balance5115``);
nothing in the flow looks at the spread of the port registers, which
release 1.2 held at 21.2 ps. The balance buffers are slow because they hang
on the delay chain's last net (``clk_delay4986``, 91.9 fF, 89.8 ps of
slew). The next attempt follows from this: plan the skew split with the
slew buffer in place or leave the slew buffer off a net that is split,
bound the port registers' spread in the skew step, and drive the balance
buffers with a sharper edge. Not tried in this session, because a route
ECO and its sign-off take about 1 h 40 min.

Figures against release 1.2
---------------------------

Sign-off figures are from each run's ``report.json``, the others from the
project's scripts in the same run.

=====================================  ==========================  ==============================
figure                                 release 1.2 (r35)           main (r36)
=====================================  ==========================  ==============================
top sign-off                           SIGNOFF PASS, 29 checks     OPEN at cb039ec (clocks)
setup at SS, sign-off                  +6.00 ps                    +24.80 ps
hold at FF, sign-off                   +13.62 ps                   +9.61 ps
port skew, core_clk at SS              21.2 ps                     49.97 ps, missed (45.45 ps)
port skew, ring_clk at SS              58.4 ps                     52.3 ps (limit 400 ps)
flat setup at SS, hold at FF           +6 ps, +5 ps                +19 ps, +5 ps
flat core_clk insertion at SS          458 to 545 ps               454 to 586 ps
flat core_clk skew                     86 ps                       132 ps, missed (100 ps)
flat ring_clk skew                     87 ps                       69 ps
worst signal slew at SS, sign-off      296.4 ps                    294.2 ps (``output1388/A``)
worst clock slew at TT, sign-off       47.6 ps                     50.2 ps
worst slice input pin slew at SS       419.7 ps                    264.8 ps (``u_slice3/scan_in[5]``)
worst output transition, STA at port   89.8 ps                     94.9 ps (``m_axis_tdata[231]``)
worst output transition, Liberty view  79.8 ps                     80.9 ps (``scan_out[34]``)
farthest port cell from its pin        6.22 um                     8.59 um (``input910``)
power at full load                     191.03 mW                   191.23 mW
power ratios, top (idle, quarter)      10.8%, 39.5%                11.4%, 39.8%
IR drop VDD, VSS                       1.505%, 1.263%              1.505%, 1.264%
SLVT share                             0%                          0%
gated flops, top                       98.2% (4,469 of 4,550)      98.2% (4,470 of 4,551)
flops on no scan chain                 14 synchronizer flops       14 synchronizer flops
longest chain                          602                         602
standard cells, synthesis              19,123                      19,011
standard cells, routed top             28,933                      29,506
cell area                              3,805.7 um2                 3,857.1 um2
wire length                            371,901 um                  377,099 um
mutants, all and control               29 of 30, 19 of 20          29 of 30, 19 of 20
=====================================  ==========================  ==============================

Worse than release 1.2, with causes as far as they were traced:

* Port skew and flat skew: the two misses above.
* Hold at FF (-4.0 ps): the worst hold path now runs between two skid
  registers (``skid_q[187]`` to ``skid_q[190]/SI``) on either side of the
  route ECO's split of the skid gate's leaf net.
* Routed cells (+573), cell area and wire length: the route ECO's 204
  buffers and 4 clock slew buffers, and hold buffers (1,240 at global route
  against 356 in r35, 3,132 after the tree). Not traced further.
* Power (+0.20 mW) and the top's power ratios (+0.6 and +0.3 points, both
  within 15% and 40%): more clock and hold buffers, and the balance
  buffers ahead of the gates run while the gates are shut. Not measured
  apart.
* Clock slew at TT (+2.6 ps, ``u_dealer/gen_slice[1].wake_q``), output
  transitions (+5.1 ps by STA, +1.1 ps in the view) and the farthest port
  cell (+2.4 um): within their limits, not traced.

The synthesized top has 112 cells fewer, 106 of them in the rate loop
(3,631 to 3,525) and 6 in the ingress, and one flop more (the rate loop's
``seen``); why synthesis gave fewer cells was not traced.

Cells of the top by unit (``make cell-count``, this run)::

   unit                           1_synth.odb           6_final.odb
   top                                     44                  8020
   u_config                               553                   477
   u_core_reset_sync                        6                    11
   u_dealer                              4007                  3844
   u_egress                              6801                  6456
   u_ingress                             1989                  3219
   u_input_buffer                        1065                  3145
   u_rate_loop                           3525                  3378
   u_ring                                1015                   947
   u_ring_reset_sync                        6                     9
   total                                19011                 29506

Scan and port cells in this run::

   Scan: nce_top, 40 chains, 4537 of 4537 own scan flops chained, longest 602, 0 other flops, 14 synchronizer flops
   SCAN SHIFT PASS: nce_top
   PORT CELLS PASS: 868 ports, 0 cells over 10 um, farthest input910 of s_axis_tdata[430] at 8.59 um

Not run or not checked here: a ``make signoff`` of one commit from an
empty build folder; ``make release-1.0``, ``make release-1.1`` and
``make release-1.2``; the next attempt at the two clock misses.

The layout picture of this top is ``runs/img/r36_nce_top_routed.png``; the
README keeps release 1.2's.


