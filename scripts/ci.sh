#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results
: > "$results"

# Run one step, keep its log and record its verdict
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo "fail $name" >> "$results"
    echo "--- $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E "^(PASS|FAIL|OPEN) |^SIGNOFF|FIGURE" "$log" | tail -n 12 || true
}

# Slice flow through global placement, then its early sign-off and floorplan check
flow_steps() {
  step slice_place env THREADS=6 bash flow/ci_place.sh
  step slice_early signoff run signoff/mee_slice.toml -j 4 --early build/mee_slice/stages/gplace.odb --out build/ci/slice_early
  step slice_views make -C flow/mee_slice THREADS=4 ci-views
  step top_synth make -f flow/mee_top/Makefile THREADS=4 synth
  step top_port_timing bash scripts/check_port_timing.sh
  step top_port_timing_bad bash tests/cases/port_timing/expect_failure.sh
  step top_early signoff run signoff/mee_top.toml -j 4 --early build/mee_top/results/asap7/mee_top/base/1_2_yosys.v --out build/ci/top_early
}

# Functional sign-off of both levels
function_steps() {
  step slice_function signoff run signoff/mee_slice.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/slice_function
  step top_function signoff run signoff/mee_top.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/top_function
}

step lock signoff lock
step gf128_model python3 model/gf128.py
step tag_model python3 model/tag_model.py
for script in tests/unit/run_*.sh; do
  step "unit_$(basename "$script" .sh)" bash "$script"
done
step multiplier_steps bash tests/formal/run_multiplier_steps.sh
step expected_tag_spacing bash tests/formal/run_expected_tag_spacing.sh

# Run the flow beside the functional checks; both pin their thread counts
flow_steps > build/ci/flow_steps.out 2>&1 &
flow_pid=$!
function_steps
wait "$flow_pid"
cat build/ci/flow_steps.out

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
echo
grep '^fail ' "$results" | sed 's/^fail /failed: /'
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
