#!/usr/bin/env bash
# Respin net check on a slice without its hold-count flops
set -u
cd "$(dirname "$0")/../.."
source_odb=${1:-build/mee_slice/final.odb}
work=build/cases/eco_nets
mkdir -p "$work"

# Write a copy of the slice with the hold-count flops removed
echo "Removing the hold-count flops from a copy of $source_odb"
cat > "$work/remove.tcl" <<TCL
read_db $source_odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_verify/hold_count* [\$inst getName]]} { odb::dbInst_destroy \$inst }
}
write_db $work/bad.odb
TCL
openroad -no_init -exit "$work/remove.tcl" > "$work/remove.log" 2>&1 || { echo "FAIL: could not write the bad database"; exit 1; }

# The check must fail on it
if ECO_ODB=$work/bad.odb ECO_LEVEL=mee_slice openroad -no_init -exit scripts/check_eco_nets.tcl > "$work/check.log" 2>&1; then
  echo "FAIL: the respin net check passed on a slice without its hold-count flops"
  exit 1
fi
grep "^FAIL" "$work/check.log"
echo "PASS: the respin net check failed on the bad input, as it should"
