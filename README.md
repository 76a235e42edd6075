# Scheelite-NCE

Scheelite-NCE is a lossy operand compressor for the write path of one DDR5
channel controller, in ASAP7 at 1.1 GHz. It takes 256-sample blocks of int16,
int32 or FP32 lanes on a 512-bit AXI4-Stream, scales each block to fixed point
by a gain that a rate loop sets, picks the cheapest of four difference
versions of the block, and sends a header and a block-floating-point packet
per block on a 256-bit AXI4-Stream. Four hardened encoder slices
(`nce_slice`) do the coding; the top (`nce_top`) holds the input buffer, the
dealer, the rate loop, the egress and a configuration ring in a vertical
spine between them.

<img src="runs/img/nce_top_routed.png" width="360" alt="nce_top routed: four slice partitions either side of the spine">

**Status.** Release 1.1 adds a framing-error count to the status word (the
specification, Framing; the register map, Status) as a functional ECO on
the routed top of release 1.0. The released RTL and bench stay frozen; the
change is one patch, `eco/eco1_framing_errors.patch`, that `make eco-src`
applies to a copy under `build/eco1/src`, and `make eco` (run by
`make signoff` after the top's sign-off) brings the changed logic into a
copy of the routed top as its flow variant `eco1` (`flow/eco1`).
The ECO's figures come from run r33, `make eco` of d0452b8 on the
release 1.0 build of run r32: `nce_top-eco1` gives SIGNOFF PASS with 31
checks (setup +2.51 ps at SS, hold +0.65 ps at FF, 190.98 mW, IR drop
1.50% VDD and 1.26% VSS, mutants 29 of 30 and 19 of 20), with the slices
and their SIGNOFF PASS of release 1.0, and every project script passes on
the ECO's top, flat timing included (hold +0.7 ps at FF). Run r32's ECO
(its second run) had left flat hold at -0.1 ps at FF on `scan_in[17]` into
`u_slice1`; the ECO now gives that port's buffer `input1069` the hold cell
`HB2xp67` in place (`flow/eco1/resize.txt`), which reads +14.6 ps on that
path in an STA trial. `make handoff` writes release 1.1's views (run r33).
Run r33 also ran `make signoff` from a fresh clone with an empty build
folder (started at 60361bd and fast-forwarded to 7d3fee7 before its ECO
step; the commits between change only the ECO's scripts, the pending list
and documents): the slice and the top gave SIGNOFF PASS with release
1.0's figures, its ECO wrote a netlist, DEF and SPEF byte for byte those
of the ECO above, and `nce_top-eco1` gave SIGNOFF PASS with the figures above. So one
`make signoff` from a clean checkout gives SIGNOFF PASS at all three. That
run's project scripts on both tops and its hand-off had not all run when
this commit was written; on the same ECO database they pass (above). The run record of
r33 gives each step.

Release 1.0 stands as it was: `make signoff` still builds its databases,
and `make handoff-1.0` writes its views. Its figures come from commit
d69c568 (run r31) and were rebuilt unchanged by run r32, a `make signoff`
of 82f4aaa on a fresh clone with an empty build folder: SIGNOFF PASS at
both levels. Known weaknesses of release 1.0, listed in run r31, carry
over to release 1.1: the buffer of `scan_out[23]` stands 115 um from its
port and is mended by an LVT swap, not by placement, and five output ports
leave the top with transitions over 320 ps at SS under a 10 fF load (the
integration notes, Output port transitions); the top's hold at FF is
+0.79 ps and flat timing's +0 ps (release 1.1: +0.65 ps and +0.7 ps, on
`s_axis_tdata[116]`); the flat skew is 3 ps under its limit (4 ps in
release 1.1).
The RTL is frozen (see the specification, Floorplan). The table gives each
target with the figure that was measured and the run in `runs/` that gave
it; bench, mutant and coverage figures are those of the sign-off runs named.

The ECO's own targets, bounded before its run from the cone sizes of the
plan (`flow/eco1/cones.py`: 101 logic cells behind the 32 new and changed
register inputs, and the 24 new registers), are goals of
`signoff/nce_top_eco1.toml`:

