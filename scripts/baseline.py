#!/usr/bin/env python3
"""Baseline tables from the timing sessions of scripts/baseline.tcl."""

import argparse
import json
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# fields of each record after its type
FIELDS = {
    "scope": 2, "worst": 2, "period": 2, "arrival": 2, "cells": 5, "block": 2,
    "sram_in": 4, "sram_out": 4, "sram_clock": 4, "worst_path": 4, "gate": 3, "insertion": 3,
    "bank_clock": 3, "pin": 5, "buffer": 8, "buffers": 1, "path": 16, "stage": 2, "stage_buffer": 2,
    "endpoints": 4, "bank_group": 5, "sram_hold": 4, "sram_holds": 2, "parasitics": 2, "end": 1,
}

# what each session must hold
SECTIONS = {
    "bank": ["worst", "period", "arrival", "cells", "block", "sram_in", "sram_out", "sram_clock", "worst_path", "gate",
             "sram_holds"],
    "top": ["worst", "period", "arrival", "cells", "block", "insertion", "bank_clock", "pin", "buffers",
            "gate", "worst_path"],
    "flat": ["worst", "period", "arrival", "parasitics", "endpoints", "bank_clock", "pin", "path", "bank_group"],
    "names": ["stage"],
}

# a clock's mean arrival may move this far from the reference release before it is published again
ARRIVAL_MOVE_PS = 10.0

# arrival and slack figures must agree with the sign-off's own to this many ps
TOLERANCE_PS = 0.05

# pin groups that carry no functional path, so an untimed pin there is expected
UNTIMED_GROUPS = {"scan"}


class BaselineError(Exception):
    pass


# slacks of pins that carry no path for a known reason
NO_PATH = {"constant", "unloaded"}


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise BaselineError(f"{where}: '{text}' is not a number")


def read_records(path, scope, corner):
    """Records of one session by type, each a list of field lists; fails on anything unexpected."""
    if not path.is_file():
        raise BaselineError(f"{path} is missing")
    records = defaultdict(list)
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) - 1 != FIELDS[kind]:
            raise BaselineError(f"{path}: unparsed line {index}: {line[:120]!r}")
        records[kind].append(fields[1:])
    if records.get("scope") != [[scope, corner]]:
        raise BaselineError(f"{path}: not a {scope} session at {corner}")
    if not records.get("end") or lines[-1].split("\t")[0] != "end":
        raise BaselineError(f"{path}: no end record, the session stopped early")
    for section in SECTIONS[scope]:
        if not records.get(section):
            raise BaselineError(f"{path}: has no {section} records")
    if int(records["end"][0][0]) != len(lines):
        raise BaselineError(f"{path}: {len(lines)} lines, the end record counts {records['end'][0][0]}")
    return records


def spread(values):
    """count, worst, 10th percentile, median and best of a list of slacks in ps"""
    ordered = sorted(values)
    if not ordered:
        raise BaselineError("a group has no timed value")
    tenth = ordered[math.floor(0.1 * (len(ordered) - 1))]
    return {"count": len(ordered), "worst": ordered[0], "p10": tenth,
            "median": statistics.median(ordered), "best": ordered[-1]}


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines) + "\n"


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def figure(report, key):
    figures = report.get("figures", {})
    if key not in figures:
        raise BaselineError(f"the sign-off report has no figure {key}")
    value = figures[key]
    return value["value"] if isinstance(value, dict) else value


def agree(name, ours, theirs):
    if ours is None or abs(ours - theirs) > TOLERANCE_PS:
        raise BaselineError(f"{name}: {ours} ps here against {theirs:.3f} ps in the sign-off")


def cross_check(session, report, level, corner):
    """the session's worst slack, clock arrival and cell count against the level's sign-off"""
    side = "setup" if corner == "SS" else "hold"
    worst = number(session["worst"][0][1], f"{level} worst")
    agree(f"{level} worst {side} at {corner}", worst, 1000 * figure(report, f"{side}_slack_func_{corner}_ns"))
    for clock, value in session["arrival"]:
        agree(f"{level} {clock} arrival at {corner}", number(value, clock),
              1000 * figure(report, f"clock_arrival_{clock}_func_{corner}_ns"))
    _, counted, _, area, _ = session["cells"][0]
    if int(counted) != figure(report, "placed_cells"):
        raise BaselineError(f"{level}: {counted} cells here against {figure(report, 'placed_cells')} in the sign-off")
    if abs(float(area) - figure(report, "cell_area_um2")) > 0.01:
        raise BaselineError(f"{level}: {area} um2 of cells here against {figure(report, 'cell_area_um2')} in the sign-off")
    print(f"baseline: {level} at {corner} agrees with its sign-off (worst {side} {worst:.1f} ps)")


