#!/usr/bin/env python3
# Logic depth of each clock gate's enable in a synthesized netlist

import argparse
import re
import sys
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from register_report import fail, read_modules  # noqa: E402

# output pins of the kit's cells
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True, help="module that holds the gates")
    parser.add_argument("--gate", default=".", help="regular expression on the gate's instance name")
    parser.add_argument("--max-depth", type=int, help="fail when an enable is deeper than this")
    args = parser.parse_args()

    print(f"enable_depth: reading {args.netlist}", flush=True)
    modules = read_modules(args.netlist)
    if args.module not in modules:
        fail(f"no module {args.module}")
    cells = modules[args.module]

    driver = {}
    for kind, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (kind, name, pins)

    @lru_cache(maxsize=None)
    def depth(net):
        """Cells between a register, a port or a constant and this net."""
        if net not in driver:
            return 0, net
        kind, name, pins = driver[net]
        # registers, macros and the cells that the sources place by name (reset gates) start a path
        if kind.startswith(("DFF", "SDF", "ICG")) or kind not in KIT or not name.startswith("_"):
            return 0, name
        deepest = (0, name)
        for pin, source in pins.items():
            if pin not in OUTPUTS:
                below, start = depth(source)
                deepest = max(deepest, (below, start))
        return deepest[0] + 1, deepest[1]

    KIT = {kind for kind, _, _ in cells if kind.endswith(("_R", "_L", "_SL"))}
    sys.setrecursionlimit(100000)
    pattern = re.compile(args.gate)
    gates = [(name, pins) for kind, name, pins in cells if kind.startswith("ICG") and pattern.search(name)]
    if not gates:
        fail(f"no clock gate matches '{args.gate}' in {args.module}")
    worst = 0
    for name, pins in sorted(gates):
        levels, start = depth(pins["ENA"])
        worst = max(worst, levels)
        print(f"{name:<48} {levels:>3} levels from {start}")
    print(f"enable_depth: {len(gates)} gates, deepest enable {worst} levels")
    if args.max_depth is not None and worst > args.max_depth:
        fail(f"an enable is {worst} levels deep, more than {args.max_depth}")
    print("enable_depth: PASS")


if __name__ == "__main__":
    main()
