#!/usr/bin/env python3
# Published clock arrivals against the sign-off's

import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 0.05
TABLE = "Mean clock arrival at the port registers"
NEEDED = [(clock, corner) for clock in ("clk", "reg_clk") for corner in ("SS", "FF")]


class Failure(Exception):
    pass


def published(path, column):
    """{(clock, corner): ps} of one column of the integration notes' arrival table"""
    text = Path(path).read_text()
    table = re.search(rf"list-table:: {re.escape(TABLE)}\n(.*?)(?:\n\S|\Z)", text, re.S)
    if not table:
        raise Failure(f"{path}: no table '{TABLE}'")
    rows = re.split(r"\n   \* - ", "\n" + table.group(1).strip("\n"))[1:]
    cells = [[cell.strip() for cell in re.findall(r"(?:^|\n     - )([^\n]*)", row)] for row in rows if row.strip()]
    if len(cells) < 2:
        raise Failure(f"{path}: the arrival table has no rows")
    header = cells[0]
    if column not in header:
        raise Failure(f"{path}: the arrival table has no column '{column}' (columns: {', '.join(header)})")
    index = header.index(column)
    found = {}
    for row in cells[1:]:
        clock = row[0].strip("`")
        if index >= len(row) or not row[index] or row[index] == "-":
            continue
        match = re.fullmatch(r"(-?[0-9.]+) ps", row[index])
        if not match:
            raise Failure(f"{path}: '{column}' arrival of {clock} at {row[1]} does not parse: {row[index]!r}")
        found[(clock, row[1])] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path, help="the top's sign-off report.json")
    parser.add_argument("--integration", required=True, type=Path)
    parser.add_argument("--column", required=True, help="the column of the arrival table that holds this build")
    args = parser.parse_args()

    try:
        table = published(args.integration, args.column)
        report = json.loads(args.report.read_text())
        figures = report.get("figures")
        if not figures:
            raise Failure(f"{args.report}: no figures")
        missing = [f"{clock} at {corner}" for clock, corner in NEEDED if (clock, corner) not in table]
        if missing:
            raise Failure(f"{args.integration}: '{args.column}' publishes no arrival of {', '.join(missing)}")
    except (Failure, OSError, ValueError) as error:
        print(f"check_arrivals: FAIL, {error}")
        return 1

    print(f"check_arrivals: {report.get('name')} ({args.report}) against '{args.column}' of {args.integration}")
    failed = 0
    for (clock, corner), shown in sorted(table.items()):
        key = f"clock_arrival_{clock}_func_{corner}_ns"
        if key not in figures:
            print(f"FAIL {clock} at {corner}: published {shown:.1f} ps, the sign-off gives no {key}")
            failed += 1
            continue
        measured = 1000.0 * figures[key]
        verdict = "PASS" if abs(measured - shown) <= TOLERANCE_PS else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {clock} at {corner}: published {shown:.1f} ps, sign-off {measured:.3f} ps, "
              f"target within {TOLERANCE_PS} ps")
    print(f"check_arrivals: {'FAIL' if failed else 'PASS'}, {len(table) - failed} of {len(table)} published arrivals")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
