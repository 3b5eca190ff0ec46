#!/usr/bin/env python3
# Power breakdown of the signed-off levels

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Groups must add up to the sign-off's figure within this, at each level and for the block.
TOLERANCE_MW = 0.001
# Each instance must draw what the sign-off's own table gives it within this.
INSTANCE_TOLERANCE_W = 1e-12

SECTIONS = {
    "run": ["key", "value"],
    "instances": ["instance", "cell", "type", "area_um2", "register", "repeater",
                  "internal_w", "switching_w", "leakage_w", "total_w", "clock_internal_w", "output_density"],
    "clock_cells": ["instance", "role", "clock"],
    "clock_sinks": ["pin", "kind", "clock", "gate"],
    "hold_buffers": ["instance", "cell", "source", "loads"],
    "activity": ["pin", "instance", "cell", "density", "duty"],
}
NUMBERS = {"area_um2", "register", "repeater", "internal_w", "switching_w", "leakage_w", "total_w",
           "clock_internal_w", "output_density", "density", "duty"}
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP"}
LAYOUT_BUFFERS = re.compile(r"^(rebuffer|load_slew|max_length|remap|input|output|port_buffer|split|wire)\d+$")
HOLD_NAME = re.compile(r"^(hold|bank_output_hold|bank_input_hold|reset_hold)\d*$")
# synthesis names a register by its cell type, and these types load only when enabled
ENABLED = re.compile(r"\$_S?DFFC?E_")

GROUPS = [
    ("sram_clock", "SRAM clock pins"),
    ("sram_other", "SRAM other pins and leakage"),
    ("sram_added", "SRAM figure added by the sign-off"),
    ("clock_tree", "Clock buffers and inverters"),
    ("clock_gates", "Clock gates"),
    ("register_clock", "Register clock pins"),
    ("register_other", "Registers apart from clock pins"),
    ("data_buffers", "Combinational: buffers and inverters"),
    ("logic", "Combinational: other gates"),
    ("macro_hold", "Hold buffers on macro pins"),
    ("other_hold", "Hold buffers elsewhere"),
    ("spares", "Spare cells"),
    ("blocks", "Hardened blocks (own run)"),
]


class Failure(Exception):
    pass


def progress(text):
    print(f"[power] {text}", flush=True)


def read_report(path):
    """The sections of a report that the timer wrote, every line checked."""
    if not path.is_file():
        raise Failure(f"no report {path}")
    sections, name, header = {}, None, None
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if found := re.fullmatch(r"\[(\w+)\]", line):
            name = found[1]
            if name in sections:
                raise Failure(f"{path}:{number}: section [{name}] appears twice")
            if name == "end":
                if number != len(lines):
                    raise Failure(f"{path}:{number}: lines after [end]")
                sections[name] = []
                break
            if name not in SECTIONS:
                raise Failure(f"{path}:{number}: unknown section [{name}]")
            sections[name], header = [], None
            continue
        if name is None:
            raise Failure(f"{path}:{number}: line before the first section: {line!r}")
        fields = line.split("\t")
        if header is None:
            if fields != SECTIONS[name]:
                raise Failure(f"{path}:{number}: section [{name}] has columns {fields}, not {SECTIONS[name]}")
            header = fields
            continue
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields where [{name}] has {len(header)}: {line!r}")
        row = dict(zip(header, fields))
        for column in NUMBERS & row.keys():
            try:
                row[column] = float(row[column])
            except ValueError:
                raise Failure(f"{path}:{number}: {column} is not a number: {row[column]!r}") from None
            if not math.isfinite(row[column]):
                raise Failure(f"{path}:{number}: {column} is {row[column]}")
        sections[name].append(row)
    for name in [*SECTIONS, "end"]:
        if name not in sections:
            raise Failure(f"{path}: section [{name}] is missing")
    for name in ("run", "instances"):
        if not sections[name]:
            raise Failure(f"{path}: section [{name}] is empty")
    return sections


