#!/usr/bin/env bash
# Four-state simulation of the control outputs after reset
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
level=${1:-}
build=${OWN_BUILD:-build/own}/xprop_$level
rtl=${RTL_DIR:-rtl}

# Report a miss and stop
fail() {
  echo "xprop $level: FAIL, $*"
  exit 1
}

case $level in
  slice) defines=() ;;
  top) defines=(-DLEVEL_TOP) ;;
  *) echo "usage: xprop.sh slice|top" ; exit 2 ;;
esac
mkdir -p "$build"

# Compile the RTL and the memory models with Icarus
echo "xprop: compiling $rtl/*.sv for mee_$level"
if ! iverilog -g2012 "${defines[@]}" -s xprop_tb -o "$build/xprop.vvp" scripts/own/xprop_tb.sv "$rtl"/*.sv \
    sim/macros/*.v > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  fail "the RTL did not compile, see $build/compile.log"
fi

# Run and judge
echo "xprop: simulating"
timeout 600 vvp -n "$build/xprop.vvp" 2>&1 | tee "$build/run.log"
if grep -q '^XPROP PASS' "$build/run.log"; then
  echo "xprop $level: PASS, $(grep '^XPROP PASS' "$build/run.log" | sed 's/^XPROP PASS: //')"
  exit 0
fi
if ! grep -q '^XPROP FAIL' "$build/run.log"; then
  fail "the simulation did not finish, see $build/run.log"
fi
unknown=$(grep '^FAIL' "$build/run.log" | sed 's/^FAIL \([a-z_]*\) unknown, first in clk cycle \([0-9]*\)/\1 from cycle \2/' | paste -sd, - | sed 's/,/, /g')
[ -n "$unknown" ] || fail "$(grep '^XPROP FAIL' "$build/run.log" | sed 's/^XPROP FAIL: //')"
fail "$unknown unknown after reset"
