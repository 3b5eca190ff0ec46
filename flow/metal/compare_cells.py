#!/usr/bin/env python3
# Cells of a layout against its base

import argparse
import re
import sys


def read_components(path):
    """Name, cell, status, place and orientation of every component of a DEF."""
    components = {}
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print(f"compare_cells: no COMPONENTS section in {path}")
        sys.exit(2)
    body = text[start:end]
    declared = int(re.match(r"\nCOMPONENTS\s+(\d+)", body).group(1))
    for entry in body.split(";")[1:]:
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if place:
            components[name.replace("\\", "")] = (master, place.group(1), int(place.group(2)),
                                                  int(place.group(3)), place.group(4))
        else:
            components[name.replace("\\", "")] = (master, "UNPLACED", 0, 0, "-")
    if len(components) != declared:
        print(f"compare_cells: {path} declares {declared} components and holds {len(components)}")
        sys.exit(2)
    return components


def main():
    parser = argparse.ArgumentParser(description="cells added, removed, resized or moved since the base")
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("layout", help="DEF after the change")
    parser.add_argument("--report", help="file for the list of differences")
    args = parser.parse_args()

    print(f"compare_cells: {args.layout} against {args.base}")
    base = read_components(args.base)
    layout = read_components(args.layout)
    added = sorted(set(layout) - set(base))
    removed = sorted(set(base) - set(layout))
    resized = sorted(name for name in set(base) & set(layout) if base[name][0] != layout[name][0])
    moved = sorted(name for name in set(base) & set(layout) if base[name][1:] != layout[name][1:])

    lines = [f"added {name} {layout[name][0]}" for name in added]
    lines += [f"removed {name} {base[name][0]}" for name in removed]
    lines += [f"resized {name} {base[name][0]} -> {layout[name][0]}" for name in resized]
    lines += [f"moved {name} {base[name][1:]} -> {layout[name][1:]}" for name in moved]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n" if lines else "")
    for line in lines[:20]:
        print(f"  {line}")
    summary = (f"{len(layout)} cells: {len(added)} added, {len(removed)} removed, "
               f"{len(resized)} resized, {len(moved)} moved")
    if lines:
        print(f"FAIL cells: {summary}")
        sys.exit(1)
    print(f"PASS cells: {summary}")


if __name__ == "__main__":
    main()
