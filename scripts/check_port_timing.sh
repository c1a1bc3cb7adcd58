#!/usr/bin/env bash
# Top input port timing in every mode
# Fails where an input other than a clock or test_mode is timed in no mode, where scan_en has no arrival once a repair
# stage frees it in func, or where a slice's scan_en pin has no timed path in shift. test_mode is set before a test
# and held through it, so it stays under case analysis in both modes.
set -u
cd "$(dirname "$0")/.."

export NETLIST=${NETLIST:-build/mee_top/results/asap7/mee_top/base/1_2_yosys.v}
export SLICE_LIB=${SLICE_LIB:-build/mee_slice/abstract/mee_slice_SS.lib}
export SDC_FUNC=${SDC_FUNC:-flow/mee_top/mee_top.func.sdc}
export SDC_SHIFT=${SDC_SHIFT:-flow/mee_top/mee_top.shift.sdc}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
out=${PORT_OUT:-build/port_timing}
mkdir -p "$out"

for file in "$NETLIST" "$SLICE_LIB" "$SDC_FUNC" "$SDC_SHIFT"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

# Time the ports in each mode
echo "Timing the top's inputs on $NETLIST in func, func with scan_en freed, and shift"
for mode in func free shift; do
  PORT_MODE=$mode timeout 1200 sta -no_init -exit scripts/check_port_timing.tcl > "$out/$mode.log" 2>&1 &
done
wait

status=0
for mode in func free shift; do
  if ! grep -q "^PORT_CHECK_DONE $mode" "$out/$mode.log" || grep -q '^Error' "$out/$mode.log"; then
    echo "FAIL: the $mode run did not finish, last lines of $out/$mode.log:"
    tail -n 5 "$out/$mode.log"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# Judge the counts
python3 - "$out" <<'PY'
import sys
from collections import defaultdict

out = sys.argv[1]
loads, timed, reached, slice_pins = {}, defaultdict(int), defaultdict(dict), {}
for mode in ("func", "free", "shift"):
    for line in open(f"{out}/{mode}.log"):
        words = line.split()
        if words[:1] == ["PORT"] and len(words) == 6:
            _, _, name, load, ends, any_arrival = words
            loads[name] = int(load)
            if mode != "free":
                timed[name] += int(ends)
            if any_arrival != "-":
                reached[mode][name] = int(any_arrival)
        elif words[:1] == ["SLICE_PIN"]:
            slice_pins[words[1]] = (int(words[2]), words[3])
        elif words[:1] == ["PORT"] or words[:1] == ["SLICE_PIN"]:
            print(f"FAIL: unparsed line in {mode}: {line.strip()}")
            sys.exit(1)

failures = 0
for name in sorted(loads):
    if name == "test_mode":
        continue
    if loads[name] == 0:
        print(f"unread  {name}")
        continue
    if timed[name] == 0:
        print(f"FAIL: input {name} is timed in neither mode")
        failures += 1
if "scan_en" not in reached["free"] or reached["free"]["scan_en"] == 0:
    print("FAIL: scan_en has no arrival once a repair stage frees it in func")
    failures += 1
else:
    print(f"scan_en freed in func reaches {reached['free']['scan_en']} endpoints")
if len(slice_pins) != 4:
    print(f"FAIL: {len(slice_pins)} slice scan_en pins found, 4 expected")
    failures += 1
for pin, (count, slack) in sorted(slice_pins.items()):
    if count == 0:
        print(f"FAIL: {pin} has no timed path in shift")
        failures += 1
    else:
        print(f"{pin} timed in shift, slack {slack} ps on this netlist")
print(f"{len(loads)} inputs, {failures} failures")
print("port timing check " + ("failed" if failures else "passed"))
sys.exit(1 if failures else 0)
PY
