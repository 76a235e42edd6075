#!/usr/bin/env bash
# Flat timing of nce_top with its four slices, run as
#   checks/flat_timing.sh [--top-spef FILE] [--slice-spef FILE] [--insertion-limit NS]
#     [--skew-limit NS] [TOP_NETLIST [SLICE_NETLIST]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
source "$root/checks/variant.sh"
select_variant "FLAT TIMING"
build=${FLAT_TIMING_BUILD:-$outputs/flat_timing}

top_netlist=$top_results/6_final.v
slice_netlist=$slice_results/6_final.v
top_spef=
slice_spef=
top_database=
slice_database=
insertion_limit=${FLAT_INSERTION_LIMIT_NS:-0.600}
skew_limit=${FLAT_SKEW_LIMIT_NS:-0.100}

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

positional=()
while (($#)); do
  case $1 in
    --top-spef) top_spef=${2:?}; shift 2 ;;
    --slice-spef) slice_spef=${2:?}; shift 2 ;;
    --insertion-limit) insertion_limit=${2:?}; shift 2 ;;
    --skew-limit) skew_limit=${2:?}; shift 2 ;;
    # Development only, see below
    --estimate-top) top_database=${2:?}; shift 2 ;;
    --estimate-slice) slice_database=${2:?}; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) positional+=("$1"); shift ;;
  esac
done
((${#positional[@]} <= 2)) || fail "more than two netlists given"
top_netlist=${positional[0]:-$top_netlist}
slice_netlist=${positional[1]:-$slice_netlist}
top_spef=${top_spef:-${top_netlist%.v}.spef}
slice_spef=${slice_spef:-${slice_netlist%.v}.spef}

# Limits may be tightened, never relaxed
awk -v value="$insertion_limit" 'BEGIN { exit !(value + 0 > 0 && value + 0 <= 0.600) }' \
  || fail "insertion limit $insertion_limit ns is not within 0 to 0.600 ns"
awk -v value="$skew_limit" 'BEGIN { exit !(value + 0 > 0 && value + 0 <= 0.100) }' \
  || fail "skew limit $skew_limit ns is not within 0 to 0.100 ns"

mkdir -p "$build"
label=FLAT
estimated=()

# Development only: netlist and placement parasitics from a database. The
# figures are then estimates, and the run never passes.
estimate() {
  local level=$1 database=$2
  [[ -f $database ]] || fail "missing database $database"
  mkdir -p "$build/estimate"
  cat > "$build/estimate/estimate.tcl" <<'EOF'
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_2{11120,20122,20123}.lib*] {
  read_liberty $file
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ESTIMATE_DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_OUT).v
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
EOF
  ESTIMATE_DATABASE=$database ESTIMATE_OUT=$build/estimate/$level \
    openroad -no_splash -threads 2 -exit "$build/estimate/estimate.tcl" > "$build/estimate/$level.log" 2>&1 \
    || fail "parasitic estimate of $database, see $build/estimate/$level.log"
  estimated+=("$level")
  label="FLAT ESTIMATE"
}
if [[ -n $top_database ]]; then
  estimate top "$top_database"
  top_netlist=$build/estimate/top.v
  top_spef=$build/estimate/top.spef
fi
if [[ -n $slice_database ]]; then
  estimate slice "$slice_database"
  slice_netlist=$build/estimate/slice.v
  slice_spef=$build/estimate/slice.spef
fi

missing=()
for file in "$top_netlist" "$slice_netlist" "$top_spef" "$slice_spef" \
  "$root/constraints/nce_top_func.sdc" "$root/constraints/nce_top_shift.sdc"; do
  [[ -s $file ]] || missing+=("$file")
done
((${#missing[@]} == 0)) || fail "missing ${missing[*]}"

echo "$label inputs $top_netlist $slice_netlist $top_spef $slice_spef"
if ((${#estimated[@]})); then
  echo "$label parasitics of ${estimated[*]} estimated from placement, not sign-off figures"
fi
echo "$label limits insertion_ns $insertion_limit skew_ns $skew_limit"

# One corner at a time, both modes side by side with two threads each
reasons=()
declare -A sessions
for corner in SS FF; do
  started=$SECONDS
  for mode in func shift; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LABEL=$label FLAT_ROOT=$root \
      FLAT_SDC=constraints/nce_top_$mode.sdc \
      FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
      FLAT_TOP_SPEF=$top_spef FLAT_SLICE_SPEF=$slice_spef \
      FLAT_INSERTION_LIMIT_NS=$insertion_limit FLAT_SKEW_LIMIT_NS=$skew_limit \
      sta -no_init -no_splash -threads 2 -exit "$root/checks/flat_timing.tcl" \
      > "$build/${mode}_$corner.log" 2>&1 &
    sessions[$mode]=$!
  done
  for mode in func shift; do
    wait "${sessions[$mode]}"
    status=$?
    log=$build/${mode}_$corner.log
    grep "^$label $mode $corner " "$log" | grep -v " complete$"
    while IFS= read -r line; do
      reasons+=("${line#"$label $mode $corner miss "}|$mode $corner")
    done < <(grep "^$label $mode $corner miss " "$log")
    # sta exits with 0 after an error of its own, so the closing line decides.
    if ((status)) || ! grep -q "^$label $mode $corner complete$" "$log"; then
      reasons+=("session did not complete, see $build/MODE_CORNER.log|$mode $corner")
    fi
  done
  echo "$label $corner runtime_s $((SECONDS - started))"
done

# One reason for each kind of miss, with the sessions that saw it
summary=()
if ((${#estimated[@]})); then
  summary+=("parasitics of ${estimated[*]} estimated, not sign-off figures")
fi
if ((${#reasons[@]})); then
  while IFS= read -r line; do
    summary+=("$line")
  done < <(printf '%s\n' "${reasons[@]}" | awk -F'|' '
    !($1 in sessions) { order[++count] = $1; sessions[$1] = $2; next }
    { sessions[$1] = sessions[$1] ", " $2 }
    END { for (i = 1; i <= count; i++) print order[i] " (" sessions[order[i]] ")" }')
fi
if ((${#summary[@]})); then
  reason_text=$(printf '%s; ' "${summary[@]}")
  fail "${reason_text%; }"
fi
echo "FLAT TIMING PASS"