def slvt_section(sessions, die_text):
    rows = []
    levels = {}
    for scope in ("bank", "top"):
        level, counted, slvt, area, slvt_area = sessions[scope, "SS"]["cells"][0]
        if sessions[scope, "FF"]["cells"][0] != sessions[scope, "SS"]["cells"][0]:
            raise BaselineError(f"{level}: the two corners count different cells")
        counted, slvt, area, slvt_area = int(counted), int(slvt), float(area), float(slvt_area)
        levels[level] = (counted, slvt, area, slvt_area)
        rows.append([level, counted, slvt, f"{100 * slvt / counted:.2f}", f"{area:.1f}", f"{slvt_area:.1f}",
                     f"{100 * slvt_area / area:.2f}"])
    copies = {name: int(count) for name, count in sessions["top", "SS"]["block"]}
    if "rmc_bank" not in copies:
        raise BaselineError("the top places no rmc_bank")
    match = re.search(r"^(PASS|FAIL) SLVT share of the die: (\d+) of (\d+) cells, ([0-9.]+)%", die_text, re.M)
    if not match:
        raise BaselineError("no verdict line in the die's SLVT check")
    verdict, die_slvt, die_cells, die_share = match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4))
    top, bank = levels["rmc_top"], levels["rmc_bank"]
    bank_copies = copies["rmc_bank"]
    if die_cells != top[0] + bank_copies * bank[0] or die_slvt != top[1] + bank_copies * bank[1]:
        raise BaselineError("the die's SLVT check counted other cells than the sessions")
    die_area = top[2] + bank_copies * bank[2]
    die_slvt_area = top[3] + bank_copies * bank[3]
    rows.append([f"block ({bank_copies} banks)", die_cells, die_slvt, f"{die_share:.2f}", f"{die_area:.1f}",
                 f"{die_slvt_area:.1f}", f"{100 * die_slvt_area / die_area:.2f}"])
    text = table("SLVT share (fill, decap and taps aside), die check " + verdict,
                 ["level", "cells", "SLVT", "share %", "area um2", "SLVT um2", "area share %"], rows)
    return text, {"levels": levels, "die": {"cells": die_cells, "slvt": die_slvt, "share_pct": die_share,
                                            "area_um2": die_area, "slvt_area_um2": die_slvt_area, "verdict": verdict}}


def bank_section(sessions, sram_gates):
    text = ""
    data = {}
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        session = sessions["bank", corner]
        groups = defaultdict(list)
        by_way = defaultdict(list)
        untimed = []
        held = []
        for way, kind, port, slack in session["sram_in"] + session["sram_out"]:
            if slack in NO_PATH:
                held.append(f"way {way} {port}")
                continue
            value = number(slack, port)
            if value is None:
                untimed.append(f"way {way} {port}")
                continue
            stage = "E4-E5" if kind == "rd_out" else "E3-E4"
            groups[f"{stage} {kind}"].append(value)
            by_way[f"{stage} {kind}", way].append(value)
        for kind, name, slack in session["gate"]:
            if slack in NO_PATH:
                held.append(name)
                continue
            value = number(slack, name)
            if value is None:
                untimed.append(name)
                continue
            groups[f"enable {kind}"].append(value)
        if untimed:
            raise BaselineError(f"bank at {corner}: {len(untimed)} SRAM or clock gate pins untimed, such as {untimed[0]}")
        worst_paths = {group: (number(slack, group), start, end) for group, slack, start, end in session["worst_path"]}
        for group, (slack, start, end) in worst_paths.items():
            data[corner, f"path {group}"] = {"worst": slack, "from": start, "to": end}
        rows = []
        for group in sorted(groups):
            numbers = spread(groups[group])
            data[corner, group] = numbers
            ways = " ".join(fmt(min(by_way[group, way])) for way in "0123" if (group, way) in by_way)
            rows.append([group, numbers["count"], fmt(numbers["worst"]), fmt(numbers["p10"]), fmt(numbers["median"]),
                         fmt(numbers["best"]), ways or "-"])
        text += table(f"Bank {check} slack at {corner} (ps), per pin", ["group", "pins", "worst", "10%", "median", "best",
                      "worst of way 0 1 2 3"], rows)
        text += f"Pins held constant: {', '.join(held) if held else 'none'}\n\n"
        rows = [[group, fmt(slack), start, end] for group, (slack, start, end) in sorted(worst_paths.items())]
        text += table(f"Bank worst {check} paths at {corner}", ["group", "slack ps", "from", "to"], rows) + "\n"
        clocks = sorted(session["sram_clock"])
        if len(clocks) != 4:
            raise BaselineError(f"bank at {corner}: {len(clocks)} SRAM clock pins, expected 4")
        for way, early, late, gate in clocks:
            data[corner, f"SRAM clock pin of way {way}"] = {"early": number(early, way), "late": number(late, way),
                                                           "gate": gate}
            if sram_gates and gate == "-":
                raise BaselineError(f"bank at {corner}: the SRAM clock pin of way {way} is behind no clock gate")
        text += table(f"SRAM clock pin arrival at {corner} (ps)", ["way", "early", "late", "clock gate"],
                      [[way, fmt(number(early, way)), fmt(number(late, way)), gate]
                       for way, early, late, gate in clocks]) + "\n"
    figures = {f"{corner} {group}": values for (corner, group), values in data.items()}

    # the repair's hold buffers on SRAM pins, found by their chains in each corner's session
    holds = {corner: sorted(sessions["bank", corner].get("sram_hold", [])) for corner in ("SS", "FF")}
    if holds["SS"] != holds["FF"]:
        raise BaselineError("the two corners find different hold buffers on SRAM pins")
    found, total = (int(value) for value in sessions["bank", "SS"]["sram_holds"][0])
    if found != len(holds["SS"]):
        raise BaselineError(f"the bank session counts {found} hold buffers on SRAM pins and lists {len(holds['SS'])}")
    by_pin = defaultdict(int)
    for name, master, sram, pin in holds["SS"]:
        sram = sram.replace("\\", "")
        way = re.search(r"g_way\[(\d+)\]", sram)
        by_pin[f"way {way[1] if way else sram} {pin}"] += 1
    figures["sram_pin_hold_cells"] = found
    figures["sram_pin_hold_cells_by_pin"] = dict(by_pin)
    text += (f"Hold buffers of the repair on SRAM pins: {found} of {total}"
             + (f" ({', '.join(f'{count} on {pin}' for pin, count in sorted(by_pin.items()))})" if by_pin else "")
             + "\n\n")
    return text, figures


