#!/usr/bin/env python3
# Enable duty of the clock gates, by group, from a run with the duty probe

import re
import sys
from collections import defaultdict

LINE = re.compile(r"^GATE_DUTY (\S+) (\d+) (\d+)$")


def group_of(path):
    """Fold bank and generate indices, so that alike gates form one group."""
    name = re.sub(r"^.*?\.dut\.", "", path)
    name = re.sub(r"\.u_duty_probe$", "", name)
    name = re.sub(r"u_bank\d", "u_bank*", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gate_duty.py RUN_LOG")
    groups = defaultdict(list)
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                passed, edges = int(match.group(2)), int(match.group(3))
                if edges == 0:
                    sys.exit(f"gate_duty: FAIL: {match.group(1)} saw no clock edge outside reset")
                groups[group_of(match.group(1))].append(passed / edges)
    if not groups:
        sys.exit("gate_duty: FAIL: no GATE_DUTY line in the log")
    print(f"{'gate':<58} {'count':>5} {'mean':>7} {'min':>7} {'max':>7}")
    for name in sorted(groups):
        duties = groups[name]
        print(f"{name:<58} {len(duties):>5} {sum(duties) / len(duties):>7.4f} {min(duties):>7.4f} {max(duties):>7.4f}")
    print(f"gate_duty: {sum(len(d) for d in groups.values())} gates in {len(groups)} groups")


if __name__ == "__main__":
    main()
