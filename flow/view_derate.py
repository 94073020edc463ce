"""Carry the block's on-chip variation into a timing view written from the routed layout.

The timing-model writer carries the derates into the input checks but writes the clocked
output arcs and the clock tree paths from underated delays (runs/toplevel.rst). This scales
those arcs by the late and early derates of the constraints, raises the setup checks of the
inputs with the data slew and widens every arc by a guard for the interpolation between table
points.

usage: view_derate.py VIEW DERATES_SDC [OUT] [--late F --early F --guard PS]
"""
import argparse
import re
import sys

# Every late value is raised and every early value lowered by this much (ps), because the top
# level interpolates the tables between the points at which they were written.
GUARD = 1.0

# Setup entries take 2 ps more than the guard. On the tall layout of release 1.7 the writer's
# setup entries of sum_tready fell 1.7 to 1.9 ps below the block's own paths at SS, at both slews.
SETUP_EXTRA = 2.0

# Late output arcs take 1 ps more than the guard. On the layouts of release 1.7.1 the writer's
# late arcs of the outputs behind the longest port wires fell up to 1.12 ps below the block's own
# paths at SS (sum_tdata[8] in the tall slot, brick_out_tdata[123] in the wide slot).
OUTPUT_EXTRA = 1.0

# Every input setup entry is raised by a tenth of the data slew, at most 12 ps. The writer's setup
# tables rise less with the data slew than the block's own paths, by up to 8 ps at 100 ps on the
# heaviest input.
SLEW_SLOPE = 0.1
SLEW_LIMIT = 12.0


def fail(message):
    print(f"FAIL view derate: {message}")
    sys.exit(1)


def read_derates(path):
    # Only the derates without an object apply to every cell and net of a path.
    found = {}
    for line in open(path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$", line)
        if match:
            found[(match.group(1), match.group(3))] = float(match.group(2))
    missing = [key for key in [(side, kind) for side in ("early", "late") for kind in ("cell_delay", "net_delay")]
               if key not in found]
    if missing:
        fail(f"{path} sets no global {', '.join(' '.join(key) for key in missing)} derate")
    return (max(found[("late", "cell_delay")], found[("late", "net_delay")]),
            min(found[("early", "cell_delay")], found[("early", "net_delay")]))


def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, flags=re.S):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\("([-0-9.,e]+)"\);', body)}
        templates[name] = (variables, indices)
    return templates


def slew_values(table, templates):
    # The constrained pin transition of each entry, row by row as the values are written
    name = re.match(r"\w+\((\w+)\)", table).group(1)
    if name not in templates:
        fail(f"template {name} is not in the view")
    variables, indices = templates[name]
    indices = dict(indices)
    indices.update({number: [float(value) for value in values.split(",")]
                    for number, values in re.findall(r'index_(\d)\("([-0-9.,e]+)"\);', table)})
    axes = sorted(variables)
    constrained = [number for number in axes if variables[number] == "constrained_pin_transition"]
    if len(constrained) != 1 or axes not in (["1"], ["1", "2"]) or any(number not in indices for number in axes):
        fail(f"template {name} has no constrained_pin_transition index that can be read")
    if axes == ["1"]:
        return [indices["1"]]
    if constrained == ["1"]:
        return [[slew] * len(indices["2"]) for slew in indices["1"]]
    return [indices["2"]] * len(indices["1"])


def raise_with_slew(table, templates):
    slews = slew_values(table, templates)
    values = re.search(r"values\((.*?)\);", table, flags=re.S)
    rows = re.findall(r'"([-0-9.,e]+)"', values.group(1)) if values else []
    if len(rows) != len(slews) or any(len(row.split(",")) != len(slew) for row, slew in zip(rows, slews)):
        fail(f"the values of {table.split('{')[0].strip()} do not match its template")
    rows = iter(slews)

    def shift(match):
        numbers = [float(text) for text in match.group(1).split(",")]
        terms = [min(SLEW_SLOPE * slew, SLEW_LIMIT) for slew in next(rows)]
        return '"' + ",".join(f"{number + term:.2f}" for number, term in zip(numbers, terms)) + '"'
    return table[:values.start()] + re.sub(r'"([-0-9.,e]+)"', shift, values.group(0)) + table[values.end():]


