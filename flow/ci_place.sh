#!/usr/bin/env bash
# Slice flow through global placement, for CI
set -uo pipefail

threads=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$here")
logs=$project/build/mee_slice/logs/stages
start=$(date +%s)
status=0

echo "Running the slice flow through global placement on $threads threads"
make -C "$here/mee_slice" THREADS="$threads" gplace || exit 1

echo "Keeping the global placement for the early sign-off run"
mkdir -p "$project/build/mee_slice/ci"
cp "$project/build/mee_slice/stages/gplace.odb" "$project/build/mee_slice/ci/placed.odb"

echo "Running the placement checks"
make -C "$here/mee_slice" THREADS="$threads" ci-checks || status=1

echo "Scanning the logs for constraints that match nothing and unconstrained endpoints"
bash "$project/scripts/check_sta_log.sh" "$logs"/{floorplan,gplace,ci_checks}.log || status=1

# Utilization counts the port buffers, SRAM output buffers and repair that
# legal placement adds, about a point above global placement
echo "Legalizing the placement"
make -C "$here/mee_slice" THREADS="$threads" place || exit 1

echo "Running the floorplan check on the legal placement"
CHECK_ODB=$project/build/mee_slice/stages/place.odb \
  openroad -threads "$threads" -exit -no_init -no_splash "$project/scripts/check_floorplan.tcl" || status=1

echo "CI placement finished in $(( $(date +%s) - start )) s, $([ $status -eq 0 ] && echo passed || echo failed)"
exit $status
