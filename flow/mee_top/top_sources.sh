#!/usr/bin/env bash
# Top RTL files
# Follows the instances down from mee_top and stops at mee_slice, whose port stub stands in for it.
# Every module lives in a file of its own name.
cd "$1" || exit 1
todo="mee_top"
seen=" "
while [ -n "$todo" ]; do
  read -r module todo <<< "$todo"
  case "$seen" in *" $module "*) continue ;; esac
  seen="$seen$module "
  if [ "$module" = mee_slice ] || [ ! -f "$module.sv" ]; then
    continue
  fi
  echo "$PWD/$module.sv"
  todo="$todo $(grep -oE '^\s*mee_[a-z0-9_]+' "$module.sv" | tr -d ' \t' | sort -u | tr '\n' ' ')"
done
