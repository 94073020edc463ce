"""Spares of an ECO patch by kind and region, and the distance from each tap to its spare.

A tap is a connection of a spare input to a net of the base; its distance is the Manhattan
distance between the origins of the net's driver and of the spare, on the base layout.
"""
import re
import sys
from collections import defaultdict

from def_layout import Layout
from netlist import NetlistError, fail
from spare_compare import read_patch

SPARE = re.compile(r"^spare_(c\d+r\d+)_([a-z0-9]+)_\d+$")


def main():
    if len(sys.argv) != 3:
        fail("usage: patch_taps.py BASE_DEF PATCH")
    try:
        layout = Layout(sys.argv[1])
        changes = read_patch(sys.argv[2])
    except NetlistError as error:
        fail(str(error))
    scale = layout.scale
    created = {net for _, command, _, _, net in changes if command == "create_net"}
    used = {}
    taps = []
    for number, command, inst, pin, net in changes:
        if command != "connect":
            continue
        if inst not in layout.components:
            fail(f"line {number}: no instance {inst} in {sys.argv[1]}")
        match = SPARE.match(inst)
        if match:
            used[inst] = match.groups()
        if net in created or not match:
            continue
        driver = layout.driver(net)
        if driver is None or driver[0] is None:
            fail(f"line {number}: net {net} has no cell driver in {sys.argv[1]}")
        if SPARE.match(driver[0]):
            continue
        source = layout.components[driver[0]]
        spare = layout.components[inst]
        distance = (abs(source.x - spare.x) + abs(source.y - spare.y)) / scale
        taps.append((net, f"{driver[0]}/{driver[1]}", f"{inst}/{pin}", distance))

    kinds = defaultdict(lambda: defaultdict(int))
    for group, kind in used.values():
        kinds[kind][group] += 1
    print(f"spares used: {len(used)}")
    for kind in sorted(kinds):
        groups = " ".join(f"{group}:{count}" for group, count in sorted(kinds[kind].items()))
        print(f"  {kind:10s} {sum(kinds[kind].values()):3d}  {groups}")
    print(f"taps: {len(taps)}, farthest {max(tap[3] for tap in taps):.1f} um")
    for net, driver, pin, distance in taps:
        print(f"  {net:26s} {driver:40s} {pin:28s} {distance:6.1f} um")


if __name__ == "__main__":
    main()
