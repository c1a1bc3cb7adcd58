#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step and keep its log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E "^(SIGNOFF|BENCH|FIGURE)" "$log" | tail -n 8 || true
}

CI_STEPS=${CI_STEPS:-lock models units function early flow}

for group in $CI_STEPS; do
  case $group in
    lock)
      step lock signoff lock
      ;;
    models)
      step gf128_model python3 model/gf128.py
      step tag_model python3 model/tag_model.py
      ;;
    units)
      for script in tests/unit/run_*.sh; do
        step "unit_$(basename "$script" .sh)" bash "$script"
      done
      ;;
    function)
      step slice_function signoff run signoff/mee_slice.toml -j 8 --only lock,design,bench,mutants --out build/ci/slice_function
      step top_function signoff run signoff/mee_top.toml -j 8 --only lock,design,bench,mutants --out build/ci/top_function
      ;;
    early)
      step top_early signoff run signoff/mee_top.toml -j 8 --early build/mee_top/ci/synth.v --out build/ci/top_early
      ;;
    flow)
      step slice_place bash flow/ci_place.sh
      step slice_early signoff run signoff/mee_slice.toml -j 8 --early build/mee_slice/ci/placed.odb --out build/ci/slice_early
      step slice_floorplan_check bash scripts/check_floorplan.sh build/mee_slice/ci/placed.odb
      ;;
  esac
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
