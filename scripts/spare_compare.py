#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

import def_layout
import netlist

SETTINGS = def_layout.settings_files()
STANDARD_LEFS = "lef/asap7sc7p5t_28_*_1x_220121a.lef"
SPARE = re.compile(r"^spare_(c(\d+)r(\d+))_([a-z0-9]+)_(\d+)$")
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN_PORT = re.compile(r"^scan_in(\[\d+\])?$")
PATCH_WORDS = {"create_net": 2, "disconnect": 2, "connect": 3}


def trace(layout, net, through):
    """The first driver of a net past cells of the kinds in THROUGH: (instance or None, pin or port,
    inverted, cells passed), or None for a net without a driver."""
    inverted = False
    passed = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = layout.driver(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst is None:
            return None, pin, inverted, passed
        kind = netlist.kind(layout.components[inst].master)
        if kind not in through:
            return inst, pin, inverted, passed
        passed.append(inst)
        inverted ^= kind == "inverter"
        net = layout.net_of.get((inst, "A"))
    return None


def describe(source):
    if source is None:
        return "no driver"
    inst, pin, inverted, _ = source
    name = f"port {pin}" if inst is None else f"{inst}/{pin}"
    return f"{name}, inverted" if inverted else name


class Spares:
    def __init__(self, path, settings, macros, patched=frozenset()):
        self.path = path
        self.layout = def_layout.Layout(path)
        self.settings = settings
        self.macros = macros
        self.patched = patched
        self.cells = {name: c for name, c in self.layout.components.items() if name.startswith("spare_")}
        self.problems = []
        self.sources = {}
        self.restitched = {}
        self.links = collections.Counter()
        self._read()

    def problem(self, message):
        self.problems.append(f"{self.path}: {message}")

    def _read(self):
        suffix = self.settings["spare_suffix"]
        flop = self.settings["spare_flop_master"].lower()
        clock_gate = self.settings["spare_clock_gate_master"].lower()
        tie = self.settings["spare_tie_master"].lower()
        enable_tie = self.settings["spare_enable_tie_master"].lower()
        layout = self.layout
        for name, cell in sorted(self.cells.items()):
            match = SPARE.match(name)
            if not match:
                self.problem(f"{name}: not a spare name spare_c<column>r<row>_<kind>_<index>")
                continue
            group, kind = match.group(1), match.group(4)
            if cell.master.lower() != kind + suffix.lower():
                self.problem(f"{name}: master {cell.master} for kind {kind}")
            if cell.master not in self.macros:
                self.problem(f"{name}: no LEF for {cell.master}")
                continue
            if kind not in (flop, clock_gate, tie, enable_tie):
                for pin in sorted(set(self.macros[cell.master][2]) - set(def_layout.input_pins(cell.master, self.macros))):
                    if (name, pin) in layout.net_of and (name, pin) not in self.patched:
                        self.problem(f"{name}/{pin}: on net {layout.net_of[(name, pin)]}, not open")
            for pin in def_layout.input_pins(cell.master, self.macros):
                # A pin that the patch names is held to the patch instead.
                if (name, pin) in self.patched:
                    continue
                net = layout.net_of.get((name, pin))
                if net is None:
                    self.problem(f"{name}/{pin}: unconnected")
                    continue

                # Scan link and clock gate clock, checked for their source only
                if kind == flop and pin == "SI":
                    source = trace(layout, net, ("buffer", "inverter"))
                    inst = source and source[0]
                    if source is None or not (
                            (inst is None and SCAN_IN_PORT.match(source[1]))
                            or (inst is not None and netlist.kind(layout.components[inst].master) == "flop"
                                and source[1] in ("QN", "Q"))):
                        self.problem(f"{name}/SI: driven by {describe(source)}, not a flop's QN or a scan input")
                    else:
                        self.links["hold" if any(re.match(r"^hold\d+$", cell) for cell in source[3]) else "direct"] += 1
                    self.restitched[(name, pin)] = describe(source)
                    continue
                if kind == clock_gate and pin == "CLK":
                    source = trace(layout, net, ("buffer", "inverter"))
                    if source is None or source[0] is not None or source[1] != CLOCK_PORT or source[2]:
                        self.problem(f"{name}/CLK: driven by {describe(source)}, not the {CLOCK_PORT} port "
                                     f"through buffers and inverters")
                    self.restitched[(name, pin)] = describe(source)
                    continue

                # Compared pins and the source each must have
                # The scan enable tree is repaired with inverter pairs as well as buffers.
                if pin == "SE":
                    source = trace(layout, net, ("buffer", "inverter"))
                    if source is None or source[:3] != (None, SCAN_ENABLE_PORT, False):
                        self.problem(f"{name}/SE: driven by {describe(source)}, not the {SCAN_ENABLE_PORT} port")
                elif kind == flop and pin == "CLK":
                    source = trace(layout, net, ("buffer", "inverter"))
                    gate = f"spare_{group}_{clock_gate}_0"
                    if source is None or source[:3] != (gate, "GCLK", False):
                        self.problem(f"{name}/CLK: driven by {describe(source)}, not {gate}/GCLK")
                else:
                    source = trace(layout, net, ("buffer", "inverter"))
                    driver = source and source[0]
                    # The clock gate's enable and the flops' data inputs are held by the group's
                    # tie-high cell, every other input by one of its tie-low cells.
                    first = f"spare_{group}_{enable_tie}_0"
                    if pin in ("D", "ENA"):
                        wrong = driver != first
                    else:
                        wrong = driver is None or not driver.startswith(f"spare_{group}_{tie}_")
                    if source is None or driver is None or source[2] or wrong:
                        wanted = first if pin in ("D", "ENA") else f"a {tie} of group {group}"
                        self.problem(f"{name}/{pin}: driven by {describe(source)}, not {wanted}")
                self.sources[(name, pin)] = describe(source)

    def check_groups(self):
        """Each group holds exactly the kinds and counts of the settings."""
        suffix = self.settings["spare_suffix"]
        words = self.settings["spare_gates"].split()
        expected = collections.Counter()
        first_index = collections.Counter()
        inputs = 0
        for kind, count in zip(words[0::2], words[1::2]):
            expected[kind.lower()] = int(count)
            master = kind + suffix
            if master not in self.macros:
                self.problem(f"no LEF for {master}")
                continue
            inputs += int(count) * len(def_layout.input_pins(master, self.macros))
        expected[self.settings["spare_flop_master"].lower()] = int(self.settings["spare_flops"])
        expected[self.settings["spare_clock_gate_master"].lower()] = 1
        # One tie-high cell (index 0) for the enable and the data inputs, tie-low cells from 1 on.
        ties = math.ceil(inputs / int(self.settings["spare_tie_fanout"])) + 1
        expected[self.settings["spare_enable_tie_master"].lower()] = 1
        expected[self.settings["spare_tie_master"].lower()] = ties
        first_index[self.settings["spare_tie_master"].lower()] = 1

        found = collections.defaultdict(lambda: collections.defaultdict(set))
        for name in self.cells:
            match = SPARE.match(name)
            if match:
                found[(int(match.group(2)), int(match.group(3)))][match.group(4)].add(int(match.group(5)))
        columns, rows = int(self.settings["spare_columns"]), int(self.settings["spare_rows"])
        wanted = {(column, row) for column in range(columns) for row in range(rows)}
        for column, row in sorted(set(found) - wanted):
            self.problem(f"group c{column}r{row} is outside the {columns} by {rows} grid")
        for column, row in sorted(wanted):
            kinds = found.get((column, row), {})
            if not kinds:
                self.problem(f"group c{column}r{row} is missing")
                continue
            for kind in sorted(set(kinds) | set(expected)):
                indexes = kinds.get(kind, set())
                wanted_indexes = set(range(first_index[kind], expected[kind]))
                if indexes != wanted_indexes:
                    self.problem(f"group c{column}r{row}: {kind} {len(indexes)} cells "
                                 f"(indexes {sorted(indexes)}), {len(wanted_indexes)} expected")
        return len(wanted), sum(expected[kind] - first_index[kind] for kind in expected)


def read_patch(path):
    """The changes of an ECO patch in order, as (line, command, instance, pin, net), with the pin
    name split at its last slash as the ECO stage splits it."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise netlist.NetlistError(str(error))
    changes = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if PATCH_WORDS.get(words[0]) != len(words):
            raise netlist.NetlistError(f"{path} line {number}: cannot read '{line.strip()}'")
        if words[0] == "create_net":
            changes.append((number, words[0], None, None, words[1]))
            continue
        match = re.match(r"^(.+)/([^/]+)$", words[1])
        if not match:
            raise netlist.NetlistError(f"{path} line {number}: {words[1]} is not INSTANCE/PIN")
        changes.append((number, words[0], match.group(1), match.group(2), words[2] if len(words) == 3 else None))
    if not changes:
        raise netlist.NetlistError(f"{path}: no change")
    return changes


def main():
    parser = argparse.ArgumentParser(description="spare cells of two layouts of one base compared")
    parser.add_argument("--patch", action="append", default=[], metavar="FILE",
                        help="ECO patch that the second layout carries, repeatable; the first is then the "
                             "base's final DEF")
    parser.add_argument("first", metavar="PLACED_DEF", help="placed DEF, or the base's final DEF with --patch")
    parser.add_argument("second", metavar="FINAL_DEF", help="final DEF, or the ECO layout's final DEF with --patch")
    args = parser.parse_args()
    labels = ("base", "eco") if args.patch else ("placed", "final")
    try:
        changes = [(path,) + change for path in args.patch for change in read_patch(path)]
        patched = frozenset((inst, pin) for _, _, command, inst, pin, _ in changes
                            if command != "create_net" and inst.startswith("spare_"))
        settings = def_layout.read_settings(SETTINGS, (
            "spare_columns", "spare_rows", "spare_gates", "spare_flops", "spare_flop_master",
            "spare_clock_gate_master", "spare_tie_master", "spare_enable_tie_master", "spare_tie_fanout",
            "spare_suffix"))
        macros = def_layout.read_lef(def_layout.platform_file(STANDARD_LEFS))
        placed = Spares(args.first, settings, macros)
        final = Spares(args.second, settings, macros, patched)
        for spares in (placed, final):
            groups, per_group = spares.check_groups()
    except (netlist.NetlistError, ValueError) as error:
        netlist.fail(str(error))
    failures = placed.problems + final.problems

    # PLACEMENT AND SOURCES
    if not placed.cells and not final.cells:
        netlist.fail("no spare cells in either layout")
    for name in sorted(set(placed.cells) ^ set(final.cells)):
        failures.append(f"{name}: only in {placed.path if name in placed.cells else final.path}")
    compared = 0
    for name in sorted(set(placed.cells) & set(final.cells)):
        before, after = placed.cells[name], final.cells[name]
        for field in ("master", "status", "x", "y", "orient"):
            if getattr(before, field) != getattr(after, field):
                failures.append(f"{name}: {field} {getattr(before, field)} {labels[0]}, "
                                f"{getattr(after, field)} {labels[1]}")

    # The ECO stage refuses any change to a scan link or a clock, so with a patch the scan inputs
    # and the clock gates' clocks are held to the base as well.
    sources = [(placed.sources, final.sources)]
    if args.patch:
        sources.append((placed.restitched, final.restitched))
    for first, second in sources:
        for key in sorted(set(first) | set(second)):
            if key[0] not in placed.cells or key[0] not in final.cells or key in patched:
                continue
            compared += 1
            before, after = first.get(key, "not read"), second.get(key, "not read")
            if before != after:
                failures.append(f"{key[0]}/{key[1]}: driven by {before} {labels[0]}, {after} {labels[1]}")

    # PATCH
    # The patch is replayed on the base's spare pins, and each pin that it names must end on the
    # patch's net in the ECO layout, or open where the patch leaves it open.
    state = {}
    for path, number, command, inst, pin, net in changes:
        if (inst, pin) not in patched:
            continue
        where = f"{path} line {number}"
        cell = placed.cells.get(inst)
        if cell is None or inst not in final.cells:
            failures.append(f"{where}: {inst} is not a spare of both layouts")
            continue
        if cell.master not in macros or pin not in macros[cell.master][2]:
            failures.append(f"{where}: {inst} ({cell.master}) has no pin {pin}")
            continue
        current = state.get((inst, pin), placed.layout.net_of.get((inst, pin)))
        if command == "disconnect" and current is None:
            failures.append(f"{where}: {inst}/{pin} is open in {placed.path}")
        if command == "connect" and current is not None:
            failures.append(f"{where}: {inst}/{pin} is on {current} in {placed.path}")
        state[(inst, pin)] = net
    for (inst, pin), net in sorted(state.items()):
        found = final.layout.net_of.get((inst, pin))
        if found != net:
            failures.append(f"{inst}/{pin}: {'on ' + found if found else 'open'} {labels[1]}, "
                            f"{'on ' + net if net else 'open'} by the patch")

    print(f"spares: {len(placed.cells)} {labels[0]}, {len(final.cells)} {labels[1]}, "
          f"{groups} groups of {per_group} expected")
    if args.patch:
        named = sorted({inst for inst, _ in patched})
        print(f"patch: {len(named)} spares named by {', '.join(args.patch)}, {len(state)} of their pins "
              f"held to the patch: {' '.join(named) or 'none'}")
        print(f"compared: master, placement and orientation of each spare, and the source of {compared} input "
              f"pins, scan inputs and clock gate clocks included; gate outputs open in both except where "
              f"the patch connects them")
    else:
        print(f"compared: master, placement and orientation of each spare, and the source of {compared} input "
              f"pins; gate outputs open in both")
        print("not compared, because the clock tree stage restitches the scan links and connects the clock "
              "gates to its leaves: flop SI (checked for a flop's QN or a scan input through hold and scan "
              f"buffers) and clock gate CLK (checked for the {CLOCK_PORT} port through buffers and inverters)")
    for spares, stage in ((placed, labels[0]), (final, labels[1])):
        print(f"{stage} spare scan links: {spares.links['direct']} direct, {spares.links['hold']} through hold cells")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} difference{'' if len(failures) == 1 else 's'}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
