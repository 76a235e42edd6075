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
placed on their designed floorplans; clock trees, routing, GDS and the full
sign-off run are not done yet. The table gives each target with the figure
that was measured and the run that gave it.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 (RTL bench, full load) | signoff bench, RTL |
| header latency | at most 90 cycles | 82 (RTL bench, worst over full load) | signoff bench, RTL |
| setup at SS, placed | 909 ps, within 45 ps at placement | slice -181 ps; top -29 ps | runs 1 and 3 |
| cells per slice | 26,000 planned | 35,434 after synthesis | run 1 |
| cells of the top | 13,000 planned | about 15,500 own cells | run 2 |
| slice utilization | 54% at RTL freeze | 53.0% as sized, 56.3% placed | run 1 |
| clock insertion and skew | 600 ps, 100 ps flat | not measured (no clock tree yet) | - |
| SLVT share | at most 25% | 0% (no SLVT cells used) | run 1 |
| idle and quarter-load power | 15% and 40% of full load | not measured | - |
| clock gating | 90% of flops behind leaf gates | 99.5% slice, 98.2% top (RTL synthesis) | unit synthesis |
| static IR drop | 3% per rail at 1.25 x full load | not measured | - |

## Using it

Tools the project needs, all on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the asap7 platform at
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, KLayout and
Python 3 with NumPy. `.ci/install` checks them and installs the Debian
packages that are missing.

The test command, which CI runs on every landing, is

    make ci

It runs the model's unit tests, checks that the committed test cases are what
their generator writes, runs the unit benches, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the slice through
global placement and holds it to its floorplan and scan targets
(`checks/floorplan.py`), and runs `signoff run --early` on the placed slice and
on the synthesized top.

Other targets: `make place` takes both levels through placement, the top on an
abstract of the placed slice; `make pictures` redraws the layout pictures in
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
