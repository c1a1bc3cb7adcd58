#!/usr/bin/env bash
# Tag protocol model checks
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/murphi"
threads=2
limit=300
mkdir -p "$build"
status=0

# Build one model, with optional constant overrides, and run it
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source="$build/$name.m"
  cp "$root/murphi/$model" "$source"
  for setting in "$@"; do
    sed -i "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/" "$source"
  done

  echo "[model] $name: generating and compiling"
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source" \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "[model] $name: FAIL (build)"
    status=1
    return
  fi

  echo "[model] $name: running, limit ${limit}s"
  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  local rc=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log")
  local error
  error=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

  if [ "$rc" -eq 124 ]; then
    echo "[model] $name: FAIL (over ${limit}s)"
    status=1
  elif [ "$expect" = pass ] && [ "$rc" -eq 0 ]; then
    echo "[model] $name: PASS ($states, ${took}s)"
  elif [ "$expect" = fail ] && [ "$rc" -ne 0 ] && [ -n "$error" ]; then
    echo "[model] $name: counterexample as expected ($error, ${took}s)"
  else
    echo "[model] $name: FAIL (rc $rc, ${error:-no error}, ${took}s, log $build/$name.log)"
    status=1
  fi
}

# Check both models as specified with the fixes
check messages tag_messages.m pass
check messages_reset tag_messages.m pass CORE_RESET=true
check pipeline tag_pipeline.m pass
check pipeline_three tag_pipeline.m pass REQS=3 PROGRESS_CHECK=false

# Show each fix is needed
check messages_pred_busy tag_messages.m fail PRED_CLEARED_ON_MERGE=false
check messages_victim_any tag_messages.m fail VICTIM_GUARD_LOOKED_ONLY=false
check pipeline_fill_tags tag_pipeline.m fail FILL_TAG_BYPASS=false
check pipeline_merge_word tag_pipeline.m fail MERGE_WORD_INTERLOCK=false
check pipeline_fill_retry tag_pipeline.m fail RETRY_AFTER_FILL=false
check pipeline_replay_free tag_pipeline.m fail FREE_AFTER_REPLAY_COMPARE=false REQS=3 PROGRESS_CHECK=false

if [ "$status" -eq 0 ]; then
  echo "[model] all model checks PASS"
else
  echo "[model] model checks FAIL"
fi
exit "$status"
