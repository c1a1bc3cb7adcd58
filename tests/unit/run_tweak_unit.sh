#!/usr/bin/env bash
# Tweak unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
digit=32
vectors=$root/tests/cases/tweak_vectors.txt
seed=1

usage() {
  echo "usage: $0 [-d TWEAK_DIGIT] [-v vector file] [-s seed]" >&2
  exit 2
}

while getopts "d:v:s:h" option; do
  case $option in
    d) digit=$OPTARG ;;
    v) vectors=$(realpath "$OPTARG") ;;
    s) seed=$OPTARG ;;
    *) usage ;;
  esac
done

build=$root/build/tweak/unit_d$digit
mkdir -p "$build"

rtl=(
  "$root/rtl/mee_tweak.sv"
  "$root/rtl/mee_gf_digit_multiplier.sv"
  "$root/rtl/mee_sram_256x128.sv"
  "$root/sim/macros/fakeram_256x128.v"
)

# Lint the RTL
echo "linting mee_tweak with TWEAK_DIGIT=$digit"
verilator --lint-only -Wall -Wno-DECLFILENAME --top-module mee_tweak -GTWEAK_DIGIT="$digit" \
  "${rtl[@]}"

# Build the testbench
echo "building tweak_unit_tb in $build"
verilator --binary --timing -j 2 --timescale 1ns/1ps \
  --top-module tweak_unit_tb -GTWEAK_DIGIT="$digit" \
  --Mdir "$build" -o Vtweak_unit_tb \
  "${rtl[@]}" "$root/tests/unit/tweak_unit_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
}

# Run on the vectors
echo "running on $vectors with seed $seed"
"$build/Vtweak_unit_tb" +vectors="$vectors" +verilator+seed+"$seed" | tee "$build/run.log"
