#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_placed_test.sh
# check_placed.tcl passes a good database and fails a damaged one
# ----------------------------------------------------------------------------
set -euo pipefail
placed=$1
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

PLACED_ODB=$placed openroad -no_splash -exit tools/check_placed.tcl > "$scratch/good.log" 2>&1 || {
  tail -20 "$scratch/good.log"
  echo "check_placed_test: the good database fails"
  exit 1
}

PLACED_ODB=$placed DAMAGED_ODB=$scratch/damaged.odb openroad -no_splash -exit tests/checks/damage_placed.tcl > "$scratch/damage.log" 2>&1
if PLACED_ODB=$scratch/damaged.odb openroad -no_splash -exit tools/check_placed.tcl > "$scratch/bad.log" 2>&1; then
  echo "check_placed_test: the damaged database passes"
  exit 1
fi
grep -q "supply pin .* is unconnected" "$scratch/bad.log" || { echo "check_placed_test: loose supply not reported"; exit 1; }
grep -q "has orientation R180" "$scratch/bad.log" || { echo "check_placed_test: turned macro not reported"; exit 1; }
echo "check_placed_test: PASS"
