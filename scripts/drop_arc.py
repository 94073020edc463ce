import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces after offset %d" % start)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_arc.py LIBERTY PIN TIMING_TYPE OUTPUT")
    source, pin, timing_type, output = sys.argv[1:]
    with open(source) as library:
        text = library.read()

    # PIN GROUP
    start = text.find('pin("%s")' % pin)
    if start < 0:
        sys.exit("%s: no pin %s" % (source, pin))
    end = group_end(text, start)

    # ARC
    arc = text.find("timing_type : %s;" % timing_type, start, end)
    if arc < 0:
        sys.exit("%s: pin %s has no %s arc" % (source, pin, timing_type))
    group = text.rfind("timing()", start, arc)
    with open(output, "w") as copy:
        copy.write(text[:group] + text[group_end(text, group):])
    print("%s: %s without its %s arc" % (output, pin, timing_type))


main()
