#!/usr/bin/env bash
# Full build and sign-off
set -u
cd "$(dirname "$0")/.."
threads=${1:-14}
top_threads=${TOP_THREADS:-6}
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
    return 1
  fi
  grep -E "^SIGNOFF|^(FAIL|PASS|OPEN) " "build/signoff/$name.log" | tail -n 30
  return 0
}

# Stop when a build step has failed, since every later step reads its result
built() {
  [ "$1" -eq 0 ] && return 0
  echo "build step failed, sign-off not run"
  cat "$summary"
  exit 1
}

# Slice through its clock tree, with views for the top's early stages
step slice_cts make -C flow/mee_slice THREADS="$threads" early-views
built $?

# Slice global routing beside the top's placement, tree and global routing
step slice_grt make -C flow/mee_slice THREADS=$((threads - top_threads)) grt &
slice_job=$!
step top_grt make -f flow/mee_top/Makefile THREADS="$top_threads" grt
top_status=$?
wait "$slice_job"
built $?
built $top_status

# Route the two levels one after the other, because the two detailed routes
# together need more memory than 47 GB. The slice's buffering ECO routes the
# whole slice again, so it runs before the top's route too. The slice's swap
# ECO, final stages, GDS and views follow beside the top's route, once that
# has read its inputs.
step slice_route make -C flow/mee_slice THREADS="$threads" eco_route
built $?
step top_route make -f flow/mee_top/Makefile THREADS=$((threads - 4)) route &
top_job=$!
sleep 120
step slice_all make -C flow/mee_slice THREADS=4 all
slice_status=$?
wait "$top_job"
built $?
built $slice_status

# Slice sign-off beside the top's last stages, which take the routed slice's
# views and GDS without a new global route: the repair ECO on the extracted
# routes (a full detailed route of its own, 2 h 48 min on 7 threads in
# top-eco-route-1), the swaps, the final database and the GDS
step signoff_slice signoff run signoff/mee_slice.toml -j 8 --record --out build/signoff/mee_slice &
slice_job=$!
step top_all make -f flow/mee_top/Makefile THREADS="$top_threads" -o "$PWD/build/mee_top/8_route.odb" all image
top_status=$?
wait "$slice_job" || status=1
built $top_status

# Top sign-off beside the project's own checks and flat timing
step signoff_top signoff run signoff/mee_top.toml -j 8 --record --out build/signoff/mee_top &
top_job=$!
step own_checks bash scripts/own/run_all.sh
step flat_timing bash scripts/flat_timing/run.sh
wait "$top_job" || status=1

echo
cat "$summary"
exit $status
