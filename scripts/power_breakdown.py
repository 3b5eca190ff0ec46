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
    "clock_cells": ["instance", "role", "clock", "gate"],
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


def plain(table):
    """nested defaultdicts as plain dicts"""
    return {key: dict(value) for key, value in table.items()}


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

    def activity(self):
        """{instance: {pin: (density, duty)}} of the clock gates' pins and the macros' single-bit inputs"""
        activity = defaultdict(dict)
        for row in self.report["activity"]:
            activity[row["instance"]][row["pin"].rpartition("/")[2]] = (row["density"], row["duty"])
        return activity

    def gate_figures(self):
        """every clock gate: its enable's duty, the cycles it passes, its power and what it clocks"""
        activity = self.activity()
        power = {row["instance"]: 1e3 * row["total_w"] for row in self.rows}
        roles = {row["instance"]: row for row in self.report["clock_cells"]}
        behind = defaultdict(lambda: {"sinks": 0, "tree_cells": 0, "tree_mw": 0.0})
        for row in self.report["clock_sinks"]:
            if row["gate"] != "-":
                behind[row["gate"]]["sinks"] += 1
        for name, row in roles.items():
            if row["role"] == "tree" and row["gate"] != "-":
                behind[row["gate"]]["tree_cells"] += 1
                behind[row["gate"]]["tree_mw"] += power[name]
        gates = {}
        for name in sorted(name for name, group in self.cells.items() if group == "clock_gates"):
            pins = activity.get(name, {})
            if "ENA" not in pins or "GCLK" not in pins or "CLK" not in pins or pins["CLK"][0] == 0:
                raise Failure(f"{self.name}: clock gate {name} lacks the activity of CLK, ENA or GCLK")
            clock = roles[name]["clock"]
            gates[name] = {
                "pattern": re.sub(r"\[\d+\]", "[*]", name),
                "unit": self.unit(name, "clock_gates"),
                "clock": clock,
                "enable_duty": pins["ENA"][1],
                "enable_toggles": pins["ENA"][0] / self.clock_hz[clock],
                "passed": pins["GCLK"][0] / pins["CLK"][0],
                "power_mw": power[name],
                **behind[name],
            }
        return gates

    def sram_figures(self):
        """each SRAM: its clock gate, its clock pin's power and the duty of its enables"""
        activity = self.activity()
        sinks = {row["pin"]: row for row in self.report["clock_sinks"]}
        gates = self.gate_figures()
        srams = {}
        for row in self.rows:
            if row["type"] != "BLOCK" or row["cell"] not in self.macro_mw:
                continue
            name = row["instance"]
            sink = sinks.get(f"{name}/clk")
            if sink is None or sink["kind"] != "macro":
                raise Failure(f"{self.name}: the clock walk reaches no clock pin of SRAM {name}")
            pins = activity.get(name, {})
            for pin in ("clk", "ce_in", "we_in"):
                if pin not in pins:
                    raise Failure(f"{self.name}: SRAM {name} has no activity on {pin}")
            gate = gates.get(sink["gate"])
            if sink["gate"] != "-" and gate is None:
                raise Failure(f"{self.name}: SRAM {name} is clocked behind {sink['gate']}, which is no clock gate here")
            clock_mw = 1e3 * row["clock_internal_w"]
            passed = pins["clk"][0] / 2 / self.clock_hz[sink["clock"]]
            srams[name] = {
                "clock_mw": clock_mw,
                "other_mw": 1e3 * (row["total_w"] - row["clock_internal_w"]),
                "leakage_mw": 1e3 * row["leakage_w"],
                "total_mw": 1e3 * row["total_w"],
                "added_mw": self.macro_mw[row["cell"]],
                "clock_passed": passed,
                "clock_every_edge_mw": clock_mw / passed if passed > 0 else None,
                "ce_duty": pins["ce_in"][1],
                "ce_toggles": pins["ce_in"][0] / self.clock_hz[sink["clock"]],
                "we_duty": pins["we_in"][1],
                "gate": sink["gate"],
                "gate_mw": gate["power_mw"] if gate else 0.0,
                "gate_tree_mw": gate["tree_mw"] if gate else 0.0,
                "gate_enable_duty": gate["enable_duty"] if gate else None,
                "gate_passed": gate["passed"] if gate else None,
            }
        return srams

    def register_figures(self):
        """registers by unit: behind a clock gate or on the ungated clock, and those with an enable"""
        sinks = {row["pin"].rpartition("/")[0]: row for row in self.report["clock_sinks"] if row["kind"] == "register"}
        registers = defaultdict(lambda: defaultdict(float))
        for row in self.rows:
            if self.cells.get(row["instance"]) != "register":
                continue
            sink = sinks.get(row["instance"])
            if sink is None:
                raise Failure(f"{self.name}: register {row['instance']} is not on a clock that the walk found")
            entry = registers[self.unit(row["instance"], "register")]
            clock_pin = 1e3 * row["clock_internal_w"]
            entry["count"] += 1
            if sink["gate"] != "-":
                entry["gated"] += 1
                entry["gated_mw"] += clock_pin
                continue
            entry["ungated_mw"] += clock_pin
            if ENABLED.search(row["instance"]):
                entry["enabled"] += 1
                entry["enabled_mw"] += clock_pin
                entry["toggles"] += row["output_density"] / self.clock_hz[sink["clock"]]
        return {unit: dict(entry) for unit, entry in registers.items()}

    def padding_figures(self):
        """hold buffers on macro pins by macro and side, and by pin group"""
        rows_by_name = {row["instance"]: row for row in self.rows}
        padding = {"all": {"count": 0, "area_um2": 0.0, "power_mw": 0.0}}
        for name, (side, macro, pin) in self.hold_sides.items():
            row = rows_by_name[name]
            pins = re.sub(r"\[\d+\]$", "", pin)
            for key in ("all", f"{macro} {side}", f"{side} {pins}"):
                entry = padding.setdefault(key, {"count": 0, "area_um2": 0.0, "power_mw": 0.0})
                entry["count"] += 1
                entry["area_um2"] += row["area_um2"]
                entry["power_mw"] += 1e3 * row["total_w"]
        return padding

    def summary(self):
        return {"power_mw": self.power_mw, "groups": plain(self.groups), "units": plain(self.units),
                "srams": self.sram_figures(), "gates": self.gate_figures(), "registers": self.register_figures(),
                "padding": self.padding_figures()}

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
    return f"{0.0 if abs(value) < 0.0005 else value:.3f}"


