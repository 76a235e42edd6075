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

**Status.** Release 1.4 (commit 94cabf4, runs r38 and r39) is the
release, and main differs from it only in documents, run records and
`make release-1.4`. It mends release 1.3's rate loop: a result is ordered
by a key, its block less 16 for a zero block, so that a zero block's result
that reaches the loop before that of the non-zero block before it no longer
makes that result look old (the specification, Rate loop); and its route
ECO puts every port cell that stands more than 8 um from its pin back
beside it. Both levels were built by one `make signoff` of 94cabf4 on a
clean clone with an empty build folder (run r39, `runs/r39_release_1_4.rst`):
both give SIGNOFF PASS and every project script passes. Run r38
(`runs/r38_rate_loop_key.rst`) built the order key alone (39ef2e1) the same
way and missed only the port cells' 10 um. Releases 1.0 (82f4aaa, runs r31
and r32), 1.1 (86de4b9, run r33), 1.2 (9610586, run r35), 1.3 (1fdf45c,
runs r36 and r37) and 1.4 are rebuilt from their own commits by
`make release-1.0` to `make release-1.4` (below).

| figure | release 1.3 (r37) | release 1.4 (r39) |
|---|---|---|
| top sign-off | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) |
| setup at SS, hold at FF (sign-off) | +27.66 ps, +12.73 ps | +5.87 ps, +13.55 ps |
| port skew, core_clk at SS, TT, FF | 37.7, 28.1, 22.5 ps | 25.1, 26.3, 26.9 ps (limit 45.45 ps) |
| flat setup and hold | +18 ps at SS, +5 ps at FF | +6 ps at SS, +5 ps at FF |
| flat insertion and skew | 453 to 536 ps, 83 ps | 474 to 540 ps, 65 ps |
| worst slice input pin transition at SS | 275.2 ps (`u_slice3/scan_in[5]`) | 284.9 ps (`u_slice3/in_gain[12]`) |
| top power at full load | 191.22 mW | 191.25 mW |
| farthest port cell | 8.59 um | 7.99 um |

The run record `runs/r39_release_1_4.rst` gives the causes of the figures
that are worse than release 1.3's.

The table below gives each target with the figure measured and the run in
`runs/` that gave it; rows naming r39 are release 1.4's, the others
release 1.0's to 1.3's, where the design they measure did not change.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 in the full-load bench run | signoff bench, r26, r31, r35, r37, r39 |
| header latency | at most 90 cycles | 84, worst over the full-load run | signoff bench, r26, r31, r35, r37, r39 |
| slice sign-off | SIGNOFF PASS | PASS: 28 checks, setup +19.29 ps at SS, hold +5.32 ps at TT | r26, r30, r31, r35, r37, r39 |
| top sign-off | SIGNOFF PASS | PASS: 29 checks, in `make signoff` of 94cabf4 from an empty build folder | r39 |
| setup and hold at the top | met at every corner | setup +5.87 ps at SS (func, `s_axis_tvalid` to the enable of `u_ingress/gen_beat[0].u_gate_beat`), hold +13.55 ps at FF (`u_config/status_snapshot[46]` to `u_egress/packets_out[2]/SI`) | r39 |
| top power | - | 191.25 mW at full load over the block (signoff power) | r39 |
| cells of the top | 13,000 planned | 18,918 standard cells after synthesis in release 1.0 (r32); 19,021 after synthesis and 28,721 after route in release 1.4, slices and register files aside | r32, r39 |
| clock insertion, flat | at most 600 ps at SS | 474 to 540 ps (`make flat-timing`) | r39 |
| clock skew, flat | at most 100 ps at SS | 65 ps on core_clk, 68 ps on ring_clk | r39 |
| flat timing slack | met at SS and FF | setup +6 ps at SS, hold +5 ps at FF, both modes | r39 |
| cells per slice | 26,000 planned | 27,726 standard cells after synthesis, register files aside | r32, r39 |
| slice outline | square, 54% utilization at RTL freeze | 103.14 um square, 53.7% as sized | r04, r26 |
| top outline | from the plan | 280.80 x 231.66 um with a 60 um spine | r26 |
| SLVT share | at most 25% | 0% at both levels | r39 |
| clock gating | 90% of flops behind leaf gates | slice 99.5%, top 98.2% | r39 |
| idle and quarter-load power | 15% and 40% of full load | top 11.3% and 39.7%, slices 1.8% and 33.3%, all 3.8% and 34.7% (`make power-ratio`) | r39 |
| register-file enables | only with an access, none at idle | 24,512 enabled cycles, each with an access; none at idle | r39 |
| static IR drop | slice 0.5%, top 1.9% at full-load power | slice 0.40% VDD, 0.46% VSS (r26); top 1.50% VDD, 1.27% VSS (r39); sum at 1.25 times 2.39% and 2.15% (r26) | r26, r39 |
| scan | 8 chains a level, at most 700 flops | slice 8 (longest 507), top 40 with the slices' (longest 600 in release 1.0, 602 in releases 1.2 to 1.4, every flop but 14 synchronizer flops); shift passes on the final netlists | r26, r31, r39 |
| mutants | 85% of all, 70% in control logic | slice 30 of 30 and 19 of 20 (r26, r39); top 28 of 30 and 17 of 20 (r31), 29 of 30 and 19 of 20 with the idle-clock bench (r33 to r39) | r26, r31, r39 |
| output transitions | at most 320 ps at SS into 10 fF, no LVT swap for it | release 1.4: 98.3 ps by STA at the port, 80.3 ps in the slow view (`make port-transitions`); release 1.3: 96.2 ps and 80.8 ps; release 1.1: 391.9 ps | r39, r37, r33 |
| port cells | within 10 um of their pins | release 1.4: farthest 7.99 um (`make port-cells`); release 1.3: 8.59 um; release 1.1: 164.8 um | r39, r37, r33 |
| coverage | 90% of lines and branches | signoff coverage passes at both levels | r26, r39 |

