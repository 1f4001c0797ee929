#!/bin/bash
# Trial of the incremental ECO route on a copy of a routed build
#
# usage: scripts/eco_route_trial.sh SOURCE_BUILD TRIAL_BUILD
#
# Copies a build folder whose route stage is done, runs the ECO with ECO_FORCE_REPAIR=1 (so that it
# repairs to its margins even on a clean block and changes a few cells), then routes it with
# flow/eco_route_incremental.tcl. Where the router stops on DRT-1231, the named pins' nets lose their
# wires too (ECO_ROUTE_EXTRA_PINS) and the route runs again, up to four times. Prints the time of each
# attempt; the logs stay in TRIAL_BUILD. Thread counts are those of the two scripts (6 and 12).
set -uo pipefail
src=${1:?source build}
dst=${2:?trial build}
here=$(cd "$(dirname "$0")/.." && pwd)
logs=$dst/logs/asap7/whitchurch_hdr/base
results=$dst/results/asap7/whitchurch_hdr/base

rm -rf "$dst" && mkdir -p "$dst" || exit 1
cp -a "$src/." "$dst/" || exit 1
rm -f "$dst"/stamps/{eco,eco-route,clock-vt,finish}.sha256 "$results"/5_4_eco* "$results"/5_5_eco* \
    "$results"/5_6_* "$results"/6_*
cp "$results/5_3_fillcell.odb" "$results/5_route.odb"

cd "$here" || exit 1
start=$(date +%s)
ECO_FORCE_REPAIR=1 make --no-print-directory eco BUILD="$dst" > "$dst/eco_trial.log" 2>&1 \
    || { tail -20 "$dst/eco_trial.log"; echo "ECO trial: eco stage failed"; exit 1; }
if grep -qE "^(synth|floorplan|place|detail-place|repair-place|cts|grt|route): running" "$dst/eco_trial.log"; then
    echo "ECO trial: a stage before the ECO ran again, so the copy is not the source's routed database"
    exit 1
fi
echo "ECO trial: eco stage $(( $(date +%s) - start )) s"
grep -E "^ECO: " "$logs/5_4_eco.log"

pins=""
for attempt in 1 2 3 4; do
    start=$(date +%s)
    ECO_ROUTE_EXTRA_PINS="$pins" /usr/bin/time -v make --no-print-directory eco-route BUILD="$dst" \
        ECO_ROUTE_SCRIPT=flow/eco_route_incremental.tcl > "$dst/eco_route_trial_$attempt.log" 2>&1
    status=$?
    cp "$logs/5_5_eco_route.log" "$dst/5_5_eco_route_$attempt.log" 2>/dev/null
    echo "ECO trial: route attempt $attempt exit $status, $(( $(date +%s) - start )) s," \
        "$(grep -h 'Maximum resident' "$dst/eco_route_trial_$attempt.log" | tr -s ' ')"
    grep -hE "^ECO route:|Number of violations|DRT-1231|elapsed time" "$logs/5_5_eco_route.log"
    [ $status -eq 0 ] && exit 0
    new=$(grep -ho 'Pin .* does not have access point' "$logs/5_5_eco_route.log" \
        | sed -e 's/^Pin //' -e 's/ does not have access point$//')
    if [ -z "$new" ]; then
        echo "ECO trial: route failed without DRT-1231"
        exit 1
    fi
    pins="$pins $new"
    echo "ECO trial: pins added for the next attempt:$pins"
done
echo "ECO trial: no clean route in four attempts"
exit 1
