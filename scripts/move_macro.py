import re
import sys

EDGES = ("left", "right", "bottom", "top")
USAGE = """usage: move_macro.py DEF INSTANCE_OR_PIN DX_UM DY_UM OUTPUT
       move_macro.py DEF PIN EDGE FRACTION OUTPUT

The second form puts the pin against EDGE (left, right, bottom or top) of the die, its centre at
FRACTION of the edge's length from the die's lower-left corner."""


def pin_box(text, match, name):
    """The pin's shape around its origin, in database units, from its LAYER lines."""
    body = text[match.start():text.index(";", match.end())]
    orient = re.search(r"\) (\w+)\s*$", body)
    if not orient or orient.group(1) != "N":
        sys.exit("pin %s: only an unrotated (N) pin can be put on an edge" % name)
    rects = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if len(rects) != 1:
        sys.exit("pin %s: expected one LAYER shape, found %d" % (name, len(rects)))
    return [int(value) for value in rects[0]]


def edge_move(text, match, name, edge, fraction):
    """The move that puts the pin's shape against EDGE at FRACTION along it."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("no rectangular DIEAREA")
    left, bottom, right, top = [int(value) for value in die.groups()]
    x1, y1, x2, y2 = pin_box(text, match, name)
    x, y = int(match.group(2)), int(match.group(3))
    if edge in ("left", "right"):
        new_x = left - x1 if edge == "left" else right - x2
        new_y = bottom + round(fraction * (top - bottom)) - (y1 + y2) // 2
    else:
        new_x = left + round(fraction * (right - left)) - (x1 + x2) // 2
        new_y = bottom - y1 if edge == "bottom" else top - y2
    return new_x - x, new_y - y


def main():
    if len(sys.argv) != 6:
        sys.exit(USAGE)
    source, name, first, second, output = sys.argv[1:]
    with open(source) as layout:
        text = layout.read()

    # UNITS
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("%s: no UNITS DISTANCE MICRONS" % source)
    scale = int(units.group(1))

    # COMPONENT OR PIN
    component = re.compile(r"^(\s*- %s \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(name), re.M)
    pin = re.compile(r"^(\s*- %s \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(name), re.M)
    if first in EDGES:
        match = pin.search(text)
        if not match:
            sys.exit("%s: no placed pin %s" % (source, name))
        dx, dy = edge_move(text, match, name, first, float(second))
    else:
        match = component.search(text) or pin.search(text)
        if not match:
            sys.exit("%s: no placed component or pin %s" % (source, name))
        dx, dy = round(float(first) * scale), round(float(second) * scale)
    x = int(match.group(2)) + dx
    y = int(match.group(3)) + dy
    moved = "%s%d %d%s" % (match.group(1), x, y, match.group(4))
    with open(output, "w") as copy:
        copy.write(text[:match.start()] + moved + text[match.end():])
    print("%s: %s at (%d, %d)" % (output, name, x, y))


main()
