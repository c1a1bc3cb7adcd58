#!/usr/bin/env bash
# Log scan of the CI constraint checks on a good and a bad constraint set
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/constraint_log"
export CASE_DIR="$root/tests/cases/constraint_log"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
mkdir -p "$build"
failed=0

# Run the timer's check and the log scan on one constraint set
scan() {
  local sdc=$1 expect=$2
  local log="$build/${sdc%.sdc}.log"
  CASE_SDC=$sdc sta -no_init -exit "$CASE_DIR/check_setup.tcl" > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] || grep -q '^Error' "$log"; then
    echo "FAIL: the timer did not run cleanly on $sdc"
    cat "$log"
    failed=1
    return
  fi
  if bash "$root/scripts/check_sta_log.sh" "$log"; then outcome=pass; else outcome=fail; fi
  if [ "$outcome" = "$expect" ]; then
    echo "ok: $sdc scans as $outcome"
  else
    echo "FAIL: $sdc scans as $outcome, expected $expect"
    failed=1
  fi
}

echo "Scanning a constraint set with one unconstrained endpoint"
scan one_unconstrained.sdc fail
grep -q 'There is 1 unconstrained endpoint' "$build/one_unconstrained.log" \
  || { echo "FAIL: the timer no longer reports the single endpoint as expected"; failed=1; }

echo "Scanning a constraint set with every endpoint constrained"
scan constrained.sdc pass

[ $failed -eq 0 ] && echo "constraint log test passed"
exit $failed
