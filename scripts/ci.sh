#!/usr/bin/env bash
# Whitchurch-HDR continuous integration
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

# Thread counts
# The flow and the function lane run side by side, 8 + 6 threads. The checks after placement start
# only when both are done, and take 6 + 4 + 1 + 1. CI therefore never asks for more than 14 threads.
flow_cores=8
function_jobs=6
early_jobs=6
selftest_cores=4

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
started=$SECONDS

steps=(model cases unit-sram unit-sram-stock-fails unit-regs unit-control unit-filter unit-stages
  signoff-function four-state-selftest frame-done-bench place signoff-early check-floorplan check-floorplan-selftest
  check-place-selftest scan-shift-selftest pin-order-selftest)
after_place=(signoff-early check-floorplan check-floorplan-selftest check-place-selftest scan-shift-selftest
  pin-order-selftest)

# Run one step into its own log and record its verdict and time
step() {
  local name=$1
  shift
  local start=$SECONDS verdict=pass
  echo "=== $name: started"
  "$@" > "$logs/$name.log" 2>&1 < /dev/null || verdict=FAIL
  echo "$verdict $((SECONDS - start))" > "$logs/$name.result"
  echo "=== $name: $verdict ($((SECONDS - start)) s)"
  [ "$verdict" = pass ]
}

# Run the kit's SRAM model, which must fail in simulation
# A build that stops early also exits non-zero, so the script's own verdict line is required too.
stock_fails() {
  local output status
  output=$(bash scripts/run_sram_unit.sh --stock 2>&1)
  status=$?
  echo "$output"
  [ "$status" -ne 0 ] && grep -q '^kit model run: failed as expected' <<< "$output"
}

# Model, unit tests and function sign-off
function_lane() {
  step model python3 model/test_model.py
  step cases python3 model/gen_cases.py --check
  step unit-sram bash scripts/run_sram_unit.sh
  step unit-sram-stock-fails stock_fails
  step unit-regs bash scripts/run_regs_unit.sh
  step unit-control bash scripts/run_control_unit.sh
  step unit-filter bash scripts/run_unit.sh
  step unit-stages bash scripts/run_stages.sh
  step signoff-function signoff run signoff/whitchurch_hdr.toml --only lock,design,bench,mutants,coverage \
    -j "$function_jobs" --out build/signoff/function
  step four-state-selftest bash scripts/four_state_sim.sh --selftest
  step frame-done-bench make frame-done-bench FRAME_DONE_JOBS="$function_jobs"
}

# Start the function lane beside the flow
function_lane &
function_pid=$!

# Synthesis, floorplan and global placement
placed_ok=0
step place make place NUM_CORES="$flow_cores" && placed_ok=1
wait "$function_pid"

# Checks on the placed database, side by side
if [ "$placed_ok" -eq 1 ]; then
  placed=$(make -s placed-odb)
  step signoff-early signoff run signoff/whitchurch_hdr.toml --early "$placed" -j "$early_jobs" \
    --out build/signoff/early &
  step check-place-selftest make check-place-selftest NUM_CORES="$selftest_cores" &
  step scan-shift-selftest env ODB="$placed" SCAN_SIM_OUT=build/scan_sim_ci \
    bash scripts/scan_shift_sim.sh --selftest &
  {
    step check-floorplan make check-floorplan
    step check-floorplan-selftest make check-floorplan-selftest
    step pin-order-selftest bash -c "mkdir -p build/pin_order_ci &&
      ODB=$placed OUT=build/pin_order_ci openroad -exit -no_init -threads 1 scripts/pin_order_report.tcl &&
      python3 scripts/check_pin_order.py --selftest build/pin_order_ci/whitchurch_hdr_pin_order.csv"
  } &
  wait
else
  for name in "${after_place[@]}"; do
    echo "FAIL - no placed database" > "$logs/$name.result"
    echo "=== $name: FAIL (no placed database)"
  done
fi

# Summary
# A step without a result file never ran to its end, so it counts as failed.
passed=0
failed=0
failures=""
echo
echo "=== summary, logs in $logs/"
printf '%-26s %-7s %8s  %s\n' step verdict seconds log
for name in "${steps[@]}"; do
  verdict=FAIL
  seconds=-
  note="no result"
  [ -f "$logs/$name.result" ] && read -r verdict seconds note < "$logs/$name.result"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
  printf '%-26s %-7s %8s  %s\n' "$name" "$verdict" "$seconds" "${note:-$logs/$name.log}"
done

# Print the end of each failing log
for name in $failures; do
  if [ -s "$logs/$name.log" ]; then
    echo
    echo "=== $name: last 30 lines of $logs/$name.log"
    tail -n 30 "$logs/$name.log"
  fi
done

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
