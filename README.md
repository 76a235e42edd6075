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

<img src="runs/img/nce_top_place.png" width="360" alt="nce_top placed: four slice partitions either side of the spine">

**Status: not signed off.** Both levels are synthesized at full size and
placed on their designed floorplans, and meet the period at placement in the
functional mode. The slice's clock tree is in trial (r08); the top's clock
tree, routing, GDS and the full sign-off run are not done yet, and the RTL is
not frozen. The table gives each target with the figure that was measured and
the run in `runs/` that gave it. The bench, mutant and coverage figures are
those of `make ci` on the commit that carries this README; each run record
says which RTL and settings it used.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 in the full-load bench run | signoff bench on the RTL |
| header latency | at most 90 cycles | 84, worst over the full-load run | signoff bench on the RTL |
| setup at SS, 909 ps | within 45 ps at placement, met at sign-off | slice +46.5 ps, top +65.4 ps at placement (functional SDC, ideal clocks) | r04, r07 |
| cells per slice | 26,000 planned | 25,267 logic cells, 27,866 in all | r04 |
| cells of the top | 13,000 planned | 17,155 logic cells, 18,998 in all (signoff size); 20,297 placed | r07 |
| slice outline | square, 54% utilization | 103.14 um square, 53.7% as sized | r04 |
| clock insertion and skew | 600 ps and 100 ps, flat | slice alone 290 to 325 ps, 36 ps spread, against its 250 ps share; the top's tree and the flat measurement are not done | r08 |
| SLVT share | at most 25% | 0% of 128,481 cells over the top and four slices (`make vt-share`) | r04, r07 |
| idle and quarter-load power | 15% and 40% of full load | not measured | - |
| clock gating | 90% of flops behind leaf gates | slice 99.5%, top 98.2% at placement (`make gated-flops`) | r04, r07 |
| static IR drop | 3% per rail at 1.25 x full load | not measured | - |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 16, slice 30 and 18 | signoff mutants on the RTL |
| coverage | 90% of lines and branches | passing at both levels | signoff coverage on the RTL |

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

Other targets: `make place` takes both levels through placement, the top on an
abstract of the placed slice; `make four-state` runs a short Icarus simulation
in which no control output may be unknown after reset; `make vt-share` counts
SLVT cells on the placed levels; `make gated-flops` counts the flops behind
leaf clock gates; `make scan-shift` pushes a pattern through every scan
chain of both placed levels; `make pictures` redraws the layout pictures in
`runs/img`; `make cases` rewrites `tests/cases` from `tests/generate_cases.py`.
Build results go to `build/`.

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