def ratio(part, whole):
    return f"{0.0 if abs(part / whole) < 0.005 else part / whole:.2f}" if whole else "-"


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
    registers = level.register_figures()
    rows = []
    for unit in sorted(registers, key=lambda unit: -registers[unit].get("ungated_mw", 0.0)):
        entry = defaultdict(float, registers[unit])
        enabled = entry["enabled"]
        rows.append([unit, f"{entry['count']:.0f}", f"{entry['gated']:.0f}", mw(entry["gated_mw"]),
                     f"{entry['count'] - entry['gated']:.0f}", mw(entry["ungated_mw"]), f"{enabled:.0f}",
                     mw(entry["enabled_mw"]), f"{entry['toggles'] / enabled:.4f}" if enabled else ""])
    table(f"{level.name}: register clock pins behind a clock gate and on the ungated clock (mW); 'with enable' counts "
          f"ungated registers that synthesis mapped from an enabled type, 'changes' is their mean output changes per cycle",
          ["unit", "registers", "gated", "clock pins", "ungated", "clock pins", "with enable", "clock pins", "changes"],
          rows, out)

    # SRAMs against the specification's figure, each with the gate on its clock
    srams = level.sram_figures()
    if srams:
        rows = []
        for name, sram in sorted(srams.items()):
            rows.append([name, sram["gate"], mw(sram["clock_mw"]), f"{sram['clock_passed']:.4f}",
                         mw(sram["clock_every_edge_mw"]) if sram["clock_every_edge_mw"] is not None else "-",
                         f"{sram['ce_duty']:.4f}",
                         f"{sram['gate_enable_duty']:.4f}" if sram["gate_enable_duty"] is not None else "-",
                         mw(sram["gate_mw"]), mw(sram["gate_tree_mw"])])
        table(f"{level.name}: each SRAM's clock (mW); 'passed' is the clock pin's edges over the clock's, 'every edge' "
              f"what the pin would draw on every edge, and the gate's tree is the buffers between the gate and the pin",
              ["SRAM", "clock gate", "clock pin", "passed", "every edge", "ce duty", "enable duty", "gate", "gate's tree"],
              rows, out)
        rows = []
        for name, sram in sorted(srams.items()):
            rows.append([name, mw(sram["clock_mw"]), mw(sram["other_mw"] - sram["leakage_mw"]), mw(sram["leakage_mw"]),
                         mw(sram["total_mw"]), mw(sram["added_mw"]), f"{100 * sram['total_mw'] / sram['added_mw']:.0f}%",
                         mw(sram["total_mw"] + sram["added_mw"])])
        table(f"{level.name}: each SRAM's own power against the specification's figure (mW)",
              ["SRAM", "clock pin", "other pins", "leakage", "model total", "specification", "model/spec",
               "sign-off counts"], rows, out)

    # activity of the macros' single-bit inputs
    activity = level.activity()
    blocks = {row["instance"] for row in level.rows if row["type"] == "BLOCK"}
    macros = sorted(name for name in activity if name in blocks)
    if macros:
        clock_hz = max(level.clock_hz.values())
        names = sorted({pin for name in macros for pin in activity[name]})
        rows = [[name] + [f"{activity[name][pin][1]:.4f} / {activity[name][pin][0] / clock_hz:.3f}"
                          if pin in activity[name] else "" for pin in names] for name in macros]
        table(f"{level.name}: macro inputs, duty (fraction of time at 1) / toggles per cycle of the fastest clock",
              ["macro", *names], rows, out)

    # clock gates by kind, and each gate in a file of its own
    gates = level.gate_figures()
    if gates:
        with open(folder / f"{level.name}.gates.tsv", "w") as detail:
            detail.write("gate\tclock\tenable_duty\tenable_toggles_per_cycle\tgated_clock_fraction\tpower_mw\tsinks\t"
                         "tree_cells\ttree_mw\n")
            for name, gate in gates.items():
                detail.write(f"{name}\t{gate['clock']}\t{gate['enable_duty']:.5f}\t{gate['enable_toggles']:.5f}\t"
                             f"{gate['passed']:.5f}\t{gate['power_mw']:.6f}\t{gate['sinks']}\t{gate['tree_cells']}\t"
                             f"{gate['tree_mw']:.6f}\n")
        patterns = defaultdict(list)
        for gate in gates.values():
            patterns[gate["pattern"]].append(gate)
        rows = []
        for pattern, members in sorted(patterns.items()):
            enables = [gate["enable_duty"] for gate in members]
            rows.append([pattern, len(members), f"{min(enables):.4f}", f"{sum(enables) / len(enables):.4f}",
                         f"{max(enables):.4f}", f"{sum(gate['passed'] for gate in members) / len(members):.4f}",
                         sum(gate["sinks"] for gate in members), mw(sum(gate["power_mw"] for gate in members)),
                         mw(sum(gate["tree_mw"] for gate in members))])
        table(f"{level.name}: clock gates (duty of ENA; cycles passed is GCLK's toggles over CLK's; sinks are the clock "
              f"pins behind the gates; power of the gates and of the tree behind them in mW)",
              ["gate", "count", "min", "mean", "max", "cycles passed", "sinks", "gates mW", "tree mW"], rows, out)

    # hold buffers on macro pins, by macro, side and pin group
    padding = level.padding_figures()
    if len(padding) > 1:
        rows = [[key.split()[0], key.split()[1], f"{entry['count']:.0f}", f"{entry['area_um2']:.2f}",
                 f"{entry['power_mw']:.4f}"] for key, entry in sorted(padding.items())
                if key != "all" and key.split()[0] not in ("input", "output")]
        rows.append(["Total", "", f"{padding['all']['count']:.0f}", f"{padding['all']['area_um2']:.2f}",
                     f"{padding['all']['power_mw']:.4f}"])
        table(f"{level.name}: hold buffers on macro pins, by macro and side (side is the macro pin's direction)",
              ["macro", "side", "buffers", "area um2", "power mW"], rows, out)
        rows = [[key.split()[1], key.split()[0], f"{entry['count']:.0f}", f"{entry['area_um2']:.2f}",
                 f"{entry['power_mw']:.4f}"] for key, entry in sorted(padding.items(), key=lambda item: -item[1]["count"])
                if key.split()[0] in ("input", "output")]
        table(f"{level.name}: hold buffers on macro pins, by pin group", ["pins", "side", "buffers", "area um2", "power mW"],
              rows, out)
    else:
        text = f"{level.name}: no hold buffer on a macro pin\n"
        print(text)
        out.write(text + "\n")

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
        sinks[(row["clock"], row["kind"], "gated" if row["gate"] != "-" else "ungated")] += 1
    table(f"{level.name}: clock sinks", ["clock", "kind", "behind a gate", "pins"],
          [[clock, kind, gated, count] for (clock, kind, gated), count in sorted(sinks.items())], out)


