#!/usr/bin/env bash
# Slice power run with every instance at twenty times its power
set -eu

source_tsv=${1:?slice instances.tsv}
target=${2:?target file}

# Scale the total_w column, keeping the header
awk -F '\t' -v OFS='\t' -v CONVFMT='%.10g' 'NR == 1 { print; next } { $6 = $6 * 20; print }' "$source_tsv" > "$target"
awk -F '\t' 'NR > 1 { before += $6 } END { if (before == 0) exit 1 }' "$source_tsv" || {
  echo "own_ir_bad: $source_tsv gives no power to scale"
  exit 1
}
echo "own_ir_bad: $target loads the slice at twenty times the power of $source_tsv"
