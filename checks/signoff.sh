#!/usr/bin/env bash
# Both levels to GDS, signoff on each, the project's own target scripts and
# the hand-off views
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/signoff_steps
mkdir -p "$logs"
source checks/steps.sh

slice=build/nce_slice/results/asap7/nce_slice/base
top=build/nce_top/results/asap7/nce_top/base

# Stage reuse by content: a build folder left by a stopped run is taken up
# where its stages still match the committed files (flow/stamps.py)
if ! python3 flow/stamps.py build > "$logs/stamps.log" 2>&1; then
  echo "FAIL  stamps, last lines of $logs/stamps.log:"
  tail -n 15 "$logs/stamps.log" | sed 's/^/    /'
  exit 1
fi
echo "PASS  stamps ($(grep -c 'removing' "$logs/stamps.log") stage results removed)"

# Builds, thread counts pinned: the slice alone on 14 threads, the top on 10
# up to global route beside the slice's sign-off (four), then on 14
step slice_gds make slice-final NUM_CORES=14
# A level's views are written only from its routed database; the abstract's
# rule would otherwise start a failed route again (r23)
step slice_views bash -c "test -s $slice/6_final.odb && make slice-abstract"

# The slice's sign-off runs beside the top's build, which reads only the
# slice's views and GDS
(signoff run signoff/nce_slice.toml -j 4 --record > "$logs/slice_signoff_run.log" 2>&1
 echo $? > "$logs/slice_signoff_run.status") &
slice_signoff=$!
step top_grt make top-grt NUM_CORES=10
# The top's first detailed route waits for the slice's sign-off. A run that
# takes up a build folder with the top already routed goes on beside it:
# the slice's sign-off then takes four threads more than the machine has
# for about 45 minutes, which costs time; the slice's sign-off figures came
# out the same at 8 and at 14 threads (r26, r30)
if [[ ! -s $top/5_route.odb ]]; then
  wait $slice_signoff
fi
step top_gds make top-final NUM_CORES=14
step top_views bash -c "test -s $top/6_final.odb && make top-abstract"
step slice_picture make slice-routed-picture
step top_picture make top-routed-picture

# Sign-off; a verdict of OPEN (failures all on the pending list) passes here
wait $slice_signoff
step slice_signoff bash -c "cat $logs/slice_signoff_run.log && exit \$(cat $logs/slice_signoff_run.status)"
step top_signoff signoff run signoff/nce_top.toml -j 8 --record

# Own target scripts
step scan_shift make scan-shift SCAN_SHIFT_STAGE=6_final
step four_state make four-state
step vt_share make vt-share CHECK_STAGE=6_final
step gated_flops make gated-flops CHECK_STAGE=6_final
step slice_floorplan openroad -python -exit -no_splash checks/floorplan.py nce_slice $slice/3_3_place_gp.odb flow/nce_slice/config.mk
step flat_timing bash checks/flat_timing.sh
step power_ratio bash checks/power_ratio.sh
step regfile_enables python3 checks/regfile_enables.py
step slice_drop_map python3 flow/ir_map.py build/signoff/nce_slice/ir 0.63 build/signoff_steps/nce_slice_ir.png
step top_drop_map python3 flow/ir_map.py build/signoff/nce_top/ir 0.63 build/signoff_steps/nce_top_ir.png
step port_cells make port-cells
step cell_count make cell-count

# Hand-off views, and the output transitions of the top's slow view
step handoff make handoff
step port_transitions make port-transitions

summary
