#!/usr/bin/env python3
"""Tables of the causes of release 3.0's open items"""

import argparse
import bisect
import collections
import pathlib
import re
import sys


def fail(text):
    print(f"causes: FAIL, {text}")
    sys.exit(1)


def records(folder, name):
    path = folder / f"{name}.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    found = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 2:
            fail(f"{path}: unparsed line {number}: {line!r}")
        found[fields[0]].append(fields[1:])
    return found


def need(found, kind, name, fields):
    if not found.get(kind):
        fail(f"{name} has no {kind} records")
    for record in found[kind]:
        if len(record) != fields:
            fail(f"{name}: a {kind} record has {len(record)} fields, not {fields}: {record}")
    return found[kind]


def number(text):
    return float(text)


# Liberty: earliest and latest clock-to-output arc of each output at a slew and a load
def view_arcs(path, slew, load):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = re.findall(r'index_(\d)\("([^"]*)"\)', match.group(2))
        templates[match.group(1)] = {int(k): [float(x) for x in v.split(",")] for k, v in indices}
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : output;(.*?)\n    \}', text, re.S):
        early, late = [], []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", match.group(2), re.S):
            body = timing.group(1)
            if "rising_edge" not in body:
                continue
            # the writer puts the early arcs in the groups with an sdf_cond
            target = early if "sdf_cond" in body else late
            for kind in ("cell_rise", "cell_fall"):
                table = re.search(kind + r"\((\w+)\)\s*\{\s*values\((.*?)\);", body, re.S)
                if table is None:
                    fail(f"{path}: {match.group(1)} has no {kind}")
                rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(2))]
                target.append(lookup(templates[table.group(1)], rows, slew, load))
        if early and late:
            arcs[match.group(1)] = (min(early), max(late))
    if not arcs:
        fail(f"{path} has no clock-to-output arcs")
    return arcs


def interpolate(points, values, at):
    index = max(1, min(len(points) - 1, bisect.bisect_left(points, at)))
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


def lookup(template, rows, slew, load):
    column = [interpolate(template[2], row, load) for row in rows]
    return interpolate(template[1], column, slew)


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header, ["-" * width for width in widths], *rows]:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def top_outputs(folder):
    found = records(folder, "top.FF")
    outputs = need(found, "output", "top.FF", 13)
    banks = collections.OrderedDict()
    for bank, port, load, padding, repair, clock, arc, capture, pessimism, library, slack, without_repair, without_all in outputs:
        banks.setdefault(bank, []).append(dict(
            port=port, padding=int(padding), repair=int(repair), clock=number(clock), arc=number(arc),
            capture=number(capture), slack=number(slack), without_repair=number(without_repair),
            without_all=number(without_all)))
    rows = []
    for bank, pins in banks.items():
        repaired = [pin for pin in pins if pin["repair"]]
        worst = min(pins, key=lambda pin: pin["without_all"])
        data = worst["clock"] + worst["arc"]
        rows.append([
            bank, sum(pin["padding"] for pin in pins), sum(pin["repair"] for pin in pins),
            f"{worst['clock']:.1f}", f"{worst['arc']:.1f}", f"{data:.1f}", f"{worst['capture']:.1f}",
            f"{data - worst['capture']:.1f}", f"{min(pin['slack'] for pin in pins):.1f}",
            f"{min(pin['without_repair'] for pin in repaired):.1f}" if repaired else "-",
            f"{worst['without_all']:.1f}"])
    table("Bank outputs at FF: hold to the row taps, clocks and data of each bank's worst pin without buffers (ps)",
          ["bank", "padding", "repair", "clk pin", "arc", "data at pin", "capture clock", "data less capture",
           "least hold", "repaired pins without repair", "least without any"], rows)
    total = sum(row[2] for row in rows)
    print(f"causes: {total} repair buffers and {sum(row[1] for row in rows)} padding buffers on bank outputs")
    groups = collections.Counter()
    for pins in banks.values():
        for pin in pins:
            if pin["repair"]:
                groups[re.sub(r"\[\d+\]$", "", pin["port"])] += pin["repair"]
    print("repair buffers by port: " + ", ".join(f"{name} {count}" for name, count in sorted(groups.items())))


