#!/usr/bin/env python3
import collections
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parent.parent
MODES = ("func", "shift")
PATHS = (("setup", "SS"), ("hold", "FF"), ("hold", "SS"))
PATH_TYPE = {"setup": "max", "hold": "min"}
ENDPOINTS = 100
MAX_STAGES = 5  # start register output, last stage and the largest delays between
SPLIT_UNIT = re.compile(r"u_lane\d+$")

NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
PIN_ROW = re.compile(r"^[\^v] (\S+) \(")
ABSOLUTE = re.compile(r"(^|[\s(`'\"])/\w")

Slack = collections.namedtuple("Slack", "direction kind slack endpoint")
Row = collections.namedtuple("Row", "text numbers description")
TimingPath = collections.namedtuple("TimingPath", "startpoint endpoint slack lines")


class SignoffError(Exception):
    pass


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def checkout_folder(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        raise SignoffError(f"{path} is not inside the checkout {ROOT}, and a record names its run "
                           "by a folder of the checkout")


def split_row(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    return Row(line.rstrip(), numbers, " ".join(tokens))


# SLACK ROWS
def read_slacks(path):
    if not path.is_file():
        raise SignoffError(f"{shown(path)} is missing")
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            where = f"{shown(path)}:{number}"
            if len(fields) != 7:
                raise SignoffError(f"{where}: {len(fields)} fields in a slack row, 7 expected")
            _, direction, kind, count, slack, endpoint, _ = fields
            if direction not in ("max", "min") or not kind or not endpoint:
                raise SignoffError(f"{where}: cannot read the slack row")
            if not count.isdigit() or not NUMBER.match(slack):
                raise SignoffError(f"{where}: cannot read the slack row")
            rows.append(Slack(direction, kind, float(slack), endpoint))
    if not rows:
        raise SignoffError(f"{shown(path)} has no slack rows")
    return rows


def worst_endpoints(rows, where):
    worst = {}
    for row in rows:
        if row.direction == "max" and row.kind in ("setup", "output setup"):
            if row.endpoint not in worst or row.slack < worst[row.endpoint]:
                worst[row.endpoint] = row.slack
    ranked = sorted(worst.items(), key=lambda item: (item[1], item[0]))
    if len(ranked) < ENDPOINTS:
        raise SignoffError(f"{where}: {len(ranked)} setup endpoints, at least {ENDPOINTS} expected")
    return ranked[:ENDPOINTS]


def unit(endpoint):
    if "/" not in endpoint:
        return "ports"
    levels = endpoint.rsplit("/", 1)[0].split(".")[:-1]
    if not levels:
        return "top"
    if SPLIT_UNIT.match(levels[0]) and len(levels) > 1:
        return ".".join(levels[:2])
    return levels[0]


# PATH REPORTS
def elided(indent, count):
    return f"{indent}... {count} stage{'s' if count > 1 else ''}"


def read_paths(path, check):
    if not path.is_file():
        raise SignoffError(f"{shown(path)} is missing")
    paths = []
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Startpoint:"):
            if section is not None:
                raise SignoffError(f"{shown(path)}:{first}: the path ends before its slack line")
            section, first = [line], number
        elif section is not None:
            section.append(line)
            if SLACK_LINE.match(line):
                paths.append(read_path(section, check, f"{shown(path)}:{first}"))
                section = None
    if section is not None:
        raise SignoffError(f"{shown(path)}:{first}: the path ends before its slack line")
    if not paths:
        raise SignoffError(f"{shown(path)} holds no paths")
    return paths


def header_field(lines, label, where):
    for index, line in enumerate(lines):
        if line.startswith(label + ":"):
            kept = [line]
            following = lines[index + 1] if index + 1 < len(lines) else ""
            if following.lstrip().startswith("("):
                kept.append(following)
            return line.split(":", 1)[1].split()[0], kept
    raise SignoffError(f"{where}: no {label} line")


def read_path(lines, check, where):
    startpoint, start_lines = header_field(lines, "Startpoint", where)
    endpoint, end_lines = header_field(lines, "Endpoint", where)
    path_type = header_field(lines, "Path Type", where)[0]
    if path_type != PATH_TYPE[check]:
        raise SignoffError(f"{where}: path type {path_type} in a {check} report")

    # Split into launch and capture
    columns = next((index for index, line in enumerate(lines) if line.startswith("Fanout")), None)
    if columns is None:
        raise SignoffError(f"{where}: no column header")
    rows = [split_row(line) for line in lines[columns + 2:] if line.strip() and not line.startswith("---")]
    arrival = next((index for index, row in enumerate(rows) if row.description == "data arrival time"), None)
    required = next((index for index, row in enumerate(rows) if row.description == "data required time"), None)
    if arrival is None or required is None or required < arrival:
        raise SignoffError(f"{where}: no data arrival or data required time")
    launch_side, capture_side = rows[:arrival], rows[arrival + 1:required]

    # Launch point
    launch = None
    for index, row in enumerate(launch_side):
        pin = PIN_ROW.match(row.description)
        if pin and pin.group(1).startswith(startpoint + "/"):
            launch = [index]
            break
        if row.description.endswith("input external delay"):
            launch = [index - 1, index] if index > 0 else [index]
            break
    if launch is None:
        raise SignoffError(f"{where}: no launch row for {startpoint}")

    # Endpoint pin
    end_row = launch_side[-1]
    pin = PIN_ROW.match(end_row.description)
    if not pin or not (pin.group(1) == endpoint or pin.group(1).startswith(endpoint + "/")):
        raise SignoffError(f"{where}: the arrival does not end at {endpoint}")

    # Stages worth showing
    stages = [row for row in launch_side[launch[-1] + 1:-1] if len(row.numbers) == 5]
    if len(stages) <= MAX_STAGES:
        kept = list(range(len(stages)))
    else:
        middle = sorted(range(1, len(stages) - 1), key=lambda index: -stages[index].numbers[3])
        kept = sorted([0, len(stages) - 1] + middle[:MAX_STAGES - 2])
    column = re.search(r"\d\s+([\^v] )", end_row.text)
    indent = " " * (column.start(1) if column else 0)

    excerpt = start_lines + end_lines + [lines[columns]]
    excerpt += [launch_side[index].text for index in launch]
    previous = -1
    for index in kept:
        if index - previous > 1:
            excerpt.append(elided(indent, index - previous - 1))
        excerpt.append(stages[index].text)
        previous = index
    if stages and len(stages) - 1 - previous > 0:
        excerpt.append(elided(indent, len(stages) - 1 - previous))
    excerpt += [end_row.text, rows[arrival].text]

    capture_pins = [row for row in capture_side if PIN_ROW.match(row.description)]
    if capture_pins:
        excerpt.append(capture_pins[-1].text)
    elif capture_side:
        excerpt.append(capture_side[0].text)
    excerpt += [rows[required].text, lines[-1].rstrip()]
    slack = float(SLACK_LINE.match(lines[-1]).group(1))
    return TimingPath(startpoint, endpoint, slack, excerpt)


# RUN SUMMARY
def read_verdict(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        setup = report["figures"]["setup_slack_ns"]
        hold = report["figures"]["hold_slack_ns"]
        checks = report["checks"]
        open_checks = [name for name, check in checks.items() if check["status"] not in ("pass", "n/a")]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise SignoffError(f"{shown(path)}: cannot read the verdict ({error!r})")
    return verdict, setup, hold, open_checks


def heading(text, mark):
    return [text, mark * len(text), ""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def listing(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def mode_section(folder, mode):
    timing = folder / "timing" / mode
    for corner in ("SS", "FF"):
        if not (timing / corner).is_dir():
            raise SignoffError(f"{shown(timing / corner)} is missing")
    slacks = {corner: read_slacks(timing / corner / "sta.tsv") for corner in ("SS", "FF")}

    out = heading(f"The {mode} mode", "-")
    for check, corner in PATHS:
        report = timing / corner / f"{check}.rpt"
        paths = read_paths(report, check)
        worst = min(paths, key=lambda path: path.slack)

        # Report and endpoint list must agree
        direction = PATH_TYPE[check]
        listed = min(row.slack for row in slacks[corner] if row.direction == direction)
        if abs(round(listed, 4) - worst.slack) > 0.00011:
            raise SignoffError(f"{shown(report)}: worst slack {worst.slack:.4f} ns, "
                               f"but sta.tsv lists {listed:.6f} ns")

        out += heading(f"Worst {check} path in {mode} at {corner}", "~")
        out += [f"Taken from ``timing/{mode}/{corner}/{check}.rpt``::", ""]
        out += ["    " + line if line else "" for line in worst.lines] + [""]

    ranked = worst_endpoints(slacks["SS"], shown(timing / "SS" / "sta.tsv"))
    units = collections.defaultdict(list)
    for endpoint, slack in ranked:
        units[unit(endpoint)].append(slack)
    rows = sorted(units.items(), key=lambda item: (item[1][0], item[0]))
    out += heading(f"Worst setup endpoints in {mode} at SS", "~")
    out += [f"The {ENDPOINTS} worst setup endpoints at SS have slacks from "
            f"{ranked[0][1]:.4f} ns to {ranked[-1][1]:.4f} ns, and lie in these units.", ""]
    out += table(("Unit", "Endpoints", "Worst slack (ns)"),
                 [(name, len(values), f"{values[0]:.4f}") for name, values in rows])
    return out


def main():
    if len(sys.argv) > 4:
        print("usage: signoff_paths.py [SIGNOFF_FOLDER [OUTPUT.rst [RUN_NAME]]]", file=sys.stderr)
        return 1
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/projector")
    output = Path(sys.argv[2] if len(sys.argv) > 2 else "runs/signoff_paths.rst")
    name = sys.argv[3] if len(sys.argv) > 3 else ""

    try:
        run = checkout_folder(folder)
        if ABSOLUTE.search(name):
            raise SignoffError(f"the run name '{name}' holds an absolute path")
        if not (folder / "timing").is_dir():
            raise SignoffError(f"{shown(folder / 'timing')} is missing")
        verdict, setup, hold, open_checks = read_verdict(folder)
        sections = [mode_section(folder, mode) for mode in MODES]
    except SignoffError as error:
        print(f"signoff_paths: FAIL: {error}", file=sys.stderr)
        return 1

    # Document
    summary = f"The sign-off run in ``{run}``{' (' + name + ')' if name else ''} gave the verdict {verdict}"
    if open_checks:
        summary += f" ({listing(open_checks)} did not pass)"
    summary += f", with setup_slack_ns = {setup} and hold_slack_ns = {hold} in its report.json."
    lines = heading("Worst timing paths of the projector sign-off", "=")
    lines += [summary, "", f"Generated by scripts/signoff_paths.py from {run}; do not edit.", ""]
    lines += ["The path lines are copied from the run's own reports. The clock tree and the "
              "capture side's adjustments are left out, and ``...`` stands for data path "
              f"stages left out. At most {MAX_STAGES} stages are shown: the first, the last and "
              "the largest cell delays between them. A unit is the first level of the "
              "hierarchy, or the second inside a lane, and output ports count as ``ports``.", ""]
    for section in sections:
        lines += section
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"signoff_paths: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
