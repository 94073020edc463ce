#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import statistics
import sys

PS = 1e12
UM = 1e6
END_ROW = re.compile(r"^(\S+) \(.*\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")

# Endpoint families for comparing layouts, first match wins
FAMILIES = (
    (r"^u_brick_port", "brick port registers"),
    (r"/ENA$|u_ram\.u_macro/(ren|wen)", "stall: gate and bank enables"),
    (r"u_stepper\.d_weight", "stepper weights (R)"),
    (r"u_stepper", "stepper other"),
    (r"u_mul\.(sum_row|carry_high)", "multiplier rows (M1)"),
    (r"u_mul\.rounded_product", "rounded product (M2)"),
    (r"u_tree\.total", "sum tree (M2)"),
    (r"gen_accumulator|u_lane\d\.sum_value", "accumulator (U)"),
    (r"u_context", "contexts (I, refill)"),
    (r"u_bank\d\.w_data", "bank update (U to W)"),
    (r"u_bank\d", "bank other"),
    (r"^brick_in_tready|^brick_out_t", "brick port outputs"),
    (r"u_sum_output", "sum output registers"),
    (r"^ray_tready|^sum_t", "ray and sum outputs"),
    (r"u_ray_input", "descriptor input"),
    (r"u_cfg_port", "register file"),
)
PORT_UNITS = (("ray_", "ray port"), ("sum_", "sum port"), ("brick_in_", "brick load port"),
              ("brick_out_", "brick unload port"), ("cfg_", "register port"), ("scan", "scan port"))


def unit_of(name):
    if "/" not in name and "." not in name:
        port = re.sub(r"\[\d+\]$", "", name)
        for prefix, label in PORT_UNITS:
            if port.startswith(prefix):
                return label
        return port
    parts = name.rsplit("/", 1)[0].split(".")
    keep = []
    for part in parts[:-1]:
        keep.append(part)
        if not part.startswith(("u_lane", "u_bank", "gen_")):
            break
    return ".".join(keep) if keep else "top"


def generic(unit):
    return re.sub(r"u_bank\d", "u_bankM", re.sub(r"u_lane\d", "u_laneN", unit))


def family(endpoint):
    for pattern, name in FAMILIES:
        if re.search(pattern, endpoint):
            return name
    return "other"


# PATH MEASURES
# Cell delay counts from an input pin to the output of the same instance, wire
# delay from an output to the next input. A hop is the Manhattan length of one
# such net, the span that from the launch pin to the capture pin.
def measure(check):
    points = check["source_path"]
    cells = 0
    cell_delay = 0.0
    wire_delay = 0.0
    longest_hop = 0.0
    worst_cap = 0.0
    previous = None
    for point in points:
        if previous is not None:
            step = (point["arrival"] - previous["arrival"]) * PS
            if point["instance"] and point["instance"] == previous["instance"]:
                cells += 1
                cell_delay += step
            else:
                wire_delay += step
                hop = abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])
                longest_hop = max(longest_hop, hop * UM)
        worst_cap = max(worst_cap, point.get("capacitance", 0.0) * 1e15)
        previous = point
    first, last = points[0], points[-1]
    return {
        "cells": cells,
        "cell_ps": cell_delay,
        "wire_ps": wire_delay,
        "hop_um": longest_hop,
        "span_um": (abs(last["x"] - first["x"]) + abs(last["y"] - first["y"])) * UM,
        "cap_ff": worst_cap,
    }


# A first guess only: the worst path of each group is read in full to confirm it.
def cause_of(m):
    total = m["cell_ps"] + m["wire_ps"]
    if m["span_um"] > 60 and m["wire_ps"] > 0.2 * total:
        return "placement"
    if m["hop_um"] > 40 or m["wire_ps"] > 0.25 * total:
        return "wire"
    if m["cap_ff"] > 20:
        return "fan-out"
    return "logic depth"


