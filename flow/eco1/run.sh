#!/usr/bin/env bash
# Functional ECO of release 1.1 on the routed top of release 1.0, as the
# flow variant eco1 of the top. ECO_ORFS is the flow's make call for the
# variant, ECO_RTL the patched copy's top-level files, ECO_LIBERTY the kit's
# Liberty folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
for var in ECO_ORFS ECO_RTL ECO_LIBERTY; do
  if [[ -z ${!var:-} ]]; then
    echo "eco: $var is not set" >&2
    exit 1
  fi
done

base=build/nce_top/results/asap7/nce_top/base
results=build/nce_top/results/asap7/nce_top/eco1
logs=build/nce_top/logs/asap7/nce_top/eco1
orfs() { eval "$ECO_ORFS" '"$@"'; }

# Reuse by content: the released top, the patch, the ECO's scripts and the
# top's flow settings
test -s $base/6_final.odb
stamp=$(cat $base/6_final.odb eco/eco1_framing_errors.patch flow/eco1/* flow/nce_top/config.mk \
  flow/scripts/top_layer_rc.tcl flow/scripts/slew_swap.tcl flow/scripts/final_names.tcl | sha256sum | cut -c1-64)
if [[ -s $results/6_final.gds && -s $results/nce_top_fast.lib && "$(cat $results/eco_stamp 2>/dev/null)" == "$stamp" ]]; then
  echo "eco: up to date with the released top and the ECO's files"
  exit 0
fi
for folder in results logs reports objects; do
  rm -rf build/nce_top/$folder/asap7/nce_top/eco1
done
mkdir -p $results $logs

# Patched RTL with the released synthesis settings: the equivalence reference
orfs synth VERILOG_FILES="$ECO_RTL"
test -s $results/1_2_yosys.v

# Cones of the new and changed registers
dump() {
  orfs run RUN_SCRIPT=$root/flow/eco1/netlist_dump.tcl RUN_LOG_NAME_STEM=6_eco_dump_$1 \
    NCE_DUMP_DESIGN=$2 NCE_DUMP_OUT=$root/$results/6_eco_$1.txt > /dev/null
}
dump released ../base/1_2_yosys.v
dump new 1_2_yosys.v
dump start ../base/6_final.odb
python3 flow/eco1/cones.py "$ECO_LIBERTY" $results/6_eco_released.txt $results/6_eco_new.txt $results/6_eco_start.txt \
  $results/6_eco_plan.tcl $results/6_eco_summary.json

# Edits, placement and route; a pin that loses its access point (DRT-1231)
# has its net routed afresh in the next attempt, and the third attempt lays
# every net again from its guide
pins=$results/6_eco_extra_pins.txt
cp flow/eco1/access_pins.txt $pins
for attempt in 1 2 3; do
  log=$logs/6_eco_apply_$attempt.log
  if orfs run RUN_SCRIPT=$root/flow/eco1/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply_$attempt \
      NCE_ECO_START=../base/6_final.odb NCE_ECO_PLAN=$root/$results/6_eco_plan.tcl \
      NCE_ECO_EXTRA_PINS=$root/$pins NCE_ECO_FULL_ROUTE=$((attempt == 3)) NCE_ECO_DRIVE_SPAN_UM=20 \
      NCE_ECO_RESIZE=$root/flow/eco1/resize.txt > /dev/null \
      && test -s $results/6_1_fill.odb; then
    break
  fi
  found=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $log | sort -u)
  if [[ -z $found || $attempt == 3 ]]; then
    echo "eco: the edit session failed (attempt $attempt), last lines of $log:" >&2
    tail -n 20 $log >&2
    exit 1
  fi
  echo "$found" >> $pins
  echo "eco: attempt $attempt stopped on $(echo "$found" | wc -l) pins without access points; again"
done
grep -h '^ECO ' $logs/6_eco_apply_*.log | tail -n 12

# Repair on the new cells' paths, final report and GDS as the released top's
orfs run RUN_SCRIPT=$root/flow/eco1/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_repair \
  NCE_ECO_PLAN=$root/$results/6_eco_plan.tcl > /dev/null
test -s $results/6_1_swaps.tcl
grep -h '^ECO repair' $logs/6_eco_repair.log
cp $base/6_final.sdc $results/6_final.sdc
orfs do-6_report PRE_FINAL_REPORT_TCL=$root/flow/eco1/eco_final_report.tcl > /dev/null
test -s $results/6_final.odb
orfs do-gds > /dev/null
test -s $results/6_final.gds

# Timing views, one corner a session, as the released top's (Makefile)
grep -v '^set_driving_cell .*\[get_ports {\(core_clk\|ring_clk\)}\]$' $results/6_final.sdc > $results/6_views.sdc
test $(( $(wc -l < $results/6_final.sdc) - $(wc -l < $results/6_views.sdc) )) -eq 2
ln -sf 6_final.odb $results/6_views.odb
ln -sf 6_final.spef $results/6_views.spef
for corner in slow typ fast; do
  orfs do-generate_abstract CORNERS=$corner ABSTRACT_SOURCE=6_views > /dev/null
done
test -s $results/nce_top_fast.lib
echo "$stamp" > $results/eco_stamp
echo "eco: done"
