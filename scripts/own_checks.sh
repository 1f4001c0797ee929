#!/usr/bin/env bash
# Project checks beyond the sign-off
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${OWN_CHECKS_THREADS:-4}
out=build/own_checks
flow_results=build/flow/results/asap7/whitchurch_hdr/base
selftest=""
[ "${1:-}" = "--selftest" ] && selftest=--selftest
mkdir -p "$out"
summary=$out/summary.txt
rows=$out/rows.tsv
: > "$rows"

# Pick the database, the final one by default
odb=${ODB:-$flow_results/6_final.odb}
spef=${SPEF:-}
if [ -z "${ODB:-}" ] && [ -z "$spef" ] && [ -f "$flow_results/6_final.spef" ]; then
  spef=$flow_results/6_final.spef
fi

# Four-state reset run
start=$SECONDS
echo "=== four-state reset run"
bash scripts/four_state_sim.sh $selftest 2>&1 | tee "$out/four_state.log"
unknown=$(sed -n 's/^four-state unknown samples: //p' "$out/four_state.log")
cycles=$(sed -n 's/^four-state design: running with \([0-9]*\) reset cycles/\1/p' "$out/four_state.log")
clean=$(sed -n 's/^four-state shortest clean reset: //p' "$out/four_state.log")
figure="${unknown:-not measured} unknown samples after a ${cycles:-?}-cycle reset"
[ -n "$clean" ] && figure="$figure, clean from a reset of $clean cycles"
if grep -q '^four-state design: PASS' "$out/four_state.log"; then
  verdict=PASS
else
  verdict=FAIL
fi
printf 'four_state\t%s\t0\t%s\n' "$figure" "$verdict" >> "$rows"
echo "=== four-state reset run: $verdict ($((SECONDS - start)) s)"

# Checks on the database
start=$SECONDS
echo "=== database checks on $odb${spef:+ with $spef}"
layout_rows=$out/layout.tsv
rm -f "$layout_rows"
ODB=$odb SPEF=$spef SDC=constraints/whitchurch_hdr.sdc RESULTS=$layout_rows \
  SELFTEST=$([ -n "$selftest" ] && echo 1 || echo 0) \
  openroad -exit -no_init -threads "$threads" scripts/own_checks.tcl 2>&1 \
  | grep -v 'STA-1212' | tee "$out/layout.log"
layout_status=${PIPESTATUS[0]}
if [ -s "$layout_rows" ]; then
  grep -v '^selftest_' "$layout_rows" >> "$rows"
else
  for name in fanout slvt utilisation clock_insertion global_skew clock_balance; do
    printf '%s\tnot measured: openroad exited with %s, see %s\t-\tFAIL\n' "$name" "$layout_status" \
      "$out/layout.log" >> "$rows"
  done
fi
echo "=== database checks: exit $layout_status ($((SECONDS - start)) s)"

# Self-test results
if [ -n "$selftest" ]; then
  fault_line=$(grep -E '^four-state selftest: ' "$out/four_state.log" | tail -n 1)
  case $fault_line in
    *PASS*) printf 'selftest_four_state\t%s\tmust fail\tPASS\n' "${fault_line#*PASS, }" >> "$rows" ;;
    *) printf 'selftest_four_state\t%s\tmust fail\tFAIL\n' "${fault_line:-no selftest result}" >> "$rows" ;;
  esac
  if [ -s "$layout_rows" ] && grep -q '^selftest_' "$layout_rows"; then
    grep '^selftest_' "$layout_rows" >> "$rows"
  else
    printf 'selftest_layout\tno selftest result from openroad\tmust fail\tFAIL\n' >> "$rows"
  fi
fi

# Write the summary
{
  printf 'check\tfigure\tlimit\tverdict\n'
  cat "$rows"
} > "$summary"
echo "=== summary ($summary)"
column -t -s $'\t' "$summary" 2>/dev/null || cat "$summary"

# Count the rows of one kind (design, selftest or all) with one verdict
count() {
  awk -F'\t' -v kind="$1" -v verdict="$2" \
    'NR > 1 && $4 == verdict && (kind == "all" || (kind == "selftest") == ($1 ~ /^selftest_/))' "$summary" | wc -l
}
if [ -n "$selftest" ]; then
  echo "design checks: $(count design PASS) passed, $(count design FAIL) failed"
  echo "selftests: $(count selftest PASS) passed, $(count selftest FAIL) failed"
fi
failed=$(count all FAIL)
echo "$(count all PASS) passed, $failed failed"
[ "$failed" -eq 0 ]
