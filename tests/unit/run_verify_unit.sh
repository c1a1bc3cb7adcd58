#!/usr/bin/env bash
# Verify unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
build=$root/build/slice_unit/verify
mkdir -p "$build"

rtl=(
  "$root/rtl/mee_verify.sv"
  "$root/rtl/mee_regfile_64x64.sv"
  "$root/rtl/mee_sram_64x256.sv"
  "$root/sim/macros/fakeregfile_64x64.v"
  "$root/sim/macros/fakeram7_64x256.v"
)

# Lint the RTL
echo "linting mee_verify"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module mee_verify "${rtl[@]}"

# Build the testbench
echo "building verify_unit_tb in $build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
  --top-module verify_unit_tb --Mdir "$build" -o Vverify_unit_tb \
  "${rtl[@]}" "$root/tests/unit/verify_unit_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
}

# Run with the given seed
echo "running with seed $seed"
"$build/Vverify_unit_tb" +verilator+seed+"$seed" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
