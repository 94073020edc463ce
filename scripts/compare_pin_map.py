import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pin_map.py GENERATED_MAP MAP")
    generated, committed = sys.argv[1:]
    try:
        with open(generated) as source:
            new = source.read().splitlines()
        with open(committed) as source:
            old = source.read().splitlines()
    except OSError as error:
        print(f"FAIL pin_map: {error}")
        sys.exit(1)

    for number in range(1, max(len(old), len(new)) + 1):
        row = old[number - 1] if number <= len(old) else "end of file"
        want = new[number - 1] if number <= len(new) else "end of file"
        if row != want:
            print(f"FAIL pin_map: {committed} line {number}: {row}, generated {want}")
            sys.exit(1)

    rows = sum(1 for line in old if line and not line.startswith(("#", "die ")))
    if rows == 0:
        print(f"FAIL pin_map: {committed} has no rows")
        sys.exit(1)
    print(f"PASS pin_map: {committed} as generated again, {rows} rows")


main()