def read_signoff(run):
    """The run's power figures and its table of instances."""
    report = run / "report.json"
    table = run / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            raise Failure(f"the sign-off run has no {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{report} has no figure {key}")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{table} does not begin with its column names")
    totals = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            totals[fields[0]] = float(fields[5])
        except (IndexError, ValueError):
            raise Failure(f"{table}:{number}: line not understood: {line!r}") from None
    return figures, totals


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def macro_pin(text):
    """The macro instance and pin of a chain end written as macro:INSTANCE/PIN."""
    if not text.startswith("macro:"):
        return None
    instance, _, pin = text[len("macro:"):].rpartition("/")
    return instance, pin


class Level:
    def __init__(self, name, report, run, macro_mw, blocks):
        self.name = name
        self.report = read_report(report)
        self.figures, self.signoff = read_signoff(run)
        self.macro_mw = macro_mw
        self.blocks = blocks
        self.rows = self.report["instances"]
        self.power_mw = self.figures["power_mw"]
        self.clock_hz = {}
        for row in self.report["run"]:
            if row["key"].startswith("clock_density:"):
                try:
                    self.clock_hz[row["key"].partition(":")[2]] = float(row["value"]) / 2
                except ValueError:
                    raise Failure(f"{report}: [run] {row['key']} is not a number: {row['value']!r}") from None
        if not self.clock_hz or min(self.clock_hz.values()) <= 0:
            raise Failure(f"{report}: [run] gives no clock's toggle rate")

    def check_instances(self):
        """Every instance against the sign-off's own table."""
        mine = {row["instance"]: row["total_w"] for row in self.rows}
        missing = sorted(set(self.signoff) - set(mine))
        extra = sorted(set(mine) - set(self.signoff))
        if missing or extra:
            raise Failure(f"{self.name}: instances differ from the sign-off's table "
                          f"({len(missing)} missing, e.g. {missing[:3]}; {len(extra)} extra, e.g. {extra[:3]})")
        worst = max(mine, key=lambda name: abs(mine[name] - self.signoff[name]))
        difference = abs(mine[worst] - self.signoff[worst])
        if difference > INSTANCE_TOLERANCE_W:
            raise Failure(f"{self.name}: {worst} draws {mine[worst]:.6g} W here and {self.signoff[worst]:.6g} W "
                          f"in the sign-off's table")
        progress(f"{self.name}: {len(mine)} instances match the sign-off's table (largest difference {difference:.2g} W)")

    def classify(self):
        """Each instance's power by group and by unit, in mW."""
        clock_cells = {row["instance"]: row["role"] for row in self.report["clock_cells"]}
        holds = {row["instance"]: row for row in self.report["hold_buffers"]}
        macros = {row["instance"] for row in self.rows if row["type"] == "BLOCK"}
        self.hold_sides = {}
        for name, row in holds.items():
            source = macro_pin(row["source"])
            loads = [end for load in row["loads"].split() if (end := macro_pin(load))]
            if source and source[0] in macros:
                self.hold_sides[name] = ("output", *source)
            elif loads:
                self.hold_sides[name] = ("input", *loads[0])

        groups = defaultdict(lambda: defaultdict(float))
        units = defaultdict(lambda: defaultdict(float))
        self.cells = {}
        self.clock_above = 0
        for row in self.rows:
            name, cell = row["instance"], row["cell"]
            internal, switching, leakage = (1e3 * row[key] for key in ("internal_w", "switching_w", "leakage_w"))
            clock = 1e3 * row["clock_internal_w"]
            if row["type"] in PHYSICAL:
                if row["total_w"]:
                    raise Failure(f"{self.name}: physical cell {name} draws {row['total_w']} W")
                continue
            parts = {}
            if row["type"] == "BLOCK" and cell in self.macro_mw:
                group, parts = "sram", {"sram_clock": (clock, 0, 0, 0), "sram_other": (internal - clock, switching, leakage, 0),
                                        "sram_added": (0, 0, 0, self.macro_mw[cell])}
            elif row["type"] == "BLOCK":
                if cell not in self.blocks:
                    raise Failure(f"{self.name}: macro {name} ({cell}) has neither a figure of its own nor a level")
                group, parts = "blocks", {"blocks": (0, 0, 0, self.blocks[cell].power_mw)}
            elif re.match(r"spare\d+_", name):
                group = "spares"
            elif clock_cells.get(name) == "tree":
                group = "clock_tree"
            elif clock_cells.get(name) == "gate":
                group = "clock_gates"
            elif name in self.hold_sides:
                group = "macro_hold"
            elif name in holds:
                group = "other_hold"
            elif row["register"]:
                group, parts = "register", {"register_clock": (clock, 0, 0, 0),
                                            "register_other": (internal - clock, switching, leakage, 0)}
                if clock > internal:
                    self.clock_above += 1
            elif row["repeater"]:
                group = "data_buffers"
            else:
                group = "logic"
            if not parts:
                parts = {group: (internal, switching, leakage, 0)}
            self.cells[name] = group

            unit = self.unit(name, group)
            for key, (internal_part, switching_part, leakage_part, added) in parts.items():
                for target in (groups[key], units[unit]):
                    target["internal"] += internal_part
                    target["switching"] += switching_part
                    target["leakage"] += leakage_part
                    target["added"] += added
                    target["total"] += internal_part + switching_part + leakage_part + added
                if key in ("register_clock", "sram_clock"):
                    units[unit]["clock_pins"] += internal_part
            for target in (groups[next(iter(parts))], units[unit]):
                target["cells"] += 1
                target["area"] += row["area_um2"]
            if group == "register":
                units[unit]["registers"] += 1
        self.groups, self.units = groups, units

    def unit(self, name, group):
        first = unit_of(name)
        if first != name and re.match(r"[ug]_", first):
            return first
        if group == "blocks":
            return name
        return {"clock_tree": "(clock tree)", "clock_gates": "(clock tree)", "macro_hold": "(hold buffers on macro pins)",
                "other_hold": "(hold buffers elsewhere)", "spares": "(spare cells)"}.get(
            group, "(repair and port buffers)" if LAYOUT_BUFFERS.match(name)
            else "(registers outside units)" if group == "register" else "(flattened gates)")

    def check_total(self):
        total = sum(group["total"] for group in self.groups.values())
        if abs(total - self.power_mw) > TOLERANCE_MW:
            raise Failure(f"{self.name}: the groups add up to {total:.4f} mW, the sign-off reads {self.power_mw:.4f} mW "
                          f"(tolerance {TOLERANCE_MW} mW)")
        macros = sum(self.groups[key]["total"] for key in ("sram_clock", "sram_other", "sram_added", "blocks")
                     if key in self.groups)
        if abs(macros - self.figures["macro_power_mw"]) > TOLERANCE_MW:
            raise Failure(f"{self.name}: macros add up to {macros:.4f} mW, the sign-off's macro figure is "
                          f"{self.figures['macro_power_mw']:.4f} mW")
        progress(f"{self.name}: groups add up to {total:.4f} mW against the sign-off's {self.power_mw:.4f} mW")
        if self.clock_above:
            # The kit's tables hold some negative internal energies, so what a register's other pins
            # draw can come out a little below zero.
            progress(f"{self.name}: {self.clock_above} registers draw less in all than at their clock pin")


