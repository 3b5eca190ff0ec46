#!/usr/bin/env python3
# Spare group cover of a finished level

import argparse
import re
import sys
from collections import Counter, defaultdict


# one group: kind of cell and its master
GROUP = {
    "flop": "SDFHx1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "inv1": "INVx1_ASAP7_75t_R",
    "inv3": "INVx3_ASAP7_75t_R",
    "buf2": "BUFx2_ASAP7_75t_R",
    "buf4": "BUFx4_ASAP7_75t_R",
    "ao21": "AO21x1_ASAP7_75t_R",
    "oa21": "OA21x2_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
}

# Flip-flops are the scan and plain flops of every edge and threshold voltage. Clock gates and
# latches hold state too but are no flip-flops, so they are counted apart and not measured.
FLOP = re.compile(r"^(SDF|DFF)")
OTHER_STATE = re.compile(r"^(ICG|DHL|DLL)")
SPARE = re.compile(r"^spare(\d+)_(\w+)$")
ROTATED = {"E", "W", "FE", "FW"}


class DefError(Exception):
    pass


def read_sizes(lefs):
    """Cell sizes in microns by master name."""
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise DefError(f"no cell sizes in {' '.join(lefs)}")
    return sizes


def read_components(path):
    """Units per micron and the components of a DEF: name, master, x, y, orientation."""
    units = None
    declared = None
    body = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if not match:
                    raise DefError(f"unreadable units line: {line.strip()}")
                units = int(match.group(1))
            elif line.startswith("COMPONENTS "):
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if not match:
                    raise DefError(f"unreadable components line: {line.strip()}")
                declared = int(match.group(1))
                for line in handle:
                    if line.startswith("END COMPONENTS"):
                        break
                    body.append(line)
                else:
                    raise DefError("no END COMPONENTS")
                break
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if declared is None:
        raise DefError("no COMPONENTS section")

    # a component runs from its dash to its semicolon, over one line or more
    components = []
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for record in "".join(body).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"unreadable component: {record.strip()[:80]}")
        match = place.search(record)
        if match:
            components.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
        elif "UNPLACED" in words:
            components.append((words[1], words[2], None, None, None))
        else:
            raise DefError(f"component {words[1]} has no placement")
    if len(components) != declared:
        raise DefError(f"{len(components)} components read, the section declares {declared}")
    return units, components


def center(component, sizes, units):
    """Cell centre in units of half a database unit, so that it stays an integer."""
    name, master, x, y, orient = component
    if x is None:
        raise DefError(f"{name} is unplaced")
    if master not in sizes:
        raise DefError(f"no size for {master} of {name}")
    width, height = (round(size * units) for size in sizes[master])
    if orient in ROTATED:
        width, height = height, width
    return 2 * x + width, 2 * y + height


def check(path, lefs, limit_um):
    print(f"check_spares: {path}")
    sizes = read_sizes(lefs)
    units, components = read_components(path)
    failures = []

    # sort the cells into flops and spare groups
    flops = []
    masters = Counter()
    others = Counter()
    groups = defaultdict(dict)
    for component in components:
        name, master = component[0], component[1]
        spare = SPARE.match(name)
        if spare:
            groups[spare.group(1)][spare.group(2)] = component
        if FLOP.match(master):
            flops.append(component)
            masters[master] += 1
        elif OTHER_STATE.match(master):
            others[master] += 1
    print(f"  {len(components)} components, {units} units per micron")
    print(f"  {len(flops)} flip-flops: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    if others:
        print("  not counted: " + ", ".join(f"{master} {count}" for master, count in sorted(others.items())))

    # check that every group holds its thirteen cells on their masters
    incomplete = []
    for number, cells in sorted(groups.items()):
        wrong = [f"no {kind}" for kind in GROUP if kind not in cells]
        wrong += [f"{kind} on {cells[kind][1]}" for kind in GROUP if kind in cells and cells[kind][1] != GROUP[kind]]
        wrong += [f"unknown cell {kind}" for kind in cells if kind not in GROUP]
        if wrong:
            incomplete.append(f"spare{number}: {', '.join(wrong)}")
    cell_count = sum(len(cells) for cells in groups.values())
    print(f"  {len(groups)} spare groups, {cell_count} cells, {len(groups) - len(incomplete)} complete")
    for text in incomplete[:10]:
        print(f"    {text}")
    if incomplete:
        failures.append(f"{len(incomplete)} of {len(groups)} spare groups incomplete or on a wrong master")
    if not groups:
        failures.append("no spare group found")
    if not flops:
        failures.append("no flip-flop found")

    # place each group at the middle of its cells' bounding box
    centres = []
    spans = []
    for number, cells in sorted(groups.items()):
        x0 = y0 = float("inf")
        x1 = y1 = float("-inf")
        for component in cells.values():
            cx, cy = center(component, sizes, units)
            width, height = (round(size * units) for size in sizes[component[1]])
            if component[4] in ROTATED:
                width, height = height, width
            x0, x1 = min(x0, cx - width), max(x1, cx + width)
            y0, y1 = min(y0, cy - height), max(y1, cy + height)
        centres.append((f"spare{number}", (x0 + x1) // 2, (y0 + y1) // 2))
        spans.append(((x1 - x0) / 2 / units, (y1 - y0) / 2 / units, f"spare{number}"))
    if spans:
        width = max(spans)
        height = max(spans, key=lambda span: span[1])
        print(f"  widest group {width[0]:.2f} um ({width[2]}), tallest {height[1]:.2f} um ({height[2]})")

    # find the nearest group of every flop, in half units
    worst = None
    beyond = []
    limit = 2 * limit_um * units
    if centres:
        for flop in flops:
            fx, fy = center(flop, sizes, units)
            distance, group = min((abs(fx - gx) + abs(fy - gy), name) for name, gx, gy in centres)
            if worst is None or distance > worst[0]:
                worst = (distance, flop[0], group)
            if distance > limit:
                beyond.append((distance, flop[0], group))
    if worst:
        print(f"  worst distance {worst[0] / 2 / units:.2f} um, from {worst[1]} to {worst[2]}")
    for distance, name, group in sorted(beyond, reverse=True)[:10]:
        print(f"    {name} {distance / 2 / units:.2f} um from {group}, the nearest group")
    if beyond:
        failures.append(f"{len(beyond)} flip-flops lie farther than {limit_um:g} um from every spare group")

    if failures:
        for text in failures:
            print(f"FAIL spare cover: {text}")
        return False
    print(f"PASS spare cover: {len(flops)} flip-flops within {limit_um:g} um of {len(groups)} spare groups")
    return True


def main():
    parser = argparse.ArgumentParser(description="Every flip-flop within reach of a spare group")
    parser.add_argument("def_file", help="finished level's DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--limit", type=float, default=25.0, help="Manhattan distance, um")
    args = parser.parse_args()
    try:
        passed = check(args.def_file, args.lef, args.limit)
    except (OSError, DefError) as error:
        print(f"FAIL spare cover: cannot read {args.def_file}: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
