#!/usr/bin/env bash
# GDS from a routed DEF
# Usage: stream_gds.sh DESIGN DEF OUT_GDS WORK_DIR "LEF files" "GDS files"
# Cells that may stay empty (macros without a layout) are named by the
# regular expression in GDS_ALLOW_EMPTY.
set -euo pipefail

design=$1
def_file=$2
out_file=$3
work_dir=$4
lef_files=$5
gds_files=$6
platform=$FLOW_HOME/platforms/asap7

mkdir -p "$work_dir"

# Write the technology file. Its LEF paths count from the DEF's folder,
# so the DEF must be read from where it was written.
echo "Writing $work_dir/klayout.lyt"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work_dir/klayout.lyt" \
  --lef-files $lef_files \
  --reference-dir "$(dirname "$def_file")"

# Merge the DEF with the cell layouts
echo "Streaming $def_file to $out_file"
for gds in $gds_files; do
  test -f "$gds" || { echo "Missing GDS $gds"; exit 1; }
done
klayout -zz -rd design_name="$design" \
  -rd in_def="$def_file" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$out_file" \
  -rd tech_file="$work_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$out_file"
echo "Wrote $out_file ($(du -h "$out_file" | cut -f1))"
