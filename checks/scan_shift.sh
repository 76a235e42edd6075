#!/usr/bin/env bash
# Scan shift simulation of a level's stage database, run as
#   checks/scan_shift.sh nce_slice SLICE_DATABASE
#   checks/scan_shift.sh nce_top TOP_DATABASE SLICE_DATABASE
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?level nce_slice or nce_top}
database=${2:?stage database}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
source "$root/checks/variant.sh"
select_variant "SCAN SHIFT"
check_sources "SCAN SHIFT"
build=${SCAN_SHIFT_BUILD:-$outputs/scan_shift}/$level
mkdir -p "$build"

case $level in
  nce_slice) slice_database=$database ;;
  nce_top)
    slice_database=${3:?slice stage database for the top}
    check_top_input "SCAN SHIFT" "$database"
    ;;
  *) echo "SCAN SHIFT FAIL: unknown level $level"; exit 1 ;;
esac

models=("$cells"/asap7sc7p5t_*.v)
if [[ ! -f ${models[0]} || ! -f $cells/empty.v ]]; then
  echo "SCAN SHIFT FAIL: no cell models in $cells"
  exit 1
fi

# Netlists and chain tables. A broken chain is reported here and still
# simulated, so that its first bad bit is seen too.
structure=0
chains() {
  SCAN_DATABASE=$1 SCAN_NETLIST=$build/$2.v SCAN_TABLE=$build/$2.chains \
    openroad -no_splash -exit "$root/checks/scan_chains.tcl" > "$build/$2_chains.log" 2>&1 || structure=1
  grep -E '^(FAIL|Scan:|\[ERROR)' "$build/$2_chains.log" || true
  if [[ ! -s $build/$2.v || ! -s $build/$2.chains ]]; then
    echo "SCAN SHIFT FAIL: no netlist or chain table from $1"
    exit 1
  fi
}

chains "$slice_database" nce_slice
netlists=("$build/nce_slice.v")
defines=()
if [[ $level == nce_top ]]; then
  SCAN_SLICE_TABLE=$build/nce_slice.chains chains "$database" nce_top
  netlists+=("$build/nce_top.v")
  defines+=(-DNCE_TOP)
fi

# The kit has behavioural models of its RVT cells only, so the LVT and SLVT
# cells are simulated as their RVT twins.
sed -i -E 's/^( [A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' "${netlists[@]}"

iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb "${defines[@]}" \
  "${models[@]}" "$cells/empty.v" "$source_root"/tb/macros/*.v "${netlists[@]}" "$source_root/tests/scan/scan_shift_tb.sv" \
  > "$build/compile.log" 2>&1 || { grep -v -i warning "$build/compile.log" | head -20; echo "SCAN SHIFT FAIL: compile"; exit 1; }

# Every chain must return its own pattern after as many cycles as it has
# flops, complemented when the trace counted an odd number of inversions.
vvp -n "$build/scan_shift.vvp" +chains="$build/$level.chains" | tee "$build/scan_shift.log"

if ! grep -q '^SHIFT PASS' "$build/scan_shift.log"; then
  echo "SCAN SHIFT FAIL: $level, chains that do not shift"
  exit 1
fi
if ((structure)); then
  echo "SCAN SHIFT FAIL: $level, chain structure"
  exit 1
fi
echo "SCAN SHIFT PASS: $level"
