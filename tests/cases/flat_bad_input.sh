#!/usr/bin/env bash
# Flat timing on bad inputs
set -u
cd "$(dirname "$0")/../.."
cases=build/flat/cases
mkdir -p $cases
failures=0

# Run one bad case and expect a failure that names the fault
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "=== $name"
  if env FLAT_OUT=$cases/$name FLAT_CORNERS=SS FLAT_MODES=func "$@" bash scripts/flat_timing/run.sh --placed \
      > $cases/$name.log 2>&1; then
    echo "--- $name: the run passed, but it should have failed"
    failures=$((failures + 1))
  elif grep -q "$pattern" $cases/$name.log; then
    echo "--- $name: failed as expected"
    grep -m 3 "$pattern" $cases/$name.log
  else
    echo "--- $name: failed, but without '$pattern'; last lines of $cases/$name.log:"
    tail -n 8 $cases/$name.log
    failures=$((failures + 1))
  fi
}

# Point the top's parasitics at a file that does not exist
# This case runs first, because it also writes the placed netlists that the next one edits.
expect_failure missing_spef "missing SPEF" TOP_SPEF_SS=$cases/absent.spef

# Rename the master of the first flip-flop in the top
awk '!done && /^ DFFHQNx1_ASAP7_75t_R / { sub(/DFFHQNx1_ASAP7_75t_R/, "DFFHQNx1_ASAP7_75t_MISSING"); done = 1 } { print }' \
  build/flat/placed/mee_top.v > $cases/mee_top_missing_cell.v
expect_failure missing_cell "no timing view for DFFHQNx1_ASAP7_75t_MISSING" TOP_NETLIST=$cases/mee_top_missing_cell.v

echo "flat_bad_input: $failures of 2 cases wrong"
exit $((failures > 0))
