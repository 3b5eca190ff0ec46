#!/usr/bin/env python3
# Registers by unit and clock in a synthesized netlist

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\($")
PIN = re.compile(r"^\s+\.([A-Za-z0-9_]+)\((.*)\),?$")
ENABLED = re.compile(r"\$_(S?DFFC?E)_")
PLAIN = re.compile(r"\$_(S?DFF)_")


def fail(message):
    print(f"register_report: FAIL: {message}", flush=True)
    sys.exit(1)


def read_modules(path):
    """Return {module: [(cell type, instance name, {pin: net})]}."""
    modules = {}
    current = None
    cell = None
    statement = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("module "):
            current = stripped.split()[1].split("(")[0]
            modules[current] = []
            statement = not stripped.endswith(";")
            continue
        if current is None:
            continue
        if statement:
            statement = not stripped.endswith(";")
            continue
        if stripped == "endmodule":
            current = None
            continue
        if cell is not None:
            if stripped == ");":
                modules[current].append(cell)
                cell = None
                continue
            match = PIN.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed pin line '{stripped}'")
            cell[2][match.group(1)] = match.group(2).strip()
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            name = match.group(2).lstrip("\\").strip()
            cell = (match.group(1), name, {})
    if not modules:
        fail(f"{path}: no module")
    return modules


def standard_cells(report):
    """Count and area of the kit's standard cells in a cell report, macros left out."""
    count = 0
    area = 0.0
    gates = 0
    for line in Path(report).read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+)$", line)
        if match:
            count += int(match.group(1))
            area += float(match.group(2))
            if match.group(3).startswith("ICG"):
                gates += int(match.group(1))
    if count == 0:
        fail(f"{report}: no standard cell")
    return count, area, gates


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "(level)"


def survey(modules, module, prefix, rows, gates):
    """Count the registers of one module instance, and of the instances below it."""
    gated_nets = {pins.get("GCLK") for kind, _, pins in modules[module] if kind.startswith("ICG")}
    for kind, name, pins in modules[module]:
        unit = prefix or unit_of(name)
        if kind.startswith("ICG"):
            gates[unit] += 1
        elif kind.startswith(("DFF", "SDF")):
            if "CLK" not in pins:
                fail(f"register {name} has no clock pin")
            if not (ENABLED.search(name) or PLAIN.search(name)):
                fail(f"register {name} has no register type in its name")
            row = rows[unit]
            row["registers"] += 1
            if pins["CLK"] in gated_nets:
                row["gated"] += 1
            elif ENABLED.search(name):
                row["ungated_enabled"] += 1
            else:
                row["ungated_plain"] += 1
        elif kind in modules:
            survey(modules, kind, prefix or name, rows, gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", help="cell report of the same netlist, for the standard cells' count and area")
    parser.add_argument("--unit", action="append", default=[],
                        help="UNIT=N: fail when UNIT keeps more than N enabled registers on an ungated clock")
    args = parser.parse_args()

    print(f"register_report: reading {args.netlist}", flush=True)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    rows = defaultdict(lambda: defaultdict(int))
    gates = defaultdict(int)
    survey(modules, args.top, "", rows, gates)
    if not rows:
        fail("no register found")

    print(f"{'unit':<18} {'registers':>9} {'gated':>7} {'ungated':>8} {'enabled':>8} {'gates':>6}")
    for unit in sorted(rows):
        row = rows[unit]
        print(f"{unit:<18} {row['registers']:>9} {row['gated']:>7} "
              f"{row['ungated_plain'] + row['ungated_enabled']:>8} {row['ungated_enabled']:>8} {gates[unit]:>6}")

    if args.cells:
        count, area, gates = standard_cells(args.cells)
        print(f"register_report: {count} standard cells ({gates} clock gates), {area:.1f} um2 without macros")

    failed = 0
    for limit in args.unit:
        unit, _, number = limit.partition("=")
        if unit not in rows or not number.isdigit():
            fail(f"no unit {unit} in the netlist, or no number in '{limit}'")
        kept = rows[unit]["ungated_enabled"]
        if kept > int(number):
            print(f"register_report: {unit} keeps {kept} enabled registers on an ungated clock, more than {number}")
            failed += 1
        else:
            print(f"register_report: {unit} keeps {kept} enabled registers on an ungated clock, at most {number}")
    if failed:
        fail(f"{failed} units over their limit")
    print("register_report: PASS")


if __name__ == "__main__":
    main()