def io_section(sessions):
    text = ""
    data = {}
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        flat = sessions["flat", corner]
        top = sessions["top", corner]
        worst = {}
        untimed = defaultdict(int)
        unloaded = defaultdict(set)
        for source, session in (("flat", flat), ("view", top)):
            for bank, direction, group, port, slack in session["pin"]:
                if slack in NO_PATH:
                    unloaded[source].add(f"{port} ({slack})")
                    continue
                value = number(slack, port)
                if value is None:
                    untimed[source, group, direction] += 1
                    continue
                for key in ((source, bank, direction, group), (source, bank, direction, "all")):
                    worst[key] = min(worst.get(key, value), value)
        unexpected = [key for key in untimed if key[0] == "flat" and key[1] not in UNTIMED_GROUPS]
        if unexpected:
            raise BaselineError(f"flat at {corner}: untimed bank pins in {sorted(unexpected)}")
        banks = sorted({bank for _, bank, _, _ in worst})
        if len(banks) != 8:
            raise BaselineError(f"{len(banks)} banks timed at {corner}, expected 8")
        groups = sorted({(direction, group) for source, _, direction, group in worst
                         if source == "flat" and group != "all"})
        for direction in ("input", "output"):
            header = ["bank", "all (flat)", "all (view)"] + [group for kind, group in groups if kind == direction]
            rows = []
            for bank in banks:
                row = [bank, fmt(worst.get(("flat", bank, direction, "all"))), fmt(worst.get(("view", bank, direction, "all")))]
                row += [fmt(worst.get(("flat", bank, direction, group))) for kind, group in groups if kind == direction]
                rows.append(row)
                data[f"{corner} {bank} {direction}"] = worst.get(("flat", bank, direction, "all"))
            text += table(f"Worst {check} slack at {corner} through the bank's {direction} pins (ps), flat and with "
                          "the bank's view", header, rows) + "\n"
        for source, ports in sorted(unloaded.items()):
            text += f"Bank pins that carry no path ({source}): {', '.join(sorted(ports))}\n"
        if untimed:
            text += "Pins without a timed path: " + ", ".join(
                f"{count} {group} {direction} ({source})" for (source, group, direction), count in sorted(untimed.items())) + "\n\n"
    return text, data


def arrival_section(sessions, reports, clock_reports):
    rows = []
    data = {}
    for corner in ("SS", "FF"):
        for scope, level in (("top", "rmc_top"), ("bank", "rmc_bank")):
            for clock, value in sessions[scope, corner]["arrival"]:
                ours = number(value, clock)
                theirs = 1000 * figure(reports[scope], f"clock_arrival_{clock}_func_{corner}_ns")
                port = clock_reports.get(corner, {}).get("port registers") if scope == "top" and clock == "clk" else None
                rows.append([level, clock, corner, fmt(ours), fmt(theirs), fmt(port)])
                data[f"{level} {clock} {corner}"] = ours
    text = table("Mean clock arrival (ps): every rising-edge register of the clock, midway between early and late, "
                 "macros and clock gates aside", ["level", "clock", "corner", "this run", "sign-off",
                 "clock report, port registers (late)"], rows)
    return text + "\n", data


