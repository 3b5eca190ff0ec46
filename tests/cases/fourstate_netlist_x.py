#!/usr/bin/env python3
# Netlist copy with the CTRL.ENABLE register loading an unknown

import re
import sys

USAGE = "usage: fourstate_netlist_x.py NETLIST OUT"


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    netlist, out = sys.argv[1:3]
    text = open(netlist).read()

    # find the one register of cfg_enable and give its D pin an unknown
    registers = list(re.finditer(r"^ *\w+ +(\\u_regs\.cfg_enable\S*) *\((.*?)\);", text, re.M | re.S))
    if len(registers) != 1:
        sys.exit(f"fourstate_netlist_x: {len(registers)} registers of u_regs.cfg_enable in {netlist}, not one")
    register = registers[0]
    pin = re.search(r"\.D\(([^)]*)\)", register.group(2))
    if not pin:
        sys.exit(f"fourstate_netlist_x: no D pin on {register.group(1)}")
    start = register.start(2) + pin.start(1)
    end = register.start(2) + pin.end(1)
    text = text[:start] + "1'bx" + text[end:]
    print(f"fourstate_netlist_x: D of {register.group(1)} takes 1'bx, was {pin.group(1)}")

    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
