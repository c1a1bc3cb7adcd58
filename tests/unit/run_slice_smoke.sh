#!/usr/bin/env bash
# Slice smoke test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
build=$root/build/slice_unit/smoke
mkdir -p "$build"

# Lint the slice and every unit below it
echo "linting mee_slice"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
  --top-module mee_slice -y "$root/rtl" -y "$root/sim/macros" "$root/rtl/mee_slice.sv"

# Build the testbench
echo "building slice_smoke_tb in $build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
  --top-module slice_smoke_tb -y "$root/rtl" -y "$root/sim/macros" \
  --Mdir "$build" -o Vslice_smoke_tb \
  "$root/tests/unit/slice_smoke_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
}

# Run with the given seed
echo "running with seed $seed"
"$build/Vslice_smoke_tb" +verilator+seed+"$seed" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
