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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["missing-section", "bad-number", "raised-total"])
    parser.add_argument("source", type=Path, help="a report, or a sign-off run for raised-total")
    parser.add_argument("out", type=Path)
    parser.add_argument("--section", default="activity")
    parser.add_argument("--added-mw", type=float, default=1.0)
    args = parser.parse_args()

    # write the bad copy
    if args.case == "missing-section":
        missing_section(args.source, args.out, args.section)
    elif args.case == "bad-number":
        bad_number(args.source, args.out)
    else:
        raised_total(args.source, args.out, args.added_mw)
    print(f"power_bad_report: {args.case} written to {args.out}")


if __name__ == "__main__":
    main()
