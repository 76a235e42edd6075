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

**Status.** Release 1.2 (commit 9610586, run r35) is the release. Main
holds two RTL mends since then (the rate loop's order reference after long
runs of zero blocks, and `idle` in the cycle that closes a block), the
slice views' 320 ps input transition limit, and a clock balance aimed at
the released slice's insertion. Its top, built in run r36, is not signed
off: the slice gives SIGNOFF PASS, and the top's sign-off is OPEN on port
skew at SS and TT (one ingress register, 49.97 ps against 45.45 ps), while
flat `core_clk` skew reads 132 ps against 100 ps. Both misses stand in
`signoff/pending` with their causes. Releases 1.0 (82f4aaa, runs r31 and
r32), 1.1 (86de4b9, run r33) and 1.2 are rebuilt from their own commits by
`make release-1.0`, `make release-1.1` and `make release-1.2` (below).

| figure | release 1.2 (r35) | main (r36) |
|---|---|---|
| top sign-off | SIGNOFF PASS (29 checks) | SIGNOFF OPEN: port skew on the pending list |
| setup at SS, hold at FF (sign-off) | +6.00 ps, +13.62 ps | +24.80 ps, +9.61 ps |
| port skew, core_clk at SS | 21.2 ps | 49.97 ps (limit 45.45 ps) |
| flat setup and hold | +6 ps at SS, +5 ps at FF | +19 ps at SS, +5 ps at FF |
| flat insertion and skew | 458 to 545 ps, 86 ps | 454 to 586 ps, 132 ps (limit 100 ps) |
| worst slice input pin transition at SS | 419.7 ps (`u_slice3/scan_in[2]`) | 264.8 ps (`u_slice3/scan_in[5]`) |
| top power at full load | 191.03 mW | 191.23 mW |

The table below gives each target with the figure measured and the run in
`runs/` that gave it; rows naming r35 are release 1.2's, the others
release 1.0's or 1.1's, where the design they measure did not change.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 in the full-load bench run | signoff bench, r26, r31, r35 |
| header latency | at most 90 cycles | 84, worst over the full-load run | signoff bench, r26, r31, r35 |
| slice sign-off | SIGNOFF PASS | PASS: 28 checks, setup +19.29 ps at SS, hold +5.32 ps at TT | r26, r30, r31, r35 |
| top sign-off | SIGNOFF PASS | PASS: 29 checks at 9610586 on the build of `make signoff` of 57d7315 from an empty build folder | r35 |
| setup and hold at the top | met at every corner | setup +6.00 ps at SS (func, `s_axis_tlast` to `u_ingress/framing_fault`), hold +13.62 ps at FF (`u_egress/gen_pair[1].head_q[107]` to `skid_q[107]`) | r35 |
| top power | - | 191.03 mW at full load over the block (signoff power, slices at 31.99 mW each) | r35 |
| cells of the top | 13,000 planned | 18,918 standard cells after synthesis in release 1.0 (r32); 19,123 after synthesis and 28,933 after route in release 1.2 (r35), slices and register files aside | r32, r35 |
| clock insertion, flat | at most 600 ps at SS | 458 to 545 ps (`make flat-timing`) | r35 |
| clock skew, flat | at most 100 ps at SS | 86 ps on core_clk, 87 ps on ring_clk | r35 |
| flat timing slack | met at SS and FF | setup +6 ps at SS, hold +5 ps at FF, both modes | r35 |
| cells per slice | 26,000 planned | 27,726 standard cells after synthesis, register files aside | r32 |
| slice outline | square, 54% utilization at RTL freeze | 103.14 um square, 53.7% as sized | r04, r26 |
| top outline | from the plan | 280.80 x 231.66 um with a 60 um spine | r26 |
| SLVT share | at most 25% | 0% at both levels | r35 |
| clock gating | 90% of flops behind leaf gates | slice 99.5%, top 98.2% | r35 |
| idle and quarter-load power | 15% and 40% of full load | top 10.8% and 39.5%, slices 1.8% and 33.3%, all 3.7% and 34.6% (`make power-ratio`) | r35 |
| register-file enables | only with an access, none at idle | 24,512 enabled cycles, each with an access; none at idle | r35 |
| static IR drop | slice 0.5%, top 1.9% at full-load power | slice 0.40% VDD, 0.46% VSS (r26); top 1.50% VDD, 1.26% VSS (r35); sum at 1.25 times 2.39% and 2.15% (r26) | r26, r35 |
| scan | 8 chains a level, at most 700 flops | slice 8 (longest 507), top 40 with the slices' (longest 600 in release 1.0, 602 in release 1.2, every flop but 14 synchronizer flops); shift passes on the final netlists | r26, r31, r35 |
| mutants | 85% of all, 70% in control logic | slice 30 of 30 and 19 of 20 (r26); top 28 of 30 and 17 of 20 (r31), 29 of 30 and 19 of 20 with the idle-clock bench (r33, r34, r35) | r26, r31, r35 |
| output transitions | at most 320 ps at SS into 10 fF, no LVT swap for it | release 1.2: 89.8 ps by STA at the port, 79.8 ps in the slow view (`make port-transitions`); release 1.1: 391.9 ps | r35, r33 |
| port cells | within 10 um of their pins | release 1.2: farthest 6.22 um (`make port-cells`); release 1.1: 164.8 um | r35, r33 |
| coverage | 90% of lines and branches | signoff coverage passes at both levels | r26, r35 |

Standard cells of the top by unit in release 1.2 (run r35, `make cell-count`;
cells that the flow adds at the top, such as port, clock and hold buffers,
count under `nce_top`):

| unit | after synthesis | after route |
|---|---|---|
| `u_ingress` | 1,995 | 3,547 |
| `u_input_buffer` | 1,065 | 3,321 |
| `u_dealer` | 4,007 | 3,823 |
| `u_rate_loop` | 3,631 | 3,470 |
| `u_egress` | 6,801 | 6,219 |
| `u_config` | 553 | 478 |
| `u_ring` | 1,015 | 928 |
| reset synchronizers | 12 | 21 |
| `nce_top` | 44 | 7,126 |
| total | 19,123 | 28,933 |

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
simulation and the bench's zero_run on the RTL (`tests/zero_run/run.sh`,
32767 zero blocks, too long for sign-off's bench), runs `signoff run --only lock,design,bench,coverage,mutants` on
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
main labelled a release 1.3 candidate (run r36 wrote them at 5cfe52f,
after the top's sign-off at cb039ec): for each level GDS, the LEF abstract with its supply pins, Liberty at SS, TT and FF,
the final netlist and a netlist with supplies, SPEF at the sign-off
corners, stand-alone SDC for the `func` and `shift` modes, notes, and the IR
report with the drop maps. The integration notes are
`doc/integration.rst`.

`make release-1.0`, `make release-1.1` and `make release-1.2` clone the
repository into `build/release-VERSION`, check out that release's commit,
and run its own `make signoff` and `make handoff` there (about five and a
half hours each). None of them has been run. In such a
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
