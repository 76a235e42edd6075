#!/usr/bin/env bash
# Unit test of nce_sizer, nce_coder and nce_packer
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
cell_model=${ICG_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
mkdir -p "$build"

if [[ ! -f "$cell_model" ]]; then
  echo "run.sh: no simulation model of ICGx1_ASAP7_75t_R at $cell_model (set ICG_MODEL)" >&2
  exit 2
fi

python3 "$root/tests/unit/make_vectors.py" --out "$build" --blocks "${UNIT_BLOCKS:-400}" --seed "${UNIT_SEED:-1}"

# The kit's cell library has specify blocks and its own timescale
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module nce_unit_tb --Mdir "$build/obj" -o nce_unit_tb \
  "$cell_model" \
  "$root/rtl/nce_clock_gate.sv" \
  "$root/rtl/nce_coding_pkg.sv" \
  "$root/rtl/nce_sizer.sv" \
  "$root/rtl/nce_coder.sv" \
  "$root/rtl/nce_packer.sv" \
  "$root/tests/unit/nce_unit_tb.sv" > "$build/verilator.log"

"$build/obj/nce_unit_tb" +vectors="$build" | tee "$build/sim.log"
grep -q '^PASS' "$build/sim.log"

# The same run with every job's length off by 4 bits must fail
if "$build/obj/nce_unit_tb" +vectors="$build" +bits_offset=4 > "$build/negative.log" 2>&1; then
  echo "run.sh: a wrong packet length was not caught" >&2
  exit 1
fi
grep -q 'nce_packer: block length' "$build/negative.log"
echo "run.sh: a wrong packet length fails as it should"
