#!/usr/bin/env bash
# Unit test of nce_scaler
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_scaler}
cell_model=${ICG_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
mkdir -p "$build"

if [[ ! -f "$cell_model" ]]; then
  echo "run_scaler.sh: no simulation model of ICGx1_ASAP7_75t_R at $cell_model (set ICG_MODEL)" >&2
  exit 2
fi

python3 "$root/tests/unit/scaler_vectors.py" --out "$build" --seed "${UNIT_SEED:-1}"

# The kit's cell library has specify blocks and its own timescale
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module scaler_tb --Mdir "$build/obj" -o scaler_tb \
  "$cell_model" \
  "$root/rtl/nce_clock_gate.sv" \
  "$root/rtl/nce_scaler.sv" \
  "$root/tests/unit/scaler_tb.sv" > "$build/verilator.log" 2>&1 \
  || { tail -n 30 "$build/verilator.log" >&2; exit 1; }

"$build/obj/scaler_tb" +vectors="$build" | tee "$build/sim.log"
grep -q '^PASS' "$build/sim.log"

# Results computed with truncation in place of rounding must fail
if "$build/obj/scaler_tb" +vectors="$build" +expected=scaler_mutated.hex > "$build/negative.log" 2>&1; then
  echo "run_scaler.sh: truncated results were not caught" >&2
  exit 1
fi
grep -q '^FAIL scaler' "$build/negative.log"
echo "run_scaler.sh: truncated results fail as they should"