def read_clock_report(path):
    """groups of the flow's clock report: {group: mean late arrival}"""
    if not path.is_file():
        raise BaselineError(f"{path} is missing")
    groups = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("group"):
        raise BaselineError(f"{path}: no header")
    for index, line in enumerate(lines[1:], 2):
        match = re.match(r"^(.+?)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$", line)
        if not match:
            raise BaselineError(f"{path}: unparsed line {index}: {line!r}")
        groups[match.group(1).strip()] = float(match.group(4))
    if "port registers" not in groups:
        raise BaselineError(f"{path}: no port registers group")
    return groups


def buffer_section(sessions):
    buffers = sessions["top", "SS"].get("buffer", [])
    if sorted(buffers) != sorted(sessions["top", "FF"].get("buffer", [])):
        raise BaselineError("the two corners list different hold buffers")
    if int(sessions["top", "SS"]["buffers"][0][0]) != len(buffers):
        raise BaselineError(f"the top session counts {sessions['top', 'SS']['buffers'][0][0]} hold buffers and lists "
                            f"{len(buffers)}")
    # split the padding by the stage that placed it, where the clock tree stage's database is given
    stage = None
    earlier = set()
    if ("names", "SS") in sessions:
        stage, listed = sessions["names", "SS"]["stage"][0]
        earlier = {name for _, name in sessions["names", "SS"].get("stage_buffer", [])}
        if int(listed) != len(earlier):
            raise BaselineError(f"the {stage} stage counts {listed} padding buffers and lists {len(earlier)}")
    counts = defaultdict(int)
    area = defaultdict(float)
    masters = defaultdict(int)
    for name, master, size, origin, bank, port, direction, group in buffers:
        if origin == "padding" and stage is None:
            round_name = "padding"
        elif origin == "padding":
            round_name = f"padding, {stage}" if name in earlier else "padding, later"
        else:
            round_name = "repair"
        served = "none" if bank == "-" else f"{group} {direction}"
        for key in ((round_name, bank, served), (round_name, "all", served), (round_name, bank, "all"),
                    (round_name, "all", "all"), ("all", bank, "all"), ("all", "all", "all")):
            counts[key] += 1
            area[key] += float(size)
        masters[origin, master] += 1
    missing = earlier - {name for name, *_ in buffers}
    rounds = sorted({key[0] for key in counts if key[0] != "all"})
    banks = sorted({key[1] for key in counts if key[1] not in ("all", "-")}) + ["-", "all"]
    text = ""
    for round_name in rounds:
        served = sorted({key[2] for key in counts if key[0] == round_name and key[2] != "all"})
        rows = []
        for bank in banks:
            if (round_name, bank, "all") not in counts:
                continue
            rows.append([bank] + [counts.get((round_name, bank, group), 0) for group in served]
                        + [counts[round_name, bank, "all"], f"{area[round_name, bank, 'all']:.2f}"])
        text += table(f"Top hold buffers by bank and pin group: {round_name}", ["bank"] + served + ["all", "um2"], rows) + "\n"
    text += "Masters: " + ", ".join(f"{count} {master} ({origin})" for (origin, master), count in sorted(masters.items())) + "\n"
    if stage is None:
        text += "Padding not split by stage: no clock tree stage database was given\n\n"
    else:
        text += f"Padding buffers of {stage} missing from the finished top: {len(missing)}\n\n"
    data = {f"{r} {b} {g}": {"count": c, "area_um2": round(area[r, b, g], 5)} for (r, b, g), c in counts.items()}

    # the padding of both stages by bank and pin group
    padding = {"all all": {"count": 0, "area_um2": 0.0}}
    for name, master, size, origin, bank, port, direction, group in buffers:
        if origin != "padding":
            continue
        for key in (f"{bank} {group} {direction}", f"{bank} all", f"all {group} {direction}", "all all"):
            entry = padding.setdefault(key, {"count": 0, "area_um2": 0.0})
            entry["count"] += 1
            entry["area_um2"] += float(size)
    data["padding"] = {key: {"count": value["count"], "area_um2": round(value["area_um2"], 5)}
                       for key, value in padding.items()}
    return text, data, counts


