#!/usr/bin/env bash
# Hand-off views of one level, run as
#   flow/handoff/level.sh LEVEL RESULTS OUT SUPPLY_LAYER...
# with HANDOFF_RUN (the level's sign-off run folder), HANDOFF_CONSTRAINTS and
# HANDOFF_INPUTS (PLACE=FOLDER pairs for parasitics.py) set
set -euo pipefail

level=$1
results=$2
out_root=$3
shift 3
supply_layers=("$@")

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/flow/handoff
out=$out_root/$level
work=$out_root/work/$level
logs=$work/logs/asap7/$level/base
signoff_run=${HANDOFF_RUN:?}
constraints=${HANDOFF_CONSTRAINTS:?}
mkdir -p "$out" "$work"

fail() {
  echo "HANDOFF FAIL $level: $*" >&2
  exit 1
}

# One openroad session in the flow's setting of this level, two threads
session() {
  local script=$1 stem=$2
  shift 2
  if ! env "$@" make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$level/config.mk" \
      WORK_HOME="$work" NUM_CORES=2 run RUN_SCRIPT="$here/$script" RUN_LOG_NAME_STEM="$stem" \
      > "$work/$stem.make.log" 2>&1; then
    tail -n 5 "$logs/$stem.log" "$work/$stem.make.log" >&2 || true
    fail "$script ($stem) failed, log $logs/$stem.log"
  fi
}

# Inputs: the routed database and the abstract written from it
for file in 6_final.odb 6_final.gds 6_final.v 6_views.sdc "$level.lef" \
    "${level}_slow.lib" "${level}_typ.lib" "${level}_fast.lib"; do
  [[ -s $results/$file ]] || fail "missing $results/$file"
done
for file in "$level.lef" "${level}_slow.lib" "${level}_typ.lib" "${level}_fast.lib"; do
  [[ $results/$file -nt $results/6_final.odb ]] \
    || fail "$results/$file is older than the routed database; make the level's abstract again"
done
if grep -q '^set_driving_cell .*\[get_ports {\(core_clk\|ring_clk\)}\]$' "$results/6_views.sdc"; then
  fail "the abstract's SDC drives a clock port through a cell, whose delay would go into every arc"
fi

# Parasitics, once the sign-off run is known to be of this layout and these
# constraints
python3 "$here/parasitics.py" "$signoff_run/report.json" ${HANDOFF_INPUTS:?} "$out/$level" \
  || fail "no sign-off parasitics of the present layout"

# GDS, the top's with its slices merged
cp "$results/6_final.gds" "$out/$level.gds"
if [[ $level == nce_top ]]; then
  "${PYTHON_EXE:-python3}" "$here/gds_check.py" "$out/$level.gds" nce_top nce_slice 4 || fail "GDS"
else
  "${PYTHON_EXE:-python3}" "$here/gds_check.py" "$out/$level.gds" "$level" || fail "GDS"
fi

# Netlists: the flow's, and the power-aware one from the same database
cp "$results/6_final.v" "$out/$level.v"
session netlist.tcl netlist HANDOFF_DATABASE="$results/6_final.odb" \
  HANDOFF_PLAIN="$work/plain.v" HANDOFF_POWERED="$out/$level.pg.v"
cmp -s "$work/plain.v" "$out/$level.v" || fail "the database no longer writes the flow's netlist"

# LEF
openroad -threads 2 -python -exit -no_splash "$here/abstract_lef.py" "$results/6_final.odb" \
  "$results/$level.lef" "$out/$level.lef" "${supply_layers[@]}" > "$work/lef.log" 2>&1 \
  || { cat "$work/lef.log" >&2; fail "LEF"; }

# Clock insertion at each corner, the top's through to the slices' registers
declare -A labels=([slow]=SS [typ]=TT [fast]=FF)
for corner in slow typ fast; do
  block=()
  if [[ $level == nce_top ]]; then
    inner=$out_root/work/nce_slice/insertion_$corner
    [[ -s $inner ]] || fail "no slice insertion at ${labels[$corner]} in $inner; the slice goes first"
    block=(HANDOFF_BLOCK_INSERTION="nce_slice $inner")
  fi
  session insertion.tcl "insertion_$corner" HANDOFF_CORNER=$corner HANDOFF_DATABASE="$results/6_final.odb" \
    HANDOFF_SPEF="$out/${level}_${labels[$corner]}.spef" HANDOFF_VIEWS_SDC="$results/6_views.sdc" \
    HANDOFF_INSERTION="$work/insertion_$corner" "${block[@]}"
done

# SDC of each mode at each sign-off corner, read back against the project SDC
for mode in func shift; do
  for corner in slow typ fast; do
    name=${level}_${mode}_${labels[$corner]}
    models=()
    if [[ $corner == slow ]]; then
      models=(HANDOFF_MODELS="$work/models_$mode")
    fi
    common=(HANDOFF_CORNER=$corner HANDOFF_MODE=$mode HANDOFF_DATABASE="$results/6_final.odb"
      HANDOFF_SPEF="$out/${level}_${labels[$corner]}.spef" HANDOFF_SDC="$constraints/${level}_$mode.sdc"
      HANDOFF_OUT="$out/$name.sdc" HANDOFF_SLACKS="$work/$name.slacks")
    session resolve_sdc.tcl "resolve_$name" "${common[@]}" "${models[@]}"
    session check_sdc.tcl "check_$name" "${common[@]}"
  done
done

# Liberty with the measured insertion, marked where it rests on another model
# in either mode
sort -u "$work/models_func" "$work/models_shift" > "$work/models"
libs=()
for corner in slow typ fast; do
  python3 "$here/liberty.py" "$results/${level}_$corner.lib" "$out/${level}_${labels[$corner]}.lib" \
    "${labels[$corner]}" "$work/models" "$work/insertion_$corner" || fail "Liberty at ${labels[$corner]}"
  libs+=("$out/${level}_${labels[$corner]}.lib")
done
session check_views.tcl views HANDOFF_LEF="$out/$level.lef" HANDOFF_LIBS="${libs[*]}"

echo "$level: $(find "$out" -type f | wc -l) files in $out"
