#!/usr/bin/env bash
# Project sign-off checks
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export OWN_BUILD=${OWN_BUILD:-build/own}
export SLICE_NETLIST=${SLICE_NETLIST:-build/mee_slice/final.v}
export TOP_NETLIST=${TOP_NETLIST:-build/mee_top/final.v}
export SLICE_SCAN_ODB=${SLICE_SCAN_ODB:-build/mee_slice/stages/place.odb}
export TOP_SCAN_ODB=${TOP_SCAN_ODB:-build/mee_top/4_place.odb}
slice_odb=${SLICE_ODB:-build/mee_slice/final.odb}
top_odb=${TOP_ODB:-build/mee_top/final.odb}
bench_runs=${BENCH_RUNS:-build/signoff/mee_slice build/signoff/mee_top}
pending=${PENDING:-signoff/pending}
logs=$OWN_BUILD/logs
mkdir -p "$logs"

keys=(scan_shift_slice scan_shift_top xprop_slice xprop_top slice_outline top_channels
      slvt_share_slice slvt_share_top spares_slice spares_top return_latency_bench top_ir)
[ $# -gt 0 ] && keys=("$@")

# Command line of each check
command_of() {
  local openroad="openroad -threads 1 -exit -no_init -no_splash"
  case $1 in
    scan_shift_slice) echo "bash scripts/own/scan_shift.sh slice" ;;
    scan_shift_top)   echo "bash scripts/own/scan_shift.sh top" ;;
    xprop_slice)      echo "bash scripts/own/xprop.sh slice" ;;
    xprop_top)        echo "bash scripts/own/xprop.sh top" ;;
    slice_outline)    echo "env ODB=$slice_odb $openroad scripts/own/slice_outline.tcl" ;;
    top_channels)     echo "env ODB=$top_odb $openroad scripts/own/top_channels.tcl" ;;
    slvt_share_slice) echo "env ODB=$slice_odb LEVEL=slice $openroad scripts/own/slvt_share.tcl" ;;
    slvt_share_top)   echo "env ODB=$top_odb LEVEL=top $openroad scripts/own/slvt_share.tcl" ;;
    spares_slice)     echo "env ODB=$slice_odb LEVEL=slice $openroad scripts/own/spares.tcl" ;;
    spares_top)       echo "env ODB=$top_odb LEVEL=top $openroad scripts/own/spares.tcl" ;;
    return_latency_bench) echo "tclsh scripts/own/return_latency.tcl $bench_runs" ;;
    top_ir)           echo "$openroad scripts/own/top_ir.tcl" ;;
    *) return 1 ;;
  esac
}

# Write, replace or remove one key's row, keeping every other row as it is
update_pending() {
  local key=$1 row=$2 file=$pending.own
  touch "$pending"
  KEY=$key ROW=$row awk '
    $1 == ENVIRON["KEY"] { if (ENVIRON["ROW"] != "" && !done) print ENVIRON["ROW"]; done = 1; next }
    { print }
    END { if (ENVIRON["ROW"] != "" && !done) print ENVIRON["ROW"] }
  ' "$pending" > "$file" && mv "$file" "$pending"
}

# Run each check, keep its log and record its verdict
declare -A verdicts reasons
for key in "${keys[@]}"; do
  command=$(command_of "$key") || { echo "unknown check $key" ; exit 2 ; }
  log=$logs/$key.log
  echo "=== $key: $command"
  start=$SECONDS
  # shellcheck disable=SC2086
  $command 2>&1 | tee "$log" | grep --line-buffered -E '^(PASS|FAIL|FIGURE)|: (PASS|FAIL)|^scan_shift: |^xprop: '
  status=${PIPESTATUS[0]}
  last=$(grep -E ": (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ $last == *": PASS"* ]]; then
    verdicts[$key]=PASS
    reasons[$key]=${last#*: PASS}
    reasons[$key]=${reasons[$key]#, }
    update_pending "$key" ""
  else
    verdicts[$key]=FAIL
    if [[ $last == *": FAIL"* ]]; then
      reasons[$key]=${last#*: FAIL, }
    else
      reasons[$key]="did not finish (exit $status), see $log"
    fi
    update_pending "$key" "$key  ${reasons[$key]}"
  fi
  echo "--- $key ${verdicts[$key]} in $((SECONDS - start)) s"
done

# Summary
echo
failed=0
for key in "${keys[@]}"; do
  printf '%-22s %-4s %s\n' "$key" "${verdicts[$key]}" "${reasons[$key]}"
  [ "${verdicts[$key]}" = PASS ] || failed=$((failed + 1))
done
echo "own checks: $(( ${#keys[@]} - failed )) passed, $failed failed, misses recorded in $pending"
[ "$failed" -eq 0 ]
