import argparse
import re
import sys


def instance_span(text, name):
    """Start, end and cell of the statement that instantiates NAME, and how often it was found."""
    if re.search(r"[^A-Za-z0-9_]", name):
        written = re.escape("\\" + name + " ")
    else:
        written = re.escape(name) + r"\b"
    pattern = re.compile(r"^[ \t]*(\w+)[ \t]+" + written + r"\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        return None, len(matches)
    end = text.index(";", matches[0].end())
    return (matches[0].start(), end + 1, matches[0].group(1)), 1


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

# The complement of each two-input gate, a cell with the same pins.
COMPLEMENTS = {"XOR2": "XNOR2x1", "XNOR2": "XOR2x1", "AND2": "NAND2x1", "NAND2": "AND2x2",
               "OR2": "NOR2x1", "NOR2": "OR2x2"}
STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def driving_gate(text, start):
    """The gate behind START (a net, or INSTANCE/PIN for the net on that pin), through buffers."""
    drivers = {}
    pins = {}
    for match in STATEMENT.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            pins[name + "/" + pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, body)
    net = pins.get(start, start)
    for _ in range(64):
        if net not in drivers:
            sys.exit(f"FAIL: no gate drives {net}")
        name, cell, body = drivers[net]
        if not re.match(r"(BUF|HB)", cell):
            return name
        net = dict((pin, value.strip()) for pin, value in CONNECTION.findall(body))["A"]
    sys.exit(f"FAIL: {start}: more than 64 buffers")


def pin_connection(statement, pin):
    return re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), statement)


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one instance changed.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("instance", help="an instance, or driver:NET or driver:INSTANCE/PIN for the gate behind it")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--cell", help="new cell of the same pins")
    change.add_argument("--complement", action="store_true", help="the gate's complement (two-input gates)")
    change.add_argument("--swap", nargs=2, metavar="PIN", help="two input pins that trade nets")
    change.add_argument("--connect", nargs=2, metavar=("PIN", "NET"), help="a pin moved to another net")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.instance.startswith("driver:"):
        args.instance = driving_gate(text, args.instance[len("driver:"):])
    span, count = instance_span(text, args.instance)
    if span is None:
        sys.exit(f"FAIL: {args.netlist}: instance {args.instance} found {count} times")
    start, end, cell = span
    statement = text[start:end]

    # CHANGE
    if args.complement:
        kind = re.match(r"(XNOR2|XOR2|NAND2|AND2|NOR2|OR2)x", cell)
        if not kind:
            sys.exit(f"FAIL: {args.instance} ({cell}) has no complement in the table")
        args.cell = COMPLEMENTS[kind.group(1)] + "_ASAP7_75t_L"
    if args.cell:
        if args.cell == cell:
            sys.exit(f"FAIL: {args.instance} is already {cell}")
        changed = statement.replace(cell, args.cell, 1)
        what = f"{cell} -> {args.cell}"
    elif args.swap:
        first, second = (pin_connection(statement, pin) for pin in args.swap)
        if not first or not second:
            sys.exit(f"FAIL: {args.instance} ({cell}) lacks pin {args.swap[0] if not first else args.swap[1]}")
        if first.group(1).strip() == second.group(1).strip():
            sys.exit(f"FAIL: pins {' and '.join(args.swap)} of {args.instance} share net {first.group(1)}")
        low, high = sorted((first, second), key=lambda match: match.start())
        changed = (statement[:low.start(1)] + high.group(1) + statement[low.end(1):high.start(1)]
                   + low.group(1) + statement[high.end(1):])
        what = f"{args.swap[0]} {first.group(1).strip()} <-> {args.swap[1]} {second.group(1).strip()}"
    else:
        pin, net = args.connect
        found = pin_connection(statement, pin)
        if not found:
            sys.exit(f"FAIL: {args.instance} ({cell}) lacks pin {pin}")
        if found.group(1).strip() == net:
            sys.exit(f"FAIL: pin {pin} of {args.instance} is on {net} already")
        if not re.search(r"[\s(,]%s[\s),;]" % re.escape(net), text):
            sys.exit(f"FAIL: {args.netlist}: no net {net}")
        changed = statement[:found.start(1)] + net + statement[found.end(1):]
        what = f"{pin} {found.group(1).strip()} -> {net}"

    with open(args.output, "w") as copy:
        copy.write(text[:start] + changed + text[end:])
    print(f"{args.output}: {args.instance} {what}")


main()