| ECO target | bound | measured | run |
|---|---|---|---|
| cells moved | at most 0 | 0 | r33 |
| cells added | at most 125 | 125 (101 logic cells, 24 registers) | r33 |
| nets rerouted | at most 1,500 | 735 | r33 |
| cells removed | (not bounded) | 10, the ring's constant capture of `shift_q[56:63]` | r33 |
| cells resized | (not bounded) | 1, the port buffer of `scan_in[17]` to a hold cell in place | r33 |
| ECO sign-off | SIGNOFF PASS | PASS: 31 checks, setup +2.51 ps at SS, hold +0.65 ps at FF | r33 |
| flat timing on the ECO's top | met at SS and FF | setup +3 ps at SS, hold +0.7 ps at FF (`s_axis_tdata[116]`), insertion 445 to 541 ps, skew 96 ps; passes | r33 (r32: hold -0.1 ps) |
| other scripts on the ECO's top | pass | scan shift, four-state, SLVT 0%, gated flops 98.2%, power ratio top 10.9% and 39.4%, register-file enables pass | r33 |

Surviving mutants. Release 1.0's main bench leaves five of the top's
mutants (28 of 30, 17 of 20 in control logic): the scaler's busy term
(`u_slice3`), the dealer's wake terms of slices 0 and 1, the coder's busy
terms (`u_slice1`) and the missing reset of the status-acknowledge
synchronizer in `u_config`. Release 1.1's second bench
(`nce_idle_clock_tb`, added by the patch) requires every slice's root
clock to stop at idle and catches the first three, whose only effect is a
clock gate held open. The coder's busy terms are redundant with the packet
buffer's, and the synchronizer's missing reset can cost one extra snapshot
that no check at the ports can tell from a correct one. The specification,
Verification, gives the reasons in full.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 in the full-load bench run | signoff bench, r26, r31 |
| header latency | at most 90 cycles | 84, worst over the full-load run | signoff bench, r26, r31 |
| slice sign-off | SIGNOFF PASS | PASS: 28 checks, setup +19.29 ps at SS, hold +5.32 ps at TT | r26, r30, r31 |
| top sign-off | SIGNOFF PASS | PASS: 29 checks, from `make signoff` of an empty build folder | r31 |
| setup and hold at the top | met at every corner | setup +4.22 ps at SS (func, `u_rate_loop/chosen_q[0]` to `step_value[3]`), hold +0.79 ps at FF (`s_axis_tdata[116]`) | r31 |
| top power | - | 191.0 mW at full load over the block (signoff power, slices at 31.99 mW each) | r31 |
| cells of the top | 13,000 planned | 18,918 standard cells after synthesis, slices and register files aside | r32 |
| clock insertion, flat | at most 600 ps at SS | 440 to 537 ps (`make flat-timing`) | r31 |
| clock skew, flat | at most 100 ps at SS | 97 ps on core_clk, 33 ps on ring_clk | r31 |
| flat timing slack | met at SS and FF | setup +4 ps at SS, hold +0 ps at FF (no endpoint under zero), both modes | r31 |
| cells per slice | 26,000 planned | 27,726 standard cells after synthesis, register files aside | r32 |
| slice outline | square, 54% utilization at RTL freeze | 103.14 um square, 53.7% as sized | r04, r26 |
| top outline | from the plan | 280.80 x 231.66 um with a 60 um spine | r26 |
| SLVT share | at most 25% | 0% at both levels | r26, r31 |
| clock gating | 90% of flops behind leaf gates | slice 99.5%, top 98.2% | r26, r31 |
| idle and quarter-load power | 15% and 40% of full load | top 10.9% and 39.3%, slices 1.8% and 33.3%, all 3.7% and 34.6% (`make power-ratio`) | r31 |
| register-file enables | only with an access, none at idle | 24,512 enabled cycles, each with an access; none at idle | r26, r31 |
| static IR drop | slice 0.5%, top 1.9% at full-load power | slice 0.40% VDD, 0.46% VSS (r26); top 1.50% VDD, 1.26% VSS (r31); sum at 1.25 times 2.39% and 2.15% (r26) | r26, r31 |
| scan | 8 chains a level, at most 700 flops | slice 8 (longest 507), top 40 with the slices' (longest 600); shift passes on the final netlists | r26, r31 |
| mutants | 85% of all, 70% in control logic | slice 30 of 30 and 19 of 20 (r26); top 28 of 30 and 17 of 20 (r31) | r26, r31 |
| coverage | 90% of lines and branches | signoff coverage passes at both levels | r26 |

