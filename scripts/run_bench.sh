#!/usr/bin/env bash
# Whitchurch-HDR testbench runs

set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

runs=(
  "+test=workload +case=workload"
  "+test=ratio_max +case=ratio_max"
  "+test=zero +case=zero"
  "+test=two_frames +case=two_frames"
  "+test=narrow +case=narrow"
  "+test=stalls +case=stalls +seed=1"
  "+test=compute_reset +case=compute_reset"
  "+test=lite_reset +case=lite_reset"
  "+test=registers +case=registers"
  "+test=errors +case=errors"
  "+test=disabled +case=disabled"
  "+test=random +case=random +seed=3"
)

# Model the clock-gate cells that the RTL instantiates. The kit's Verilog has only the
# R-flavour ICG, built on a sequential UDP that Verilator does not read.
models="$out/icg_models.sv"
: > "$models"
for cell in $(grep -ho 'ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]*' rtl/*.sv | sort -u); do
  cat >> "$models" <<EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done
# The AO21 of the late selects, as its Liberty function gives it
for cell in $(grep -ho 'AO21x[0-9a-zA-Z]*_ASAP7_75t_[A-Z]*' rtl/*.sv | sort -u); do
  cat >> "$models" <<EOF
module $cell (Y, A1, A2, B);
  output Y;
  input A1, A2, B;
  assign Y = (A1 & A2) | B;
endmodule
EOF
done

# Packages first, hdr_pkg ahead of the others
packages=()
[ -f rtl/hdr_pkg.sv ] && packages+=(rtl/hdr_pkg.sv)
for file in rtl/hdr_*pkg.sv; do
  [ "$file" != rtl/hdr_pkg.sv ] && packages+=("$file")
done
designs=()
for file in rtl/*.sv; do
  case " ${packages[*]} " in *" $file "*) ;; *) designs+=("$file") ;; esac
done

echo "Building the testbench in $out"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module whitchurch_hdr_tb --Mdir "$out/obj" -o whitchurch_hdr_tb \
    "${packages[@]}" "${designs[@]}" "$models" sim/fakeram_256x128.v tb/whitchurch_hdr_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  echo "Running $run"
  start=$(date +%s.%N)
  "$out/obj/whitchurch_hdr_tb" $run +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Drop the simulator's own closing lines before judging
  body=$(grep -v -E '^- (.*: Verilog \$finish|S i m u l a t i o n|Verilator)' "$log")
  echo "$body" | grep -m 1 '^ERROR' | sed 's/^/    /'
  echo "$body" | grep -v '^ERROR' | tail -n 4 | sed 's/^/    /'
  last=$(echo "$body" | grep -v '^[[:space:]]*$' | tail -n 1)

  # A failed design assertion stops the run, unless +verilator+error+limit lets it go on
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    printf '  pass  %-40s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '  FAIL  %-40s %6.2f s  %s\n' "$name" "$seconds" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