# The savings that the power breakdown of release 2.2 modelled for step 2 of release 3.0, as its run
# record gives them to 0.1 mW: the SRAM clock pins gated at their ce duty and the miss buffer's
# enabled registers, each a bank, and the top's enabled registers and its padding on the bank pins.
PLANNED_MW = {"sram": 10.1, "miss_buffer": 1.8, "top_registers": 1.2, "padding": 0.4}
PLANNED_TOLERANCE_MW = 0.1
TOP_GATED_UNITS = ("u_table_port", "u_update_port", "u_regs")
# a step 2 goal is the reference's figure less this share of the modelled saving
GOAL_SHARE = 0.85


def need(figures, label, *keys):
    """a figure of a breakdown, which must be there"""
    value = figures
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Failure(f"the {label} breakdown has no figure {' / '.join(keys)}")
        value = value[key]
    return value


def read_figures(path):
    if not path.is_file():
        raise Failure(f"no breakdown {path}")
    try:
        figures = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}") from None
    need(figures, str(path), "release")
    for level in ("rmc_bank", "rmc_top"):
        for key in ("power_mw", "groups", "units", "srams", "gates", "registers", "padding"):
            need(figures, figures["release"], "levels", level, key)
    for key in ("groups", "units", "banks"):
        need(figures, figures["release"], "block", key)
    return figures