def cause_section(sessions):
    """clock arrivals, delays and requirements of the bank pin paths, per context and direction"""
    text = ""
    data = {}
    for corner in ("FF", "SS"):
        flat = sessions["flat", corner]
        top = sessions["top", corner]
        period = 0.0 if corner == "FF" else number(flat["period"][0][1], "period")
        pin_clock = {bank: (number(early, bank) + number(late, bank)) / 2 for bank, early, late in flat["bank_clock"]}
        _, low, high = top["insertion"][0]
        view_insertion = (number(low, "insertion") + number(high, "insertion")) / 2
        paths = defaultdict(list)
        for fields in flat["path"]:
            bank, direction, start, end = fields[:4]
            values = [number(value, start) for value in fields[4:]]
            if None in values:
                raise BaselineError(f"flat at {corner}: path {start} to {end} has an untimed field")
            paths[bank, direction].append(values)
        clock_rows = []
        path_rows = {"output": [], "input": []}
        for bank in sorted(pin_clock):
            arrivals = {}
            for direction in ("output", "input"):
                group = paths.get((bank, direction))
                if not group:
                    raise BaselineError(f"flat at {corner}: no {direction} paths of {bank}")
                (slack, launch_early, launch_late, capture_early, capture_late, capture, margin, required, data_arrival,
                 padding, repair, inner) = zip(*group)
                launch = launch_early if corner == "FF" else launch_late
                launch_mid = [(e + l) / 2 for e, l in zip(launch_early, launch_late)]
                capture_mid = [(e + l) / 2 for e, l in zip(capture_early, capture_late)]
                # The timer pairs an early launch with a late capture for hold and the other way for setup;
                # what that costs beyond the mid arrivals is the on-chip variation of the two clock paths.
                if corner == "FF":
                    variation = [(c - cm) + (lm - l) for c, cm, lm, l in zip(capture, capture_mid, launch_mid, launch)]
                    adjust = [r - c - m for r, c, m in zip(required, capture, margin)]
                else:
                    variation = [(l - lm) + (cm - c) for c, cm, lm, l in zip(capture, capture_mid, launch_mid, launch)]
                    adjust = [r - period - c + m for r, c, m in zip(required, capture, margin)]
                bank_side, row_side = (launch_mid, capture_mid) if direction == "output" else (capture_mid, launch_mid)
                arrivals[direction] = (statistics.mean(bank_side), statistics.mean(row_side))
                worst = min(range(len(slack)), key=lambda i: slack[i])
                row = {
                    "endpoints": len(slack),
                    "launch clock": statistics.mean(launch),
                    "capture clock": statistics.mean(capture),
                    "mid skew": statistics.mean(c - l for c, l in zip(capture_mid, launch_mid)),
                    "variation": statistics.mean(variation),
                    "uncertainty less CRPR": statistics.mean(adjust),
                    "library check": statistics.mean(margin),
                    "data without top hold buffers": statistics.mean(d - l - p - r for d, l, p, r
                                                                     in zip(data_arrival, launch, padding, repair)),
                    "top hold buffers": statistics.mean(p + r for p, r in zip(padding, repair)),
                    "bank hold buffers": statistics.mean(inner),
                    "worst slack": slack[worst],
                    "worst without top hold buffers": min(s - p - r for s, p, r in zip(slack, padding, repair)),
                }
                data[f"{corner} {bank} {direction}"] = row
                path_rows[direction].append([bank, row["endpoints"]] + [fmt(row[key]) for key in (
                    "launch clock", "capture clock", "mid skew", "variation", "uncertainty less CRPR", "library check",
                    "data without top hold buffers", "top hold buffers", "bank hold buffers", "worst slack",
                    "worst without top hold buffers")])
            bank_registers, return_registers = arrivals["output"]
            edge = pin_clock[bank] + view_insertion
            clock = {
                "bank clock pin": pin_clock[bank],
                "view insertion": view_insertion,
                "bank edge of the view": edge,
                "bank registers": bank_registers,
                "bank insertion": bank_registers - pin_clock[bank],
                "return registers": return_registers,
                "row tap registers": arrivals["input"][1],
                "return registers less edge": return_registers - edge,
                "view less bank insertion": view_insertion - (bank_registers - pin_clock[bank]),
            }
            data[f"{corner} {bank} clock"] = clock
            clock_rows.append([bank] + [fmt(value) for value in clock.values()])
        text += table(f"Clock arrivals at {corner}, midway between early and late (ps; means over the registers on the "
                      "bank's pin paths)", ["bank", "bank clk pin", "view ins.", "edge (view)", "bank regs",
                      "bank ins.", "return regs", "row tap regs", "return - edge", "view - bank ins."], clock_rows) + "\n"
        check = "hold" if corner == "FF" else "setup"
        for direction, side in (("output", "bank register to the row tap's return register"),
                                ("input", "row tap register to the bank register")):
            text += table(f"{check.capitalize()} paths at {corner}, {side} (ps; means over the endpoints but the worst)",
                          ["bank", "ends", "launch clk", "capture clk", "mid skew", "OCV", "unc. - CRPR", "lib " + check,
                           "data", "top hold bufs", "bank hold bufs", "worst slack", "worst w/o top bufs"],
                          path_rows[direction]) + "\n"
    return text, data

def short(name):
    """a register's name without its cell type and pin"""
    return re.sub(r"\$_\w+_(/\w+)?$", "", name)


