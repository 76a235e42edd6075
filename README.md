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

**Status.** The slice (`nce_slice`) is signed off: `signoff run
signoff/nce_slice.toml` ends in SIGNOFF PASS on the routed slice (r15). The top
(`nce_top`) is routed to GDS and its sign-off run is in r16/r17, with every
check that failed on the list in `signoff/pending`. The RTL is frozen (see the
specification, Floorplan), and the table gives each target with the figure
that was measured and the run in `runs/` that gave it. Bench, mutant and
coverage figures are those of `make ci` on the commit that carries this
README.

TARGETS_TABLE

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
