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

**Status.** The slice (`nce_slice`) is signed off: `signoff run
signoff/nce_slice.toml` ends in SIGNOFF PASS on the routed slice (r15, and r18
on the landed RTL). The top (`nce_top`) is routed to GDS (r16), and its
sign-off run ends in SIGNOFF OPEN (r19): 26 checks pass, and three
(electrical, slack and clocks) fail, each listed in `signoff/pending` with
its figure and cause. The project's flat timing fails on the same paths. The
gate-level runs, which failed in r17, pass since the slices' RTL assertions
wait for reset (r18). The
RTL is frozen (see the specification, Floorplan). The table gives each target
with the figure that was measured and the run in `runs/` that gave it. Bench,
mutant and coverage figures are those of `make ci` on the commit that carries
this README.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 in the full-load bench run | signoff bench, r15 and r17 |
| header latency | at most 90 cycles | 84, worst over the full-load run | signoff bench, r15 and r17 |
| slice sign-off | SIGNOFF PASS | PASS: 27 checks, setup +9.95 ps at SS, hold +4.0 ps at FF | r15, r18 on the landed RTL |
| top sign-off | SIGNOFF PASS | OPEN: electrical, slack and clocks fail (`signoff/pending`), 26 checks pass | r19 |
| setup and hold at the top | met at every corner | setup -23.5 ps (func, SS), hold -16.5 ps (FF), removal -98.8 ps (shift) | r17 |
| clock insertion, flat | at most 600 ps at SS | 444 to 523 ps (`make flat-timing`) | r17 |
| clock skew, flat | at most 100 ps at SS | 79 ps on core_clk, 43 ps on ring_clk | r17 |
| slice clock share (plan) | 250 ps from the slice pin | 243 to 279 ps, mean 236 ps | r13 |
| top clock to slice pins (plan) | 300 ps | 215 ps at the balancing step | r16 |
| cells per slice | 26,000 planned | 25,267 logic cells, 27,866 after synthesis, 29,067 placed | r15 |
| cells of the top | 13,000 planned | 16,954 logic cells (signoff size); 118,022 over both levels | r17 |
| slice outline | square, 54% utilization at RTL freeze | 103.14 um square, 53.7% as sized, 56.1% routed with the register files | r04, r15 |
| top outline | from the plan | 280.80 x 231.66 um with a 60 um spine | r16 |
| SLVT share | at most 25% | 0% at both levels | r17 |
| idle and quarter-load power | 15% and 40% of full load | top 11.0% and 39.6%, slices 1.7% and 32.9%, all 3.5% and 34.2% (`make power-ratio`) | r17 |
| register-file enables | only with an access, none at idle | 24,512 enabled cycles, each with an access; none at idle | r17 |
| clock gating | 90% of flops behind leaf gates | slice 99.5%, top 98.2% | r17 |
| static IR drop | slice 0.5%, top 1.9% at full-load power | slice 0.21%, top 1.88% (VSS) with bumps as sources | r15, r17 |
| scan | 8 chains a level, at most 700 flops | slice 8 (longest 507), top 8 own chains of 40 at its ports (longest 600); shift passes on the final netlists | r17 |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 16, slice 30 and 18 | signoff mutants on the RTL |
| coverage | 90% of lines and branches | slice 100% and 99.5%, top 99.1% and 95.9% | r15, r17 |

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
lock,design,bench,coverage,mutants` on both levels, takes the slice through
global placement and holds it to its floorplan and scan targets
(`checks/floorplan.py`), and runs `signoff run --early` on the placed slice and
on the synthesized top.

`make signoff` builds both levels from a clean checkout to GDS
(`make slice-final`, the slice's three timing views, `make top-final`, the
top's views), runs `signoff run --record` on `signoff/nce_slice.toml` and then
`signoff/nce_top.toml`, and then the project's own target scripts, each of
which prints its figure and fails past its limit:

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
