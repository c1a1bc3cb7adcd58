#!/usr/bin/env bash
# Flat timing across the hierarchy
set -u
cd "$(dirname "$0")/../.."
script_dir=scripts/flat_timing

usage() {
  echo "usage: $0 [--placed] [--no-parasitics]" >&2
  exit 2
}

# Read the options
source_set=final
parasitics=extracted
while [ $# -gt 0 ]; do
  case $1 in
    --placed) source_set=placed ;;
    --no-parasitics) parasitics=none ;;
    *) usage ;;
  esac
  shift
done

run_set=$source_set
[ $parasitics = none ] && run_set=${source_set}_no_parasitics
out_dir=${FLAT_OUT:-build/flat}/$run_set
placed_dir=build/flat/placed
mkdir -p "$out_dir" "$placed_dir"

# Take the Vts and SRAM views from both flows' settings
flow_setting() {
  printf 'show: ; @echo %s\n' "$2" | make -s -f "$1" -f - show
}
vts=$(for config in flow/mee_slice/config.mk flow/mee_top/config.mk; do
        flow_setting $config '$(ASAP7_USE_VT) $(REPAIR_VT)'
      done | tr ' ' '\n' | grep . | sort -u | xargs)
srams=$(for config in flow/mee_slice/config.mk flow/mee_top/config.mk; do
          flow_setting $config '$(ADDITIONAL_LIBS)'
        done | tr ' ' '\n' | sed -n 's#.*/\(fake[a-z0-9x_]*\)\.lib$#\1#p' | sort -u | xargs)
if [ -z "$vts" ] || [ -z "$srams" ]; then
  echo "flat: can't read the Vts or SRAM views from the flows' config.mk" >&2
  exit 1
fi
echo "flat: Vt $vts, SRAM views $srams"
export FLAT_VTS="$vts" FLAT_SRAMS="$srams"

# Write netlists and estimated parasitics from the placed databases
export_level() {
  local odb=$1 name=$2
  if [ ! -f "$odb" ]; then
    echo "flat: missing placed database $odb" >&2
    return 1
  fi
  if [ -f "$placed_dir/$name.v" ] && [ -f "$placed_dir/$name.spef" ] && [ "$placed_dir/$name.v" -nt "$odb" ]; then
    echo "flat: $placed_dir/$name.v is newer than $odb, kept"
    return 0
  fi
  echo "flat: writing $name from $odb"
  EXPORT_ODB=$odb EXPORT_NETLIST=$placed_dir/$name.v EXPORT_SPEF=$placed_dir/$name.spef \
    openroad -threads 1 -exit -no_init -no_splash $script_dir/export_placed.tcl > "$placed_dir/export_$name.log" 2>&1 || {
    echo "flat: export of $name failed, see $placed_dir/export_$name.log" >&2
    return 1
  }
  grep '^export: net' "$placed_dir/export_$name.log" || true
}

# Placed netlists stand in for the final ones, with one parasitics estimate for both corners
if [ $source_set = placed ]; then
  [ $parasitics = extracted ] && parasitics=estimated
  export_level "${SLICE_PLACED_ODB:-build/mee_slice/stages/place.odb}" mee_slice || exit 1
  export_level "${TOP_PLACED_ODB:-build/mee_top/4_place.odb}" mee_top || exit 1
  SLICE_NETLIST=${SLICE_NETLIST:-$placed_dir/mee_slice.v}
  TOP_NETLIST=${TOP_NETLIST:-$placed_dir/mee_top.v}
  for corner in SS FF; do
    slice_spef_name=SLICE_SPEF_$corner
    top_spef_name=TOP_SPEF_$corner
    declare "$slice_spef_name=${!slice_spef_name:-$placed_dir/mee_slice.spef}"
    declare "$top_spef_name=${!top_spef_name:-$placed_dir/mee_top.spef}"
  done
fi

# Time each corner and mode in a session of its own
export FLAT_PARASITICS=$parasitics
export FLAT_SLICE_NETLIST=${SLICE_NETLIST:-build/mee_slice/final.v}
export FLAT_TOP_NETLIST=${TOP_NETLIST:-build/mee_top/final.v}
export FLAT_CLOCKS=${FLAT_CLOCKS:-auto}
export FLAT_PHYSICAL_CELLS=${FLAT_PHYSICAL_CELLS:-"TAPCELL_* FILLER* DECAPx*"}
export FLAT_UNANNOTATED_LIMIT=${FLAT_UNANNOTATED_LIMIT:-10}
export FLAT_TREE_SINKS=${FLAT_TREE_SINKS:-200}
export FLAT_CROSSING_PATHS=${FLAT_CROSSING_PATHS:-10}
summary=$out_dir/summary.txt
: > "$summary"
failed=0
for corner in ${FLAT_CORNERS:-SS FF}; do
  slice_spef_name=SLICE_SPEF_$corner
  top_spef_name=TOP_SPEF_$corner
  export FLAT_CORNER=$corner
  # Fall back on final.spef, the slice flow's one extraction for both corners
  slice_spef=build/mee_slice/final_$corner.spef
  [ -f $slice_spef ] || slice_spef=build/mee_slice/final.spef
  export FLAT_SLICE_SPEF=${!slice_spef_name:-$slice_spef}
  export FLAT_TOP_SPEF=${!top_spef_name:-build/mee_top/final_$corner.spef}
  for mode in ${FLAT_MODES:-func shift}; do
    sdc_name=FLAT_SDC_$mode
    export FLAT_MODE=$mode
    export FLAT_SDC=${!sdc_name:-flow/mee_top/mee_top.$mode.sdc}
    export FLAT_RUN_DIR=$out_dir/${mode}_$corner
    mkdir -p "$FLAT_RUN_DIR"
    rm -f "$FLAT_RUN_DIR/summary.txt"
    echo "=== flat $corner $mode: sta, log in $FLAT_RUN_DIR/sta.log"
    start=$SECONDS
    sta -threads 1 -no_init -no_splash -exit $script_dir/flat_timing.tcl 2>&1 | tee "$FLAT_RUN_DIR/sta.log" |
      grep --line-buffered '^flat: '
    status=${PIPESTATUS[0]}
    figure=$(grep '^FIGURE ' "$FLAT_RUN_DIR/sta.log" | tail -n 1 | sed 's/^FIGURE //')
    if [ $status -eq 0 ] && [ -n "$figure" ] && grep -q '^PASS ' "$FLAT_RUN_DIR/summary.txt" 2>/dev/null; then
      verdict=PASS
    else
      verdict=FAIL
      failed=1
      [ -n "$figure" ] || figure="flat $corner $mode: sta stopped (exit $status), see $FLAT_RUN_DIR/sta.log"
      grep -E '^(Error|ERROR)' "$FLAT_RUN_DIR/sta.log" | head -n 5
    fi
    echo "$verdict $figure" | tee -a "$summary"
    echo "--- flat $corner $mode: $((SECONDS - start)) s"
  done
done

echo "flat: figures in $summary"
exit $failed