def goal(path, figure):
    if not path.is_file():
        raise Failure(f"no configuration {path}")
    for entry in tomllib.loads(path.read_text()).get("goal", []):
        if entry.get("figure") == figure and isinstance(entry.get("max"), (int, float)):
            return entry["max"]
    raise Failure(f"{path} sets no goal for {figure}")


def unit_cost(level, label, unit):
    """a unit's power with the clock tree behind its own clock gates"""
    units = need(level, label, "units")
    total = units[unit]["total"] if unit in units else 0.0
    return total + sum(gate["tree_mw"] for gate in level["gates"].values() if gate["unit"] == unit)


def compare(reference, release, goals, out):
    before, after = reference["release"], release["release"]
    old_bank, new_bank = reference["levels"]["rmc_bank"], release["levels"]["rmc_bank"]
    old_top, new_top = reference["levels"]["rmc_top"], release["levels"]["rmc_top"]
    banks = need(release, after, "block", "banks")
    if need(reference, before, "block", "banks") != banks:
        raise Failure(f"{before} places {reference['block']['banks']} banks and {after} {banks}")

    # totals against the goals
    own = {label: level["rmc_top"]["power_mw"] - banks * level["rmc_bank"]["power_mw"]
           for label, level in ((before, reference["levels"]), (after, release["levels"]))}
    bank_goal, block_goal = goal(goals[0], "power_mw"), goal(goals[1], "power_mw")
    rows = [["rmc_bank", mw(old_bank["power_mw"]), mw(new_bank["power_mw"]), mw(old_bank["power_mw"] - new_bank["power_mw"]),
             mw(bank_goal), "met" if new_bank["power_mw"] <= bank_goal else "missed"],
            ["rmc_top, its own cells", mw(own[before]), mw(own[after]), mw(own[before] - own[after]), "", ""],
            ["block (rmc_top)", mw(old_top["power_mw"]), mw(new_top["power_mw"]), mw(old_top["power_mw"] - new_top["power_mw"]),
             mw(block_goal), "met" if new_top["power_mw"] <= block_goal else "missed"]]
    table(f"Power on the workload at TT (mW), {before} and {after}, against the goals of the sign-off configurations",
          ["level", before, after, "saving", "goal", ""], rows, out)

    # by group and by unit, at both levels and for the block
    for title, old, new in (("rmc_bank", old_bank, new_bank), ("rmc_top", old_top, new_top),
                            ("block", reference["block"], release["block"])):
        rows = []
        for key, label in GROUPS:
            if key in old["groups"] or key in new["groups"]:
                was = old["groups"].get(key, {}).get("total", 0.0)
                now = new["groups"].get(key, {}).get("total", 0.0)
                was_cells = old["groups"].get(key, {}).get("cells", 0)
                now_cells = new["groups"].get(key, {}).get("cells", 0)
                rows.append([label, f"{was_cells:.0f}" if was_cells else "", f"{now_cells:.0f}" if now_cells else "",
                             mw(was), mw(now), mw(was - now)])
        table(f"{title}: power by group (mW), {before} and {after}",
              ["group", f"cells {before}", f"cells {after}", before, after, "saving"], rows, out)
    for title, old, new in (("rmc_bank", old_bank, new_bank), ("rmc_top", old_top, new_top),
                            ("block", reference["block"], release["block"])):
        rows = []
        names = sorted((name for name in set(old["units"]) | set(new["units"]) if not name.startswith("u_bank")),
                       key=lambda name: -max(old["units"].get(name, {}).get("total", 0.0),
                                             new["units"].get(name, {}).get("total", 0.0)))
        for name in names:
            was, now = old["units"].get(name, {}), new["units"].get(name, {})
            rows.append([name, f"{was.get('registers', 0):.0f}", f"{now.get('registers', 0):.0f}",
                         mw(was.get("clock_pins", 0.0)), mw(now.get("clock_pins", 0.0)),
                         mw(was.get("total", 0.0)), mw(now.get("total", 0.0)),
                         mw(was.get("total", 0.0) - now.get("total", 0.0))])
        table(f"{title}: power by unit (mW), {before} and {after}",
              ["unit", f"registers {before}", f"registers {after}", f"clock pins {before}", f"clock pins {after}",
               before, after, "saving"], rows, out)

    # the savings that the reference's breakdown models, and what this build saves
    old_srams = old_bank["srams"]
    if not old_srams or any(sram["gate"] != "-" for sram in old_srams.values()):
        raise Failure(f"the {before} SRAMs are not all on the ungated clock, so no saving can be modelled from them")
    if set(old_srams) != set(new_bank["srams"]):
        raise Failure(f"the SRAMs of {before} and {after} differ")
    model = {
        "sram": sum(sram["clock_mw"] * (1 - sram["ce_duty"]) for sram in old_srams.values()),
        "miss_buffer": need(old_bank, before, "registers", "u_miss_buffer", "enabled_mw"),
        "top_registers": sum(need(old_top, before, "registers", unit).get("enabled_mw", 0.0) for unit in TOP_GATED_UNITS),
        "padding": need(old_top, before, "padding", "all", "power_mw"),
    }
    for key, planned in PLANNED_MW.items():
        if abs(model[key] - planned) > PLANNED_TOLERANCE_MW:
            raise Failure(f"the {before} breakdown models {model[key]:.3f} mW for {key}, where the goals rest on "
                          f"{planned} mW")
    ways = sorted({unit_of(name) for name in old_srams})
    for way in ways:
        need(old_bank, before, "units", way)
    measured = {
        "sram": sum(unit_cost(old_bank, before, way) - unit_cost(new_bank, after, way) for way in ways),
        "miss_buffer": unit_cost(old_bank, before, "u_miss_buffer") - unit_cost(new_bank, after, "u_miss_buffer"),
        "top_registers": sum(unit_cost(old_top, before, unit) - unit_cost(new_top, after, unit) for unit in TOP_GATED_UNITS),
        "padding": model["padding"] - need(new_top, after, "padding", "all", "power_mw"),
    }
    bank_change = old_bank["power_mw"] - new_bank["power_mw"]
    block_change = old_top["power_mw"] - new_top["power_mw"]
    rows = []
    for key, label, copies in (("sram", "SRAM clock gates, a bank", 1), ("miss_buffer", "miss buffer register gates, a bank", 1),
                               ("top_registers", "top's table port, update port and registers", 1),
                               ("padding", "padding buffers on the banks' pins", 1)):
        rows.append([label, f"{PLANNED_MW[key]:.1f}", mw(model[key]), mw(GOAL_SHARE * model[key]), mw(measured[key]),
                     ratio(measured[key], model[key])])
    bank_model = model["sram"] + model["miss_buffer"]
    bank_measured = measured["sram"] + measured["miss_buffer"]
    block_model = banks * bank_model + model["top_registers"] + model["padding"]
    block_planned = banks * (PLANNED_MW["sram"] + PLANNED_MW["miss_buffer"]) + PLANNED_MW["top_registers"] + PLANNED_MW["padding"]
    block_measured = banks * bank_measured + measured["top_registers"] + measured["padding"]
    rows += [["the bank, these two", f"{PLANNED_MW['sram'] + PLANNED_MW['miss_buffer']:.1f}", mw(bank_model),
              mw(GOAL_SHARE * bank_model), mw(bank_measured), ratio(bank_measured, bank_model)],
             ["the bank, its whole change", "", "", "", mw(bank_change), ""],
             [f"the block, {banks} banks and the top", f"{block_planned:.1f}", mw(block_model), mw(GOAL_SHARE * block_model),
              mw(block_measured), ratio(block_measured, block_model)],
             ["the block, its whole change", "", "", "", mw(block_change), ""]]
    table(f"Savings (mW): planned as the {before} record gives them, modelled from the {before} breakdown, the {GOAL_SHARE:.0%} "
          f"that the goals take, and measured from {before} to {after}; a unit's measured saving counts its clock gates and "
          f"the tree behind them", ["change", "planned", "modelled", f"{GOAL_SHARE:.0%}", "measured", "measured/model"],
          rows, out)

    # each SRAM: its enable's duty and its clock pin before and after the gate
    rows = []
    for name in sorted(old_srams):
        old, new = old_srams[name], new_bank["srams"][name]
        saving = unit_cost(old_bank, before, unit_of(name)) - unit_cost(new_bank, after, unit_of(name))
        rows.append([name, f"{old['ce_duty']:.4f}", f"{new['ce_duty']:.4f}", new["gate"], f"{new['clock_passed']:.4f}",
                     mw(old["clock_mw"]), mw(new["clock_mw"]), mw(new["gate_mw"] + new["gate_tree_mw"]),
                     mw(old["clock_mw"] * (1 - old["ce_duty"])), mw(saving)])
    table(f"Each SRAM's clock (mW): ce duty, the share of clock edges that reach its clock pin, clock pin power, the "
          f"gate with its tree, and the saving modelled and measured", ["SRAM", f"ce {before}", f"ce {after}", "clock gate", "passed",
          f"clock pin {before}", f"clock pin {after}", "gate", "modelled", "measured"], rows, out)

    # the clock gates that the reference has no gate of their kind for
    for title, old, new in (("rmc_bank", old_bank, new_bank), ("rmc_top", old_top, new_top)):
        known = {gate["pattern"] for gate in old["gates"].values()}
        rows = [[name, f"{gate['enable_duty']:.4f}", f"{gate['passed']:.4f}", gate["sinks"], mw(gate["power_mw"]),
                 mw(gate["tree_mw"])] for name, gate in sorted(new["gates"].items()) if gate["pattern"] not in known]
        if rows:
            table(f"{title}: clock gates new in {after} (enable duty, cycles passed, clock pins behind, power in mW)",
                  ["gate", "enable duty", "cycles passed", "sinks", "gate", "tree behind"], rows, out)
        else:
            text = f"{title}: no clock gate of a kind new in {after}\n"
            print(text)
            out.write(text + "\n")

    # the enabled registers left on the ungated clock
    for title, old, new in (("rmc_bank", old_bank, new_bank), ("rmc_top", old_top, new_top)):
        rows = []
        for unit in sorted(set(old["registers"]) | set(new["registers"])):
            was, now = old["registers"].get(unit, {}), new["registers"].get(unit, {})
            rows.append([unit, f"{was.get('count', 0):.0f}", f"{now.get('count', 0):.0f}", f"{was.get('gated', 0):.0f}",
                         f"{now.get('gated', 0):.0f}", mw(was.get("ungated_mw", 0.0)), mw(now.get("ungated_mw", 0.0)),
                         f"{was.get('enabled', 0):.0f}", f"{now.get('enabled', 0):.0f}"])
        table(f"{title}: registers behind a clock gate, and the clock pins and enabled registers on the ungated clock",
              ["unit", f"{before}", f"{after}", f"gated {before}", f"gated {after}", f"ungated mW {before}",
               f"ungated mW {after}", f"with enable {before}", f"with enable {after}"], rows, out)

    # the padding on the banks' pins, by bank
    rows = []
    old_padding, new_padding = old_top["padding"], new_top["padding"]
    for key in sorted(set(old_padding) | set(new_padding)):
        if key == "all" or key.split()[0] in ("input", "output"):
            continue
        was, now = old_padding.get(key, {}), new_padding.get(key, {})
        rows.append([key, f"{was.get('count', 0):.0f}", f"{now.get('count', 0):.0f}", f"{was.get('area_um2', 0.0):.2f}",
                     f"{now.get('area_um2', 0.0):.2f}", mw(was.get("power_mw", 0.0)), mw(now.get("power_mw", 0.0))])
    rows.append(["all", f"{old_padding['all']['count']:.0f}", f"{new_padding['all']['count']:.0f}",
                 f"{old_padding['all']['area_um2']:.2f}", f"{new_padding['all']['area_um2']:.2f}",
                 mw(old_padding["all"]["power_mw"]), mw(new_padding["all"]["power_mw"])])
    table(f"Hold buffers on the banks' pins, by bank and side, {before} and {after}",
          ["bank and side", before, after, f"um2 {before}", f"um2 {after}", f"mW {before}", f"mW {after}"], rows, out)
    progress(f"compare: {after} saves {bank_change:.3f} mW a bank and {block_change:.3f} mW in the block against {before}")


