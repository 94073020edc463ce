#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import def_layout
import netlist
from spare_compare import read_patch

SETTINGS = def_layout.settings_files()
STANDARD_LEFS = "lef/asap7sc7p5t_28_*_1x_220121a.lef"
TT_LIBERTY = "lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*"
GRID_UM = 1.0
GATES_NEAR = 20
FLOPS_NEAR = 2
GATES_IN_REGION = 40
FLOPS_IN_REGION = 4
PERCENTILES = (2.0, 98.0)
SPARE = re.compile(r"^spare_(c\d+r\d+)_")

# REGIONS
# Flattened logic keeps no hierarchy in its names, so a region is known by its registers,
# clock gates and named cells. Each pattern must match at least one cell.
REGIONS = []
for lane in (0, 1):
    REGIONS += [
        (f"lane{lane} steppers and weights", [rf"u_lane{lane}\.u_stepper\.", rf"u_lane{lane}\.u_context\.",
                                             rf"u_lane{lane}\.gen_stage\\?\["]),
        (f"lane{lane} multipliers and adder tree", [rf"u_lane{lane}\.u_bank\d\.u_mul\.", rf"u_lane{lane}\.u_tree\.",
                                                    rf"u_lane{lane}\.sum_(value|tag)"]),
        (f"lane{lane} bank pipes", [rf"u_lane{lane}\.u_bank\d\.(?!u_mul\.)", rf"u_lane{lane}\.brick_"]),
    ]
REGIONS.append(("register and stream ports", [r"u_cfg_port\.", r"u_brick_port\.", r"u_ray_input\.",
                                              r"u_sum_output\.", r"u_rst_sync\.", r"u_cfg_rst_sync\."]))


def percentile(values, share):
    ordered = sorted(values)
    position = share / 100.0 * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def grid(low, high):
    points = []
    value = low
    while value < high:
        points.append(value)
        value += GRID_UM
    points.append(high)
    return points


