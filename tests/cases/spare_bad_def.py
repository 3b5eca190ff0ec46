#!/usr/bin/env python3
# Bad copies of a finished level's DEF for the spare cover check

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_spares  # noqa: E402


USAGE = """usage: spare_bad_def.py KIND DEF OUT [--lef LEF ...]
  far       remove every spare group within 25 um of the flop farthest from its nearest group
  missing   remove the XOR of the first group
  master    put the first group's nand2_1 on the LVT NAND2x1
  nogroups  remove every spare cell
  units     remove the UNITS line
  count     declare one component more than the section holds"""


def far_groups(path, lefs):
    """The worst covered flop and the groups within 25 um of it."""
    sizes = check_spares.read_sizes(lefs)
    units, components = check_spares.read_components(path)
    groups = {}
    flops = []
    for component in components:
        spare = check_spares.SPARE.match(component[0])
        if spare:
            groups.setdefault(spare.group(1), []).append(component)
        elif check_spares.FLOP.match(component[1]):
            flops.append(component)
    if not groups or not flops:
        sys.exit(f"spare_bad_def: {path} has no spare groups or no flops")

    centres = {}
    for number, cells in groups.items():
        points = [check_spares.center(cell, sizes, units) for cell in cells]
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        centres[number] = ((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)

    def distances(flop):
        fx, fy = check_spares.center(flop, sizes, units)
        return {number: abs(fx - gx) + abs(fy - gy) for number, (gx, gy) in centres.items()}

    victim = max(flops, key=lambda flop: min(distances(flop).values()))
    near = sorted(number for number, distance in distances(victim).items() if distance <= 2 * 25 * units)
    return victim[0], near


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    kind, path, out = sys.argv[1:4]
    lefs = [value for flag, value in zip(sys.argv[4::2], sys.argv[5::2]) if flag == "--lef"]
    lines = open(path).read().split("\n")

    # choose the components to drop or change
    drop = set()
    if kind == "far":
        victim, near = far_groups(path, lefs)
        drop = {f"spare{number}_{cell}" for number in near for cell in check_spares.GROUP}
        print(f"spare_bad_def: {len(near)} groups within 25 um of {victim} removed: "
              + ", ".join(f"spare{number}" for number in near))
    elif kind == "missing":
        drop = {"spare000_xor2"}
    elif kind == "nogroups":
        drop = None
    elif kind not in ("master", "units", "count"):
        sys.exit(USAGE)

    kept = []
    removed = 0
    changed = 0
    in_components = False
    for line in lines:
        words = line.split()
        if line.startswith("COMPONENTS ") or line.startswith("END COMPONENTS"):
            in_components = line.startswith("COMPONENTS ")
        if kind == "units" and line.startswith("UNITS DISTANCE MICRONS"):
            print(f"spare_bad_def: removed '{line}'")
            changed += 1
            continue
        if in_components and len(words) >= 3 and words[0] == "-" and check_spares.SPARE.match(words[1]):
            if (drop is None or words[1] in drop) and kind in ("far", "missing", "nogroups"):
                removed += 1
                continue
            if kind == "master" and words[1] == "spare000_nand2_1":
                line = line.replace("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_L")
                print(f"spare_bad_def: {line.strip()}")
                changed += 1
        kept.append(line)
    if kind in ("far", "missing", "nogroups"):
        if removed == 0:
            sys.exit(f"spare_bad_def: no spare cell of {path} matched")
        print(f"spare_bad_def: {removed} spare cells removed")
    elif changed == 0 and kind != "count":
        sys.exit(f"spare_bad_def: nothing in {path} to change for {kind}")

    # keep the section's declared count true, so that only the change itself is wrong
    text = "\n".join(kept)
    extra = 1 if kind == "count" else 0
    if extra:
        print("spare_bad_def: the COMPONENTS line declares one component more than the section holds")
    text, count = re.subn(r"^COMPONENTS (\d+) ;",
                          lambda match: f"COMPONENTS {int(match.group(1)) - removed + extra} ;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"spare_bad_def: no COMPONENTS line in {path}")
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
