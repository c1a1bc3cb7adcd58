#!/usr/bin/env bash
# Return path stress on two verify units and a spine
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/return_stress}
seeds=${SEEDS:-"1 2 3 4 5 6"}
cycles=${CYCLES:-500000}
bound=${BOUND:-6}
drain=${DRAIN:-4000}
threads=${THREADS:-3}
mkdir -p "$build"

echo "building in $build"
verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module return_stress_tb -Mdir "$build/obj" \
  "$root/tests/stress/return_stress_tb.sv" \
  "$root/rtl/mee_verify.sv" \
  "$root/rtl/mee_return_spine.sv" \
  "$root/rtl/mee_return_landing.sv" \
  "$root/rtl/mee_spine_lane.sv" \
  "$root/rtl/mee_regfile_64x64.sv" \
  "$root/rtl/mee_sram_64x256.sv" \
  "$root/sim/macros/fakeregfile_64x64.v" \
  "$root/sim/macros/fakeram7_64x256.v" > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; echo "build failed"; exit 1; }

# Run each seed and keep the worst figures
failed=0
worst=0
held_worst=0
for seed in $seeds; do
  log="$build/seed_$seed.log"
  echo "seed $seed: running $cycles cycles"
  "$build/obj/Vreturn_stress_tb" "+seed=$seed" "+cycles=$cycles" "+bound=$bound" "+drain=$drain" > "$log" 2>&1
  summary=$(grep "^direct lines timed" "$log")
  held=$(grep "^held lines timed" "$log")
  late=$(grep "^lines whose tag came after them" "$log")
  flight=$(grep "^lines in flight" "$log")
  rate=$(grep "^full-rate lines per cycle" "$log")
  if [ -z "$summary" ] || [ -z "$late" ] || [ -z "$held" ] || [ -z "$flight" ] || [ -z "$rate" ]; then
    echo "seed $seed: no summary line"
    failed=$((failed + 1))
    continue
  fi
  echo "seed $seed: $summary"
  echo "seed $seed: $late"
  echo "seed $seed: $held"
  echo "seed $seed: $flight"
  echo "seed $seed: $rate"
  figure=$(echo "$summary" | sed -n 's/.*worst \([0-9]*\) cycles.*/\1/p')
  [ "${figure:-0}" -gt "$worst" ] && worst=$figure
  figure=$(echo "$held" | sed -n 's/.*worst wait \([0-9]*\) cycles.*/\1/p')
  [ "${figure:-0}" -gt "$held_worst" ] && held_worst=$figure
  grep -q "^RETURN STRESS PASS" "$log" || { grep "never left\|never took\|cycles after its transfer" "$log"; failed=$((failed + 1)); }
done
echo "FIGURE return_stress_worst_cycles $worst"
echo "FIGURE return_stress_held_worst_cycles $held_worst"
echo "$failed of $(echo $seeds | wc -w) seeds over $bound cycles, with a line left in flight, short of full rate, or without a result"
[ $failed -eq 0 ]
