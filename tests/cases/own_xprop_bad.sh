#!/usr/bin/env bash
# RTL copy with an unreset request flag
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
target=${1:?target folder}
mkdir -p "$target"
cp "$root"/rtl/*.sv "$target"/

# Drop the reset of the slice's request-valid flag, so it stays unknown
sed -i '/if (!rst_n) begin/,/end else begin/{/request_valid_q <= 1.b0;/d}' "$target/mee_slice.sv"
if diff -q "$root/rtl/mee_slice.sv" "$target/mee_slice.sv" > /dev/null; then
  echo "own_xprop_bad: the reset of request_valid_q was not found"
  exit 1
fi
echo "own_xprop_bad: $target/mee_slice.sv leaves request_valid_q unreset"
