#!/usr/bin/env bash
# Checks that run on every landing; prints one line a step and a closing count
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/ci
mkdir -p "$logs"
source checks/steps.sh

# The committed cases are what the generator writes
cases_unchanged() {
  python3 tests/generate_cases.py
  git status --porcelain -- tests/cases
  test -z "$(git status --porcelain -- tests/cases)"
}

# signoff's verdict line, failing on anything but PASS or PARTIAL
signoff_step() {
  signoff run "$@" -j 4
}

placed=build/nce_slice/results/asap7/nce_slice/base/3_3_place_gp.odb
top_synth=build/nce_top/results/asap7/nce_top/base/1_2_yosys.v

step model python3 -m unittest discover -s model -p 'test_*.py'
step cases cases_unchanged
step unit_coding bash tests/unit/run.sh
step unit_scaler bash tests/unit/run_scaler.sh
step unit_port_transitions python3 -m unittest tests/unit/test_port_transitions.py
step four_state bash tests/four_state/run.sh
step rtl_runs bash tests/rtl_runs/run.sh
step slice_function signoff_step signoff/nce_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_slice
step top_function signoff_step signoff/nce_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
step slice_placement make slice-global-place
step slice_floorplan_targets openroad -python -exit -no_splash checks/floorplan.py nce_slice "$placed" flow/nce_slice/config.mk
step slice_early signoff_step signoff/nce_slice.toml --early "$placed" --out build/ci/early_slice
step top_synthesis make top-synth SLICE_ABSTRACT_SOURCE=3_place
step top_early signoff_step signoff/nce_top.toml --early "$top_synth" --out build/ci/early_top

summary
