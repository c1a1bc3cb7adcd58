#!/usr/bin/env bash
# Scan shift simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
level=${1:-}
build=${OWN_BUILD:-build/own}/scan_$level
slice_netlist=${SLICE_NETLIST:-build/mee_slice/final.v}
slice_scan_odb=${SLICE_SCAN_ODB:-build/mee_slice/stages/place.odb}
top_netlist=${TOP_NETLIST:-build/mee_top/final.v}
top_scan_odb=${TOP_SCAN_ODB:-build/mee_top/4_place.odb}
seed=${SCAN_SEED:-1}

# Report a miss and stop
fail() {
  echo "scan_shift $level: FAIL, $*"
  exit 1
}

case $level in
  slice|top) ;;
  *) echo "usage: scan_shift.sh slice|top" ; exit 2 ;;
esac
mkdir -p "$build"

# Use the final netlist, or write one from the placed database until it exists
netlist_of() {
  local name=$1 netlist=$2 odb=$3
  if [ -f "$netlist" ]; then
    echo "$netlist"
    return
  fi
  echo "scan_shift: $netlist is missing, writing $build/$name.v from $odb" >&2
  [ -f "$odb" ] || return 1
  echo "read_db $odb
write_verilog $build/$name.v" | openroad -threads 1 -exit -no_init -no_splash > "$build/write_$name.log" 2>&1 || return 1
  echo "$build/$name.v"
}
slice=$(netlist_of mee_slice "$slice_netlist" "$slice_scan_odb") || fail "no slice netlist ($slice_netlist or $slice_scan_odb)"
netlists=("$slice")
if [ "$level" = top ]; then
  top=$(netlist_of mee_top "$top_netlist" "$top_scan_odb") || fail "no top netlist ($top_netlist or $top_scan_odb)"
  netlists=("$top" "$slice")
fi

# Trace the chains and write the bench's tables and cell models
echo "scan_shift: tracing the chains of ${netlists[*]}"
tclsh scripts/own/scan_chains.tcl "$build" "${netlists[@]}" 2>&1 | tee "$build/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chain trace did not finish, see $build/trace.log"

# Compile and shift
echo "scan_shift: compiling with Icarus"
start=$SECONDS
if ! iverilog -g2012 -o "$build/scan_shift.vvp" -I "$build" scripts/own/scan_shift_tb.sv "$build/cells.v" \
    "${netlists[@]}" sim/macros/*.v > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  fail "the netlist did not compile, see $build/compile.log"
fi
echo "scan_shift: compiled in $((SECONDS - start)) s, shifting"
start=$SECONDS
# The top's 19 chains of 3,976 cycles took 55 minutes on an idle machine and
# ran out of an hour on a loaded one, so the simulation gets two
timeout 7200 vvp -n "$build/scan_shift.vvp" "+seed=$seed" 2>&1 | tee "$build/shift.log"
echo "scan_shift: shifted in $((SECONDS - start)) s"

# Judge the trace and the shift together
broken=$(grep -c 'BROKEN' "$build/chains.txt")
if ! grep -q '^SCAN PASS' "$build/shift.log" || [ "$broken" -ne 0 ]; then
  if ! grep -q '^SCAN \(PASS\|FAIL\)' "$build/shift.log"; then
    fail "the simulation did not finish, see $build/shift.log"
  fi
  failing=$(grep '^FAIL chain' "$build/shift.log" | sed 's/^FAIL chain \([0-9]*\):.*/\1/' | paste -sd, - | sed 's/,/, /g')
  broken_chains=$(grep 'BROKEN' "$build/chains.txt" | sed 's/^chain *\([0-9]*\):.*/\1/' | paste -sd, - | sed 's/,/, /g')
  first=$(grep -m 1 'BROKEN' "$build/chains.txt" | sed 's/^chain *\([0-9]*\): BROKEN, /chain \1: /')
  summary="chains $failing of $(grep -c '^chain' "$build/chains.txt") fail"
  [[ $failing == *,* ]] || summary="chain $failing of $(grep -c '^chain' "$build/chains.txt") fails"
  if [ -n "$broken_chains" ] && [ "$broken_chains" = "$failing" ]; then
    summary="$summary in the netlist (first, $first)"
  elif [ -n "$broken_chains" ]; then
    summary="$summary, chains $broken_chains broken in the netlist (first, $first)"
  fi
  if [ "$level" = top ] && grep -q '^chain 1[678]: BROKEN' "$build/chains.txt"; then
    summary="$summary, the top's own chains 16 to 18 are not stitched"
  fi
  fail "$summary"
fi
lengths=$(grep '^chain' "$build/chains.txt" | awk '{print $3}' | sort -n | sed -n '1p;$p' | paste -sd' ' -)
echo "scan_shift $level: PASS, $(grep -c '^chain' "$build/chains.txt") chains of $(echo "$lengths" | sed 's/ / to /') flops"