def breakdown(args):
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

    # every SRAM clocked through a gate of its own, where the release has them
    srams = bank.sram_figures()
    if not srams:
        raise Failure("rmc_bank: no SRAM with a figure of the specification's")
    gates = [sram["gate"] for sram in srams.values()]
    if args.sram_gates:
        for name, sram in sorted(srams.items()):
            if sram["gate"] == "-":
                raise Failure(f"rmc_bank: the clock pin of SRAM {name} is behind no clock gate")
        if len(set(gates)) != len(gates):
            raise Failure(f"rmc_bank: the SRAMs share clock gates ({', '.join(sorted(gates))})")
    progress(f"rmc_bank: SRAM clock gates {', '.join(gates)}")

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

    # figures for the comparison of releases
    figures = {"release": args.release, "runs": {"rmc_bank": str(args.bank_run), "rmc_top": str(args.top_run)},
               "levels": {"rmc_bank": bank.summary(), "rmc_top": top.summary()},
               "block": {"banks": int(count), "power_mw": top.power_mw, "groups": plain(block_groups),
                         "units": plain(block_units)}}
    (args.out / "breakdown.json").write_text(json.dumps(figures, indent=1, sort_keys=True))
    progress(f"PASS: tables in {args.out / 'breakdown.txt'}, figures in {args.out / 'breakdown.json'}")


