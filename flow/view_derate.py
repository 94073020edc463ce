"""Carry the block's on-chip variation into a timing view written from the routed layout.

The timing-model writer carries the derates into the input checks but writes the clocked
output arcs and the clock tree paths from underated delays (runs/toplevel.rst). This scales
those arcs by the late and early derates of the constraints and widens every arc by a guard
for the interpolation between table points.

usage: view_derate.py VIEW DERATES_SDC [OUT] [--late F --early F --guard PS]
"""
import argparse
import re
import sys

# Every late value is raised and every early value lowered by this much (ps), because the top
# level interpolates the tables between the points at which they were written.
GUARD = 1.0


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


def scale_values(block, factor, offset):
    def scale(match):
        numbers = [float(text) for text in match.group(1).split(",")]
        return '"' + ",".join(f"{number * factor + offset:.2f}" for number in numbers) + '"'
    return re.sub(r'"([-0-9.,e]+)"', scale, block)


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

    def rewrite(match):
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
                factor, offset, name = late, guard, "late output"
        elif kind.startswith("setup_") or kind.startswith("recovery_"):
            factor, offset, name = 1.0, guard, "setup"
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

    result, replaced = re.subn(r"timing\(\) \{.*?\n      \}", rewrite, text, flags=re.S)
    if not replaced:
        fail(f"{args.view} has no timing group")
    if counts["late output"] != counts["early output"] or not counts["late output"]:
        fail(f"{counts['late output']} late and {counts['early output']} early output arcs")
    with open(args.out or args.view, "w") as out:
        out.write(result)
    print(f"view derate: late {late}, early {early}, guard {guard} ps on "
          + ", ".join(f"{count} {name}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
