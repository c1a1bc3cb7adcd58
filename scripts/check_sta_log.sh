#!/usr/bin/env bash
# Constraint warnings in timer logs
set -u

if [ $# -eq 0 ]; then
  echo "usage: check_sta_log.sh LOG..."
  exit 2
fi

status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "FAIL: $log is missing or empty"
    status=1
    continue
  fi
  echo "Scanning $log"

  # Constraints that match nothing
  if grep -E '\[WARNING STA-[0-9]+\].* not found|^Warning: .* not found' "$log"; then
    echo "FAIL: an SDC constraint in $log matches nothing"
    status=1
  fi

  # Unconstrained endpoints, one or many
  # check_setup writes "There is 1 unconstrained endpoint." for a single one.
  if grep -E '[0-9]+ unconstrained endpoints?\b' "$log"; then
    echo "FAIL: unconstrained endpoints in $log"
    status=1
  fi
done
exit $status
