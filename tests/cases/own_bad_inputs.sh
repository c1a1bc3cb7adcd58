#!/usr/bin/env bash
# Own sign-off checks on bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=${OWN_BUILD:-build/own}/cases
mkdir -p "$cases"
openroad="openroad -threads 1 -exit -no_init -no_splash"

# Base inputs: the final views when they exist, else the placed ones
pick() {
  for path in "$@"; do
    if [ -e "$path" ]; then
      echo "$path"
      return
    fi
  done
  echo "$1"
}
slice_odb=${SLICE_ODB:-$(pick build/mee_slice/final.odb build/mee_slice/stages/place.odb)}
top_odb=${TOP_ODB:-$(pick build/mee_top/final.odb build/mee_top/4_place.odb)}
bench_run=${BENCH_RUN:-$(pick build/signoff/mee_top build/ci/top_function)}

passed=0
failed=0

# Run a check that must fail, with a line of its log that names the fault
expect_miss() {
  local name=$1 pattern=$2 log=$cases/$1.log
  shift 2
  echo "=== $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  grep -E ': (PASS|FAIL)' "$log" | tail -n 1
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "--- $name failed as expected"
    passed=$((passed + 1))
  else
    echo "--- $name did NOT fail as expected (exit $status, no line matching '$pattern'), see $log"
    failed=$((failed + 1))
  fi
}

# Make a bad input, or count the case as failed
make_case() {
  local name=$1
  shift
  echo "=== making $name"
  if ! "$@" > "$cases/make_$name.log" 2>&1; then
    tail -n 5 "$cases/make_$name.log"
    echo "--- $name: the bad input could not be made"
    failed=$((failed + 1))
    return 1
  fi
  grep '^own_' "$cases/make_$name.log"
}

# Scan: a netlist with a flop that cannot shift and a cut chain
slice_netlist=$cases/scan_base.v
if [ -f build/mee_slice/final.v ]; then
  cp build/mee_slice/final.v "$slice_netlist"
else
  echo "read_db $slice_odb
write_verilog $slice_netlist" | $openroad > "$cases/write_scan_base.log" 2>&1
fi
if make_case scan tclsh tests/cases/own_scan_bad.tcl "$slice_netlist" "$cases/scan_bad.v"; then
  expect_miss scan_shift '^FAIL chain 1: .* bits wrong' \
    env SLICE_NETLIST="$cases/scan_bad.v" OWN_BUILD="$cases" bash scripts/own/scan_shift.sh slice
  grep -q '^chain  3: BROKEN, tied to' "$cases/scan_slice/chains.txt" || {
    echo "--- scan_shift: the cut chain 3 was not found by the trace"
    failed=$((failed + 1))
  }
fi

# Four-state: an RTL copy with a flag left without reset
if make_case xprop bash tests/cases/own_xprop_bad.sh "$cases/xprop_rtl"; then
  expect_miss xprop 'FAIL sreq_ready unknown' \
    env RTL_DIR="$cases/xprop_rtl" OWN_BUILD="$cases" bash scripts/own/xprop.sh slice
fi

# Outline: the slice without its hold buffer macros
if make_case outline env BASE_ODB="$slice_odb" BAD_ODB="$cases/outline_bad.odb" $openroad tests/cases/own_outline_bad.tcl; then
  expect_miss slice_outline '^FAIL utilization' env ODB="$cases/outline_bad.odb" $openroad scripts/own/slice_outline.tcl
fi

# Channels: the east slice moved 10 um
if make_case channels env BASE_ODB="$top_odb" BAD_ODB="$cases/channel_bad.odb" $openroad tests/cases/own_channel_bad.tcl; then
  expect_miss top_channels '^FAIL channel' env ODB="$cases/channel_bad.odb" $openroad scripts/own/top_channels.tcl
fi

# SLVT: most cells swapped to SLVT
if make_case slvt env BASE_ODB="$slice_odb" BAD_ODB="$cases/slvt_bad.odb" $openroad tests/cases/own_slvt_bad.tcl; then
  expect_miss slvt_share 'are SLVT, limit 25' env ODB="$cases/slvt_bad.odb" LEVEL=slice $openroad scripts/own/slvt_share.tcl
fi

# Spares: the western groups removed
if make_case spares env BASE_ODB="$slice_odb" BAD_ODB="$cases/spares_bad.odb" $openroad tests/cases/own_spares_bad.tcl; then
  expect_miss spares '^FAIL spread' env ODB="$cases/spares_bad.odb" LEVEL=slice $openroad scripts/own/spares.tcl
fi

# Return latency: a doctored bench log
if make_case latency bash tests/cases/own_bench_bad.sh "$bench_run" "$cases/bench_bad"; then
  expect_miss return_latency 'worst direct line 7 cycles, limit 6' tclsh scripts/own/return_latency.tcl "$cases/bench_bad"
fi

# Top IR drop: the slices at twenty times their power
slice_power=${SLICE_POWER_TSV:-build/signoff/mee_slice/power/instances.tsv}
if make_case ir bash tests/cases/own_ir_bad.sh "$slice_power" "$cases/ir_slice_power.tsv"; then
  expect_miss top_ir '^top_ir: FAIL, VDD [0-9]{2,}\.[0-9]+ %' \
    env SLICE_POWER_TSV="$cases/ir_slice_power.tsv" OWN_BUILD="$cases" $openroad scripts/own/top_ir.tcl
fi

echo
echo "own bad inputs: $passed checks failed as expected, $failed did not"
[ "$failed" -eq 0 ]
