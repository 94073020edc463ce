#!/usr/bin/env python3
import collections
import sys

import netlist

PLANNED_CELLS = 50000
RATIO = 1.5


def main():
    if len(sys.argv) != 2:
        netlist.fail("usage: size_check.py NETLIST")
    try:
        design = netlist.read_verilog(sys.argv[1])
    except netlist.NetlistError as error:
        netlist.fail(f"{sys.argv[1]}: {error}")

    counts = collections.Counter(netlist.kind(inst.cell) for inst in design.instances.values())
    if counts["physical"]:
        print(f"note: {counts['physical']} fill, tap and decap cells are not counted")
    cells = sum(counts[kind] for kind in ("flop", "clock_gate", "inverter", "logic"))
    limit = int(PLANNED_CELLS * RATIO)
    print(f"cells: {cells} (buffers {counts['buffer']}, ties {counts['tie']} and macros {counts['macro']} aside)")
    print(f"limit: {limit} ({RATIO} times the {PLANNED_CELLS} planned)")
    if cells > limit:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
