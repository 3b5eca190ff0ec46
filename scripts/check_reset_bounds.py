#!/usr/bin/env python3
"""Reset pin bounds of a level's functional constraints against the release targets."""

import argparse
import re
import sys


def parse(path):
    periods = {}
    bounds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line.startswith("create_clock"):
                name = re.search(r"-name\s+(\S+)", line)
                period = re.search(r"-period\s+([0-9.]+)", line)
                if not name or not period:
                    sys.exit(f"FAIL reset bounds: {path}:{number}: unparsed clock: {line}")
                periods[name.group(1)] = float(period.group(1))
            elif line.startswith("set_max_delay"):
                match = re.fullmatch(r"set_max_delay\s+([0-9.]+)\s+(.*)", line)
                source = re.search(r"-from\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
                if not match or not source:
                    sys.exit(f"FAIL reset bounds: {path}:{number}: unparsed bound: {line}")
                for pin in source.group(1).split():
                    bounds.setdefault(pin, []).append((float(match.group(1)), number))
    return periods, bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--target", action="append", required=True, metavar="PIN=CLOCK:PS",
                        help="a reset pin, the clock of its domain and the release's period of that clock")
    args = parser.parse_args()

    periods, bounds = parse(args.sdc)
    failures = 0
    for target in args.target:
        pin, rest = target.split("=")
        clock, goal = rest.split(":")
        goal = float(goal)
        period = periods.get(clock)
        if period is None:
            print(f"FAIL reset bounds: {args.sdc} defines no clock {clock}")
            failures += 1
            continue
        if period > goal:
            print(f"FAIL reset bounds: {clock} has a period of {period:g} ps, the target is {goal:g} ps")
            failures += 1
        if pin not in bounds:
            print(f"FAIL reset bounds: {args.sdc} bounds no path from {pin}")
            failures += 1
            continue
        for bound, number in bounds[pin]:
            verdict = "PASS" if bound <= goal else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} reset bounds: {pin} ({args.sdc}:{number}) bounded to {bound:g} ps, "
                  f"target at most {goal:g} ps, one period of {clock}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
