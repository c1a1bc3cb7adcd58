#!/usr/bin/env bash
# Build and run the tag engine unit testbench with Verilator.
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD:-${root}/build/tag/unit}"
threads="${THREADS:-3}"
seed="${SEED:-1}"
mkdir -p "${build}"

echo "run_tag_engine: building in ${build}"
verilator --binary --timing --assert -j "${threads}" --timescale 1ns/1ps \
  -Wall -Wno-BLKSEQ -Wno-PROCASSINIT \
  --top-module tag_engine_tb --Mdir "${build}" -o tag_engine_tb \
  "${root}/rtl/mee_tag_engine.sv" \
  "${root}/rtl/mee_miss_tracker.sv" \
  "${root}/rtl/mee_pending_writes.sv" \
  "${root}/rtl/mee_tag_request_queue.sv" \
  "${root}/rtl/mee_tag_waiters.sv" \
  "${root}/rtl/mee_tag_index_fifo.sv" \
  "${root}/rtl/mee_tag_issue_select.sv" \
  "${root}/rtl/mee_sram_256x128.sv" \
  "${root}/rtl/mee_sram_128x64.sv" \
  "${root}/sim/macros/fakeram_256x128.v" \
  "${root}/sim/macros/fakeram7_128x64.v" \
  "${root}/tests/unit/tag_engine_tb.sv" \
  > "${build}/build.log" 2>&1 || { tail -40 "${build}/build.log"; exit 1; }

echo "run_tag_engine: running with seed ${seed}"
"${build}/tag_engine_tb" "+verilator+seed+${seed}" | tee "${build}/run_${seed}.log"
grep -q "^PASS tag_engine_tb" "${build}/run_${seed}.log"