def scale_values(block, factor, offset):
    def scale(match):
        numbers = [float(text) for text in match.group(1).split(",")]
        return '"' + ",".join(f"{number * factor + offset:.2f}" for number in numbers) + '"'
    return re.sub(r"values\(.*?\);", lambda values: re.sub(r'"([-0-9.,e]+)"', scale, values.group(0)), block,
                  flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("derates")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--late", type=float)
    parser.add_argument("--early", type=float)
    parser.add_argument("--guard", type=float, default=GUARD)
    args = parser.parse_args()
    late, early = read_derates(args.derates)
    late = args.late if args.late is not None else late
    early = args.early if args.early is not None else early
    guard = args.guard

    text = open(args.view).read()

    # EARLY AND LATE ARCS
    # An output has an early and a late arc from each clock, and the early one carries an
    # sdf_cond. Its first values, at zero clock slew and the least load, must not exceed the
    # late one's.
    for pin in re.split(r'\n    pin\("', text)[1:]:
        name = pin.split('"')[0]
        arcs = {}
        for group in re.findall(r"timing\(\) \{.*?\n      \}", pin, flags=re.S):
            if not re.search(r"timing_type : (rising|falling)_edge;", group):
                continue
            firsts = [float(value) for value in re.findall(r'cell_(?:rise|fall)\([^)]*\) \{\s*values\("([-0-9.]+)', group)]
            related = re.search(r'related_pin : "(\w+)"', group).group(1)
            arcs.setdefault(related, {})["early" if "sdf_cond" in group else "late"] = firsts
        for related, pair in arcs.items():
            if set(pair) != {"early", "late"} or any(early > late for early, late in zip(pair["early"], pair["late"])):
                fail(f"{name}: cannot tell the early from the late arc from {related}")

    # TIMING GROUPS
    # A group holds one arc. Its tables are the cell_*, rise_constraint and fall_constraint
    # values; transitions are not derated.
    counts = {"late output": 0, "early output": 0, "setup": 0, "hold": 0, "clock tree": 0}
    templates = read_templates(text)
    raised = 0

    def rewrite(match, direction):
        nonlocal raised
        group = match.group(0)
        kind = re.search(r"timing_type : (\w+);", group)
        if not kind:
            fail("a timing group without a timing_type")
        kind = kind.group(1)
        tables = r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\) \{[^}]*\})"
        if kind in ("rising_edge", "falling_edge"):
            if "sdf_cond" in group:
                factor, offset, name = early, -guard, "early output"
            else:
                factor, offset, name = late, guard + OUTPUT_EXTRA, "late output"
        elif kind.startswith("setup_") or kind.startswith("recovery_"):
            factor, offset, name = 1.0, guard + SETUP_EXTRA, "setup"
            if direction == "input":
                raised += 1
                group = re.sub(tables, lambda table: raise_with_slew(table.group(1), templates), group)
        elif kind.startswith("hold_") or kind.startswith("removal_"):
            factor, offset, name = 1.0, guard, "hold"
        elif kind == "max_clock_tree_path":
            factor, offset, name = late, guard, "clock tree"
        elif kind == "min_clock_tree_path":
            factor, offset, name = early, -guard, "clock tree"
        elif kind in ("min_pulse_width", "minimum_period"):
            return group
        else:
            fail(f"timing type {kind} is not handled")
        counts[name] += 1
        return re.sub(tables, lambda table: scale_values(table.group(1), factor, offset), group)

    # Pin by pin, for the direction
    result = ""
    replaced = 0
    for part in re.split(r'(?=\n    pin\(")', text):
        direction = re.search(r"direction : (\w+);", part)
        part, count = re.subn(r"timing\(\) \{.*?\n      \}",
                              lambda match: rewrite(match, direction and direction.group(1)), part, flags=re.S)
        result += part
        replaced += count
    if not replaced:
        fail(f"{args.view} has no timing group")
    if counts["late output"] != counts["early output"] or not counts["late output"]:
        fail(f"{counts['late output']} late and {counts['early output']} early output arcs")
    with open(args.out or args.view, "w") as out:
        out.write(result)
    print(f"view derate: late {late}, early {early}, guard {guard} ps on "
          + ", ".join(f"{count} {name}" for name, count in counts.items())
          + f", slew term on {raised} input setup")


if __name__ == "__main__":
    main()
