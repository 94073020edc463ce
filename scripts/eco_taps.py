"""Finds the base nets that carry the functions of a resynthesized netlist.

Both netlists are simulated on the same random register states and inputs,
with registers matched by name. A net of the new netlist whose signature
equals that of a base net (or its complement) can be tapped there, so what
is left of a new register's input cone is the logic that the patch adds.
"""
import argparse
import glob
import gzip
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist as nl  # noqa: E402

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin_match.end():pin_match.end() + 4000]
                stop = chunk.find("pin (")
                chunk = chunk[:stop] if stop > 0 else chunk
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
                if direction and direction.group(1) == "output" and function:
                    pins[pin_match.group(1)] = function.group(1)
            if pins:
                functions.setdefault(cell, pins)
    return functions


def compile_function(text):
    """Liberty expression -> Python expression over the dict v."""
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|\d", text):
        if token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "!":
            out.append(" MASK ^ ")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "'":
            raise ValueError(f"postfix complement in {text}")
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        else:
            out.append(f"v[{token!r}]")
    expression = "".join(out)
    # ! binds to the next operand only
    expression = re.sub(r"MASK \^ (v\[[^\]]+\]|MASK|0)", r"(MASK ^ \1)", expression)
    return eval(f"lambda v, MASK=MASK: {expression}")


# SIMULATION
def register_key(name):
    name = name.lstrip("\\")
    name = re.sub(r"\$_\w+$", "", name)
    return name


class Simulator:
    def __init__(self, design, functions, seed_values):
        self.design = design
        self.values = {}
        self.functions = functions
        self.seed_values = seed_values
        self.compiled = {}
        self.unknown_cells = set()

    def source_value(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(WIDTH)
        return self.seed_values[key]

    def run(self, held):
        design = self.design
        values = self.values
        for port, direction in design.ports.items():
            if direction == "input":
                values[port] = held.get(port, None)
                if values[port] is None:
                    values[port] = self.source_value("port:" + port)
        pending = []
        for inst in design.instances.values():
            kind = nl.kind(inst.cell)
            if kind == "flop":
                state = self.source_value("reg:" + register_key(inst.name))
                for pin, net in inst.pins.items():
                    if pin == "QN":
                        values[net] = MASK ^ state
                    elif pin == "Q":
                        values[net] = state
            elif kind == "macro":
                for pin, net in inst.pins.items():
                    if nl.is_output(inst.cell, pin):
                        values[net] = self.source_value(f"macro:{inst.name}/{pin}")
            elif kind == "clock_gate":
                for pin, net in inst.pins.items():
                    if pin == "GCLK":
                        values[net] = 0
            elif kind == "tie":
                for pin, net in inst.pins.items():
                    if pin == "H":
                        values[net] = MASK
                    elif pin == "L":
                        values[net] = 0
            elif kind == "physical":
                continue
            else:
                pending.append(inst)
        for target, source in design.aliases.items():
            pending.append(("alias", target, source))
        progress = True
        while pending and progress:
            progress = False
            later = []
            for item in pending:
                if isinstance(item, tuple):
                    _, target, source = item
                    if source in values or re.match(r"^1'b[01]$", source):
                        values[target] = values.get(source, MASK if source == "1'b1" else 0)
                        progress = True
                    else:
                        later.append(item)
                    continue
                inst = item
                pins = self.functions.get(inst.cell)
                if pins is None:
                    self.unknown_cells.add(inst.cell)
                    continue
                inputs = {}
                ready = True
                for pin, net in inst.pins.items():
                    if pin in pins:
                        continue
                    if net in ("1'b0", "1'b1"):
                        inputs[pin] = MASK if net == "1'b1" else 0
                    elif net in values:
                        inputs[pin] = values[net]
                    else:
                        ready = False
                        break
                if not ready:
                    later.append(inst)
                    continue
                for pin, function in pins.items():
                    net = inst.pins.get(pin)
                    if net is None:
                        continue
                    key = (inst.cell, pin)
                    if key not in self.compiled:
                        self.compiled[key] = compile_function(function)
                    values[net] = self.compiled[key](inputs)
                progress = True
            pending = later
        return pending


def cone(design, nets, depth):
    """Nets in the fan-in of nets, up to depth cells back, registers excluded."""
    seen = {}
    frontier = [(net, 0) for net in nets]
    while frontier:
        net, level = frontier.pop()
        if net in seen and seen[net] <= level:
            continue
        seen[net] = level
        driver, net = design.source(net)
        if driver is None or level >= depth:
            continue
        inst, _ = driver
        if nl.kind(inst.cell) in ("flop", "macro", "clock_gate", "tie"):
            continue
        for pin, source in inst.pins.items():
            if not nl.is_output(inst.cell, pin):
                frontier.append((source, level + 1))
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new")
    parser.add_argument("base")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--point", action="append", default=[],
                        help="INSTANCE/PIN of the new netlist whose cone is searched")
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--hold", action="append", default=["scan_en=0"])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    libs = []
    for pattern in args.lib:
        libs.extend(glob.glob(pattern))
    if not libs:
        nl.fail("no Liberty file")
    functions = read_functions(libs)
    try:
        new = nl.read_verilog(args.new)
        base = nl.read_verilog(args.base)
    except nl.NetlistError as error:
        nl.fail(str(error))
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    seeds = {}
    new_sim = Simulator(new, functions, seeds)
    base_sim = Simulator(base, functions, seeds)
    for name, sim in (("new", new_sim), ("base", base_sim)):
        left = sim.run(held)
        if sim.unknown_cells:
            nl.fail(f"{name}: no function for {sorted(sim.unknown_cells)[:5]}")
        if left:
            nl.fail(f"{name}: {len(left)} cells not evaluated (a loop?)")

    by_signature = {}
    for net, value in base_sim.values.items():
        if value in (0, MASK):
            continue
        by_signature.setdefault(value, []).append(net)

    points = []
    for point in args.point:
        inst_name, pin = point.rsplit("/", 1)
        inst = new.instances.get(inst_name) or new.instances.get("\\" + inst_name)
        if inst is None or pin not in inst.pins:
            nl.fail(f"no pin {point} in the new netlist")
        points.append((point, inst.pins[pin]))
    for point, net in points:
        print(f"point {point} net {net}")
        levels = cone(new, [net], args.depth)
        for source, level in sorted(levels.items(), key=lambda item: item[1]):
            value = new_sim.values.get(source)
            if value is None:
                print(f"  {level:2d} {source}: no value")
                continue
            same = by_signature.get(value, [])
            inverse = by_signature.get(MASK ^ value, [])
            driver, _ = new.source(source)
            cell = driver[0].cell if driver else "port"
            if value in (0, MASK):
                found = "constant"
            elif same or inverse:
                found = " ".join(same[:4]) + (" | inverted: " + " ".join(inverse[:4]) if inverse else "")
            else:
                found = "-"
            print(f"  {level:2d} {source} ({cell}): {found}")


if __name__ == "__main__":
    main()
