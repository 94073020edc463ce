#!/usr/bin/env bash
set -euo pipefail
netlist=$(realpath -q "${1:-}") || true
chain_report=$(realpath -q "${2:-}") || true
cd "$(dirname "$0")/.."
root=$PWD

work=$root/${CHECKS_DIR:-build/checks}/scan_shift
if [ -z "${SIM_RUN:-}" ]; then
  echo "FAIL: SIM_RUN, the simulator command, is not set"
  exit 1
fi
for file in "$netlist" "$chain_report"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: '$file' not found (usage: scan_shift.sh NETLIST.v CHAIN_REPORT)"
    exit 1
  fi
done
rm -rf "$work" && mkdir -p "$work"

# CHAINS
# The stitched order in the netlist must match the report, and gives each chain's inversion.
python3 scripts/scan_chains.py "$netlist" "$chain_report" "$work/chains.txt"

# SIMULATION
scripts/cell_models.sh "$work/asap7_cells.v"
printf '%s\n' "$work/asap7_cells.v" "$netlist" "$root/tb/fakeregfile_128x64.sv" \
  "$root/tests/scan_shift_tb.sv" "+chains=$work/chains.txt" > "$work/files.f"
status=0
timeout 1200 bash -c "$SIM_RUN" simulator scan_shift_tb "$work/files.f" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(shifted|SCAN SHIFT)|scan_out\[" "$work/sim.log" || true

if [ "$status" -ne 0 ] || ! grep -qx "SCAN SHIFT PASS" "$work/sim.log"; then
  echo "FAIL: scan shift, exit status $status, log in $work/sim.log"
  exit 1
fi
echo "PASS"
