r33: the ECO's flat hold miss mended in place, and a release run from a clean checkout
=======================================================================================

**r33** has two parts. Part 1 mends the flat hold miss that run r32's ECO
left on ``scan_in[17]``: an STA trial on r32's parasitics, then ``make eco``
of d0452b8 on r32's release 1.0 build, its sign-off, the project's scripts
and the hand-off of release 1.1. Part 2 is ``make signoff`` from a clean
checkout with an empty build folder, started at the beginning of the
session; the steps it had passed when its record was written are listed
there.

Part 1: the flat hold miss of release 1.1
-----------------------------------------

The miss
~~~~~~~~

Flat timing of r32's ECO read one hold endpoint under zero at FF, in func
and in shift::

   input1069/Y (BUFx2_ASAP7_75t_R)          19.8   297.6
   ... u_slice1's four input hold buffers ...
   u_slice1/u_packet_buffer/pkt_data[46]$_SDFF_PP0_/SI      344.3 arrival
   launch clock at the port 263.7 ps, capture clock 328.3 ps
                       -0.1   slack (VIOLATED)

Port budgets count from the clock arrival at the top register nearest the
mean (the constraints' mean-arrival procedure). The 24 new registers and
the ECO's route moved that reference and ``u_slice1``'s capture clock each
about 2.5 ps later, against +0.0 ps on the released top (r31, r32). The
path has 530 ps of setup at SS, so the fix is delay on the data side, at
the top's own cell of the path: the port buffer ``input1069``. The slice is
released and stays as it is.

STA trial
~~~~~~~~~

``checks/flat_timing.tcl`` in a scratch copy, on r32's ECO netlists and
SPEFs, with ``replace_cell input1069 CELL`` after the parasitics are read
(the cell's two nets keep their extracted wires), slack through
``input1069/Y``:

==================  ==========  ============  =================  ==========
cell                width (um)  hold FF (ps)  setup SS (ps)      next hold
==================  ==========  ============  =================  ==========
BUFx2 (released)    0.270       -0.1          530                -
HB1xp67             0.216       +3.2          519                -
HB2xp67             0.270       +14.6         494                +0.4 ps
==================  ==========  ============  =================  ==========

Func and shift gave the same figures. HB3xp67 and HB4xp67 are wider than
the buffer, so they could not take its place without moving a cell, and
their sessions were stopped unread. ``HB2xp67`` has the buffer's width and
leaves 14.6 ps: the ECO gives ``input1069`` that twin in place
(``flow/eco1/resize.txt``, read by ``eco_apply.tcl``: the twin may be no
wider nor taller, the cell's origin must not change, and the nets on its
pins are routed again). The flow's list of cells not to use bars every
``*xp*`` cell; this one cell is placed by the ECO's list, with its reason.
The next hold path, ``s_axis_tdata[116]`` into ``u_ingress``, is a
released path at +0.4 ps in the trial, which the fix does not touch.

Third ECO run
~~~~~~~~~~~~~

``make eco`` of d0452b8 in a third clone whose build folder links r32's
slice, its released top and its slice sign-off, at 14 threads (pinned) and
a lower priority than the release run of part 2 beside it, from 21:44 to
22:41::

   ECO resize: input1069 from BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R, in place
   ECO placement: 125 cells, farthest 5.5 um from its target
   ECO route: 387 nets to route, wires of 234 removed
   ECO route: detailed route took 2946 s
   ECO route: 0 routing violations left
   ECO route: 0 antenna violations
   ECO repair, setup round 0: 0 endpoints through new cells under 3 ps, 0 cells to LVT

The route went 2,219, 474, 418, 32, 3, 3, 0 on its first attempt. The two
added nets (387 against r32's 385) had no wires left to remove after the
swap, so the count of removed wires stayed at 234; both were routed (the
session checks that every net is routed). The final report's slew swaps
found only the released ports over the limit (``scan_out[38]`` 391.9 ps,
``scan_out[22]`` 356.2, ``scan_out[23]`` 343.2, ``m_axis_tdata[102]``
325.2) and ``u_slice3/scan_in[0]`` (382.8 ps, judged by the slice's own
limit), as in r32, and swapped nothing.

Sign-off, ``signoff run signoff/nce_top_eco1.toml -j 8`` of d0452b8 on
that database::

   SIGNOFF PASS nce_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... synth_cells=19123 ... cell_area_um2=3813.7 wire_length_um=3.7894e+05 power_mw=190.98
            period_ns=0.909 setup_slack_ns=0.002506 hold_slack_ns=0.000651 timed_endpoints=21582

``record`` passed against r32's rows of ``runs/signoff.csv`` (within 2%).
Frozen: all seven items pass with ``cells_added=125 cells_removed=10
cells_resized=1 cells_moved=0 nets_rerouted=735``; the resize needs no
``except`` entry, since no start cell moved. Goals: ``cells_moved`` 0 of at
most 0, ``cells_added`` 125 of at most 125, ``nets_rerouted`` 735 of at most
1,500. Equivalence with the patched netlist: 4,566 registers, 261 outputs,
1,896 macro inputs. Hold at FF +0.651 ps (``s_axis_tdata[116]`` into
``u_ingress/write_data[116]``, func and shift), setup at SS +2.506 ps
(``u_rate_loop/chosen_q[0]`` to ``step_value[3]``). Electrical: worst slew
302.3 ps at SS (``output1104/Y``). Clocks: port skew 34.5 ps at SS, clock
slew 53.0 ps at TT. IR drop 1.504% VDD, 1.259% VSS. Mutants 29 of 30 and 19
of 20 (the main bench alone 28 and 17). DRC, LVS, gate simulation and
coverage pass.

The project's scripts on that top (``NCE_TOP_VARIANT=eco1``, the released
slices)::

   FLAT TIMING PASS
   PASS scan_shift 120s
   PASS four_state 1s
   PASS vt_share 2s
   PASS gated_flops 3s
   PASS power_ratio 822s
   PASS regfile_enables 18s

Flat timing::

   FLAT func SS setup_wns_ns 0.003
   FLAT func FF hold_wns_ns 0.001
   FLAT func FF hold_worst_path s_axis_tdata[116] -> u_ingress/write_data[116]$_SDFF_PP0_/D (core_clk to core_clk)
   FLAT func SS core_clk_insertion_min_ns 0.445 u_ingress/write_en$_DFF_P_/CLK
   FLAT func SS core_clk_insertion_max_ns 0.541 u_slice1/u_sizer/low_top[3][1]$_DFF_P_/CLK
   FLAT func SS core_clk_skew_ns 0.096

with +0.7 ps on the worst hold path's report, the same in shift, and no
endpoint under zero. The trial's session on the final netlists and SPEFs
(func, FF, no cell replaced) reads the ``scan_in[17]`` path through
``input1069/Y`` at +14.4 ps of hold and 638 ps of setup. The power ratio
reads the top at 10.9% idle and 39.4% quarter load of full load (slices
1.8% and 33.3%, all 3.7% and 34.6%), as r32's ECO; SLVT stays at 0%.

``make handoff`` (release 1.1) then wrote both levels' views from that top
and its sign-off::

   nce_top-eco1: verdict PASS, 9 inputs as signed off

Part 2: make signoff from a clean checkout
------------------------------------------

``make signoff`` in a fresh clone of 60361bd with an empty build folder
(``/var/cache/scheelite/r33``), started at 21:29 at the session's start,
after ``.ci/install``. The clone was fast-forwarded to 7b504d4 at 23:15
and to 7d3fee7 at 23:44, while the top was being built and
before the ECO's step. Those commits change only the ECO's scripts
(``flow/eco1``), ``signoff/pending`` and documents; no file that the steps
before the ECO read changed (``checks/signoff.sh``, the Makefile, the
released flow, constraints and sign-off settings are as at 60361bd). The
ECO and everything after it therefore ran from 7d3fee7's files. Its steps
(``build/signoff_steps``) when this record was written::

   PASS  stamps (0 stage results removed)
   PASS  slice_gds (3285 s)
   PASS  slice_views (59 s)
   PASS  top_grt (1803 s)
   PASS  top_gds (8085 s)
   PASS  top_views (63 s)
   PASS  slice_picture (7 s)
   PASS  top_picture (10 s)
   PASS  slice_signoff (0 s)
   PASS  top_signoff (1357 s)
   PASS  eco (2705 s)
   PASS  eco_signoff (1384 s)
   PASS  scan_shift (144 s)

Release 1.0 came out as in r31 and r32: the slice SIGNOFF PASS, 28 checks,
setup +19.29 ps at SS, hold +5.32 ps at TT; the top SIGNOFF PASS, 29
checks, setup +4.218 ps at SS, hold +0.787 ps at FF, 190.96 mW, 18,918
cells after synthesis. The routed top's DEF and final netlist are byte for
byte those of r32, and its SPEF differs only in its date line, so the ECO
of part 1, which started from r32's routed top, started from the same
database as this run's ECO.

The ECO's step (``make eco`` from 7d3fee7's files, 14 threads) took
2,705 s, its detailed route 2,232 s on its first attempt, with the same
violation counts as part 1 (2,219, 474, 418, 32, 3, 3, 0). Its final
netlist and DEF are byte for byte those of part 1, and its SPEF differs
only in its date line. Its sign-off (``--record``)::

   SIGNOFF PASS nce_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... synth_cells=19123 ... cell_area_um2=3813.7 wire_length_um=3.7894e+05 power_mw=190.98
            period_ns=0.909 setup_slack_ns=0.002506 hold_slack_ns=0.000651 timed_endpoints=21582

which wrote the ECO's rows of ``runs/signoff.csv`` again (hold 0.000651 ns
in place of r32's 0.000355, wire 378,940 um in place of 378,941). One
``make signoff`` from a clean checkout thus gave SIGNOFF PASS at
``nce_slice``, ``nce_top`` and ``nce_top-eco1``. Its remaining steps (the
project's scripts on both tops, the drop maps and ``make handoff``) were
still running when this record was written, and the session's work landed
before they ended, so they are not counted here; on the same ECO database
(part 1) every script passed and the hand-off was written.

Figures before and after
------------------------

=========================================  ===============  ==============  ==============
figure                                     release 1.0      1.1, r32 ECO    1.1, r33 ECO
=========================================  ===============  ==============  ==============
sign-off                                   PASS, 29         PASS, 30        PASS, 31
setup slack at SS                          +4.22 ps         +2.51 ps        +2.51 ps
hold slack at FF                           +0.79 ps         +0.36 ps        +0.65 ps
worst slew at SS (judged pins)             under 320 ps     302 ps          302 ps
power at full load                         190.96 mW        190.98 mW       190.98 mW
cells after synthesis (top)                18,918           19,123          19,123
wire length                                376,000 um       378,941 um      378,940 um
IR drop VDD and VSS                        1.50%, 1.26%     1.50%, 1.26%    1.50%, 1.26%
port skew at SS, core_clk                  34.4 ps          34.5 ps         34.5 ps
mutants, all and control                   28/30, 17/20     29/30, 19/20    29/30, 19/20
flat core_clk skew at SS                   97 ps            96 ps           96 ps
flat hold at FF                            +0.0 ps          -0.1 ps         +0.7 ps
cells added, removed, resized, moved       -                125, 10, 0, 0   125, 10, 1, 0
nets rerouted                              -                744             735
=========================================  ===============  ==============  ==============

Release 1.0's figures are r31's, rebuilt unchanged by r32. The sign-off
check count of r33's ECO includes ``record`` (31), which a ``--record`` run
writes instead of judging (r32: 30 and ``record`` not applicable).

What was not run or not met
---------------------------

- Run r33's ``make signoff`` from a clean checkout ended, for this record,
  after the steps listed in part 2; its scripts on both tops and its
  hand-off did not finish before the work landed. They passed on the
  byte-identical ECO database of part 1, and on the released top in r31
  and r32.
- The ``make signoff`` of part 2 began at 60361bd and took up 7b504d4 and
  7d3fee7 by fast-forward before its ECO step, rather than starting at
  the final commit.
- The top's hold margins stay thin: +0.65 ps at FF in sign-off and +0.7 ps
  flat, both on the released path ``s_axis_tdata[116]``.
- The ECO's route still takes about 50 minutes for 387 nets.
- The 24 new registers are on no scan chain (the integration notes, Test).