def paths(args):
    checks = json.load(open(args.json))["checks"]
    rows = []
    for check in checks:
        slack = check["slack"] * PS
        if slack >= args.limit:
            continue
        m = measure(check)
        rows.append(dict(m, slack=slack, start=check["startpoint"], end=check["endpoint"],
                         end_unit=unit_of(check["endpoint"]), start_unit=unit_of(check["startpoint"]),
                         cause=cause_of(m)))

    groups = collections.OrderedDict()
    for row in sorted(rows, key=lambda r: r["slack"]):
        groups.setdefault((generic(row["end_unit"]), generic(row["start_unit"])), []).append(row)

    print(f"{len(rows)} endpoints under {args.limit} ps, {sum(r['slack'] < 0 for r in rows)} under 0")
    print(f"{'endpoint unit':34} {'startpoint unit':30} {'<0':>5} {'<lim':>5} {'worst':>8} "
          f"{'cells':>5} {'cell':>6} {'wire':>6} {'hop':>6} {'span':>6} {'cap':>6}  cause")
    for (end_unit, start_unit), members in groups.items():
        worst = members[0]
        causes = collections.Counter(r["cause"] for r in members).most_common()
        print(f"{end_unit:34} {start_unit:30} {sum(r['slack'] < 0 for r in members):5d} {len(members):5d} "
              f"{worst['slack']:8.1f} {worst['cells']:5d} {worst['cell_ps']:6.0f} {worst['wire_ps']:6.0f} "
              f"{worst['hop_um']:6.1f} {worst['span_um']:6.1f} {worst['cap_ff']:6.1f}  "
              + ", ".join(f"{cause} {count}" for cause, count in causes))
        print(f"    worst: {worst['start']} -> {worst['end']}")

    if args.csv:
        fields = ["slack", "end_unit", "start_unit", "cause", "cells", "cell_ps", "wire_ps", "hop_um",
                  "span_um", "cap_ff", "start", "end"]
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(fields)
            for row in sorted(rows, key=lambda r: r["slack"]):
                writer.writerow([f"{row[f]:.1f}" if isinstance(row[f], float) else row[f] for f in fields])


def read_ends(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = END_ROW.match(line)
            if match:
                slacks[match.group(1)] = float(match.group(2))
    return slacks


# PROJECTION
# Each endpoint of the new placement takes the change that the same endpoint
# saw in the older layout from placement to the final database. An endpoint
# that the older layout lacks takes the median change.
def compare(args):
    placed = read_ends(args.placed)
    older_placed = read_ends(args.older_placed)
    older_final = read_ends(args.older_final)
    changes = {e: older_final[e] - older_placed[e] for e in older_final if e in older_placed}
    median = statistics.median(changes.values())
    projected = {e: s + changes.get(e, median) for e, s in placed.items()}

    def summary(slacks):
        groups = collections.defaultdict(list)
        for endpoint, slack in slacks.items():
            groups[family(endpoint)].append(slack)
        return {k: (sum(s < 0 for s in v), sum(s < args.limit for s in v), min(v)) for k, v in groups.items()}

    tables = [summary(placed), summary(projected), summary(older_final)]
    print(f"median change of the older layout, placement to final: {median:.1f} ps "
          f"({len(changes)} endpoints)")
    print(f"{'family':30} | {'placed <0 <lim worst':>22} | {'projected':>22} | {'older final':>22}")
    for name in sorted(set().union(*tables), key=lambda k: tables[1].get(k, (0, 0, 1e9))[2]):
        cells = [f"{t[name][0]:4d} {t[name][1]:5d} {t[name][2]:8.1f}" if name in t else f"{'-':>22}"
                 for t in tables]
        print(f"{name:30} | " + " | ".join(f"{c:>22}" for c in cells))
    for label, slacks in (("placed", placed), ("projected", projected), ("older final", older_final)):
        print(f"{label}: {sum(s < 0 for s in slacks.values())} under 0, "
              f"{sum(s < args.limit for s in slacks.values())} under {args.limit:g}, "
              f"worst {min(slacks.values()):.1f}, negative sum {sum(min(0.0, s) for s in slacks.values()):.1f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    by_unit = commands.add_parser("paths", help="group the paths of a JSON report by unit and cause")
    by_unit.add_argument("json")
    by_unit.add_argument("--limit", type=float, default=30.0)
    by_unit.add_argument("--csv")
    by_family = commands.add_parser("compare", help="project end reports of a placement through an older layout")
    by_family.add_argument("placed")
    by_family.add_argument("older_placed")
    by_family.add_argument("older_final")
    by_family.add_argument("--limit", type=float, default=30.0)
    args = parser.parse_args()
    if args.command == "paths":
        paths(args)
    else:
        compare(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
