#!/usr/bin/env bash
# frame_done mutants
#
#   eco/frame_done/mutants.sh [BUILD]   default: build/eco/frame_done
#
# Each mutant changes one line of the ECO's RTL in a scratch copy of the patched copy, and the bench's
# FRAME_DONE runs must fail on it. The runs are those that the copy's design.json adds to the released
# one; FRAME_DONE_MUTANT_RUNS (one plusargs string a line) names them instead.
set -uo pipefail

cd "$(dirname "$0")/../.."

build=${1:-build/eco/frame_done}
copy=$build/src
work=$build/mutants
jobs=${FRAME_DONE_JOBS:-2}
python=${PYTHON:-python3}

fail() {
  echo "frame-done mutants: FAIL, $1"
  exit 1
}

[ -f "$copy/design.json" ] || fail "there is no patched copy in $copy (make frame-done-src)"

# Find the FRAME_DONE runs
if [ -n "${FRAME_DONE_MUTANT_RUNS:-}" ]; then
  runs=$FRAME_DONE_MUTANT_RUNS
else
  [ -f eco/frame_done/bench.patch ] || fail "eco/frame_done/bench.patch is not there, so the bench has no FRAME_DONE runs"
  runs=$("$python" - "$copy/design.json" design.json <<'PYTHON'
import json
import sys

patched, released = (json.load(open(path))["bench"]["plusargs"] for path in sys.argv[1:])
print("\n".join(entry for entry in patched if entry not in released))
PYTHON
) || fail "the design.json files could not be read"
fi
[ -n "$runs" ] || fail "the copy's design.json adds no bench run (is bench.patch in FRAME_DONE_PATCHES?)"
echo "frame-done mutants: runs"
echo "$runs" | sed 's/^/    /'

mkdir -p "$work"
work=$(cd "$work" && pwd)

# Make a scratch copy with one line changed and the bench cut to the runs
# $1 name, $2 file, $3 line, $4 replacement; no file leaves the RTL as it is
prepare() {
  local scratch=$work/$1
  rm -rf "$scratch" "$work/$1.signoff"
  mkdir -p "$scratch"
  tar -C "$copy" --exclude=./build -cf - . | tar -xf - -C "$scratch" || return 1
  RUNS=$runs "$python" - "$scratch" "${2:-}" "${3:-}" "${4:-}" <<'PYTHON'
import json
import os
import sys

scratch, name, line, replacement = sys.argv[1:]
if name:
    path = os.path.join(scratch, name)
    text = open(path).read()
    if text.count(line) != 1:
        sys.exit(f"{name} holds '{line}' {text.count(line)} times, not once")
    open(path, "w").write(text.replace(line, replacement))
design_path = os.path.join(scratch, "design.json")
design = json.load(open(design_path))
design["bench"]["plusargs"] = os.environ["RUNS"].split("\n")
json.dump(design, open(design_path, "w"), indent=2)
PYTHON
}

# Run the bench in a scratch copy and print the runs that failed, or ERROR when the bench could not run
run_bench() {
  (cd "$work/$1" && signoff run signoff/whitchurch_hdr_frame_done.toml --only bench -j "$jobs" \
    --out "$work/$1.signoff") > "$work/$1.log" 2>&1
  "$python" - "$work/$1.signoff/report.json" <<'PYTHON'
import json
import sys

try:
    bench = json.load(open(sys.argv[1]))["checks"]["bench"]
except (OSError, ValueError, KeyError):
    print("ERROR no report")
    sys.exit()
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
if bench["status"] not in ("pass", "fail") or not runs or any(item["status"] not in ("pass", "fail") for item in runs):
    print("ERROR " + "; ".join(item["text"][:200] for item in bench["items"] if item["status"] != "pass")[:400])
else:
    print(" ".join(item["name"][4:] for item in runs if item["status"] == "fail"))
PYTHON
}

# Check the copy without a mutant
echo "frame-done mutants: running the bench on the copy as it is"
prepare clean || fail "the scratch copy could not be made"
failed=$(run_bench clean)
[ -z "$failed" ] || fail "the bench does not pass on the copy as it is: $failed (see $work/clean.log)"

# Run one mutant and print its line
# $1 name, $2 file, $3 line of the patched RTL, $4 the line that replaces it
total=0
caught=0
try_mutant() {
  local message failed
  total=$((total + 1))
  if ! message=$(prepare "$@" 2>&1); then
    echo "mutant $1: ERROR, not made: $message"
    return
  fi
  failed=$(run_bench "$1")
  case $failed in
    "") echo "mutant $1: SURVIVED, every run passed (see $work/$1.log)" ;;
    ERROR*) echo "mutant $1: ERROR, ${failed#ERROR } (see $work/$1.log)" ;;
    *)
      echo "mutant $1: caught by $failed"
      caught=$((caught + 1))
      ;;
  esac
}

try_mutant row_end_term rtl/hdr_color_refine.sv \
  "frame_last_row <= info[1].row_valid[4] & ~info[1].row_valid[3];" \
  "frame_last_row <= info[1].row_valid[4];"
try_mutant event_loses_to_clear rtl/hdr_regs.sv \
  "sticky_status <= (sticky_status & ~status_clear) | status_events;" \
  "sticky_status <= ((sticky_status & ~status_clear) | status_events) & ~{status_clear[3], 3'b000};"
try_mutant no_hold_stage rtl/hdr_control.sv \
  "frame_done_event <= frame_done || frame_done_hold;" \
  "frame_done_event <= frame_done;"
try_mutant version_1 rtl/hdr_pkg.sv \
  "localparam int VERSION = 2;" \
  "localparam int VERSION = 1;"
try_mutant any_tlast rtl/hdr_stream_out.sv \
  "frame_end_pending <= column.frame_first;" \
  "frame_end_pending <= 1'b1;"
try_mutant cleared_by_compute_reset rtl/hdr_regs.sv \
  "sticky_status <= (sticky_status & ~status_clear) | status_events;" \
  "sticky_status <= ((sticky_status & ~status_clear) | status_events) & ~{compute_reset, 3'b000};"
try_mutant set_without_acceptance rtl/hdr_stream_out.sv \
  "assign frame_done = pop && port_beat.last && frame_end_pending;" \
  "assign frame_done = port_valid && port_beat.last && frame_end_pending;"
try_mutant kept_over_lite_reset rtl/hdr_regs.sv \
  "sticky_status <= 4'b0000;" \
  "sticky_status <= {sticky_status[3], 3'b000};"

echo "frame-done mutants: $caught of $total caught"
[ "$caught" -eq "$total" ]
