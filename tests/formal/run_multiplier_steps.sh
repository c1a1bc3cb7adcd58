#!/usr/bin/env bash
# Multiplier step counter proof
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/formal}
limit=${PROOF_SECONDS:-120}
cd "$root"
mkdir -p "$build"

# Run one task and set status to PASS, FAIL, TIMEOUT or ERROR
run_task() {
  local task=$1 folder=$build/multiplier_steps_$1
  echo "proving multiplier_steps $task in $folder"
  rm -rf "$folder" "$folder.log"
  timeout "$limit" sby -f -d "$folder" tests/formal/multiplier_steps.sby "$task" > "$folder.log" 2>&1
  local code=$?
  status=ERROR
  if [ -f "$folder/status" ]; then
    status=$(cut -d ' ' -f 1 "$folder/status")
  fi
  if [ $code -eq 124 ]; then
    status=TIMEOUT
  fi
  grep -E 'summary: (successful proof|.*failed assertion)' "$folder.log" | head -n 2
}

failed=0

# Prove the bound at the tweak unit's digit
start=$(date +%s)
run_task digit32
echo "DIGIT=32: $status in $(( $(date +%s) - start )) s (PASS required)"
[ "$status" = PASS ] || failed=1

# Show that the same proof fails where bit 2 is reachable
start=$(date +%s)
run_task digit16
if [ "$status" = FAIL ] && grep -q 'failed assertion multiplier_steps' "$build/multiplier_steps_digit16.log"; then
  echo "DIGIT=16: FAIL in $(( $(date +%s) - start )) s (FAIL required)"
else
  echo "DIGIT=16: $status in $(( $(date +%s) - start )) s, expected a failed assertion"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "multiplier step proof: PASS"
else
  echo "multiplier step proof: FAIL"
fi
exit $failed
