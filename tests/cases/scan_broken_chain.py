#!/usr/bin/env python3
# Netlist copies with a broken scan chain

import re
import sys


USAGE = """usage: scan_broken_chain.py si|se NETLIST OUT
  si  reconnect the scan input of the 1000th scan flop to the output of the 2000th
  se  tie the scan enable of the 1000th scan flop to 0"""


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    kind, netlist, out = sys.argv[1:4]
    text = open(netlist).read()

    # find the scan flops in file order
    flops = list(re.finditer(r"^ *SDFH\w+ +(\\\S+|\w+) *\((.*?)\);", text, re.M | re.S))
    if len(flops) < 2000:
        sys.exit(f"scan_broken_chain: {netlist} has {len(flops)} scan flops, fewer than 2000")
    victim = flops[999]
    source = flops[1999]

    if kind == "si":
        output = re.search(r"\.QN\(([^)]*)\)", source.group(2))
        pin = re.search(r"\.SI\(([^)]*)\)", victim.group(2))
        if not output or not pin:
            sys.exit("scan_broken_chain: QN or SI pin not found")
        start = victim.start(2) + pin.start(1)
        end = victim.start(2) + pin.end(1)
        text = text[:start] + output.group(1) + text[end:]
        print(f"scan_broken_chain: SI of {victim.group(1)} moved from {pin.group(1)} to {output.group(1)}, "
              f"the QN of {source.group(1)}")
    elif kind == "se":
        pin = re.search(r"\.SE\(([^)]*)\)", victim.group(2))
        if not pin:
            sys.exit("scan_broken_chain: SE pin not found")
        start = victim.start(2) + pin.start(1)
        end = victim.start(2) + pin.end(1)
        text = text[:start] + "1'b0" + text[end:]
        print(f"scan_broken_chain: SE of {victim.group(1)} tied to 0, was {pin.group(1)}")
    else:
        sys.exit(USAGE)

    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
