#!/usr/bin/env python3
"""Release 3.0 recovery targets"""

import argparse
import json
import re
import sys
from pathlib import Path

ARRIVAL_TOLERANCE_PS = 10.0
PATH_TOLERANCE_PS = 10.0
AGREEMENT_PS = 2.0
PADDING_LIMIT = 340
# the column of the integration notes' arrival table that publishes the current layouts' arrivals
PUBLISHED_COLUMN = "Release 3.0.4"
SLVT_LIMIT_PCT = 35.0


class Failure(Exception):
    pass


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}")


def need(table, key, where):
    if key not in table:
        raise Failure(f"{where}: no {key!r}")
    return table[key]


def padding_buffers(def_path):
    text = Path(def_path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{def_path}: no COMPONENTS section")
    names = re.findall(r"^\s*-\s+(\S+)\s+\S+", section.group(1), re.M)
    if not names:
        raise Failure(f"{def_path}: no component in the COMPONENTS section")
    return [name for name in names if re.match(r"bank_(output|input)_hold", name)]


def flow_slack(summary_path):
    """The flow's final worst slacks, from its open-timer summary ("SS setup X" and "FF hold Y")."""
    found = {}
    for line in Path(summary_path).read_text().splitlines():
        match = re.fullmatch(r"(SS|FF) (setup|hold) (-?[0-9.]+)", line.strip())
        if not match:
            raise Failure(f"{summary_path}: unparsed line {line!r}")
        found[match.group(2)] = float(match.group(3))
    for kind in ("setup", "hold"):
        if kind not in found:
            raise Failure(f"{summary_path}: no {kind} line")
    return found["setup"], found["hold"]


def published_arrivals(doc_path):
    """The current release's column of the integration notes' arrival table, as {(clock, corner): ps}."""
    text = Path(doc_path).read_text()
    table = re.search(r"list-table:: Mean clock arrival at the port registers\n(.*?)\n\S", text, re.S)
    if not table:
        raise Failure(f"{doc_path}: no table 'Mean clock arrival at the port registers'")
    rows = re.split(r"\n   \* - ", "\n" + table.group(1).strip("\n"))[1:]
    cells = [re.findall(r"(?:^|\n     - )([^\n]*)", row) for row in rows if row.strip()]
    if len(cells) < 2:
        raise Failure(f"{doc_path}: the arrival table has no rows")
    header = [cell.strip() for cell in cells[0]]
    if PUBLISHED_COLUMN not in header:
        return {}
    column = header.index(PUBLISHED_COLUMN)
    found = {}
    for row in cells[1:]:
        row = [cell.strip() for cell in row]
        clock = row[0].strip("`")
        match = re.match(r"(-?[0-9.]+) ps", row[column]) if column < len(row) else None
        if not match:
            raise Failure(f"{doc_path}: {PUBLISHED_COLUMN} arrival of {clock} at {row[1]} does not parse")
        found[(clock, row[1])] = float(match.group(1))
    return found


def open_targets(path):
    """Targets listed as open, as {name: reason}; every line needs both."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name, tab, reason = line.partition("\t")
        if not tab or not name.strip() or not reason.strip():
            raise Failure(f"{path}:{number}: a target and its reason must be separated by a tab")
        found[name.strip()] = reason.strip()
    return found


def worst(entries, prefix):
    values = [entry["worst"] for key, entry in entries.items() if key.startswith(prefix)]
    if not values:
        raise Failure(f"baseline: no entry {prefix!r}")
    return min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline-old", required=True)
    parser.add_argument("--baseline-new", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--bank-flow", required=True)
    parser.add_argument("--top-flow", required=True)
    parser.add_argument("--integration", required=True)
    parser.add_argument("--open", help="targets that stand open, one a line: name, a tab, the reason")
    args = parser.parse_args()
    listed = open_targets(args.open) if args.open else {}

    failed = []
    rows = []

    def judge(name, value, verdict, bound):
        rows.append((name, value, "PASS" if verdict else "FAIL", bound))
        if not verdict:
            failed.append(name)

    old = load_json(args.baseline_old)
    new = load_json(args.baseline_new)
    reports = {"rmc_bank": load_json(args.bank_report), "rmc_top": load_json(args.top_report)}
    figures = {level: need(report, "figures", level) for level, report in reports.items()}

    # padding buffers on the banks' pins
    padded = padding_buffers(args.top_def)
    judge("padding buffers on the banks' pins", f"{len(padded)}", len(padded) <= PADDING_LIMIT,
          f"at most {PADDING_LIMIT}")

    # SLVT share of each level and of the die, by cell count
    slvt = need(new, "slvt", args.baseline_new)
    for level, counts in need(slvt, "levels", "slvt").items():
        share = 100.0 * counts[1] / counts[0]
        judge(f"SLVT share of {level}", f"{share:.2f}%", share <= SLVT_LIMIT_PCT, f"at most {SLVT_LIMIT_PCT}%")
    die = need(slvt, "die", "slvt")
    judge("SLVT share of the die", f"{die['share_pct']:.2f}%", die["share_pct"] <= SLVT_LIMIT_PCT,
          f"at most {SLVT_LIMIT_PCT}%")

    # clock arrival at the top, against 2.2 or the published 3.0 figure
    published = published_arrivals(args.integration)
    old_arrivals = need(old, "arrivals", args.baseline_old)
    for clock in ("clk", "reg_clk"):
        for corner in ("SS", "FF"):
            now = 1000.0 * need(figures["rmc_top"], f"clock_arrival_{clock}_func_{corner}_ns", "rmc_top")
            before = need(old_arrivals, f"rmc_top {clock} {corner}", "arrivals")
            moved = now - before
            name = f"{clock} mean arrival at {corner}"
            if abs(moved) <= ARRIVAL_TOLERANCE_PS:
                judge(name, f"{now:.1f} ps ({moved:+.1f} against 2.2)", True, f"2.2 within {ARRIVAL_TOLERANCE_PS:.0f} ps")
            else:
                shown = published.get((clock, corner))
                judge(name, f"{now:.1f} ps ({moved:+.1f}), published {shown}",
                      shown is not None and abs(shown - now) <= 0.05, "published in the integration notes")

    # SRAM paths of the bank, against 2.2
    old_bank = need(old, "bank", args.baseline_old)
    new_bank = need(new, "bank", args.baseline_new)
    for corner, kind in (("SS", "setup"), ("FF", "hold")):
        for path in ("E3-E4", "E4-E5"):
            before = worst(old_bank, f"{corner} {path} ")
            now = worst(new_bank, f"{corner} {path} ")
            judge(f"{path} {kind} margin at {corner}", f"{now:.1f} ps (2.2: {before:.1f})",
                  now >= before - PATH_TOLERANCE_PS, f"2.2 less {PATH_TOLERANCE_PS:.0f} ps or better")
        before = min(gate[corner] for gate in need(old, "gates", args.baseline_old)["rmc_bank"].values())
        sram_gates = [gate[corner] for name, gate in need(new, "gates", args.baseline_new)["rmc_bank"].items()
                      if "u_sram.u_clock_gate" in name]
        if not sram_gates:
            raise Failure(f"{args.baseline_new}: no SRAM clock gate under gates")
        now = min(sram_gates)
        judge(f"SRAM clock gate enable {kind} at {corner}", f"{now:.1f} ps (2.2 gates: {before:.1f})",
              now >= before - PATH_TOLERANCE_PS, f"2.2 less {PATH_TOLERANCE_PS:.0f} ps or better")
    before = need(old_bank, "sram_pin_hold_cells", args.baseline_old)
    now = need(new_bank, "sram_pin_hold_cells", args.baseline_new)
    judge("hold cells on SRAM pins", f"{now} (2.2: {before})", now <= before, "none added")

    # the flow's final slacks against the sign-off's
    for level, summary in (("rmc_bank", args.bank_flow), ("rmc_top", args.top_flow)):
        setup, hold = flow_slack(summary)
        signed_setup = 1000.0 * need(figures[level], "setup_slack_func_SS_ns", level)
        signed_hold = 1000.0 * need(figures[level], "hold_slack_func_FF_ns", level)
        judge(f"{level} worst setup, flow against sign-off", f"{setup:.1f} / {signed_setup:.1f} ps",
              abs(setup - signed_setup) <= AGREEMENT_PS, f"within {AGREEMENT_PS:.0f} ps")
        judge(f"{level} worst hold, flow against sign-off", f"{hold:.1f} / {signed_hold:.1f} ps",
              abs(hold - signed_hold) <= AGREEMENT_PS, f"within {AGREEMENT_PS:.0f} ps")

    width = max(len(row[0]) for row in rows)
    for name, value, verdict, bound in rows:
        if verdict == "FAIL" and name in listed:
            verdict = "OPEN"
        print(f"{verdict}  {name:<{width}}  {value}  ({bound})")
    names = {row[0] for row in rows}
    stale = [name for name in listed if name not in failed]
    for name in stale:
        print(f"FAIL  {name}: listed as open, but it {'is met' if name in names else 'is no target'}; remove the row")
    missed = [name for name in failed if name not in listed]
    if missed or stale:
        print(f"check_recovery: FAIL, {len(missed)} of {len(rows)} targets missed and not listed, {len(stale)} stale rows")
        return 1
    if failed:
        print(f"check_recovery: OPEN, {len(failed)} of {len(rows)} targets missed, each listed as open with its reason")
        for name in failed:
            print(f"  open: {name}: {listed[name]}")
        return 0
    print(f"check_recovery: PASS, {len(rows)} targets met")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"check_recovery: FAIL, {failure}")
        sys.exit(1)
