#!/usr/bin/env python3
"""ECO patch from a resynthesized netlist

Usage: eco_patch.py NETLIST TOP OUT.tcl POINT... -- LEF...

Copies the fan-in cones of the named points out of NETLIST: registers by their RTL name, output
ports by name, and instantiated cells by instance name. A cone runs back to registers, input
ports and instantiated cells; its gates become new cells. OUT.tcl gives the ECO script the cells
to create and, for every input pin, where its net comes from.
"""

import re
import sys


def read_directions(lefs):
    """Pin directions of every cell, from its LEF."""
    directions = {}
    macro = pin = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_module(path, top):
    """Instances and ports of one module of a structural netlist."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("eco_patch: no module %s in %s" % (top, path))
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("eco_patch: %s has assign statements, which this script does not read" % top)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def base_name(name):
    return name.split("$")[0]


def main():
    if "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    netlist, top, out = sys.argv[1:4]
    points = sys.argv[4:split]
    directions = read_directions(sys.argv[split + 1:])
    ports, instances = read_module(netlist, top)

    # the modules that synthesis kept count as cells, with their ports' directions
    for module in re.findall(r"^module\s+(\w+)", open(netlist).read(), re.M):
        if module != top:
            module_ports, _ = read_module(netlist, module)
            directions[module] = {re.sub(r"\[\d+\]$", "", port): direction.upper()
                                  for port, direction in module_ports.items()}

    def output_pins(master):
        if master not in directions:
            return None
        return [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]

    # the driver of every net
    drivers = {}
    for name, (master, pins) in instances.items():
        outputs = output_pins(master)
        if outputs is None:
            sys.exit("eco_patch: no LEF for %s of %s" % (master, name))
        for pin in outputs:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)

    def is_register(name):
        return instances[name][0].startswith(("DFF", "SDF"))

    def is_named(name):
        return not re.fullmatch(r"_\d+_", name)

    registers = {base_name(name): name for name in instances if is_register(name)}
    cells = {}
    connections = []

    # where a net of the netlist comes from, copying its cone as needed
    def source(net):
        if net in ports and ports[net] == "input":
            return "port {%s}" % net
        if net in ("1'b0", "1'b1"):
            sys.exit("eco_patch: constant %s on a pin; only tie cells are read" % net)
        if net not in drivers:
            sys.exit("eco_patch: net %s has no driver" % net)
        driver, pin = drivers[net]
        if is_register(driver):
            return "register {%s} %s" % (base_name(driver), pin)
        if is_named(driver):
            return "cell {%s} %s" % (driver, pin)
        copy(driver)
        return "new {%s} %s" % (driver, pin)

    def copy(name):
        if name in cells:
            return
        master, pins = instances[name]
        cells[name] = master
        for pin, net in pins.items():
            if pin not in output_pins(master) and net:
                connections.append("{{%s} %s %s}" % (name, pin, source(net)))

    # the points and the cones behind their inputs
    sinks = []
    created = []
    for point in points:
        if point in ports:
            if ports[point] != "output":
                sys.exit("eco_patch: point %s is an input" % point)
            sinks.append("{port {%s} %s}" % (point, source(point)))
        elif point in registers or point in instances:
            name = registers.get(point, point)
            master, pins = instances[name]
            created.append("{{%s} {%s} %s}" % (base_name(name) if is_register(name) else name, name, master))
            for pin, net in pins.items():
                if pin in output_pins(master) or not net:
                    continue
                if pin == "CLK" and is_register(name):
                    if net not in ports:
                        sys.exit("eco_patch: register %s has a gated clock" % name)
                    continue
                sinks.append("{point {%s} %s %s}" % (base_name(name) if is_register(name) else name, pin, source(net)))
        else:
            sys.exit("eco_patch: no point %s in %s" % (point, netlist))

    # the register whose clock a new register shares: one in its cone on the same clock
    anchors = []
    for point in points:
        name = registers.get(point)
        if not name:
            continue
        clock = instances[name][1]["CLK"]
        seen = set()
        queue = [instances[name][1]["D"]]
        anchor = None
        while queue and anchor is None:
            net = queue.pop(0)
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            driver, _ = drivers[net]
            master, pins = instances[driver]
            if is_register(driver):
                if pins.get("CLK") == clock and base_name(driver) not in points:
                    anchor = base_name(driver)
                else:
                    queue.append(pins["D"])
                continue
            queue.extend(net for pin, net in pins.items() if pin not in output_pins(master))
        if anchor is None:
            sys.exit("eco_patch: no register on %s in the cone of %s" % (clock, point))
        anchors.append("{{%s} {%s}}" % (point, anchor))

    with open(out, "w") as tcl:
        tcl.write("# ECO patch written by flow/eco_patch.py from %s\n" % netlist)
        tcl.write("# points: each instance or register named, with its name in the netlist and its cell\n")
        tcl.write("set eco_points {\n  %s\n}\n" % "\n  ".join(created))
        tcl.write("# gates of the copied cones: name in the netlist and cell\n")
        tcl.write("set eco_cells {\n  %s\n}\n" % "\n  ".join("{{%s} %s}" % item for item in sorted(cells.items())))
        tcl.write("# input pins of the copied gates and where their nets come from\n")
        tcl.write("set eco_connections {\n  %s\n}\n" % "\n  ".join(connections))
        tcl.write("# inputs of the points and of the output ports, and their sources\n")
        tcl.write("set eco_sinks {\n  %s\n}\n" % "\n  ".join(sinks))
        tcl.write("# the register whose clock net each point register joins\n")
        tcl.write("set eco_anchors {\n  %s\n}\n" % "\n  ".join(anchors))
    print("eco_patch: %d points, %d gates copied, %d sinks" % (len(created), len(cells), len(sinks)))


if __name__ == "__main__":
    main()
