import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: move_macro.py DEF INSTANCE_OR_PIN DX_UM DY_UM OUTPUT")
    source, name, dx, dy, output = sys.argv[1:]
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
    match = component.search(text) or pin.search(text)
    if not match:
        sys.exit("%s: no placed component or pin %s" % (source, name))
    x = int(match.group(2)) + round(float(dx) * scale)
    y = int(match.group(3)) + round(float(dy) * scale)
    moved = "%s%d %d%s" % (match.group(1), x, y, match.group(4))
    with open(output, "w") as copy:
        copy.write(text[:match.start()] + moved + text[match.end():])
    print("%s: %s at (%d, %d)" % (output, name, x, y))


main()