def main():
    parser = argparse.ArgumentParser(description="Break down the power of the signed-off bank and top.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("breakdown", help="break down one release's sign-off runs")
    run.add_argument("--bank-report", type=Path, required=True)
    run.add_argument("--bank-run", type=Path, required=True)
    run.add_argument("--top-report", type=Path, required=True)
    run.add_argument("--top-run", type=Path, required=True)
    run.add_argument("--bank-limits", type=Path, required=True, help="the bank's limits, with its macros' figures")
    run.add_argument("--bank-cell", default="rmc_bank")
    run.add_argument("--release", required=True, help="the release's name in the figures")
    run.add_argument("--sram-gates", action="store_true", help="fail unless each SRAM is clocked through a gate of its own")
    run.add_argument("--out", type=Path, required=True)
    versus = commands.add_parser("compare", help="put a release's breakdown beside an earlier one's")
    versus.add_argument("--reference", type=Path, required=True, help="the earlier release's breakdown.json")
    versus.add_argument("--release", type=Path, required=True, help="the release's breakdown.json")
    versus.add_argument("--goals", type=Path, nargs=2, required=True, metavar=("BANK", "TOP"),
                        help="the sign-off configurations that hold the power goals")
    versus.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        if args.command == "breakdown":
            breakdown(args)
        else:
            reference, release = read_figures(args.reference), read_figures(args.release)
            progress(f"compare: {release['release']} ({args.release}) against {reference['release']} ({args.reference})")
            args.out.parent.mkdir(parents=True, exist_ok=True)
            with open(args.out, "w") as out:
                compare(reference, release, args.goals, out)
            progress(f"PASS: tables in {args.out}")
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
