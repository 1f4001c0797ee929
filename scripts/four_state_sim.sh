#!/usr/bin/env bash
# Four-state reset simulation
set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_verilog=$FLOW_HOME/platforms/asap7/verilog/stdcell
# Hold the resets for the 32 clk cycles that the interface specification asks for after power-up
reset_cycles=${RESET_CYCLES:-32}
out=build/own_checks/four_state
selftest=0
[ "${1:-}" = "--selftest" ] && selftest=1
mkdir -p "$out"

# Build the testbench on one copy of the RTL
# $1 RTL folder, $2 work folder. Icarus 13 cannot read the RTL itself (packed arrays in
# parameters and structs indexed by variables, named assignment patterns, enum casts), so
# Yosys' slang front end elaborates it into plain Verilog without optimisation and Icarus
# runs that. Its muxes pass on an unknown select where an RTL if would take the else branch,
# so the run is, if anything, more pessimistic than the RTL.
build() {
  local rtl=$1 work=$2
  mkdir -p "$work"

  # Map each LVT kit cell of the RTL onto the kit's RVT model, which has the same function
  # and four-state behaviour. Any other kit cell would go unmodelled, so it stops the build.
  local models=$work/cell_models.v
  : > "$models"
  local cell
  for cell in $(grep -ho '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$rtl"/*.sv | sort -u); do
    case $cell in
      ICGx*)
        cat >> "$models" <<EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ${cell%_ASAP7_75t_*}_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
EOF
        ;;
      AO21x*)
        cat >> "$models" <<EOF
module $cell (Y, A1, A2, B);
  output Y;
  input A1, A2, B;
  ${cell%_ASAP7_75t_*}_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B(B));
endmodule
EOF
        ;;
      *)
        echo "four-state: no model for $cell"
        return 1
        ;;
    esac
  done

  # Elaborate, packages first
  local sources=("$rtl/hdr_pkg.sv")
  local file
  for file in "$rtl"/hdr_*pkg.sv; do
    [ "$file" != "$rtl/hdr_pkg.sv" ] && sources+=("$file")
  done
  for file in "$rtl"/*.sv; do
    case $file in *pkg.sv) ;; *) sources+=("$file") ;; esac
  done
  echo "four-state: elaborating $rtl"
  if ! yosys -q -l "$work/yosys.log" -p "read_verilog -lib $models sim/fakeram_256x128.v;
      read_slang ${sources[*]} --top whitchurch_hdr; hierarchy -top whitchurch_hdr; bwmuxmap;
      write_verilog -noattr $work/whitchurch_hdr.v" > /dev/null 2>&1; then
    grep -m 10 -i 'error' "$work/yosys.log"
    echo "four-state: elaboration failed, see $work/yosys.log"
    return 1
  fi
  if grep -q '^ *initial' "$work/whitchurch_hdr.v"; then
    echo "four-state: the elaborated design has initial values, so it does not start unknown"
    return 1
  fi

  # Compile
  echo "four-state: compiling with Icarus"
  if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "$work/whitchurch_hdr.v" sim/fakeram_256x128.v \
      "$models" "$kit_verilog/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit_verilog/asap7sc7p5t_AO_RVT_TT_201020.v" \
      tb/four_state_tb.sv > "$work/build.log" 2>&1; then
    grep -m 10 -i 'error' "$work/build.log"
    echo "four-state: compile failed, see $work/build.log"
    return 1
  fi
}

# Run the testbench with resets of $2 cycles and log to $3
# Returns 0 when no control output is unknown after the release, 1 when one is, and 2 when the
# run ended without a verdict.
run() {
  local work=$1 cycles=$2 log=$3
  vvp -n "$work/four_state.vvp" +reset_cycles="$cycles" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^FOUR-STATE PASS' "$log"; then
    return 0
  elif grep -q '^FOUR-STATE FAIL' "$log"; then
    return 1
  fi
  tail -n 5 "$log" | sed 's/^/    /'
  echo "four-state: the run ended without a verdict, see $log"
  return 2
}

# Run the design
start=$SECONDS
design=$out/design
if ! build rtl "$design"; then
  echo "four-state design: FAIL, no testbench was built"
  exit 1
fi
echo "four-state design: running with $reset_cycles reset cycles"
run "$design" "$reset_cycles" "$design/run.log"
status=$?
grep -E '^(four-state|  cycle)' "$design/run.log" | sed 's/^/    /'

# Find the shortest clean reset, up to 256 cycles
# A failure here is most often an output loaded from a pipeline without reset, which a longer
# reset flushes. Knowing the length that clears it tells a short reset from a missing one.
if [ $status -eq 1 ]; then
  low=$reset_cycles
  high=256
  if run "$design" $high "$design/run_longest.log"; then
    while [ $((high - low)) -gt 1 ]; do
      middle=$(((low + high) / 2))
      if run "$design" $middle "$design/run_search.log"; then
        high=$middle
      else
        low=$middle
      fi
    done
    echo "four-state design: outputs stay known from a reset of $high clk cycles on"
    echo "four-state shortest clean reset: $high"
  else
    echo "four-state design: outputs are unknown even after a reset of $high clk cycles"
    echo "four-state shortest clean reset: none"
  fi
fi
unknown=$(sed -n 's/^four-state: .* sampled after release, \([0-9]*\) with an unknown.*/\1/p' "$design/run.log")
echo "four-state unknown samples: ${unknown:-none counted}"
if [ $status -eq 0 ]; then
  echo "four-state design: PASS ($((SECONDS - start)) s)"
else
  echo "four-state design: FAIL ($((SECONDS - start)) s)"
fi

# Remove the reset of the write response from a copy of the RTL
# bresp then holds its unknown until the first write, which this run never makes.
if [ $selftest -eq 1 ]; then
  faulty=$out/selftest_rtl
  rm -rf "$faulty"
  cp -r rtl "$faulty"
  sed -i '/if (reset) begin/{n;/s_axil_bresp <= RESPONSE_OKAY;/d}' "$faulty/hdr_regs.sv"
  if cmp -s rtl/hdr_regs.sv "$faulty/hdr_regs.sv"; then
    echo "four-state selftest: FAIL, the reset of s_axil_bresp was not found, so no fault was made"
    exit 1
  fi
  diff rtl/hdr_regs.sv "$faulty/hdr_regs.sv" | sed 's/^/    /'
  if ! build "$faulty" "$out/selftest"; then
    echo "four-state selftest: FAIL, the faulty copy could not be built"
    exit 1
  fi
  run "$out/selftest" "$reset_cycles" "$out/selftest/run.log"
  result=$?
  grep -E '^four-state' "$out/selftest/run.log" | sed 's/^/    /'
  if [ $result -eq 1 ] && grep -q '^four-state: s_axil_bresp unknown' "$out/selftest/run.log"; then
    echo "four-state selftest: PASS, the missing reset of s_axil_bresp was caught"
  else
    echo "four-state selftest: FAIL, the missing reset of s_axil_bresp was not reported"
    status=1
  fi
fi

exit $status
