#!/usr/bin/env python3
# Bad copies of a power breakdown's inputs

import argparse
import json
import shutil
import sys
from pathlib import Path


def missing_section(report, out, section):
    """The report without one of its sections."""
    kept, skipping = [], False
    for line in report.read_text().splitlines():
        if line.startswith("["):
            skipping = line == f"[{section}]"
        if not skipping:
            kept.append(line)
    if len(kept) == len(report.read_text().splitlines()):
        sys.exit(f"power_bad_report: {report} has no section [{section}] to leave out")
    out.write_text("\n".join(kept) + "\n")


def bad_number(report, out):
    """The report with one instance's internal power written as text."""
    lines = report.read_text().splitlines()
    start = lines.index("[instances]") + 2
    fields = lines[start].split("\t")
    fields[6] = "n/a"
    lines[start] = "\t".join(fields)
    out.write_text("\n".join(lines) + "\n")


def raised_total(run, out, added_mw):
    """A copy of a sign-off run whose power figure is raised, with the same table of instances."""
    (out / "power").mkdir(parents=True, exist_ok=True)
    report = json.loads((run / "report.json").read_text())
    report["figures"]["power_mw"] += added_mw
    (out / "report.json").write_text(json.dumps(report))
    shutil.copyfile(run / "power" / "instances.tsv", out / "power" / "instances.tsv")


def ungated_sram(report, out):
    """The report with the first SRAM's clock pin found on the ungated clock."""
    lines = report.read_text().splitlines()
    start = lines.index("[clock_sinks]") + 2
    for number in range(start, len(lines)):
        fields = lines[number].split("\t")
        if lines[number].startswith("[") or len(fields) != 4:
            break
        if fields[1] == "macro" and fields[0].endswith("/clk"):
            fields[3] = "-"
            lines[number] = "\t".join(fields)
            out.write_text("\n".join(lines) + "\n")
            return
    sys.exit(f"power_bad_report: {report} has no SRAM clock pin among its clock sinks")


def missing_figure(figures, out, figure):
    """A breakdown's figures with one of them left out."""
    data = json.loads(figures.read_text())
    *path, last = figure.split(".")
    parent = data
    for key in path:
        parent = parent[key]
    del parent[last]
    out.write_text(json.dumps(data))


def other_model(figures, out, power_mw):
    """A breakdown's figures whose padding on the banks' pins draws another power."""
    data = json.loads(figures.read_text())
    data["levels"]["rmc_top"]["padding"]["all"]["power_mw"] = power_mw
    out.write_text(json.dumps(data))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["missing-section", "bad-number", "raised-total", "ungated-sram",
                                         "missing-figure", "other-model"])
    parser.add_argument("source", type=Path,
                        help="a report, a sign-off run for raised-total, or a breakdown's figures for the last two")
    parser.add_argument("out", type=Path)
    parser.add_argument("--section", default="activity")
    parser.add_argument("--added-mw", type=float, default=1.0)
    parser.add_argument("--figure", default="levels.rmc_bank.srams", help="the figure to leave out, as keys with dots")
    parser.add_argument("--padding-mw", type=float, default=0.8)
    args = parser.parse_args()

    # write the bad copy
    if args.case == "missing-section":
        missing_section(args.source, args.out, args.section)
    elif args.case == "bad-number":
        bad_number(args.source, args.out)
    elif args.case == "raised-total":
        raised_total(args.source, args.out, args.added_mw)
    elif args.case == "ungated-sram":
        ungated_sram(args.source, args.out)
    elif args.case == "missing-figure":
        missing_figure(args.source, args.out, args.figure)
    else:
        other_model(args.source, args.out, args.padding_mw)
    print(f"power_bad_report: {args.case} written to {args.out}")


if __name__ == "__main__":
    main()
