import hashlib
import re
import sys


def fail(text):
    print("FAIL base: %s" % text)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: base_hash.py HASH_FILE DEF")
    record, layout = sys.argv[1:]

    # RECORDED HASH
    try:
        with open(record) as stream:
            text = stream.read()
    except OSError as error:
        fail("%s: %s" % (record, error.strerror))
    match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)\n?", text)
    if not match:
        fail("%s is not one line of a sha256 and a file name" % record)
    recorded, name = match.groups()

    # LAYOUT
    digest = hashlib.sha256()
    try:
        with open(layout, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail("%s: %s" % (layout, error.strerror))
    if digest.hexdigest() != recorded:
        fail("%s has sha256 %s, and %s records %s for %s" % (layout, digest.hexdigest(), record, recorded, name))
    print("PASS base: %s matches %s" % (layout, record))


main()
