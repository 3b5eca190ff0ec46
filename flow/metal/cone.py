#!/usr/bin/env python3
# Cones of a metal-only change

import argparse
import re
import sys


def fail(message):
    print(f"cone: {message}", flush=True)
    sys.exit(1)


def read_directions(lefs):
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


def split_bits(pin, expression):
    """One (pin, net) pair a bit; a concatenation gives its first net the highest index."""
    expression = expression.strip()
    if not expression.startswith("{"):
        return [(pin, expression)]
    nets = [net.strip() for net in expression[1:-1].split(",")]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


def read_modules(path, strict=True):
    """Ports and instances of every module of a structural netlist."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if strict and re.search(r"^\s*assign\s", body, re.M):
            fail(f"module {name} has assign statements, which are not read")
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.replace(",", " ").split():
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{port}[{bit}]"] = direction
                else:
                    ports[port] = direction
        instances = {}
        pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for master, instance, connections in pattern.findall(body):
            if master in ("input", "output", "wire", "module", "reg"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", connections, re.S):
                for bit, bit_net in split_bits(pin, net):
                    if bit_net:
                        pins[bit] = bit_net
            instances[instance.lstrip("\\")] = (master, pins)
        modules[name] = (ports, instances)
    return modules


def base_name(name):
    return name.split("$")[0]


def is_named(name):
    """Cells of the sources keep their names; those that synthesis makes are numbered."""
    return not re.fullmatch(r"_\d+_", name)


def is_register_master(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of the points of a metal-only change")
    parser.add_argument("netlist", help="synthesized netlist of the patched sources")
    parser.add_argument("top")
    parser.add_argument("out", help="Tcl file for the change stage")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--points", required=True, help="registers by RTL name and output ports")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--revision", help="kept module whose outputs the layout joins to tie cells")
    parser.add_argument("--splices", default="",
                        help="groups of four: register inside a kept module by its layout name, its pin, "
                             "and_not, and or or, and the module's input that gives the new term")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    ports, instances = modules[args.top]
    for module, (module_ports, _) in modules.items():
        if module != args.top:
            directions[module] = {port: direction.upper() for port, direction in module_ports.items()}

    # instance names of the base, and its registers by RTL name
    base = read_modules(args.base, strict=False)
    if args.top not in base:
        fail(f"no module {args.top} in {args.base}")
    base_instances = base[args.top][1]
    base_registers = {base_name(name) for name, (master, _) in base_instances.items()
                      if is_register_master(master) and not name.startswith("spare")}

    def outputs_of(master):
        if master not in directions:
            fail(f"no view of {master}")
        return {pin for pin, direction in directions[master].items() if direction == "OUTPUT"}

    def bus_outputs(master, pin):
        names = outputs_of(master)
        return pin in names or re.sub(r"\[\d+\]$", "", pin) in names

    drivers = {}
    data_loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if bus_outputs(master, pin):
                drivers[net] = (name, pin)
            elif pin == "D" and is_register_master(master):
                data_loads.setdefault(net, []).append(name)

    registers = {base_name(name): name for name, (master, _) in instances.items() if is_register_master(master)}

    # registers inside kept modules, by the hierarchical names that the layout gives them
    def inner_registers(module, prefix):
        found = set()
        for name, (master, _) in modules[module][1].items():
            if is_register_master(master):
                found.add(prefix + base_name(name))
            elif master in modules:
                found |= inner_registers(master, f"{prefix}{name}/")
        return found

    kept_registers = set()
    for name, (master, _) in instances.items():
        if master in modules:
            kept_registers |= inner_registers(master, f"{name}/")

    points = args.points.split()
    register_points = set()
    port_points = []
    for point in points:
        if point in registers:
            register_points.add(point)
        elif ports.get(point) == "output":
            port_points.append(point)
        else:
            fail(f"point {point} is neither a register of {args.netlist} nor an output port")

    # every register that the base lacks must be a point
    new_registers = sorted(set(registers) - base_registers)
    new_inner = sorted(kept_registers - base_registers)
    if new_inner:
        fail(f"new registers inside kept modules, which the stage does not change: {' '.join(new_inner)}")
    unlisted = [name for name in new_registers if name not in register_points]
    if unlisted:
        fail(f"new registers that are not points: {' '.join(unlisted)}")
    gone = sorted(base_registers - set(registers) - kept_registers)
    for name in gone:
        print(f"cone: register {name} of the base is not in the patched netlist and stays in the layout")

    gates = {}
    connections = []

    def source(net):
        """Where the net of a gate input or a point comes from, copying its cone as needed."""
        if ports.get(net) == "input":
            return f"port {{{net}}}"
        if net not in drivers:
            fail(f"net {net} has no driver")
        driver, pin = drivers[net]
        master, _ = instances[driver]
        if master.startswith("TIELO"):
            return "constant 0"
        if master.startswith("TIEHI"):
            return "constant 1"
        if is_register_master(master):
            name = base_name(driver)
            kind = "new_register" if name in new_registers else "register"
            return f"{kind} {{{name}}} {pin}"

        # Look through the buffers and inverter pairs of synthesis' fanout trees: the stage joins
        # the copy of a signal in the base that lies nearest to each spare.
        if master.startswith("BUF"):
            return source(instances[driver][1]["A"])
        if master.startswith("INV"):
            inner = instances[driver][1]["A"]
            if inner in drivers and instances[drivers[inner][0]][0].startswith("INV"):
                return source(instances[drivers[inner][0]][1]["A"])

        # the same net feeds an unchanged register of the base, whose data net then serves
        for load in data_loads.get(net, []):
            name = base_name(load)
            if name not in register_points and name in base_registers:
                return f"data {{{name}}}"

        if master in modules:
            return kept_module_source(driver, pin)
        if is_named(driver) and driver in base_instances:
            return f"cell {{{driver}}} {pin}"
        copy(driver)
        return f"gate {{{driver}}} {pin}"

    def kept_module_source(driver, pin):
        master, _ = instances[driver]
        inner_ports, inner = modules[master]
        for name, (cell, pins) in inner.items():
            for cell_pin, net in pins.items():
                if net == pin and bus_outputs(cell, cell_pin):
                    return f"cell {{{driver}/{name}}} {cell_pin}"
        fail(f"output {pin} of kept module {driver} has no cell driving it")

    def copy(name):
        if name in gates:
            return
        master, pins = instances[name]
        gates[name] = master
        for pin, net in sorted(pins.items()):
            if not bus_outputs(master, pin):
                connections.append(f"{{{{{name}}} {pin} {source(net)}}}")

    sinks = []
    new_flops = []
    for point in sorted(register_points):
        name = registers[point]
        master, pins = instances[name]
        if point in new_registers:
            clock = pins.get("CLK", "")
            if ports.get(clock) != "input":
                fail(f"new register {point} is clocked by {clock}, not by a clock port: a spare flop "
                     "is on an ungated clock net and its clock stays there")
            new_flops.append(f"{{{{{point}}} {master} {clock}}}")
        for pin, net in sorted(pins.items()):
            if pin == "CLK" or bus_outputs(master, pin):
                continue
            sinks.append(f"{{register {{{point}}} {pin} {source(net)}}}")
    for point in port_points:
        sinks.append(f"{{port {{{point}}} - {source(point)}}}")

    # Splices: one spare gate in front of a pin of a register inside a kept module, which takes
    # the pin's existing net and a new term from the top, so that the register's cone stays.
    words = args.splices.split()
    if len(words) % 4:
        fail(f"splices come in groups of four words, not {len(words)}")
    splice_count = 0
    for target, pin, function, port in zip(*[iter(words)] * 4):
        if function not in ("and_not", "and", "or"):
            fail(f"splice {target}/{pin}: function {function} is none of and_not, and, or")
        if "/" not in target:
            fail(f"splice {target}: not a register inside a kept module")
        holder = target.split("/")[0]
        if holder not in instances or instances[holder][0] not in modules:
            fail(f"splice {target}: {holder} is not a kept module of {args.top}")
        if target not in kept_registers:
            fail(f"splice {target}: no such register in the patched netlist")
        if target not in base_registers:
            fail(f"splice {target}: no such register in the base")
        if target in register_points:
            fail(f"splice {target}: also a point")
        module_ports, _ = modules[instances[holder][0]]
        if module_ports.get(port) != "input":
            fail(f"splice {target}: {port} is not an input of {instances[holder][0]}")
        term_net = instances[holder][1].get(port)
        if not term_net:
            fail(f"splice {target}: input {port} of {holder} is not connected")

        # Take the term through one inverter at most, since the spare flop gives QN alone.
        inverted = False
        if term_net in drivers and instances[drivers[term_net][0]][0].startswith("INV"):
            term = source(instances[drivers[term_net][0]][1]["A"])
            inverted = True
        else:
            term = source(term_net)
        splice_count += 1
        name = f"splice{splice_count}"
        # the term's sense that the gate needs: inverted for and_not, true for and and or
        wanted_inverted = function == "and_not"
        if inverted != wanted_inverted:
            gates[f"{name}_inv"] = "INVx1_ASAP7_75t_R"
            connections.append(f"{{{{{name}_inv}} A {term}}}")
            term = f"gate {{{name}_inv}} Y"
        if function == "or":
            gates[name] = "OA21x2_ASAP7_75t_R"
            connections.append(f"{{{{{name}}} A1 before {{{target}}} {pin}}}")
            connections.append(f"{{{{{name}}} A2 {term}}}")
            connections.append(f"{{{{{name}}} B constant 1}}")
        else:
            gates[name] = "AO21x1_ASAP7_75t_R"
            connections.append(f"{{{{{name}}} A1 before {{{target}}} {pin}}}")
            connections.append(f"{{{{{name}}} A2 {term}}}")
            connections.append(f"{{{{{name}}} B constant 0}}")
        sinks.append(f"{{register {{{target}}} {pin} gate {{{name}}} Y}}")
        print(f"cone: splice {name} in front of {target}/{pin}: {function} of {port}"
              f" ({'inverted' if inverted else 'true'} term)")

    # the value of each revision bit, from the tie cell behind it
    revision = []
    if args.revision:
        holders = [name for name, (master, _) in instances.items() if master == args.revision]
        if len(holders) != 1:
            fail(f"{len(holders)} instances of {args.revision} in {args.netlist}")
        inner_ports, inner = modules[args.revision]
        inner_drivers = {}
        for name, (master, pins) in inner.items():
            for pin, net in pins.items():
                if bus_outputs(master, pin):
                    inner_drivers[net] = (master, pins)
        values = {}
        for port in inner_ports:
            net = port
            while net in inner_drivers and inner_drivers[net][0].startswith("BUF"):
                net = inner_drivers[net][1]["A"]
            master = inner_drivers.get(net, ("", {}))[0]
            if not master.startswith(("TIEHI", "TIELO")):
                fail(f"{args.revision} drives {port} from no tie cell")
            bit = int(re.search(r"(\d+)\]$", port).group(1))
            values[bit] = 1 if master.startswith("TIEHI") else 0
        revision = [f"{{{holders[0]}}}"] + [f"{bit} {values[bit]}" for bit in sorted(values)]

    with open(args.out, "w") as tcl:
        tcl.write(f"# cones of {' '.join(points)}, written by flow/metal/cone.py from {args.netlist}\n")
        tcl.write("# new registers: RTL name, cell, clock port\n")
        tcl.write("set metal_flops {\n  %s\n}\n" % "\n  ".join(new_flops))
        tcl.write("# new gates: name in the netlist and cell\n")
        tcl.write("set metal_gates {\n  %s\n}\n" % "\n  ".join(
            f"{{{{{name}}} {master}}}" for name, master in sorted(gates.items())))
        tcl.write("# gate inputs and their sources\n")
        tcl.write("set metal_connections {\n  %s\n}\n" % "\n  ".join(connections))
        tcl.write("# point inputs and their sources\n")
        tcl.write("set metal_sinks {\n  %s\n}\n" % "\n  ".join(sinks))
        tcl.write("# the revision's cells and each bit's value: instance, then bit and value\n")
        tcl.write("set metal_revision {%s}\n" % " ".join(revision))
    print(f"cone: {len(points)} points, {len(new_flops)} new registers, {len(gates)} gates, {len(sinks)} inputs")


if __name__ == "__main__":
    main()
