#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state_test.sh
# Four-state simulation fails on a flop without reset
# ----------------------------------------------------------------------------
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# The read busy flag of the AXI4-Lite slave loses its reset
cp -r "$root/rtl" "$scratch/rtl"
sed -i "/read_busy      <= 1'b0;/d" "$scratch/rtl/imdc_axil_slave.sv"
if cmp -s "$root/rtl/imdc_axil_slave.sv" "$scratch/rtl/imdc_axil_slave.sv"; then
  echo "four_state_test: the reset of read_busy was not found"
  exit 1
fi

if "$root/tools/four_state.sh" --rtl "$scratch/rtl" --out "$scratch/out"; then
  echo "four_state_test: the design without the reset passes"
  exit 1
fi
grep -q "^four_state: s_axil_arready is x" "$scratch/out/simulation.log" || {
  echo "four_state_test: the unknown s_axil_arready is not reported"
  exit 1
}
echo "four_state_test: PASS"