def table(title, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = [title, "", "  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                                  for column, (text, width) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                               for column, (text, width) in enumerate(zip(row, widths))))
    text = "\n".join(lines) + "\n"
    print(text)
    out.write(text + "\n")


def mw(value):
    return f"{value:.3f}"


def group_rows(groups, total):
    rows = []
    for key, label in GROUPS:
        if key not in groups:
            continue
        group = groups[key]
        counted = group["cells"] > 0
        rows.append([label, f"{group['cells']:.0f}" if counted else "", f"{group['area']:.1f}" if counted else "",
                     mw(group["internal"]), mw(group["switching"]),
                     mw(group["leakage"]), mw(group["added"]), mw(group["total"]), f"{100 * group['total'] / total:.1f}%"])
    sums = {column: sum(group[column] for group in groups.values()) for column in
            ("cells", "area", "internal", "switching", "leakage", "added", "total")}
    rows.append(["Total", f"{sums['cells']:.0f}", f"{sums['area']:.1f}", mw(sums["internal"]), mw(sums["switching"]),
                 mw(sums["leakage"]), mw(sums["added"]), mw(sums["total"]), "100.0%"])
    clock = sum(groups[key]["total"] for key in ("clock_tree", "clock_gates", "register_clock") if key in groups)
    rows.append(["Clock network (tree, gates, register clock pins)", "", "", "", "", "", "", mw(clock),
                 f"{100 * clock / total:.1f}%"])
    return rows


GROUP_HEADER = ["group", "cells", "area um2", "internal", "switching", "leakage", "added", "total mW", "share"]
UNIT_HEADER = ["unit", "cells", "area um2", "registers", "clock pins", "internal", "switching", "leakage", "added",
               "total mW", "share"]


def unit_rows(units, total):
    rows = []
    for name in sorted(units, key=lambda name: -units[name]["total"]):
        unit = units[name]
        rows.append([name, f"{unit['cells']:.0f}", f"{unit['area']:.1f}", f"{unit['registers']:.0f}",
                     mw(unit["clock_pins"]), mw(unit["internal"]), mw(unit["switching"]), mw(unit["leakage"]),
                     mw(unit["added"]), mw(unit["total"]), f"{100 * unit['total'] / total:.1f}%"])
    return rows


def report_level(level, out, folder):
    table(f"{level.name}: power by group on the workload at TT (mW)", GROUP_HEADER,
          group_rows(level.groups, level.power_mw), out)
    table(f"{level.name}: power by unit (mW)", UNIT_HEADER, unit_rows(level.units, level.power_mw), out)

    # registers on the ungated clocks, where clock gating could still go
    sinks = {row["pin"].rpartition("/")[0]: row for row in level.report["clock_sinks"] if row["kind"] == "register"}
    registers = defaultdict(lambda: defaultdict(float))
    for row in level.rows:
        if level.cells.get(row["instance"]) != "register":
            continue
        sink = sinks.get(row["instance"])
        if sink is None:
            raise Failure(f"{level.name}: register {row['instance']} is not on a clock that the walk found")
        unit = level.unit(row["instance"], "register")
        clock_pin = 1e3 * row["clock_internal_w"]
        entry = registers[unit]
        entry["count"] += 1
        if sink["gate"] != "-":
            entry["gated"] += 1
            entry["gated_mw"] += clock_pin
            continue
        entry["ungated_mw"] += clock_pin
        if ENABLED.search(row["instance"]):
            entry["enabled"] += 1
            entry["enabled_mw"] += clock_pin
            entry["toggles"] += row["output_density"] / level.clock_hz[sink["clock"]]
    rows = []
    for unit in sorted(registers, key=lambda unit: -registers[unit]["ungated_mw"]):
        entry = registers[unit]
        enabled = entry["enabled"]
        rows.append([unit, f"{entry['count']:.0f}", f"{entry['gated']:.0f}", mw(entry["gated_mw"]),
                     f"{entry['count'] - entry['gated']:.0f}", mw(entry["ungated_mw"]), f"{enabled:.0f}",
                     mw(entry["enabled_mw"]), f"{entry['toggles'] / enabled:.4f}" if enabled else ""])
    table(f"{level.name}: register clock pins behind a clock gate and on the ungated clock (mW); 'with enable' counts "
          f"ungated registers that synthesis mapped from an enabled type, 'changes' is their mean output changes per cycle",
          ["unit", "registers", "gated", "clock pins", "ungated", "clock pins", "with enable", "clock pins", "changes"],
          rows, out)

    # SRAMs against the specification's figure
    srams = [row for row in level.rows if row["type"] == "BLOCK" and row["cell"] in level.macro_mw]
    if srams:
        rows = []
        for row in srams:
            clock, total = 1e3 * row["clock_internal_w"], 1e3 * row["total_w"]
            rows.append([row["instance"], mw(clock), mw(1e3 * row["internal_w"] - clock), mw(1e3 * row["switching_w"]),
                         mw(1e3 * row["leakage_w"]), mw(total), mw(level.macro_mw[row["cell"]]),
                         f"{100 * total / level.macro_mw[row['cell']]:.0f}%", mw(total + level.macro_mw[row["cell"]])])
        table(f"{level.name}: each SRAM's own power against the specification's figure (mW)",
              ["SRAM", "clock pin", "other internal", "switching", "leakage", "model total", "specification",
               "model/spec", "sign-off counts"], rows, out)

    # activity of the macros' single-bit inputs and of the clock gates' pins
    activity = defaultdict(dict)
    for row in level.report["activity"]:
        activity[row["instance"]][row["pin"].rpartition("/")[2]] = (row["density"], row["duty"])
    clock_hz = None
    for pins in activity.values():
        for pin in ("clk", "CLK"):
            if pin in pins and pins[pin][0] > 0:
                clock_hz = max(clock_hz or 0.0, pins[pin][0] / 2)
    blocks = {row["instance"] for row in level.rows if row["type"] == "BLOCK"}
    macros = sorted(name for name in activity if name in blocks)
    if macros:
        names = sorted({pin for name in macros for pin in activity[name]} - {"clk"})
        rows = [[name] + [f"{activity[name][pin][1]:.4f} / {activity[name][pin][0] / clock_hz:.3f}"
                          if pin in activity[name] else "" for pin in names] for name in macros]
        table(f"{level.name}: macro inputs, duty (fraction of time at 1) / toggles per clk cycle",
              ["macro", *names], rows, out)
    gates = sorted(name for name in activity if level.cells.get(name) == "clock_gates")
    if gates:
        patterns = defaultdict(list)
        with open(folder / f"{level.name}.gates.tsv", "w") as detail:
            detail.write("gate\tenable_duty\tenable_toggles_per_cycle\tgated_clock_fraction\n")
            for name in gates:
                pins = activity[name]
                if "ENA" not in pins or "GCLK" not in pins or "CLK" not in pins or pins["CLK"][0] == 0:
                    raise Failure(f"{level.name}: clock gate {name} lacks the activity of CLK, ENA or GCLK")
                passed = pins["GCLK"][0] / pins["CLK"][0]
                enable = pins["ENA"][1]
                detail.write(f"{name}\t{enable:.5f}\t{pins['ENA'][0] / clock_hz:.5f}\t{passed:.5f}\n")
                patterns[re.sub(r"\[\d+\]", "[*]", name)].append((enable, passed))
        rows = []
        for pattern, values in sorted(patterns.items()):
            enables = [value[0] for value in values]
            passed = [value[1] for value in values]
            rows.append([pattern, len(values), f"{min(enables):.4f}", f"{sum(enables) / len(enables):.4f}",
                         f"{max(enables):.4f}", f"{sum(passed) / len(passed):.4f}"])
        table(f"{level.name}: clock gate enables (duty of ENA; cycles passed is GCLK's toggles over CLK's)",
              ["gate", "count", "min", "mean", "max", "cycles passed"], rows, out)

    # hold buffers on macro pins, by macro, side and pin group
    if level.hold_sides:
        by_macro = defaultdict(lambda: defaultdict(float))
        by_pins = defaultdict(lambda: defaultdict(float))
        rows_by_name = {row["instance"]: row for row in level.rows}
        for name, (side, macro, pin) in level.hold_sides.items():
            row = rows_by_name[name]
            for target in (by_macro[(macro, side)], by_pins[(side, re.sub(r"\[\d+\]$", "", pin))]):
                target["count"] += 1
                target["area"] += row["area_um2"]
                target["power"] += 1e3 * row["total_w"]
        rows = [[macro, side, f"{values['count']:.0f}", f"{values['area']:.2f}", f"{values['power']:.4f}"]
                for (macro, side), values in sorted(by_macro.items())]
        rows.append(["Total", "", f"{sum(v['count'] for v in by_macro.values()):.0f}",
                     f"{sum(v['area'] for v in by_macro.values()):.2f}",
                     f"{sum(v['power'] for v in by_macro.values()):.4f}"])
        table(f"{level.name}: hold buffers on macro pins, by macro and side (side is the macro pin's direction)",
              ["macro", "side", "buffers", "area um2", "power mW"], rows, out)
        rows = [[pins, side, f"{values['count']:.0f}", f"{values['area']:.2f}", f"{values['power']:.4f}"]
                for (side, pins), values in sorted(by_pins.items(), key=lambda item: -item[1]["count"])]
        table(f"{level.name}: hold buffers on macro pins, by pin group", ["pins", "side", "buffers", "area um2", "power mW"],
              rows, out)

    # the other hold buffers, by what starts and ends their chains
    others = defaultdict(lambda: defaultdict(float))
    rows_by_name = {row["instance"]: row for row in level.rows}
    for row in level.report["hold_buffers"]:
        if row["instance"] in level.hold_sides:
            continue
        source = row["source"].split(":")[0]
        loads = " ".join(sorted({load.split(":")[0] for load in row["loads"].split()})) or "open"
        key = (HOLD_NAME.match(row["instance"])[1], f"{source} to {loads}")
        others[key]["count"] += 1
        others[key]["area"] += rows_by_name[row["instance"]]["area_um2"]
        others[key]["power"] += 1e3 * rows_by_name[row["instance"]]["total_w"]
    if others:
        rows = [[name, path, f"{values['count']:.0f}", f"{values['area']:.2f}", f"{values['power']:.4f}"]
                for (name, path), values in sorted(others.items(), key=lambda item: -item[1]["count"])]
        table(f"{level.name}: other hold buffers, by name and by what their chains join",
              ["name", "from and to", "buffers", "area um2", "power mW"], rows, out)

    sinks = defaultdict(int)
    for row in level.report["clock_sinks"]:
        sinks[(row["clock"], row["kind"])] += 1
    table(f"{level.name}: clock sinks", ["clock", "kind", "pins"],
          [[clock, kind, count] for (clock, kind), count in sorted(sinks.items())], out)


def main():
    parser = argparse.ArgumentParser(description="Break down the power of the signed-off bank and top.")
    parser.add_argument("--bank-report", type=Path, required=True)
    parser.add_argument("--bank-run", type=Path, required=True)
    parser.add_argument("--top-report", type=Path, required=True)
    parser.add_argument("--top-run", type=Path, required=True)
    parser.add_argument("--bank-limits", type=Path, required=True, help="the bank's limits, with its macros' figures")
    parser.add_argument("--bank-cell", default="rmc_bank")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        if not args.bank_limits.is_file():
            raise Failure(f"no limits file {args.bank_limits}")
        macro_mw = tomllib.loads(args.bank_limits.read_text()).get("power", {}).get("macro_mw", {})
        if not macro_mw:
            raise Failure(f"{args.bank_limits} gives no [power] macro_mw")
        args.out.mkdir(parents=True, exist_ok=True)

        progress(f"reading {args.bank_report} and {args.bank_run}")
        bank = Level("rmc_bank", args.bank_report, args.bank_run, macro_mw, {})
        progress(f"reading {args.top_report} and {args.top_run}")
        top = Level("rmc_top", args.top_report, args.top_run, {}, {args.bank_cell: bank})
        for level in (bank, top):
            level.check_instances()
            level.classify()
            level.check_total()

        with open(args.out / "breakdown.txt", "w") as out:
            for level in (bank, top):
                report_level(level, out, args.out)

            # the block: the top's cells and each bank at its own run's figure
            count = top.groups["blocks"]["cells"]
            block_groups = defaultdict(lambda: defaultdict(float))
            for key, group in top.groups.items():
                if key != "blocks":
                    for column, value in group.items():
                        block_groups[key][column] += value
            for key, group in bank.groups.items():
                for column, value in group.items():
                    block_groups[key][column] += count * value
            block_total = sum(group["total"] for group in block_groups.values())
            if abs(block_total - top.power_mw) > TOLERANCE_MW:
                raise Failure(f"block: the groups add up to {block_total:.4f} mW, the top's sign-off reads "
                              f"{top.power_mw:.4f} mW (tolerance {TOLERANCE_MW} mW)")
            progress(f"block: {count:.0f} banks and the top add up to {block_total:.4f} mW against the sign-off's "
                     f"{top.power_mw:.4f} mW")
            table(f"block ({count:.0f} banks at the bank's own figure, and the top): power by group (mW)", GROUP_HEADER,
                  group_rows(block_groups, top.power_mw), out)
            block_units = defaultdict(lambda: defaultdict(float))
            for name, unit in top.units.items():
                if not name.startswith("u_bank"):
                    block_units[f"top {name}"] = unit
            for name, unit in bank.units.items():
                for column, value in unit.items():
                    block_units[f"banks {name}"][column] += count * value
            table("block: power by unit, the banks' units over all banks (mW)", UNIT_HEADER,
                  unit_rows(block_units, top.power_mw), out)
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}", flush=True)
        return 1
    progress(f"PASS: tables in {args.out / 'breakdown.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
