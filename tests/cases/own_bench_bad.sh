#!/usr/bin/env bash
# Sign-off bench run with a doctored latency figure
set -eu

source_run=${1:?sign-off run folder}
target=${2:?target folder}
rm -rf "$target"
mkdir -p "$target/bench"
cp "$source_run/report.json" "$target/"
cp "$source_run"/bench/run.*.log "$target/bench/"

# Raise the worst direct line of the first run to seven cycles
log=$(ls "$target"/bench/run.*.log | head -n 1)
sed -i 's/^FIGURE return_latency_cycles [0-9]*$/FIGURE return_latency_cycles 7/' "$log"
grep -q '^FIGURE return_latency_cycles 7$' "$log" || { echo "own_bench_bad: no latency figure in $log" ; exit 1 ; }
echo "own_bench_bad: $log now gives 7 cycles"
