#!/bin/sh
# Build and run the top-level unit test with the slice stand-in
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/top_unit"
mkdir -p "$build"

echo "building in $build"
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_unit_tb -Mdir "$build/obj" \
  "$root/tests/unit/top_unit_tb.sv" \
  "$root/rtl/mee_top.sv" \
  "$root/rtl/mee_ahb_regs.sv" \
  "$root/rtl/mee_command_link.sv" \
  "$root/rtl/mee_status_link.sv" \
  "$root/rtl/mee_core_regs.sv" \
  "$root/rtl/mee_key_loader.sv" \
  "$root/rtl/mee_policy_steer.sv" \
  "$root/rtl/mee_return_spine.sv" \
  "$root/rtl/mee_return_landing.sv" \
  "$root/rtl/mee_spine_lane.sv" \
  "$root/rtl/mee_reset_tree.sv" \
  "$root/rtl/mee_reset_stage.sv" \
  "$root/rtl/mee_sync2.sv" \
  "$root/rtl/mee_reset_sync.sv" \
  "$root/rtl/mee_sram_256x32.sv" \
  "$root/sim/macros/fakeram7_256x32.v" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "running"
"$build/obj/Vtop_unit_tb" | tee "$build/run.log"
if grep -q "FAIL" "$build/run.log" || ! grep -q "^TOP UNIT PASS" "$build/run.log"; then
  echo "top unit test failed"
  exit 1
fi
echo "top unit test passed"
