#!/usr/bin/env bash
# Report of the frame_done ECO
set -uo pipefail
cd "$(dirname "$0")/../.."
: "${FRAME_DONE_REPORTS:?}" "${FRAME_DONE_RESULTS:?}" "${FRAME_DONE_LOGS:?}" "${FRAME_DONE_START_ODB:?}"
: "${FRAME_DONE_START_DEF:?}" "${FRAME_DONE_START_SPEF:?}" "${FRAME_DONE_SDC:?}" "${FLOW_HOME:?}"
reports=$FRAME_DONE_REPORTS
results=$FRAME_DONE_RESULTS
summary=$reports/summary.txt
failures=()
rm -f "$summary"

for file in "$FRAME_DONE_START_ODB" "$FRAME_DONE_START_DEF" "$FRAME_DONE_START_SPEF" "$results"/6_final.{odb,def,spef,v,gds} \
    "$reports/masters.tsv" "$reports/clocks.tsv"; do
  if [ ! -s "$file" ]; then
    echo "frame_done report: FAIL, $file not found"
    exit 1
  fi
done

# Compare the final layout with the start
echo "frame_done report: comparing $FRAME_DONE_START_DEF with $results/6_final.def"
if ! python3 eco/frame_done/figures.py --masters "$reports/masters.tsv" --start "$FRAME_DONE_START_DEF" \
    --final "$results/6_final.def" --out "$reports/figures.tsv"; then
  failures+=("frozen figures")
fi
figure() { awk -F'\t' -v name="$1" '$1 == "figure" && $2 == name {print $3}' "$reports/figures.tsv" 2>/dev/null; }
if [ "$(figure cells_moved)" != 0 ]; then
  failures+=("cells moved: $(figure cells_moved)")
fi
awk -F'\t' '$1 == "removed" {print $2}' "$reports/figures.tsv" > "$reports/removed_cells.txt" 2>/dev/null

# Time each corner and mode on the extracted databases, the start's beside the ECO's
leaves=$(awk -F'\t' 'NR > 1 {print $3}' "$reports/clocks.tsv" | sort -u | paste -sd,)
rm -f "$reports"/timing_*.tsv
time_side() {
  local side=$1 odb=$2 spef=$3 corner mode stem
  for corner in SS TT FF; do
    for mode in func shift; do
      stem=eco_9_timing_${side}_${corner}_$mode
      echo "frame_done report: timing of the $side database at $corner in $mode"
      TIMING_CORNER=$corner TIMING_MODE=$mode TIMING_OUT="$reports/timing_${side}_${corner}_$mode.tsv" \
        TIMING_ODB="$odb" TIMING_SPEF="$spef" TIMING_LEAVES=$leaves \
        /usr/bin/time -v -o "$FRAME_DONE_LOGS/$stem.time" \
        openroad -no_init -exit -threads "${FRAME_DONE_THREADS:-3}" eco/frame_done/timing.tcl \
        > "$FRAME_DONE_LOGS/$stem.log" 2>&1 || tail -5 "$FRAME_DONE_LOGS/$stem.log"
      grep '^frame_done:' "$FRAME_DONE_LOGS/$stem.log" | sed 's/^/  /'
    done
  done
}
time_side start "$FRAME_DONE_START_ODB" "$FRAME_DONE_START_SPEF" > "$reports/timing_start.log" &
start_job=$!
time_side final "$results/6_final.odb" "$results/6_final.spef" > "$reports/timing_final.log"
wait $start_job
cat "$reports/timing_start.log" "$reports/timing_final.log"
timing() { awk -F'\t' -v name="$3" '$3 == name {print $4}' "$reports/timing_$1_$2.tsv" 2>/dev/null; }
for side in start final; do
  for corner in SS TT FF; do
    for mode in func shift; do
      for kind in setup_ps hold_ps; do
        value=$(timing ${side}_$corner $mode $kind)
        if [ -z "$value" ]; then
          failures+=("$kind of the $side database, $mode $corner: not measured")
        elif [ $side = final ] && awk -v v="$value" 'BEGIN {exit !(v < 0)}'; then
          failures+=("$kind $mode $corner: $value ps")
        fi
      done
    done
  done
done
if [ "$(timing final_TT func clock_pins_over)" != 0 ]; then
  failures+=("clock pins over ${FRAME_DONE_CLOCK_SLEW_PS:-60} ps at TT: $(timing final_TT func clock_pins_over)")
fi

# Shift every chain of the final netlist
echo "frame_done report: scan shift simulation of $results/6_final.v"
if ! SCAN_SIM_OUT="$reports/scan_sim" NETLIST="$results/6_final.v" bash scripts/scan_shift_sim.sh > "$reports/scan_shift_sim.log" 2>&1; then
  failures+=("scan shift")
fi
tail -3 "$reports/scan_shift_sim.log" | sed 's/^/  /'

# Write the summary
{
  echo "frame_done ECO on $FRAME_DONE_START_ODB"
  echo
  echo "Frozen figures"
  for name in cells_added cells_removed cells_resized cells_moved nets_rerouted; do
    printf '  %-16s %s\n' "$name" "$(figure $name)"
  done
  echo
  echo "Steps (wall time, peak memory)"
  for file in "$FRAME_DONE_LOGS"/eco_*.time; do
    [ -f "$file" ] || continue
    printf '  %-28s %10s %8.1f GB\n' "$(basename "$file" .time)" \
      "$(awk -F': ' '/Elapsed/ {print $2}' "$file")" \
      "$(awk -F': ' '/Maximum resident/ {print $2 / 1048576}' "$file")"
  done
  [ -f "$reports/route_attempts.tsv" ] && sed 's/^/  /' "$reports/route_attempts.tsv"
  echo
  echo "Timing on the extracted databases (ps): start / ECO"
  for corner in SS TT FF; do
    for mode in func shift; do
      for kind in setup_ps hold_ps setup_tns_ps; do
        printf '  %-3s %-6s %-13s %10s / %s\n' $corner $mode $kind "$(timing start_$corner $mode $kind)" \
          "$(timing final_$corner $mode $kind)"
      done
    done
  done
  printf '  %-24s %10s / %s\n' "clock-pin slew at TT" "$(timing start_TT func clock_pin_slew_ps)" "$(timing final_TT func clock_pin_slew_ps)"
  for leaf in ${leaves//,/ }; do
    printf '  %-24s %10s / %s\n' "$leaf" "$(timing start_TT func "leaf_slew_ps $leaf")" "$(timing final_TT func "leaf_slew_ps $leaf")"
  done
  echo
  echo "Scan: $(grep -h 'SCAN SHIFT' "$reports/scan_shift_sim.log" | tail -1)"
  echo
  echo "Removed cells, for the [frozen] table's except: $reports/removed_cells.txt"
  echo
  if [ ${#failures[@]} -eq 0 ]; then
    echo "frame_done report: PASS"
  else
    printf 'frame_done report: FAIL: %s\n' "${failures[@]}"
  fi
} > "$summary.tmp"
cat "$summary.tmp"
if [ ${#failures[@]} -ne 0 ]; then
  mv "$summary.tmp" "$reports/summary_failed.txt"
  exit 1
fi
mv "$summary.tmp" "$summary"
