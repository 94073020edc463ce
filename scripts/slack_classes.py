#!/usr/bin/env python3
"""Worst setup slack at SS by endpoint class, from sign-off runs' timing tables.

usage: slack_classes.py NAME=RUN_DIR [NAME=RUN_DIR ...]
RUN_DIR is a sign-off output folder that holds timing/func/SS/sta.tsv.
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from path_groups import FAMILIES, family  # noqa: E402


def worst_by_class(folder):
    table = Path(folder) / "timing" / "func" / "SS" / "sta.tsv"
    if not table.is_file():
        sys.exit(f"FAIL slack classes: {table} is missing")
    worst = {}
    with open(table) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"FAIL slack classes: {table}:{number}: {len(fields)} fields")
            _, direction, kind, _, slack, endpoint, _ = fields
            if direction != "max":
                continue
            name = family(endpoint)
            value = float(slack) * 1e3
            if name not in worst or value < worst[name]:
                worst[name] = value
    if not worst:
        sys.exit(f"FAIL slack classes: no setup rows in {table}")
    return worst


def main():
    runs = []
    for argument in sys.argv[1:]:
        name, _, folder = argument.partition("=")
        if not name or not folder:
            sys.exit(__doc__)
        runs.append((name, worst_by_class(folder)))
    if not runs:
        sys.exit(__doc__)
    classes = [name for _, name in FAMILIES] + ["other"]
    print("class".ljust(32) + "".join(f"{name:>12}" for name, _ in runs))
    for cls in classes:
        if not any(cls in worst for _, worst in runs):
            continue
        print(cls.ljust(32) + "".join(f"{worst[cls]:12.1f}" if cls in worst else f"{'':>12}" for _, worst in runs))


if __name__ == "__main__":
    main()
