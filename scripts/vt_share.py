#!/usr/bin/env python3
import collections
import sys

import netlist

SLVT_BAR_PCT = 28.0
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))


def main():
    if len(sys.argv) != 2:
        netlist.fail("usage: vt_share.py NETLIST.v|LAYOUT.def")
    try:
        cells = netlist.read_cells(sys.argv[1])
    except netlist.NetlistError as error:
        netlist.fail(f"{sys.argv[1]}: {error}")

    # Fill, taps, decaps and macros are left out
    counts = collections.Counter()
    for cell in cells.values():
        if netlist.kind(cell) not in ("physical", "macro"):
            counts[netlist.flavour(cell)] += 1
    total = sum(counts.values())
    if total == 0:
        netlist.fail(f"{sys.argv[1]}: no standard cells found")

    print(f"standard cells: {total}")
    for suffix, name in FLAVOURS:
        print(f"  {name:5s} {counts[suffix]:8d}  {100.0 * counts[suffix] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    print(f"SLVT share: {share:.1f}% (at most {SLVT_BAR_PCT:.0f}% allowed)")
    if share > SLVT_BAR_PCT:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
