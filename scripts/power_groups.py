#!/usr/bin/env python3
"""Workload power by group from the sign-off's per-instance power table.

usage: power_groups.py NAME=RUN_DIR:PERIOD_NS [NAME=RUN_DIR:PERIOD_NS ...]
RUN_DIR is a sign-off output folder that holds power/instances.tsv.
"""
import re
import sys
from pathlib import Path

GROUPS = ("clock tree", "clock gates", "registers", "combinational", "repair buffers",
          "hold cells", "banks")
REPAIR_NAMES = re.compile(r"(rebuffer|split|wire|load_slew|max_cap|max_length|input|output|remap)\d+$")


def group_of(instance, cell):
    if cell.startswith("fakeregfile"):
        return "banks"
    if cell.startswith(("FILLER", "DECAP", "TAP")):
        return None
    if cell.startswith("HB") or instance.startswith("hold"):
        return "hold cells"
    if instance.startswith(("clkbuf", "clkload", "cts", "clk_trunk")):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if REPAIR_NAMES.match(instance):
        return "repair buffers"
    return "combinational"


def read_run(folder):
    table = Path(folder) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"FAIL power groups: {table} is missing")
    totals = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}
    with open(table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL power groups: {table}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL power groups: {table}:{number}: {len(fields)} fields")
            instance, cell = fields[:2]
            group = group_of(instance, cell)
            if group is None:
                continue
            entry = totals[group]
            entry[0] += 1
            for index, value in enumerate(fields[2:5], 1):
                entry[index] += float(value)
    return totals


def main():
    runs = []
    for argument in sys.argv[1:]:
        name, _, rest = argument.partition("=")
        folder, _, period = rest.rpartition(":")
        if not name or not folder or not period:
            sys.exit(__doc__)
        runs.append((name, read_run(folder), float(period)))
    if not runs:
        sys.exit(__doc__)

    # ENERGY A CYCLE
    print("group".ljust(16) + "".join(f"{name:>22}" for name, _, _ in runs))
    print("".ljust(16) + "".join(f"{'cells':>7}{'mW':>7}{'pJ':>8}" for _ in runs))
    outside = [0.0] * len(runs)
    for group in GROUPS:
        row = group.ljust(16)
        for index, (_, totals, period) in enumerate(runs):
            count, internal, switching, leakage = totals[group]
            power = (internal + switching + leakage) * 1e3
            if group != "banks":
                outside[index] += power
            row += f"{count:7d}{power:7.2f}{power * period:8.2f}"
        print(row)
    row = "outside banks".ljust(16)
    for index, (_, _, period) in enumerate(runs):
        row += f"{'':7}{outside[index]:7.2f}{outside[index] * period:8.2f}"
    print(row)


if __name__ == "__main__":
    main()