## Using it

Tools the project needs, all on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the asap7 platform at
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, KLayout and
Python 3 with NumPy. `.ci/install` checks them and installs the Debian
packages that are missing.

The test command, which CI runs on every landing, is

    make ci

It runs the model's unit tests, checks that the committed test cases are what
their generator writes, runs the unit benches and the four-state reset
simulation, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, applies the ECO's patch
to a copy (`make eco-src`) and runs `signoff run --only lock,design,bench`
on `signoff/nce_top_eco1.toml` (the ECO's coverage and mutants run in
`make signoff`, to keep CI near 20 minutes), takes the slice through
global placement and holds it to its floorplan and scan targets
(`checks/floorplan.py`), and runs `signoff run --early` on the placed slice and
on the synthesized top.

`make signoff` builds both levels from a clean checkout to GDS
(`make slice-final`, the slice's three timing views, `make top-final`, the
top's views), runs `signoff run --record` on `signoff/nce_slice.toml` beside
the top's build and on `signoff/nce_top.toml` after it, then the ECO of
release 1.1 (`make eco`) and `signoff run --record` on
`signoff/nce_top_eco1.toml`, and then the project's own target scripts,
each on the released top and again on the ECO's top
(`NCE_TOP_VARIANT=eco1`) with the released slices. Each script prints its
figure and fails past its limit:

| target | script | what it reads |
|---|---|---|
| `make flat-timing` | `checks/flat_timing.sh` | both final netlists and SPEFs, flat, func and shift at SS and FF: slack, clock insertion (600 ps) and skew (100 ps) |
| `make power-ratio` | `checks/power_ratio.sh` | Verilator runs of the bench on both final netlists, standard-cell power at SS: idle (15%) and quarter load (40%) of full load |
| `make regfile-enables` | `checks/regfile_enables.py` | the quarter-load and idle netlist runs: every register-file enable with an access, none at idle |
| `make scan-shift SCAN_SHIFT_STAGE=6_final` | `checks/scan_shift.sh` | every scan chain of both levels on the final netlists, in Icarus |
| `make four-state` | `tests/four_state/run.sh` | no control output unknown after reset, in Icarus |
| `make vt-share CHECK_STAGE=6_final` | `checks/vt_share.py` | SLVT share of cells per level and in all (25%) |
| `make gated-flops CHECK_STAGE=6_final` | `checks/gated_flops.py` | flops behind leaf clock gates per level (90%) |
| in `make ci` | `checks/floorplan.py` | slice outline, squareness and utilization from the databases, pins, macros and scan chains |

Each of these was seen to fail on a bad input (a broken chain, a missing or
mismatched SPEF, a relaxed limit, a wrong dump scope, a forced enable); the
run records say how. `flow/ir_map.py` draws the drop map from signoff's node
voltages, and `make bump-sources` rewrites the top's feed points under its
bumps (`signoff/nce_top_bumps.toml`). `make place` takes both levels through
placement, `make pictures` redraws the placed layouts in `runs/img`, and
`make cases` rewrites `tests/cases` from `tests/generate_cases.py`. Build
results go to `build/`.

The top's route ECOs run inside `make top-final`, after the fill step
(`flow/scripts/route_eco.tcl`): a hold and slew ECO on extracted parasitics
that puts buffers at the pin for hold (3 ps margin, 8 ps at slice inputs)
and a buffer halfway to the driver for every pin within 20 ps of the slew
limit and for every register clock pin over 62 ps at SS, then routes again
(`hold_eco.tcl`), and threshold-flavour swaps (`setup_swap.tcl`), which the
final report applies: LVT for setup, and RVT for hold on input-port paths
under 12 ps, with the stream inputs' budgets counted again from the
register nearest the mean on the extracted parasitics. The same hold ECO
session moves the top's core_clk sinks into the window that the flat skew
limit leaves beside the slices' sinks (`clock_skew_eco.tcl`): a balancing
buffer after each early leaf driver, and a buffer halfway along each long
clock wire above late sinks, with the hold step's buffers at the outside
ends of the paths that those registers then launch too early; in run r31
it took the flat core_clk skew from 111 ps (r29) to 97 ps. The final report
then applies the swaps and, on the same extracted parasitics, swaps the
driver of every pin within 10 ps of the slew limit at SS to its LVT twin
(`slew_swap.tcl`), which changes no wire. `make signoff` pins
the thread counts: the slice builds alone at 14, the top at 10 up to global
route (beside the slice's sign-off at four) and at 14 from detailed route on,
the route ECOs included.

Stages are reused by content, not by date. `flow/stamps.py`, the first step
of `make signoff` (also `make stamps`), keeps in `build/source_stamps.json`
the hash and date of every committed file as the last build saw them. On a
fresh checkout beside a kept build folder it gives unchanged files their old
dates back, and for each changed file removes the results of the first stage
that reads it (from the level's `config.mk`: hook scripts, the scripts they
run, `NCE_*` variables and the flow's own variables by stage) and of every
later stage, so that a stopped run is taken up where its stages still match
and a changed route ECO script restarts the top at its ECO. The final
report's log, which is that stage's target in the flow, goes with the final
stage's results. The requirements put tests of build scripts out of
scope, so `flow/stamps.py` has no test of its own.

## The functional ECO of release 1.1

`make eco` (`flow/eco1/run.sh`) works on a copy of the released top's
`6_final.odb` as the top's flow variant `eco1`, on 14 threads:

1. synthesis of the patched copy with the released settings, whose netlist
   is the equivalence reference (`files.synth` of the ECO's sign-off);
2. the plan (`flow/eco1/cones.py`): the released and the new synthesized
   netlists and the routed database are dumped flat
   (`netlist_dump.tcl`), both netlists' logic is simulated on the same
   4,096 random vectors at its registers, macros and ports, and every
   register input that is new or whose value differs takes the new
   netlist's fan-in cone into the database, its leaves tied to the
   database's nets of the same registers; logic that nothing reads
   afterwards is removed;
3. the edit session (`eco_apply.tcl`): fill comes out, the cones' cells are
   created and placed in free rows near their logic with every start cell
   locked, each new register joins the leaf clock net of the registers that
   share its clock gate nearest its data (two new registers a leaf at
   most), the cells of `flow/eco1/resize.txt` take a slower twin of no
   greater width in place (a hold fix, each with its reason), and
   detailed route runs again on the touched nets and those of the cells
   beside the new ones; a pin that loses its access point (DRT-1231) has
   its net routed afresh in a second attempt;
4. repair on the new cells' paths on extracted parasitics
   (`eco_repair.tcl`, LVT swaps only), then the released top's final
   report steps (layer resistances, slew swaps, final names), GDS and the
   three timing views, each written as the released top's are.

The two syntheses differ beyond the patch (the rate loop came out
restructured with no change to its RTL), which is why the plan compares
values rather than structure; sign-off's equivalence check of the final
netlist against the new netlist proves what the simulation suggests. The
24 new registers are plain flops on no scan chain, since the chains and
scan ports stay as released (the integration notes, Test).

## Hand-off views

`make handoff`, the last step of `make signoff`, writes release 1.1's views
into `build/handoff` (the ECO's top from `build/signoff/nce_top-eco1`, the
released slice), and `make handoff-1.0` writes release 1.0's into
`build/handoff-1.0` (the released top). Both come from the routed
databases, their abstracts and the sign-off runs: for each level
GDS (the top's with its slices merged), the LEF abstract with its supply
pins (the slice's M6 straps, the top's M8 and M9 meshes), Liberty at SS, TT
and FF with the clock port's insertion, the final netlist and a netlist with
supplies, SPEF at the sign-off corners, stand-alone SDC for the `func` and
`shift` modes, notes, and the IR report of both levels with the bump
pattern and drop maps. Every generator is in `flow/handoff`; no view is
committed. Figures that rest on the register files' typical-only model are
marked as estimates. The integration notes are `doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, ring register map, design review |
| `model/` | bit-exact Python reference model and its unit tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level self-checking bench, behavioural register-file models |
| `tests/` | case generator, generated cases, unit benches |
| `constraints/` | SDC by level and mode, and the flow's SDC |
| `flow/` | ORFS configurations, floorplan generator, hook scripts |
| `checks/` | the project's own checks, and the CI script |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |
