#!/usr/bin/env bash
# Expected-tag spacing proof
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/formal}
limit=${PROOF_SECONDS:-300}
cd "$root"
mkdir -p "$build"

# Run one task and set status to PASS, FAIL, TIMEOUT or ERROR
run_task() {
  local task=$1 folder=$build/expected_tag_spacing_$1
  echo "proving expected_tag_spacing $task in $folder"
  rm -rf "$folder" "$folder.log"
  timeout "$limit" sby -f -d "$folder" tests/formal/expected_tag_spacing.sby "$task" > "$folder.log" 2>&1
  local code=$?
  status=ERROR
  if [ -f "$folder/status" ]; then
    status=$(cut -d ' ' -f 1 "$folder/status")
  fi
  if [ $code -eq 124 ]; then
    status=TIMEOUT
  fi
  grep -E 'summary: (engine_0 .* returned|.*failed assertion)' "$folder.log" | head -n 2
}

failed=0

# Prove that et_valid is never high in two cycles in a row
start=$(date +%s)
run_task gap1
echo "GAP=1: $status in $(( $(date +%s) - start )) s (PASS required)"
[ "$status" = PASS ] || failed=1

# Show that two cycles apart is reachable
start=$(date +%s)
run_task gap2
if [ "$status" = FAIL ] && grep -q 'failed assertion expected_tag_spacing\._witness_.* at expected_tag_spacing\.sv' "$build/expected_tag_spacing_gap2.log"; then
  echo "GAP=2: FAIL in $(( $(date +%s) - start )) s (FAIL required)"
else
  echo "GAP=2: $status in $(( $(date +%s) - start )) s, expected a failed assertion of the spacing check"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "expected-tag spacing proof: PASS"
else
  echo "expected-tag spacing proof: FAIL"
fi
exit $failed
