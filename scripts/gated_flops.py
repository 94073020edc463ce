#!/usr/bin/env python3
import collections
import re
import sys

import netlist

BAR_PCT = 85.0
GENERATE_SCOPE = re.compile(r"^(g_\w+\[\d+\]|g\d+)$")


def clock_source(design, net):
    """The cell that ends the clock path of a net, past buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver, net = design.source(net)
        if driver is None:
            return None
        inst, _ = driver
        if netlist.kind(inst.cell) not in ("buffer", "inverter"):
            return inst
        net = inst.pins.get("A")
    return None


def group(name):
    """The first two instance levels of a flat name, generate scopes left out."""
    levels = [level for level in name.split(".") if not GENERATE_SCOPE.match(level)]
    register = re.sub(r"(\[\d+\])*(\$.*)?$", "", levels[-1])
    return ".".join((levels[:-1] + [register])[:2])


def main():
    if len(sys.argv) != 2:
        netlist.fail("usage: gated_flops.py NETLIST")
    try:
        design = netlist.read_verilog(sys.argv[1])
    except netlist.NetlistError as error:
        netlist.fail(f"{sys.argv[1]}: {error}")

    flops = [inst for inst in design.instances.values() if netlist.kind(inst.cell) == "flop"]
    if not flops:
        netlist.fail(f"{sys.argv[1]}: no flip-flops found")

    ungated = collections.Counter()
    for flop in flops:
        if "CLK" not in flop.pins:
            netlist.fail(f"{flop.name}: clock pin unconnected")
        source = clock_source(design, flop.pins["CLK"])
        if source is None or netlist.kind(source.cell) != "clock_gate":
            ungated[group(flop.name)] += 1

    gated = len(flops) - sum(ungated.values())
    share = 100.0 * gated / len(flops)
    print(f"gated flops: {gated} of {len(flops)} ({share:.1f}%, at least {BAR_PCT:.0f}% required)")
    if ungated:
        print("ungated flops by instance:")
        for name, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:6d}  {name}")
    if share < BAR_PCT:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
