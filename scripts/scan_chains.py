#!/usr/bin/env python3
import collections
import sys

import netlist


def stitched_loads(design, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters, with their inversion."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append((net, inverted))
        for inst, pin in design.loads.get(net, []):
            if inst is None:
                pending.append((pin, inverted))
                continue
            kind = netlist.kind(inst.cell)
            if kind == "buffer" and "Y" in inst.pins:
                pending.append((inst.pins["Y"], inverted))
            elif kind == "inverter" and "Y" in inst.pins:
                pending.append((inst.pins["Y"], inverted ^ 1))
            elif kind == "flop" and pin == "SI":
                found.append((inst.name, inverted))
    return found


def clock_root(design, net):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver, net = design.source(net)
        if driver is None:
            return net if design.ports.get(net) == "input" else None
        inst, _ = driver
        kind = netlist.kind(inst.cell)
        if kind in ("buffer", "inverter"):
            net = inst.pins.get("A")
        elif kind == "clock_gate":
            net = inst.pins.get("CLK")
        else:
            return None
    return None


def read_report(path):
    """Chain index -> instances in order from scan_in, from lines 'CHAIN POSITION INSTANCE'."""
    entries = collections.defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise netlist.NetlistError(f"{path}:{number}: expected 'CHAIN POSITION INSTANCE'")
            chain, position = int(words[0]), int(words[1])
            if position in entries[chain]:
                raise netlist.NetlistError(f"{path}:{number}: chain {chain} position {position} given twice")
            entries[chain][position] = words[2].replace("\\", "")
    chains = {}
    for chain, positions in entries.items():
        first = min(positions)
        if first not in (0, 1) or sorted(positions) != list(range(first, first + len(positions))):
            raise netlist.NetlistError(f"{path}: chain {chain} positions are not consecutive from 0 or 1")
        chains[chain] = [positions[position] for position in sorted(positions)]
    return chains


def trace(design, chain):
    """The flops from scan_in[chain] to scan_out[chain], and the inversion between the ports."""
    flops = []
    inverted = 0
    net = f"scan_in[{chain}]"
    if design.ports.get(net) != "input":
        raise netlist.NetlistError(f"no input port {net}")
    while True:
        found = stitched_loads(design, net)
        if len(found) != 1:
            place = flops[-1] if flops else net
            names = ", ".join(name for name, _ in found) or "nothing"
            raise netlist.NetlistError(f"chain {chain}: after {place} the chain reaches {names}")
        name, stage_inversion = found[0]
        inverted ^= stage_inversion
        if name.startswith("scan_out["):
            if name != f"scan_out[{chain}]":
                raise netlist.NetlistError(f"chain {chain} ends at {name}")
            return flops, inverted
        flop = design.instances[name]
        if name in flops:
            raise netlist.NetlistError(f"chain {chain} loops at {name}")
        flops.append(name)
        if "QN" in flop.pins:
            net = flop.pins["QN"]
            inverted ^= 1
        elif "Q" in flop.pins:
            net = flop.pins["Q"]
        else:
            raise netlist.NetlistError(f"chain {chain}: {name} has no output connected")


def main():
    if len(sys.argv) != 4:
        netlist.fail("usage: scan_chains.py NETLIST CHAIN_REPORT TABLE")
    netlist_path, report_path, table_path = sys.argv[1:]
    try:
        design = netlist.read_verilog(netlist_path)
        reported = read_report(report_path)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(str(error))

    chains = sorted(int(port[8:-1]) for port, direction in design.ports.items()
                    if direction == "input" and port.startswith("scan_in["))
    if not chains:
        netlist.fail(f"{netlist_path}: no scan_in ports")
    if sorted(reported) != chains:
        netlist.fail(f"{report_path} lists chains {sorted(reported)}, the netlist has {chains}")

    # NETLIST AGAINST REPORT
    errors = []
    rows = []
    for chain in chains:
        try:
            flops, inverted = trace(design, chain)
        except netlist.NetlistError as error:
            errors.append(str(error))
            continue
        if flops != reported[chain]:
            index = next((i for i, (a, b) in enumerate(zip(flops, reported[chain])) if a != b),
                         min(len(flops), len(reported[chain])))
            errors.append(f"chain {chain}: netlist and report differ at position {index} "
                          f"({len(flops)} flops stitched, {len(reported[chain])} reported)")
            continue
        domains = collections.Counter(clock_root(design, design.instances[name].pins.get("CLK")) for name in flops)
        if len(domains) != 1 or None in domains:
            errors.append(f"chain {chain} has flops on clocks {dict(domains)}")
            continue
        rows.append((chain, len(flops), inverted, next(iter(domains))))

    stitched = sum(row[1] for row in rows)
    flop_count = sum(netlist.kind(inst.cell) == "flop" for inst in design.instances.values())
    for chain, length, inverted, clock in rows:
        print(f"chain {chain:2d}: {length:5d} flops on {clock}, {'inverting' if inverted else 'not inverting'}")
    print(f"{stitched} of {flop_count} flops on the chains traced")
    if errors:
        for error in errors:
            print(f"error: {error}")
        print("FAIL")
        sys.exit(1)

    with open(table_path, "w") as handle:
        for chain, length, inverted, _ in rows:
            handle.write(f"{chain} {length} {inverted}\n")


if __name__ == "__main__":
    main()
