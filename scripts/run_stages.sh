#!/usr/bin/env bash
# Refinement stage unit test
#
#   scripts/run_stages.sh [LANES ...]   default: 1 2
set -euo pipefail

cd "$(dirname "$0")/.."

lanes_list=("${@:-1 2}")
read -r -a lanes_list <<< "${lanes_list[*]}"
out=build/stages
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"

# Map the LVT clock gate onto the kit's RVT model, which has the same function
cat > "$out/icg_map.v" <<'VERILOG'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
VERILOG

sources=(rtl/hdr_filter_pkg.sv rtl/hdr_stage_pkg.sv
         rtl/hdr_clock_gate.sv rtl/hdr_sram.sv sim/fakeram_256x128.v
         rtl/hdr_reciprocal.sv rtl/hdr_guided_filter.sv rtl/hdr_filter_output.sv
         rtl/hdr_delay_line.sv rtl/hdr_word_fetch.sv rtl/hdr_word_gather.sv
         rtl/hdr_green_refine.sv rtl/hdr_color_refine.sv
         tests/unit/hdr_stages_tb.sv
         "$out/icg_map.v" "$kit_verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

status=0
for lanes in "${lanes_list[@]}"; do
  vectors=$out/vectors_$lanes
  echo "generating vectors for LANES = $lanes"
  python3 tests/unit/gen_stage_vectors.py --lanes "$lanes" --out "$vectors"

  echo "building the testbench for LANES = $lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique --top-module hdr_stages_tb -GLANES="$lanes" \
    --Mdir "$out/verilator_$lanes" -o stages_tb "${sources[@]}" > "$out/build_$lanes.log" 2>&1 \
    || { tail -30 "$out/build_$lanes.log"; exit 1; }

  for stall in 0 30 75; do
    echo "running LANES = $lanes with $stall% stalls"
    "$out/verilator_$lanes/stages_tb" +vectors="$vectors" +stall="$stall" +seed=7 \
      +verilator+rand+reset+2 +verilator+seed+3 | tee "$out/run_${lanes}_$stall.log"
    grep -Eq "^[0-9]+ passed, 0 failed$" "$out/run_${lanes}_$stall.log" || status=1
  done
done

if [ $status -eq 0 ]; then
  echo "stage tests passed"
else
  echo "stage tests FAILED"
fi
exit $status
