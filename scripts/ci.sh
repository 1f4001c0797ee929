#!/usr/bin/env bash
# Whitchurch-HDR checks, in order, with a summary
#
# Every step runs even when an earlier one fails, except where a step needs the database that an
# earlier one builds. The run fails when any step fails.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export NUM_CORES="${NUM_CORES:-8}"
signoff_jobs="${SIGNOFF_JOBS:-8}"

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Model and cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check

# Unit tests
step unit-sram bash scripts/run_sram_unit.sh
step unit-sram-stock-fails bash -c '! bash scripts/run_sram_unit.sh --stock > build/sram_stock.log 2>&1'
step unit-regs bash scripts/run_regs_unit.sh
step unit-control bash scripts/run_control_unit.sh
step unit-filter bash scripts/run_unit.sh
step unit-stages bash scripts/run_stages.sh

# Function: the testbench against the model's cases, mutants and coverage
step signoff-function signoff run signoff/whitchurch_hdr.toml --only lock,design,bench,mutants,coverage \
  -j "$signoff_jobs" --out build/signoff/function

# Four-state reset run, with its self-test
step four-state-selftest bash scripts/four_state_sim.sh --selftest

# Layout through global placement, with the flow's own checks after placement
if step place make place; then
  placed=$(make -s placed-odb)
  step signoff-early signoff run signoff/whitchurch_hdr.toml --early "$placed" -j "$signoff_jobs" \
    --out build/signoff/early
  step check-floorplan make check-floorplan
  step check-floorplan-selftest make check-floorplan-selftest
  step check-place-selftest make check-place-selftest
  step scan-shift-selftest env ODB="$placed" SCAN_SIM_OUT=build/scan_sim_ci bash scripts/scan_shift_sim.sh --selftest
else
  for skipped in signoff-early check-floorplan check-floorplan-selftest check-place-selftest scan-shift-selftest; do
    failed=$((failed + 1))
    failures="$failures $skipped(no placed database)"
  done
fi

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
