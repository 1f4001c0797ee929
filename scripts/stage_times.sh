#!/usr/bin/env bash
# Stage times of a flow build
#
#   scripts/stage_times.sh [LOG_DIR]
set -u

logs=${1:-build/flow/logs/asap7/whitchurch_hdr/base}

# Print each finished log's elapsed time and peak memory
for log in "$logs"/*.log; do
  line=$(grep -h 'Elapsed time' "$log" | tail -n 1)
  [ -n "$line" ] || continue
  elapsed=$(sed 's/.*Elapsed time: \([0-9:.]*\).*/\1/' <<< "$line")
  peak_kb=$(sed 's/.*Peak memory: \([0-9]*\)KB.*/\1/' <<< "$line")
  printf '%-32s %10s %6.1f GB\n' "$(basename "$log")" "$elapsed" "$(echo "$peak_kb / 1000000" | bc -l)"
done

# Name the stage still running, if any
for log in "$logs"/*.tmp.log; do
  [ -f "$log" ] && printf '%-32s %10s\n' "$(basename "$log")" "running"
done
exit 0
