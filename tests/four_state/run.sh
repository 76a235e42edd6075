#!/usr/bin/env bash
# Short four-state simulation in Icarus: no control output of nce_top is
# unknown after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source "$root/checks/variant.sh"
select_variant FOUR-STATE
check_sources FOUR-STATE
build=${FOUR_STATE_BUILD:-$outputs/four_state}
cell_model=${ICG_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
mkdir -p "$build"

sources=()
while IFS= read -r file; do
  sources+=("$root/$file")
done < <(python3 -c "import json; print('\n'.join(json.load(open('$source_root/design.json'))['files']))")

iverilog -g2012 -o "$build/nce_top_reset_tb.vvp" -s nce_top_reset_tb \
  "$cell_model" "$source_root"/tb/macros/*.v "${sources[@]}" "$source_root/tests/four_state/nce_top_reset_tb.sv"
vvp -n "$build/nce_top_reset_tb.vvp" | tee "$build/run.log"
grep -q '^FOUR-STATE PASS' "$build/run.log"
