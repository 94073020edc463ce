"""Compare the hand-off timing views with the block's own paths, port by port, at SS and FF and
at each input slew and output load of scripts/view_bounds.tcl.

usage: view_bounds.py DIR TABLE

DIR holds block_ss.txt, view_ss.txt, block_ff.txt and view_ff.txt from scripts/view_bounds.tcl.
A late arc must be at least, and an early arc at most, the block's path. For an input both arcs
are requirements (setup and hold), which the view must hold at least as high as the block.
TABLE receives the list-table of the smallest margin of each interface's inputs and outputs at
each corner, with its port and the slews and loads at which it occurs.
"""
import sys

CORNERS = ("ss", "ff")


def fail(message):
    print(f"FAIL: {message}")


def read_side(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL view bounds: {error}")
        sys.exit(1)
    for line in lines:
        fields = line.replace("{", "").replace("}", "").split()
        # kind, slew, load factor, name, direction, interface words, late, early
        if len(fields) < 8 or fields[0] not in ("port", "tree"):
            print(f"FAIL view bounds: {path}: cannot read '{line}'")
            sys.exit(1)
        kind, slew, load, name, direction = fields[:5]
        late, early = fields[-2:]
        try:
            condition = (float(slew), int(load))
            values = [None if value == "none" else float(value) for value in (late, early)]
        except ValueError:
            print(f"FAIL view bounds: {path}: cannot read '{line}'")
            sys.exit(1)
        interface = f"{' '.join(fields[5:-2])}, {direction}s" if kind == "port" else f"{name} tree"
        rows[(condition, name if kind == "port" else f"tree {name}")] = (direction, interface, values)
    if not rows:
        print(f"FAIL view bounds: {path} is empty")
        sys.exit(1)
    return rows


def main():
    directory, table_path = sys.argv[1:3]
    failures = 0
    worst = {}
    order = []
    conditions = []
    for corner in CORNERS:
        block = read_side(f"{directory}/block_{corner}.txt")
        view = read_side(f"{directory}/view_{corner}.txt")
        for key in sorted(set(block) | set(view)):
            condition, name = key
            slew, load = condition
            where = f"{corner.upper()} ({slew:g} ps slew, {load}x load)"
            if key not in block or key not in view:
                fail(f"{name}: only in the {'block' if key in block else 'view'} at {where}")
                failures += 1
                continue
            direction, interface, block_values = block[key]
            view_values = view[key][2]
            if interface not in order:
                order.append(interface)
            if condition not in conditions:
                conditions.append(condition)
            for side, block_value, view_value in zip(("late", "early"), block_values, view_values):
                if block_value is None and view_value is None:
                    continue
                if block_value is None or view_value is None:
                    fail(f"{name}: {side} at {where} has a path in the "
                         f"{'view' if block_value is None else 'block'} only")
                    failures += 1
                    continue
                upper = side == "late" or direction == "input"
                margin = view_value - block_value if upper else block_value - view_value
                if margin < 0:
                    relation = "below" if upper else "above"
                    fail(f"{name}: {side} arc at {where} {view_value:.2f} ps, "
                         f"{-margin:.2f} ps {relation} the block's {block_value:.2f} ps")
                    failures += 1
                arc = (interface, condition, corner, side)
                if arc not in worst or margin < worst[arc][0]:
                    worst[arc] = (margin, name, view_value, block_value)

    # TABLE
    # One row for each interface and corner, with the conditions that share the smallest margin
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Interface", "     - Corner",
             "     - Late (ps)", "     - Slew and load", "     - Early (ps)", "     - Slew and load"]
    for interface in sorted(order):
        for corner in CORNERS:
            lines += [f"   * - {interface}", f"     - {corner.upper()}"]
            for side in ("late", "early"):
                arcs = {condition: worst[(interface, condition, corner, side)] for condition in conditions
                        if (interface, condition, corner, side) in worst}
                if not arcs:
                    lines += ["     - no arc", "     -"]
                    continue
                margin, name = min(arcs.values())[:2]
                slews = {}
                for slew, load in sorted(condition for condition, arc in arcs.items() if arc[0] < margin + 0.005):
                    slews.setdefault(slew, []).append(f"{load}x")
                where = ", ".join(f"{slew:g} ps at {' and '.join(loads)}" for slew, loads in slews.items())
                lines += [f"     - {margin:+.1f} (``{name}``)", f"     - {where}"]
    with open(table_path, "w") as table:
        table.write("\n".join(lines) + "\n")

    if failures:
        print(f"FAIL view bounds: {failures} arcs do not bound the block")
        sys.exit(1)
    smallest = min(value[0] for value in worst.values())
    print(f"PASS view bounds: {len(worst)} interface arcs at SS and FF and {len(conditions)} slews and loads "
          f"bound the block, the smallest by {smallest:.2f} ps")


if __name__ == "__main__":
    main()