def main():
    parser = argparse.ArgumentParser(description="spare cell table, distance bound and coverage")
    parser.add_argument("layout")
    parser.add_argument("--remove-group", metavar="cNrM")
    parser.add_argument("--patch", action="append", default=[], metavar="FILE",
                        help="ECO patch whose spares are taken, repeatable; the bound is then reported "
                             "for the spares left")
    args = parser.parse_args()
    verdicts = ("holds", "short") if args.patch else ("PASS", "FAIL")
    remaining = "remaining: " if args.patch else ""

    try:
        settings = def_layout.read_settings(SETTINGS, (
            "spare_gates", "spare_flop_master", "spare_clock_gate_master", "spare_tie_master", "spare_enable_tie_master",
            "spare_bound", "spare_suffix", "macro_halo"))
        bound = float(settings["spare_bound"])
        halo = float(settings["macro_halo"])
        layout = def_layout.Layout(args.layout)
        macros = def_layout.read_lef(def_layout.platform_file(STANDARD_LEFS))
        for master in {component.master for component in layout.components.values()} - set(macros):
            if netlist.kind(master) == "macro":
                macros.update(def_layout.read_lef(def_layout.platform_file(f"lef/{master}.lef")))
    except (netlist.NetlistError, ValueError) as error:
        netlist.fail(f"{args.layout}: {error}")
    try:
        changes = [change for path in args.patch for change in read_patch(path)]
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    scale = layout.scale
    suffix = settings["spare_suffix"]
    words = settings["spare_gates"].split()
    gate_kinds = [words[index] for index in range(0, len(words), 2)]
    flop_kind = settings["spare_flop_master"]
    kinds = gate_kinds + [flop_kind, settings["spare_clock_gate_master"], settings["spare_tie_master"],
                          settings["spare_enable_tie_master"]]
    kind_of = {kind + suffix: kind.lower() for kind in kinds}

    # CELLS
    failures = []
    shortfalls = []

    def short(message):
        failures.append(message)
        shortfalls.append(message)

    unknown = sorted({c.master for c in layout.components.values()} - set(macros))
    if unknown:
        netlist.fail(f"{args.layout}: no LEF size for {', '.join(unknown[:5])}")
    standard = [c for c in layout.components.values()
                if c.status != "UNPLACED" and netlist.kind(c.master) not in ("physical", "macro")]
    standard_area = sum(macros[c.master][0] * macros[c.master][1] for c in standard)
    spares = [c for c in layout.components.values() if SPARE.match(c.name)]
    if args.remove_group:
        kept = [c for c in spares if SPARE.match(c.name).group(1) != args.remove_group]
        if len(kept) == len(spares):
            netlist.fail(f"{args.layout}: no spare group {args.remove_group}")
        print(f"group {args.remove_group} left out: {len(spares) - len(kept)} cells")
        spares = kept
    if not spares:
        netlist.fail(f"{args.layout}: no spare cells (instances spare_c<column>r<row>_*)")
    for spare in spares:
        if spare.master not in kind_of:
            failures.append(f"{spare.name}: master {spare.master} is no spare kind of {' and '.join(SETTINGS)}")
        if spare.status == "UNPLACED":
            failures.append(f"{spare.name}: unplaced")
    spares = [c for c in spares if c.master in kind_of and c.status != "UNPLACED"]

    # SPARES THE PATCH TAKES
    # Every spare that the patch names is taken. A clock gate whose enable the patch moves off the
    # tie cells clocks both flops of its group, so they are taken as well.
    if args.patch:
        named = {inst for _, command, inst, _, _ in changes if command != "create_net" and inst.startswith("spare_")}
        missing = sorted(named - {c.name for c in spares})
        if missing:
            netlist.fail(f"{args.layout}: the patch names {', '.join(missing[:5])}, not placed spares of this layout")
        tie_cells = {name for name, c in layout.components.items() if netlist.kind(c.master) == "tie"}
        ties = {net for net in layout.nets if (layout.driver(net) or (None,))[0] in tie_cells}
        enables = {}
        for _, command, inst, pin, net in changes:
            if command == "connect" and inst in tie_cells:
                ties.add(net)
            if command != "create_net" and pin == "ENA" and inst in named:
                enables[inst] = net
        enabled = {inst for inst, net in enables.items() if net is not None and net not in ties}
        clock_gate = settings["spare_clock_gate_master"].lower()
        taken = named | {c.name for c in spares if kind_of[c.master] == flop_kind.lower()
                         and f"spare_{SPARE.match(c.name).group(1)}_{clock_gate}_0" in enabled}
        print(f"patch {', '.join(args.patch)}: spares named {len(named)}, clock gates enabled {len(enabled)}, "
              f"spares taken {len(taken)} with the flops behind those gates")
        for group in sorted({SPARE.match(name).group(1) for name in taken}):
            members = [c for c in spares if SPARE.match(c.name).group(1) == group]
            used = collections.Counter(kind_of[c.master] for c in members if c.name in taken)
            print(f"remaining: group {group} {len(members) - sum(used.values())} of {len(members)} cells, taken "
                  f"{', '.join(f'{count} {kind}' for kind, count in sorted(used.items()))}")
        spares = [c for c in spares if c.name not in taken]
    groups = {SPARE.match(c.name).group(1) for c in spares}

    # TABLE
    try:
        leakage, leakage_note = def_layout.read_leakage(def_layout.platform_file(TT_LIBERTY), set(kind_of))
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    by_kind = collections.Counter(kind_of[c.master] for c in spares)
    print(f"{remaining}spares in {args.layout}: {len(spares)} cells in {len(groups)} groups")
    print(f"{'kind':10s} {'count':>5s} {'um2 each':>9s} {'um2':>8s} {'% cells':>8s} {'% area':>7s} "
          f"{'pW each':>9s} {'uW':>7s}")
    total_count = total_area = total_leakage = 0.0
    for kind in kinds:
        master = kind + suffix
        count = by_kind[kind.lower()]
        each = macros[master][0] * macros[master][1] if master in macros else 0.0
        if master not in leakage:
            failures.append(f"{master}: no leakage in the TT LVT Liberty")
        power = leakage.get(master, 0.0) * count
        total_count += count
        total_area += each * count
        total_leakage += power
        print(f"{kind.lower():10s} {count:5d} {each:9.4f} {each * count:8.2f} {100.0 * count / len(standard):8.3f} "
              f"{100.0 * each * count / standard_area:7.3f} {leakage.get(master, 0.0) * 1e6:9.1f} {power:7.3f}")
    print(f"{'total':10s} {int(total_count):5d} {'':9s} {total_area:8.2f} {100.0 * total_count / len(standard):8.3f} "
          f"{100.0 * total_area / standard_area:7.3f} {'':9s} {total_leakage:7.3f}")
    print(f"placed standard cells, fill, tap and decap left out: {len(standard)}, {standard_area:.1f} um2")
    print(f"leakage at TT from the LVT Liberty: {leakage_note}, shown in pW and uW")

    # SAMPLE POINTS
    # Points in a macro or its halo are left out, because no spare can be placed there and
    # no logic that a change would touch sits there.
    core_x1, core_y1, core_x2, core_y2 = (value / scale for value in layout.core())
    keepouts = []
    for component in layout.components.values():
        if netlist.kind(component.master) == "macro" and component.status != "UNPLACED":
            x1, y1, x2, y2 = def_layout.placed_box(component, macros[component.master], scale)
            keepouts.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    points = [(x, y) for y in grid(core_y1, core_y2) for x in grid(core_x1, core_x2)
              if not any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in keepouts)]

    # DISTANCE BOUND
    # Distance is Manhattan, as an ECO wire runs on the horizontal and vertical tracks, from the
    # point to the centre of the spare. Detours around macros are not counted.
    centres = collections.defaultdict(list)
    for spare in spares:
        x1, y1, x2, y2 = def_layout.placed_box(spare, macros[spare.master], scale)
        centres[kind_of[spare.master]].append(((x1 + x2) / 2.0, (y1 + y2) / 2.0))
    gate_centres = [centre for kind in gate_kinds for centre in centres[kind.lower()]]
    flop_centres = centres[flop_kind.lower()]
    worst = {kind.lower(): (-1.0, None) for kind in kinds}
    beyond = collections.Counter()
    fewest_gates = (len(gate_centres) + 1, None)
    fewest_flops = (len(flop_centres) + 1, None)
    short_points = 0
    for point in points:
        px, py = point
        for kind in worst:
            if not centres[kind]:
                continue
            nearest = min(abs(px - x) + abs(py - y) for x, y in centres[kind])
            if nearest > bound:
                beyond[kind] += 1
            if nearest > worst[kind][0]:
                worst[kind] = (nearest, point)
        gates = sum(1 for x, y in gate_centres if abs(px - x) + abs(py - y) <= bound)
        flops = sum(1 for x, y in flop_centres if abs(px - x) + abs(py - y) <= bound)
        if gates < fewest_gates[0]:
            fewest_gates = (gates, point)
        if flops < fewest_flops[0]:
            fewest_flops = (flops, point)
        if gates < GATES_NEAR or flops < FLOPS_NEAR:
            short_points += 1

    print(f"{remaining}distance from the core to the nearest spare of each kind: Manhattan to the cell centre, "
          f"{len(points)} points on a {GRID_UM:g} um grid, macros and their {halo:g} um halo left out, "
          f"bound {bound:g} um")
    for kind in kinds:
        distance, point = worst[kind.lower()]
        if point is None:
            short(f"{kind.lower()}: no spare of this kind")
            continue
        verdict = verdicts[distance > bound]
        print(f"  {kind.lower():10s} {distance:6.2f} um at ({point[0]:5.1f}, {point[1]:5.1f}), "
              f"{beyond[kind.lower()]:5d} points beyond the bound  {verdict}")
        if distance > bound:
            short(f"{kind.lower()}: {distance:.2f} um from ({point[0]:.1f}, {point[1]:.1f}) "
                  f"to the nearest one, more than {bound:g} um")

    # COVERAGE
    print(f"{remaining}spares within {bound:g} um of every point: at least {GATES_NEAR} gates and {FLOPS_NEAR} flops")
    for what, (count, point), least in (("gates", fewest_gates, GATES_NEAR), ("flops", fewest_flops, FLOPS_NEAR)):
        print(f"  {what}: fewest {count} at ({point[0]:.1f}, {point[1]:.1f})  {verdicts[count < least]}")
    if short_points:
        short(f"{short_points} of {len(points)} points have fewer than {GATES_NEAR} gates or "
              f"{FLOPS_NEAR} flops within {bound:g} um")

    # REGIONS
    print(f"{remaining}spares inside each region, the box between the {PERCENTILES[0]:g} and {PERCENTILES[1]:g} percentiles "
          f"of its cells: at least {GATES_IN_REGION} gates and {FLOPS_IN_REGION} flops")
    cells = [c for c in standard if not SPARE.match(c.name)]
    for region, patterns in REGIONS:
        members = []
        for pattern in patterns:
            matched = [c for c in cells if re.match(pattern, c.name)]
            if not matched:
                failures.append(f"{region}: pattern {pattern} matches no cell")
            members += matched
        if not members:
            continue
        xs, ys = [], []
        for member in members:
            x1, y1, x2, y2 = def_layout.placed_box(member, macros[member.master], scale)
            xs.append((x1 + x2) / 2.0)
            ys.append((y1 + y2) / 2.0)
        box = (percentile(xs, PERCENTILES[0]), percentile(ys, PERCENTILES[0]),
               percentile(xs, PERCENTILES[1]), percentile(ys, PERCENTILES[1]))
        inside = lambda centre: box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3]
        gates = sum(1 for centre in gate_centres if inside(centre))
        flops = sum(1 for centre in flop_centres if inside(centre))
        lacking = gates < GATES_IN_REGION or flops < FLOPS_IN_REGION
        verdict = verdicts[lacking]
        print(f"  {region:36s} {len(members):5d} cells  ({box[0]:6.1f}, {box[1]:6.1f}) to "
              f"({box[2]:6.1f}, {box[3]:6.1f})  {gates:3d} gates {flops:2d} flops  {verdict}")
        if lacking:
            short(f"{region}: {gates} gates and {flops} flops inside")

    # VERDICT
    # Without a patch a shortfall fails the layout. With one it only describes what is left.
    if args.patch:
        problems = [failure for failure in failures if failure not in shortfalls]
        for shortfall in shortfalls:
            print(f"remaining: short: {shortfall}")
        for problem in problems:
            print(f"FAIL: {problem}")
        if problems:
            print("FAIL")
            sys.exit(1)
        if shortfalls:
            print(f"remaining: the bound does not hold for the spares left, {len(shortfalls)} "
                  f"shortfall{'' if len(shortfalls) == 1 else 's'}")
        else:
            print("remaining: the bound holds for the spares left")
        return
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