Standard cells of the top by unit in release 1.4 (run r39, `make cell-count`;
cells that the flow adds at the top, such as port, clock and hold buffers,
count under `nce_top`):

| unit | after synthesis | after route |
|---|---|---|
| `u_ingress` | 1,989 | 3,482 |
| `u_input_buffer` | 1,065 | 3,073 |
| `u_dealer` | 4,007 | 3,807 |
| `u_rate_loop` | 3,535 | 3,392 |
| `u_egress` | 6,801 | 6,266 |
| `u_config` | 553 | 480 |
| `u_ring` | 1,015 | 927 |
| reset synchronizers | 12 | 21 |
| `nce_top` | 44 | 7,273 |
| total | 19,021 | 28,721 |

## Using it

Tools the project needs, all on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the asap7 platform at
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. `.ci/install` checks them and installs the
Debian packages that are missing.

The test command, which CI runs on every landing, is

    make ci

It runs the model's unit tests, checks that the committed test cases are
what their generator writes, runs the unit benches, the four-state reset
simulation and the bench's zero_run and zero_stalls on the RTL
(`tests/rtl_runs/run.sh`; sign-off's bench holds twelve runs at most, and
zero_run's 32767 zero blocks would be too long for it), runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels (the top's with its idle-clock bench), takes the slice through
global placement and holds it to its floorplan and scan targets
(`checks/floorplan.py`), and runs `signoff run --early` on the placed slice
and on the synthesized top.

`make signoff` builds both levels from a clean checkout to GDS, runs
`signoff run --record` on `signoff/nce_slice.toml` and
`signoff/nce_top.toml`, then the project's own target scripts, and writes
the hand-off views (`make handoff`). Each script prints its figure and fails
past its limit:

| target | script | what it reads |
|---|---|---|
| `make flat-timing` | `checks/flat_timing.sh` | both final netlists and SPEFs, flat, func and shift at SS and FF: slack, clock insertion (600 ps) and skew (100 ps) |
| `make power-ratio` | `checks/power_ratio.sh` | Verilator runs of the bench on both final netlists, standard-cell power at SS: idle (15%) and quarter load (40%) of full load |
| `make regfile-enables` | `checks/regfile_enables.py` | the quarter-load and idle netlist runs: every register-file enable with an access, none at idle |
| `make scan-shift SCAN_SHIFT_STAGE=6_final` | `checks/scan_shift.sh` | every scan chain of both levels on the final netlists, in Icarus, and every flop on a chain but the synchronizers' asynchronous flops |
| `make four-state` | `tests/four_state/run.sh` | no control output unknown after reset, in Icarus |
| `make vt-share CHECK_STAGE=6_final` | `checks/vt_share.py` | SLVT share of cells per level and in all (25%) |
| `make gated-flops CHECK_STAGE=6_final` | `checks/gated_flops.py` | flops behind leaf clock gates per level (90%) |
| `make port-cells` | `checks/port_cells.py` | every port's first or last cell within 10 um of its pin on the routed top |
| `make port-transitions` | `checks/port_transitions.py`, `checks/port_transitions.tcl` | every output's transition at SS under 10 fF (320 ps), in the top's slow hand-off Liberty and by STA at the port on the routed top |
| `make cell-count` | `flow/cell_count.py` | the top's standard cells by unit, at synthesis and after route |
| in `make ci` | `checks/floorplan.py` | slice outline, squareness and utilization from the databases, pins, macros and scan chains |

Each check was seen to fail on a bad input; the run records say how.
`make signoff` pins its thread counts, and it reuses the stages of a kept
build folder whose inputs have not changed in content (`flow/stamps.py`).
Build results go to `build/`.

`make handoff` writes the views of the build into `build/handoff`, on
main labelled release 1.4 (run r39 wrote them in its `make signoff` of
94cabf4): for each level GDS, the LEF abstract with its supply pins, Liberty at SS, TT and FF,
the final netlist and a netlist with supplies, SPEF at the sign-off
corners, stand-alone SDC for the `func` and `shift` modes, notes, and the IR
report with the drop maps. The integration notes are
`doc/integration.rst`.

The route ECO's skew step put a buffer halfway along long clock wires
above late registers up to commit 974cc9f (release 1.2 runs an earlier
form of it). Run r37 dropped it (db71496), since in run r36 it made the
latest sink later; `runs/r37_clock_wire_split.patch`, outside the flow and
CI, puts that form back with `git apply` on db71496 or later.

`make release-1.0` to `make release-1.4` clone the
repository into `build/release-VERSION`, check out that release's commit,
and run its own `make signoff` and `make handoff` there (three and a
quarter to five and a half hours each: release 1.4's `make signoff`, which
ends with its hand-off, took about 3 h 30 min in run r39 on a clean
clone). None of the targets has been run. In such a
clone signoff finds no locked copy of the specification's limits beside the
checkout, so its lock item reads N/A and compares nothing (tried with
`signoff run --only lock` in clones of both commits).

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
