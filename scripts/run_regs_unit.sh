#!/usr/bin/env bash
# Register file unit test
set -euo pipefail

cd "$(dirname "$0")/.."

out=build/wrappers/regs_unit
mkdir -p "$out"

status=0
for lanes in 1 2; do
  echo "building LANES = $lanes"
  iverilog -g2012 -o "$out/regs_unit_$lanes.vvp" -s hdr_regs_tb -P hdr_regs_tb.LANES=$lanes \
    rtl/hdr_pkg.sv rtl/hdr_regs.sv tests/unit/hdr_regs_tb.sv
  echo "running LANES = $lanes"
  vvp -n "$out/regs_unit_$lanes.vvp" | tee "$out/run_$lanes.log"
  grep -q "^REGS UNIT PASS" "$out/run_$lanes.log" || status=1
done
exit $status
