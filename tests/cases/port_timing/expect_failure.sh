#!/usr/bin/env bash
# Port timing check on constraints that leave scan_en untimed, which must fail
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/port_timing

echo "Running the port timing check with scan_en held in shift and unbudgeted in func"
PORT_OUT=build/port_timing_bad SDC_FUNC=$here/func_scan_enable_unbudgeted.sdc SDC_SHIFT=$here/shift_scan_enable_held.sdc \
  bash scripts/check_port_timing.sh > build/port_timing_bad.out 2>&1
code=$?
cat build/port_timing_bad.out

# Expect a verdict of failure that names scan_en and every slice pin
if [ $code -ne 0 ] && grep -q 'FAIL: input scan_en is timed in neither mode' build/port_timing_bad.out \
   && [ "$(grep -c 'scan_en has no timed path in shift' build/port_timing_bad.out)" -eq 4 ] \
   && grep -q 'FAIL: scan_en has no arrival once a repair stage frees it' build/port_timing_bad.out; then
  echo "port timing check failed on the bad constraints, as it must"
  exit 0
fi
echo "FAIL: the port timing check did not fail as expected on the bad constraints"
exit 1
