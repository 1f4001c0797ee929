#!/usr/bin/env bash
# Detailed route of the frame_done ECO, with restarts
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
: "${FRAME_DONE_ORFS_RUN:?}" "${FRAME_DONE_LOGS:?}" "${FRAME_DONE_RESULTS:?}" "${FRAME_DONE_REPORTS:?}"
attempts=${FRAME_DONE_ROUTE_ATTEMPTS:-4}
mkdir -p "$FRAME_DONE_LOGS" "$FRAME_DONE_REPORTS"
rm -f "$FRAME_DONE_RESULTS/eco_7_route.odb" "$FRAME_DONE_REPORTS"/route_attempts.tsv
printf 'attempt\tkind\tstatus\tseconds\tpeak_kb\tpins_added\n' > "$FRAME_DONE_REPORTS/route_attempts.tsv"

# One attempt: $1 number, $2 incremental or full
route() {
  local attempt=$1 kind=$2 start=$SECONDS status
  local stem=eco_7_route_$attempt
  echo "frame_done route: attempt $attempt ($kind), log $FRAME_DONE_LOGS/$stem.log"
  FRAME_DONE_ATTEMPT=$attempt FRAME_DONE_EXTRA_PINS="$pins" FRAME_DONE_FULL_ROUTE=$([ "$kind" = full ] && echo 1 || echo 0) \
    /usr/bin/time -v -o "$FRAME_DONE_LOGS/$stem.time" \
    $FRAME_DONE_ORFS_RUN RUN_SCRIPT="$here/route.tcl" RUN_LOG_NAME_STEM="$stem" > /dev/null
  status=$?
  local peak
  peak=$(awk -F': ' '/Maximum resident/ {print $2}' "$FRAME_DONE_LOGS/$stem.time" 2>/dev/null)
  grep -hE '^frame_done:|Number of violations|DRT-1231|ERROR' "$FRAME_DONE_LOGS/$stem.log" | sed 's/^/  /'
  echo "frame_done route: attempt $attempt exit $status, $((SECONDS - start)) s, peak ${peak:-?} kB"
  found=$(grep -ho 'Pin .* does not have access point' "$FRAME_DONE_LOGS/$stem.log" \
    | sed -e 's/^Pin //' -e 's/ does not have access point$//' | sort -u | tr '\n' ' ')
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$attempt" "$kind" "$status" "$((SECONDS - start))" "${peak:-?}" "${found:--}" \
    >> "$FRAME_DONE_REPORTS/route_attempts.tsv"
  [ "$status" -eq 0 ] && [ -f "$FRAME_DONE_RESULTS/eco_7_route.odb" ]
}

# Incremental attempts; each DRT-1231 stop removes the named nets' wires too
pins=""
for attempt in $(seq 1 "$attempts"); do
  route "$attempt" incremental && exit 0
  if [ -z "$found" ]; then
    echo "frame_done route: attempt $attempt failed without DRT-1231"
    break
  fi
  pins="$pins $found"
  echo "frame_done route: wires of these pins' nets removed for the next attempt: $found"
done

# Full reroute from the guides, as the flow's ECO route does
echo "frame_done route: the incremental route did not finish, so every signal wire is routed again"
pins=""
route full full && exit 0
echo "frame_done route: FAIL, the full reroute did not finish either"
exit 1
