#!/usr/bin/env bash
# SRAM wrapper unit test
set -euo pipefail

cd "$(dirname "$0")/.."

kit_verilog=$FLOW_HOME/platforms/asap7/verilog
simulators="icarus verilator"
macro_model=sim/fakeram_256x128.v
mode=project
if [ "${1:-}" = "--stock" ]; then
  # Run the kit's model, which ORs each write into the old word, so the test is
  # expected to fail. Icarus can't parse its specify block, so only Verilator runs it.
  simulators="verilator"
  macro_model=$kit_verilog/fakeram_256x128.v
  mode=stock
fi

out=build/wrappers/sram_unit_$mode
mkdir -p "$out"

# Map the LVT clock gate onto the kit's RVT model, which has the same function
cat > "$out/icg_map.v" <<'VERILOG'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
VERILOG

sources=(tests/unit/hdr_sram_tb.sv rtl/hdr_sram.sv rtl/hdr_clock_gate.sv "$macro_model"
         "$out/icg_map.v" "$kit_verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

status=0
for simulator in $simulators; do
  echo "building for $simulator with $macro_model"
  case $simulator in
    icarus)
      iverilog -g2012 -o "$out/sram_unit.vvp" -s hdr_sram_tb "${sources[@]}" > "$out/build_icarus.log" 2>&1 \
        || { cat "$out/build_icarus.log"; exit 1; }
      run=(vvp -n "$out/sram_unit.vvp")
      ;;
    verilator)
      verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module hdr_sram_tb \
        --Mdir "$out/verilator" -o sram_unit "${sources[@]}" > "$out/build_verilator.log" 2>&1 \
        || { tail -20 "$out/build_verilator.log"; exit 1; }
      run=("$out/verilator/sram_unit" +verilator+rand+reset+2 +verilator+seed+1)
      ;;
  esac
  echo "running on $simulator"
  "${run[@]}" | tee "$out/run_$simulator.log"
  grep -q "^SRAM UNIT PASS" "$out/run_$simulator.log" || status=1
done

if [ $mode = stock ]; then
  echo "kit model run: $([ $status -ne 0 ] && echo "failed as expected" || echo "passed, which was not expected")"
fi
exit $status
