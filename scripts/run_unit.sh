#!/usr/bin/env bash
# Guided filter unit tests
#
#   scripts/run_unit.sh [lines] [seed]
set -euo pipefail

cd "$(dirname "$0")/.."

lines=${1:-400}
seed=${2:-1}
python=${PYTHON:-python3}
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
out=build/unit/filter
mkdir -p "$out"

echo "generating vectors, $lines lines a run, seed $seed"
"$python" tests/unit/gen_filter_vectors.py --out "$out" --lanes 1 --lines "$lines" --seed "$seed"
"$python" tests/unit/gen_filter_vectors.py --out "$out" --lanes 2 --lines "$lines" --seed "$seed" --reciprocals 0

# Map the LVT clock gate onto the kit's RVT model, which has the same function
cat > "$out/icg_map.v" <<'VERILOG'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
VERILOG

rtl=(rtl/hdr_filter_pkg.sv rtl/hdr_reciprocal.sv rtl/hdr_guided_filter.sv rtl/hdr_filter_output.sv
     rtl/hdr_clock_gate.sv "$out/icg_map.v" "$kit_verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

build() {
  local name=$1 top=$2
  shift 2
  echo "building $name"
  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module "$top" "$@" \
    --Mdir "$out/$name" -o "$name" "${rtl[@]}" > "$out/build_$name.log" 2>&1 \
    || { tail -20 "$out/build_$name.log"; exit 1; }
}

status=0
run() {
  local name=$1 log=$2 pass=$3
  shift 3
  echo "running $log"
  "$out/$name/$name" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" | grep -v '^- ' | tee "$out/$log.log"
  grep -q "^$pass" "$out/$log.log" || status=1
}

build filter_lanes1 hdr_filter_tb -GLANES=1 tests/unit/hdr_filter_tb.sv
build filter_lanes2 hdr_filter_tb -GLANES=2 tests/unit/hdr_filter_tb.sv
build reciprocal hdr_reciprocal_tb tests/unit/hdr_reciprocal_tb.sv

run filter_lanes1 filter_lanes1_stalls "FILTER UNIT PASS" +vectors="$out/filter_lanes1.txt"
run filter_lanes1 filter_lanes1_no_stalls "FILTER UNIT PASS" +vectors="$out/filter_lanes1.txt" +stall=0
run filter_lanes2 filter_lanes2_stalls "FILTER UNIT PASS" +vectors="$out/filter_lanes2.txt"
run reciprocal reciprocal "RECIPROCAL UNIT PASS" +vectors="$out/reciprocal.txt"

echo "guided filter unit tests: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