def gate_section(sessions):
    """every clock gate enable of both levels by kind: setup at SS and hold at FF"""
    data = {}
    text = ""
    for scope, level in (("bank", "rmc_bank"), ("top", "rmc_top")):
        kinds = {}
        for corner in ("SS", "FF"):
            session = sessions[scope, corner]
            paths = {group[len("enable "):]: (start, end) for group, _, start, end in session["worst_path"]
                     if group.startswith("enable ")}
            for kind, name, slack in session["gate"]:
                entry = kinds.setdefault(kind, {}).setdefault(corner, {"count": 0, "slacks": [], "held": 0})
                entry["count"] += 1
                if slack in NO_PATH:
                    entry["held"] += 1
                    continue
                value = number(slack, name)
                if value is None:
                    raise BaselineError(f"{level} at {corner}: clock gate {name} has no timed enable")
                entry["slacks"].append(value)
            for kind in kinds:
                if corner in kinds[kind] and kinds[kind][corner]["slacks"] and kind not in paths:
                    raise BaselineError(f"{level} at {corner}: no worst path to the enables of {kind}")
                if corner in kinds[kind]:
                    kinds[kind][corner]["from"] = short(paths.get(kind, ("-",))[0])
        rows = []
        data[level] = {}
        for kind in sorted(kinds):
            corners = kinds[kind]
            if set(corners) != {"SS", "FF"} or corners["SS"]["count"] != corners["FF"]["count"]:
                raise BaselineError(f"{level}: the two corners count different {kind} clock gates")
            figures = {"count": corners["SS"]["count"], "held": corners["SS"]["held"]}
            for corner in ("SS", "FF"):
                slacks = corners[corner]["slacks"]
                figures[corner] = min(slacks) if slacks else None
                figures[f"{corner} from"] = corners[corner]["from"]
            data[level][kind] = figures
            rows.append([kind, figures["count"], fmt(figures["SS"]), figures["SS from"], fmt(figures["FF"]),
                         figures["FF from"]])
        text += table(f"{level}: clock gate enables, the clock gating check (ps)",
                      ["gate", "gates", "setup at SS", "worst from", "hold at FF", "worst from"], rows) + "\n"
    return text, data


def flat_internal_section(sessions):
    """the SRAM pins and clock gate enables of every bank copy in the flat sessions"""
    text = ""
    data = {}
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        worst = {}
        counts = defaultdict(set)
        for bank, group, pins, untimed, least in sessions["flat", corner]["bank_group"]:
            if int(untimed):
                raise BaselineError(f"flat at {corner}: {untimed} of the {pins} pins of {group} in {bank} are untimed")
            worst[bank, group] = number(least, group)
            counts[group].add(int(pins))
        banks = sorted({bank for bank, _ in worst})
        if len(banks) != 8:
            raise BaselineError(f"flat at {corner}: SRAM pins and clock gates of {len(banks)} banks, expected 8")
        for group, sizes in counts.items():
            if len(sizes) != 1:
                raise BaselineError(f"flat at {corner}: the banks hold {sorted(sizes)} pins of {group}")
        rows = []
        for group in sorted(counts):
            values = [worst.get((bank, group)) for bank in banks]
            data[f"{corner} {group}"] = dict(zip(banks, values))
            timed = [value for value in values if value is not None]
            rows.append([group, next(iter(counts[group]))] + [fmt(value) for value in values]
                        + [fmt(max(timed) - min(timed)) if timed else "-"])
        text += table(f"Worst {check} slack at {corner} inside each bank, flat (ps)",
                      ["group", "pins"] + [bank.removeprefix("u_") for bank in banks] + ["spread"], rows) + "\n"
    for corner in ("SS", "FF"):
        total, unconstrained, untimed, bounded = (int(value) for value in sessions["flat", corner]["endpoints"][0])
        unwired, partial = (int(value) for value in sessions["flat", corner]["parasitics"][0])
        data[f"{corner} endpoints"] = {"endpoints": total, "unconstrained": unconstrained, "untimed": untimed,
                                       "bounded": bounded, "drivers_without_wires": unwired}
        text += (f"Flat at {corner}: worst {'setup' if corner == 'SS' else 'hold'} "
                 f"{fmt(number(sessions['flat', corner]['worst'][0][1], 'worst'))} ps, {unconstrained} unconstrained "
                 f"endpoints, {untimed} of {total} endpoints without a setup or hold check, {bounded} asynchronous "
                 f"inputs bounded for setup alone, {unwired} drivers without wires, none of them with a load\n")
    return text + "\n", data


def need(figures, *keys):
    """a figure of the reference release, which must be there"""
    value = figures
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise BaselineError(f"the reference has no figure {' / '.join(keys)}")
        value = value[key]
    return value


def difference(now, before):
    return "-" if now is None or before is None else f"{now - before:+.1f}"


