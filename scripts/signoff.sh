#!/usr/bin/env bash
# Full sign-off after both levels are built
set -u
cd "$(dirname "$0")/.."
threads=${1:-8}
mkdir -p build/signoff
summary=build/signoff/summary.txt
: > "$summary"
status=0

# Run one step, time it and keep its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/signoff/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start)) s" | tee -a "$summary"
  else
    echo "fail $name $((SECONDS - start)) s" | tee -a "$summary"
    status=1
  fi
  grep -E "^SIGNOFF|^(FAIL|PASS|OPEN) " "build/signoff/$name.log" | tail -n 30
}

# The command at each level, figures recorded
step signoff_slice signoff run signoff/mee_slice.toml -j "$threads" --record --out build/signoff/mee_slice
step signoff_top signoff run signoff/mee_top.toml -j "$threads" --record --out build/signoff/mee_top

# The project's own checks
step own_checks bash scripts/own/run_all.sh
step flat_timing bash scripts/flat_timing/run.sh

echo
cat "$summary"
exit $status
