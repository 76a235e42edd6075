#!/usr/bin/env bash
# Idle and quarter-load standard-cell power against full load, from the netlist runs at SS
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
source "$root/checks/variant.sh"
select_variant "POWER RATIO"
build=${POWER_BUILD:-$outputs/power/ratio}

# Inputs
# Any override makes the figures development figures. An empty SPEF path
# leaves that level without parasitics.
development=()
[[ -n ${NETLIST_TOP:-} ]] && development+=("top netlist $NETLIST_TOP")
[[ -n ${NETLIST_SLICE:-} ]] && development+=("slice netlist $NETLIST_SLICE")
[[ -n ${SPEF_TOP+set} ]] && development+=("top parasitics ${SPEF_TOP:-none}")
[[ -n ${SPEF_SLICE+set} ]] && development+=("slice parasitics ${SPEF_SLICE:-none}")
[[ -n ${NETLIST_SIM_BUILD:-} ]] && development+=("dumps in $NETLIST_SIM_BUILD")
[[ -n ${POWER_SCOPE:-} ]] && development+=("dump scope $POWER_SCOPE")
export NETLIST_TOP=${NETLIST_TOP:-$top_results/6_final.v}
export NETLIST_SLICE=${NETLIST_SLICE:-$slice_results/6_final.v}
export NETLIST_SIM_BUILD=${NETLIST_SIM_BUILD:-$outputs/power/sim}
top_spef=${SPEF_TOP-$top_results/6_final.spef}
slice_spef=${SPEF_SLICE-$slice_results/6_final.spef}
sdc=$root/constraints/nce_top_func.sdc

for file in "$NETLIST_TOP" "$NETLIST_SLICE" "$top_spef" "$slice_spef" "$sdc"; do
  if [[ -n $file && ! -s $file ]]; then
    echo "POWER RATIO FAIL: no $file"
    exit 1
  fi
done

mkdir -p "$build"

# Activity, simulated again when a netlist is newer than its dump
runs=(idle quarter workload)
stale=()
for run in "${runs[@]}"; do
  vcd=$NETLIST_SIM_BUILD/$run.vcd
  if [[ ! -s $vcd || $NETLIST_TOP -nt $vcd || $NETLIST_SLICE -nt $vcd ]]; then
    stale+=("$run")
  fi
done
if ((${#stale[@]})); then
  bash "$root/checks/netlist_sim.sh" "${stale[@]}" || { echo "POWER RATIO FAIL: netlist simulation"; exit 1; }
fi

# Power of each run, one OpenSTA session each
pids=()
for run in "${runs[@]}"; do
  POWER_RUN=$run POWER_VCD=$NETLIST_SIM_BUILD/$run.vcd \
    POWER_SCOPE=${POWER_SCOPE:-nce_netlist_tb/bench/dut} \
    POWER_TOP_NETLIST=$NETLIST_TOP POWER_SLICE_NETLIST=$NETLIST_SLICE \
    POWER_TOP_SPEF=$top_spef POWER_SLICE_SPEF=$slice_spef POWER_SDC=$sdc \
    sta -no_splash -exit "$root/checks/power_ratio.tcl" > "$build/$run.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done
for run in "${runs[@]}"; do
  if ! grep -q "^power $run top " "$build/$run.log"; then
    grep -E 'ERROR|Error' "$build/$run.log" | head -5
    echo "POWER RATIO FAIL: no power figures for $run, see $build/$run.log"
    exit 1
  fi
done

if ((${#development[@]})); then
  echo "Development figures, from:"
  printf '  %s\n' "${development[@]}"
fi

# Figures and verdict
label=""
((${#development[@]})) && label=" (development figures)"
cat "$build"/{idle,quarter,workload}.log | grep -E '^(power|annotation) ' | awk -v label="$label" '
  $1 == "annotation" {
    share[$2] = $4 > 0 ? $3 / $4 : 0
    pins[$2] = $4
  }
  $1 == "power" {
    mw[$2, $3] = $5
    if ($3 ~ /^u_slice/)
      mw[$2, "slices"] += $5
    if ($3 != "macros")
      mw[$2, "all"] += $5
  }
  END {
    split("idle quarter workload", runs, " ")
    printf "%-10s %10s %12s %12s %12s %12s\n", "run", "from VCD", "top mW", "slices mW", "all mW", "macros mW"
    for (r = 1; r <= 3; r++) {
      run = runs[r]
      printf "%-10s %9.2f%% %12.4f %12.4f %12.4f %12.4f\n", run, 100 * share[run], mw[run, "top"],
        mw[run, "slices"], mw[run, "all"], mw[run, "macros"]
    }
    for (s = 0; s < 4; s++) {
      slice = "u_slice" s
      printf "%-10s %s: idle %.4f, quarter %.4f, full %.4f mW\n", "", slice, mw["idle", slice],
        mw["quarter", slice], mw["workload", slice]
    }

    failures = ""
    for (r = 1; r <= 3; r++)
      if (share[runs[r]] < 0.95)
        failures = failures sprintf("; %s activity on %.2f%% of %d pins, below 95%%", runs[r], 100 * share[runs[r]], pins[runs[r]])

    printf "\n%-10s %12s %12s\n", "level", "idle/full", "quarter/full"
    split("top slices all", levels, " ")
    for (l = 1; l <= 3; l++) {
      level = levels[l]
      full = mw["workload", level]
      if (full <= 0) {
        failures = failures sprintf("; no full-load power for %s", level)
        continue
      }
      idle = mw["idle", level] / full
      quarter = mw["quarter", level] / full
      printf "%-10s %11.1f%% %11.1f%%\n", level, 100 * idle, 100 * quarter
      if (idle > 0.15)
        failures = failures sprintf("; %s idle at %.1f%% of full load, limit 15%%", level, 100 * idle)
      if (quarter > 0.40)
        failures = failures sprintf("; %s quarter load at %.1f%% of full load, limit 40%%", level, 100 * quarter)
    }
    if (failures == "") {
      print "POWER RATIO PASS" label
    } else {
      print "POWER RATIO FAIL" label ": " substr(failures, 3)
      exit 1
    }
  }'
