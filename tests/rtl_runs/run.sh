#!/usr/bin/env bash
# Runs of the top's bench on the RTL that sign-off's bench, at twelve runs,
# does not hold: zero_run (over half a million cycles) and zero_stalls. With
# run names as arguments, only those run.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RTL_RUNS_BUILD:-$root/build/rtl_runs}
runs=("$@")
[[ ${#runs[@]} -gt 0 ]] || runs=(zero_run zero_stalls)
cell_model=${ICG_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
mkdir -p "$build"

if [[ ! -f "$cell_model" ]]; then
  echo "run.sh: no simulation model of the kit's clock gates at $cell_model (set ICG_MODEL)" >&2
  exit 2
fi

sources=()
while IFS= read -r file; do
  sources+=("$root/$file")
done < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$root/design.json")

# The kit's cell library has specify blocks and its own timescale
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module nce_top_tb --Mdir "$build/obj" -o nce_top_tb \
  "$cell_model" \
  "$root"/tb/macros/*.v \
  "${sources[@]}" \
  "$root"/tb/*.sv > "$build/verilator.log" 2>&1 \
  || { tail -n 30 "$build/verilator.log" >&2; exit 1; }

# The bench reads its cases from the root, as the sign-off bench runs it
cd "$root"
status=0
for run in "${runs[@]}"; do
  started=$SECONDS
  "$build/obj/nce_top_tb" +test="$run" +period_ns="$period" > "$build/$run.log" 2>&1 || true
  grep -v '^FIGURE' "$build/$run.log" | tail -n 5
  echo "run.sh: $run took $((SECONDS - started)) s"
  if grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$build/$run.log" || ! grep -q '^BENCH PASS' "$build/$run.log"; then
    echo "run.sh: $run failed or did not finish (log $build/$run.log)" >&2
    status=1
  fi
done
exit $status