def compare_section(now, before, label):
    """this release's figures beside the reference's"""
    text = ""
    rows = []
    for level in ("rmc_bank", "rmc_top"):
        counted, slvt, area, _ = now["slvt"]["levels"][level]
        old_counted, old_slvt, old_area, _ = need(before, "slvt", "levels", level)
        rows.append([level, old_counted, counted, f"{100 * old_slvt / old_counted:.2f}", f"{100 * slvt / counted:.2f}",
                     f"{old_area:.1f}", f"{area:.1f}"])
    die, old_die = now["slvt"]["die"], need(before, "slvt", "die")
    rows.append(["block", old_die["cells"], die["cells"], f"{old_die['share_pct']:.2f}", f"{die['share_pct']:.2f}",
                 f"{old_die['area_um2']:.1f}", f"{die['area_um2']:.1f}"])
    text += table(f"Cells and SLVT share, {label} and this build",
                  ["level", f"cells {label}", "cells", f"SLVT % {label}", "SLVT %", f"um2 {label}", "um2"], rows) + "\n"

    for corner, check in (("SS", "setup"), ("FF", "hold")):
        rows = []
        groups = sorted(key[len(corner) + 1:] for key in now["bank"] if key.startswith(f"{corner} ")
                        and "SRAM clock pin" not in key and (" path " not in f" {key} " or "lkp_" in key))
        for group in groups:
            figures = now["bank"][f"{corner} {group}"]
            old = before.get("bank", {}).get(f"{corner} {group}")
            if old is None and not group.startswith(("enable", "path enable")):
                raise BaselineError(f"the reference has no figure bank / {corner} {group}")
            rows.append([group, fmt(old["worst"]) if old else "new", fmt(figures["worst"]),
                         difference(figures["worst"], old["worst"] if old else None)])
        text += table(f"Bank {check} at {corner}, worst slack (ps), {label} and this build",
                      ["group", label, "this build", "change"], rows) + "\n"
        rows = []
        for way in "0123":
            figures = now["bank"][f"{corner} SRAM clock pin of way {way}"]
            old = need(before, "bank", f"{corner} SRAM clock pin of way {way}")
            rows.append([way, f"{fmt(old['early'])}, {fmt(old['late'])}", f"{fmt(figures['early'])}, {fmt(figures['late'])}",
                         difference(figures["early"], old["early"]), difference(figures["late"], old["late"]),
                         figures["gate"]])
        text += table(f"SRAM clock pin arrival at {corner}, early and late (ps)",
                      ["way", label, "this build", "early change", "late change", "clock gate"], rows) + "\n"
    old_holds = need(before, "bank", "sram_pin_hold_cells")
    text += (f"Hold buffers on SRAM pins: {old_holds} in {label} "
             f"({', '.join(sorted(need(before, 'bank', 'sram_pin_hold_cells_by_pin'))) or 'none'}), "
             f"{now['bank']['sram_pin_hold_cells']} here "
             f"({', '.join(sorted(now['bank']['sram_pin_hold_cells_by_pin'])) or 'none'})\n\n")

    rows = []
    for key in sorted(now["io"]):
        corner, bank, direction = key.split()
        old = need(before, "io", key)
        rows.append([bank, direction, corner, fmt(old), fmt(now["io"][key]), difference(now["io"][key], old)])
    text += table(f"Worst slack through the bank pins, flat (ps; setup at SS, hold at FF), {label} and this build",
                  ["bank", "pins", "corner", label, "this build", "change"], rows) + "\n"

    rows = []
    for key in sorted(now["arrivals"]):
        old = need(before, "arrivals", key)
        move = now["arrivals"][key] - old
        rows.append([key, fmt(old), fmt(now["arrivals"][key]), f"{move:+.1f}",
                     "yes" if abs(move) <= ARRIVAL_MOVE_PS else "no, publish again"])
    text += table(f"Mean clock arrival (ps), {label} and this build",
                  ["level, clock, corner", label, "this build", "move", f"within {ARRIVAL_MOVE_PS:.0f} ps"], rows) + "\n"

    rows = []
    old_padding = need(before, "buffers", "padding")
    for key in sorted(set(now["buffers"]["padding"]) | set(old_padding)):
        if not key.endswith(" all") or key == "all all":
            continue
        old = old_padding.get(key, {"count": 0, "area_um2": 0.0})
        new = now["buffers"]["padding"].get(key, {"count": 0, "area_um2": 0.0})
        rows.append([key.split()[0], old["count"], new["count"], f"{old['area_um2']:.2f}", f"{new['area_um2']:.2f}"])
    old, new = old_padding["all all"], now["buffers"]["padding"]["all all"]
    rows.append(["all", old["count"], new["count"], f"{old['area_um2']:.2f}", f"{new['area_um2']:.2f}"])
    text += table(f"Padding buffers on the bank pins, {label} and this build",
                  ["bank", label, "this build", f"um2 {label}", "um2"], rows) + "\n"

    for level in ("rmc_bank", "rmc_top"):
        old_gates = need(before, "gates", level)
        rows = []
        for kind, figures in sorted(now["gates"][level].items()):
            old = old_gates.get(kind)
            rows.append([kind, old["count"] if old else "new", figures["count"],
                         fmt(old["SS"]) if old else "-", fmt(figures["SS"]),
                         fmt(old["FF"]) if old else "-", fmt(figures["FF"])])
        gone = sorted(set(old_gates) - set(now["gates"][level]))
        text += table(f"{level}: clock gate enables (ps), {label} and this build",
                      ["gate", label, "gates", f"setup SS {label}", "setup SS", f"hold FF {label}", "hold FF"], rows)
        text += f"Kinds of {label} without a gate here: {', '.join(gone) if gone else 'none'}\n\n"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the session records")
    parser.add_argument("--bank-signoff", required=True, type=Path, help="the bank's sign-off report.json")
    parser.add_argument("--top-signoff", required=True, type=Path, help="the top's sign-off report.json")
    parser.add_argument("--out", required=True, type=Path, help="tables, as text")
    parser.add_argument("--json", required=True, type=Path, help="figures, for later comparison")
    parser.add_argument("--reference", type=Path, help="the figures of an earlier release, to put beside these")
    parser.add_argument("--label", default="reference", help="the earlier release's name in the tables")
    parser.add_argument("--sram-gates", action="store_true", help="fail where an SRAM's clock is not gated")
    parser.add_argument("--no-stage-names", action="store_true",
                        help="no names.tsv: leave the padding buffers unsplit by the stage that placed them")
    args = parser.parse_args()

    try:
        sessions = {}
        for scope in ("bank", "top", "flat"):
            for corner in ("SS", "FF"):
                sessions[scope, corner] = read_records(args.dir / f"{scope}.{corner}.tsv", scope, corner)
                print(f"baseline: read {scope} at {corner}")
        if not args.no_stage_names:
            sessions["names", "SS"] = read_records(args.dir / "names.tsv", "names", "SS")
        reports = {}
        for scope, path in (("bank", args.bank_signoff), ("top", args.top_signoff)):
            if not path.is_file():
                raise BaselineError(f"{path} is missing")
            reports[scope] = json.loads(path.read_text())
        for scope, level in (("bank", "rmc_bank"), ("top", "rmc_top")):
            for corner in ("SS", "FF"):
                cross_check(sessions[scope, corner], reports[scope], level, corner)
        die_path = args.dir / "die_vt.txt"
        if not die_path.is_file():
            raise BaselineError(f"{die_path} is missing")
        clock_reports = {corner: read_clock_report(args.dir / "levels" / "rmc_top" / "reports" / f"clock_tree.{corner}.rpt")
                         for corner in ("SS", "FF")}

        slvt_text, slvt = slvt_section(sessions, die_path.read_text())
        bank_text, bank = bank_section(sessions, args.sram_gates)
        io_text, io = io_section(sessions)
        arrival_text, arrivals = arrival_section(sessions, reports, clock_reports)
        buffer_text, buffers, counts = buffer_section(sessions)
        cause_text, cause = cause_section(sessions)
        gate_text, gates = gate_section(sessions)
        flat_text, flat_internal = flat_internal_section(sessions)
        figures = {"slvt": slvt, "bank": bank, "io": io, "arrivals": arrivals, "buffers": buffers, "cause": cause,
                   "gates": gates, "flat_internal": flat_internal}
        compare_text = ""
        if args.reference:
            if not args.reference.is_file():
                raise BaselineError(f"{args.reference} is missing")
            compare_text = compare_section(figures, json.loads(args.reference.read_text()), args.label)
            print(f"baseline: compared with {args.label} ({args.reference})")
    except BaselineError as error:
        print(f"baseline: FAIL, {error}")
        return 1

    # the top's SLVT share with its bank pin hold buffers taken out, none of them SLVT
    top_cells, top_slvt = slvt["levels"]["rmc_top"][:2]
    removed = {"all padding": counts.get(("all", "all", "all"), 0) - counts.get(("repair", "all", "all"), 0)}
    if not args.no_stage_names:
        removed = {"later padding": counts.get(("padding, later", "all", "all"), 0), **removed}
    removed["padding and repair on bank pins"] = removed["all padding"] + sum(
        count for (round_name, bank, served), count in counts.items()
        if round_name == "repair" and bank not in ("all", "-") and served == "all")
    rows = [[name, count, f"{100 * top_slvt / (top_cells - count):.2f}", f"{(top_cells) / (top_cells - count):.3f}"]
            for name, count in removed.items()]
    slvt_text += "\n" + table("Top SLVT share without its bank pin hold buffers", ["taken out", "buffers", "share %",
                                                                                   "factor"], rows)

    report = "\n".join([slvt_text, bank_text, gate_text, io_text, flat_text, arrival_text, buffer_text, cause_text,
                        compare_text])
    args.out.write_text(report)
    args.json.write_text(json.dumps(figures, indent=1, sort_keys=True))
    print(report)
    print(f"baseline: PASS, tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
