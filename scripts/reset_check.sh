#!/usr/bin/env bash
set -euo pipefail
mode=${1:-}
netlist=$(realpath -q "${2:-}") || true
cd "$(dirname "$0")/.."
root=$PWD

usage="usage: reset_check.sh rtl | reset_check.sh netlist NETLIST.v"
work=$root/${CHECKS_DIR:-build/checks}/reset_$mode
if [ -z "${SIM_RUN:-}" ]; then
  echo "FAIL: SIM_RUN, the simulator command, is not set"
  exit 1
fi

# DESIGN FILES
case $mode in
  rtl)
    rm -rf "$work" && mkdir -p "$work"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
      | sed "s#^#$root/#" > "$work/files.f"
    echo "$root/tb/icg_model.sv" >> "$work/files.f"
    ;;
  netlist)
    if [ ! -f "$netlist" ]; then
      echo "FAIL: netlist '${2:-}' not found"
      exit 1
    fi
    rm -rf "$work" && mkdir -p "$work"
    scripts/cell_models.sh "$work/asap7_cells.v"
    printf '%s\n' "$work/asap7_cells.v" "$netlist" > "$work/files.f"
    ;;
  *)
    echo "$usage"
    exit 1
    ;;
esac
printf '%s\n' "$root/tb/fakeregfile_128x64.sv" "$root/tests/reset_check_tb.sv" >> "$work/files.f"

# SIMULATION
# SIM_RUN is the make include's simulator command, with $1 as the top and $2 as the file list.
status=0
timeout 1200 bash -c "$SIM_RUN" simulator reset_check_tb "$work/files.f" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(checked|RESET CHECK)| is [01xz]+ " "$work/sim.log" || true

if [ "$status" -ne 0 ] || ! grep -qx "RESET CHECK PASS" "$work/sim.log"; then
  echo "FAIL: reset check on $mode, exit status $status, log in $work/sim.log"
  exit 1
fi
echo "PASS"
