"""Compare the hand-off timing views with the block's own paths, port by port, at SS and FF.

usage: view_bounds.py DIR TABLE

DIR holds block_ss.txt, view_ss.txt, block_ff.txt and view_ff.txt from scripts/view_bounds.tcl.
A late arc must be at least, and an early arc at most, the block's path. For an input both arcs
are requirements (setup and hold), which the view must hold at least as high as the block.
TABLE receives the list-table of the smallest margin of each interface's inputs and outputs,
with the port and its view and block values.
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
        # kind, name, direction, interface words, late, early
        if len(fields) < 6 or fields[0] not in ("port", "tree"):
            print(f"FAIL view bounds: {path}: cannot read '{line}'")
            sys.exit(1)
        kind, name, direction = fields[:3]
        late, early = fields[-2:]
        try:
            values = [None if value == "none" else float(value) for value in (late, early)]
        except ValueError:
            print(f"FAIL view bounds: {path}: cannot read '{line}'")
            sys.exit(1)
        interface = f"{' '.join(fields[3:-2])}, {direction}s" if kind == "port" else f"{name} tree"
        rows[name if kind == "port" else f"tree {name}"] = (direction, interface, values)
    if not rows:
        print(f"FAIL view bounds: {path} is empty")
        sys.exit(1)
    return rows


def main():
    directory, table_path = sys.argv[1:3]
    failures = 0
    worst = {}
    order = []
    for corner in CORNERS:
        block = read_side(f"{directory}/block_{corner}.txt")
        view = read_side(f"{directory}/view_{corner}.txt")
        for name in sorted(set(block) | set(view)):
            if name not in block or name not in view:
                fail(f"{name}: only in the {'block' if name in block else 'view'} at {corner.upper()}")
                failures += 1
                continue
            direction, interface, block_values = block[name]
            view_values = view[name][2]
            if interface not in order:
                order.append(interface)
            for side, block_value, view_value in zip(("late", "early"), block_values, view_values):
                if block_value is None and view_value is None:
                    continue
                if block_value is None or view_value is None:
                    fail(f"{name}: {side} at {corner.upper()} has a path in the "
                         f"{'view' if block_value is None else 'block'} only")
                    failures += 1
                    continue
                upper = side == "late" or direction == "input"
                margin = view_value - block_value if upper else block_value - view_value
                if margin < 0:
                    relation = "below" if upper else "above"
                    fail(f"{name}: {side} arc at {corner.upper()} {view_value:.2f} ps, "
                         f"{-margin:.2f} ps {relation} the block's {block_value:.2f} ps")
                    failures += 1
                key = (interface, corner, side)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, name, view_value, block_value)

    # TABLE
    columns = [(corner, side) for corner in CORNERS for side in ("late", "early")]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Interface"]
    lines += [f"     - {side.capitalize()}, {corner.upper()} (ps)" for corner, side in columns]
    for interface in sorted(order):
        lines.append(f"   * - {interface}")
        for corner, side in columns:
            if (interface, corner, side) not in worst:
                lines.append("     - no arc")
                continue
            margin, name, view_value, block_value = worst[(interface, corner, side)]
            lines.append(f"     - {margin:+.1f} (``{name}`` {view_value:.1f} / {block_value:.1f})")
    with open(table_path, "w") as table:
        table.write("\n".join(lines) + "\n")

    if failures:
        print(f"FAIL view bounds: {failures} arcs do not bound the block")
        sys.exit(1)
    smallest = min(value[0] for value in worst.values())
    print(f"PASS view bounds: {len(worst)} interface arcs at SS and FF bound the block, "
          f"the smallest by {smallest:.2f} ps")


if __name__ == "__main__":
    main()
