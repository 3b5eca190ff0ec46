#!/usr/bin/env python3
# Four-state reset check

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def say(text):
    print(f"fourstate: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of rmc_top is unknown after reset")
    parser.add_argument("--label", required=True, help="what is simulated, for the report")
    parser.add_argument("--sources", nargs="+", required=True, type=Path, help="design and models, in order")
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--payload-x", action="store_true", help="leave data inputs unknown beside a valid of 0")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {files}, {top}, {cycles} and {plusargs} are replaced")
    args = parser.parse_args()
    started = time.time()

    missing = [path for path in [*args.sources, args.bench] if not path.is_file()]
    if missing:
        for path in missing:
            say(f"missing {path}")
        say(f"FOURSTATE FAIL ({args.label})")
        return 1

    # write the file list
    args.out.mkdir(parents=True, exist_ok=True)
    files = args.out / "files.f"
    files.write_text("\n".join(map(str, [*args.sources, args.bench])) + "\n")

    # run the bench
    plusargs = "+payload_x" if args.payload_x else ""
    command = args.simulate.format(files=shlex.quote(str(files)), top="fourstate_tb", cycles=args.cycles,
                                   plusargs=plusargs)
    say(f"simulating {args.label}: {command}")
    log_path = args.out / "sim.log"
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if re.match(r"(inputs|payload|resets|checked|checking|X on|SIGNAL|FOURSTATE|\d+ checks)|.* is ", line):
                say(line)
        status = process.wait()
    say(f"simulator exit status {status} after {time.time() - started:.0f} s, log {log_path}")

    # judge from the bench's own lines and the exit status
    failures = []
    if status != 0:
        failures.append(f"simulator exit status {status}")
    if "FOURSTATE PASS" not in lines:
        failures.append("the bench did not end with FOURSTATE PASS")
    counted = [line for line in lines if re.match(r"\d+ checks, \d+ errors$", line)]
    if not counted:
        failures.append("the bench reported no checks")
    else:
        checks, errors = map(int, re.findall(r"\d+", counted[-1]))
        if checks == 0 or errors != 0:
            failures.append(f"{checks} checks, {errors} errors")
    unknown = [line for line in lines if line.startswith("SIGNAL")]
    failures.extend(unknown)

    for failure in failures:
        say(failure)
    say(f"{'FOURSTATE PASS' if not failures else 'FOURSTATE FAIL'} ({args.label}, "
        f"{time.time() - started:.0f} s)")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