def view_check(folder, views):
    for corner in ("FF", "SS"):
        found = records(folder, f"view.{corner}")
        mean = number(need(found, "mean_arrival", f"view.{corner}", 1)[0][0])
        timed = {port: (number(low), number(high)) for port, low, high in need(found, "arrival", f"view.{corner}", 3)
                 if low != "none"}
        arcs = view_arcs(views / f"rmc_bank_{corner}.lib", 0.0, 13.0)
        common = sorted(set(arcs) & set(timed))
        if len(common) != len(arcs):
            fail(f"{corner} view has {len(arcs)} outputs, the netlist times {len(common)} of them")
        ratios = [arcs[port][0] / timed[port][0] for port in common]
        least_view = min(common, key=lambda port: arcs[port][0])
        least_timed = min(common, key=lambda port: timed[port][0])
        print(f"\n{corner} view against the bank netlist at {corner}, {len(common)} outputs:")
        print(f"  least early arc in the view {arcs[least_view][0]:.1f} ps ({least_view}),"
              f" least early arrival in the netlist {timed[least_timed][0]:.1f} ps ({least_timed})")
        print(f"  view over netlist {min(ratios):.3f} to {max(ratios):.3f};"
              f" mean register clock {mean:.1f} ps, so the least clock-to-output after it is"
              f" {timed[least_timed][0] - mean:.1f} ps (netlist, derated) and {arcs[least_view][0] - mean:.1f} ps (view)")


def sram_reads(folder):
    for release in ("reference", "release"):
        found = records(folder, f"reads.{release}")
        rows = [[way, slack, clock, access, data, capture, pessimism, library]
                for way, slack, clock, access, data, endpoint, capture, pessimism, library
                in need(found, "read", f"reads.{release}", 9)]
        table(f"E4 to E5 at SS, {release} (ps)",
              ["way", "slack", "SRAM clock", "access", "data", "capture clock", "pessimism", "setup"], rows)
        worst = min(rows, key=lambda row: number(row[1]))[0]
        stages = [row[1:] for row in need(found, "read_stage", f"reads.{release}", 10) if row[0] == worst]
        table(f"Worst path, way {worst}, {release}",
              ["pin", "cell", "Vt", "delay", "slew", "cap", "x", "y", "distance"], stages)
        cones = collections.defaultdict(collections.Counter)
        for kind, way, group, threshold, count in need(found, "cone", f"reads.{release}", 5):
            cones[(kind, way)][group] += int(count)
        rows = [[kind, way] + [cones[(kind, way)].get(group, 0) for group in ("FA", "XOR2", "XNOR2", "AO32", "INV")]
                for kind, way in sorted(cones)]
        table(f"Cells of the E5 cones, {release}", ["register", "way", "FA", "XOR2", "XNOR2", "AO32", "INV"], rows)


def sram_enables(folder):
    # the x1 session is the release with its SRAM enables' drivers set back to the x1 drive
    for release in ("reference", "release", "x1"):
        found = records(folder, f"enables.{release}")
        rows = [[way, register, clock, driver, master, fanout, buffers, delay, sram, gate, slack, without]
                for way, register, clock, driver, master, fanout, buffers, delay, sram, gate, pessimism, library,
                slack, without in need(found, "enable", f"enables.{release}", 14)]
        table(f"ce_in hold at FF, {release} (ps)",
              ["way", "register", "its clock", "driver", "cell", "loads", "buffers", "their delay",
               "SRAM clock", "gate clock", "hold", "less buffers"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    options = parser.parse_args()
    print("Causes of the open items of release 3.0")
    top_outputs(options.dir)
    view_check(options.dir, options.views)
    sram_reads(options.dir)
    sram_enables(options.dir)


if __name__ == "__main__":
    main()
