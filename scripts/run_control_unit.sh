#!/usr/bin/env bash
# Periphery and control unit test
set -euo pipefail

cd "$(dirname "$0")/.."

kit_verilog=$FLOW_HOME/platforms/asap7/verilog
out=build/control/unit
mkdir -p "$out"

# Map the LVT clock gate onto the kit's RVT model, which has the same function
cat > "$out/icg_map.v" <<'VERILOG'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module AO21x2_ASAP7_75t_L (Y, A1, A2, B);
  output Y;
  input A1, A2, B;
  AO21x2_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B(B));
endmodule
VERILOG

sources=(rtl/hdr_pkg.sv rtl/hdr_filter_pkg.sv rtl/hdr_stage_pkg.sv rtl/hdr_clock_gate.sv
         rtl/hdr_reset_sync.sv rtl/hdr_sram.sv rtl/hdr_delay_line.sv rtl/hdr_control.sv
         rtl/hdr_stream_in.sv rtl/hdr_row_buffer.sv rtl/hdr_stream_out.sv sim/fakeram_256x128.v
         rtl/hdr_late_select.sv "$out/icg_map.v" "$kit_verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
         "$kit_verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
         tests/unit/hdr_periphery_tb.sv)

status=0
for lanes in ${LANES_LIST:-1 2}; do
  echo "building LANES = $lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --assert \
    --top-module hdr_periphery_tb -GLANES=$lanes \
    --Mdir "$out/lanes_$lanes" -o control_unit "${sources[@]}" > "$out/build_$lanes.log" 2>&1 \
    || { tail -30 "$out/build_$lanes.log"; exit 1; }
  echo "running LANES = $lanes"
  "$out/lanes_$lanes/control_unit" +test=${TEST:-all} +seed=${SEED:-1} | tee "$out/run_$lanes.log"
  grep -q "^CONTROL UNIT PASS" "$out/run_$lanes.log" || status=1
done
exit $status
