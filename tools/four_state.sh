#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state.sh
# Four-state reset simulation of the RTL in Icarus
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/four_state
rtl=$root/rtl
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    *) echo "usage: four_state.sh [--out DIR] [--rtl DIR]" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

# Sources in the order of the design description
sources=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json"); do
  sources+=("$rtl/${file#rtl/}")
done
sources+=("$root/sim/fakeregfile_128x64.sv" "$root/sim/fakeram_256x128.sv" "$root/sim/asap7_cells.sv" "$root/tb/four_state_tb.sv")

started=$(date +%s)
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" "${sources[@]}" > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  echo "four_state: compile failed"
  exit 1
}
vvp -n "$out/four_state.vvp" > "$out/simulation.log" 2>&1 || true
grep "^four_state:" "$out/simulation.log" || tail -20 "$out/simulation.log"
echo "four_state: $(( $(date +%s) - started )) s"
grep -q "^four_state: PASS" "$out/simulation.log"
