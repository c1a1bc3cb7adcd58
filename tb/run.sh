#!/usr/bin/env bash
# Build the mee_top testbench once and run every entry
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
jobs=${JOBS:-2}
period=${PERIOD_NS:-0.892}
cd "$root"

runs=(
  "+test=directed"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=errors"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7"
  "+test=flush"
  "+test=hold"
  "+test=workload"
  "+test=held_pair,held_burst"
)

# Build, unless NO_BUILD asks to reuse the last binary
if [ -z "${NO_BUILD:-}" ]; then
  echo "building in $build"
  mkdir -p "$build"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -j "$jobs" --build-jobs "$jobs" \
      --Mdir "$build/obj" --top-module mee_tb -o mee_tb \
      tb/mee_tb_model.sv tb/mee_tb.sv rtl/*.sv sim/macros/*.v > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "build failed"
    exit 1
  fi
fi

# Run each entry from the project root
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/mee_tb" $entry "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Judge the last line before Verilator's own report, leaving out figures
  last=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | grep -v '^FIGURE \|^[[:space:]]*$' | tail -n 1)
  verdict=FAIL
  if [ "$last" = "BENCH PASS" ] && [ $code -eq 0 ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    verdict=PASS
  else
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-22s %-4s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
done
echo "$failed of ${#runs[@]} runs failed"
[ $failed -eq 0 ]
