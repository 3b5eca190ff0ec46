#!/usr/bin/env python3
# Stand-alone hand-off SDCs

import argparse
import json
import math
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

SCRIPT = Path(__file__).with_name("handoff_sdc.tcl")
TIMEOUT = 1200
# slack agreement between the source SDC and the hand-off SDC, in the session's time unit
TOLERANCE = 0.01
# what ties an SDC to the sign-off procedures that the source SDCs read
FORBIDDEN = (r"(^|[;\[])\s*source\s", r"/opt/signoff", r"\bat_mean_arrival\b", r"\bmean_clock_arrival\b",
             r"-reference_pin\b", r"\bclock_tree_built\b")


def log(text):
    print(f"handoff-sdc: {text}", flush=True)


def run_session(sta, role, prefix, libs, netlist, top, spef, sdc):
    """Run one timing session; return the problems found in its log."""
    for path in list(libs) + [netlist, spef, sdc]:
        if not Path(path).is_file():
            return [f"{path} is missing"]
    env = dict(os.environ, HANDOFF_ROLE=role, HANDOFF_PREFIX=str(prefix), HANDOFF_LIBS=" ".join(map(str, libs)),
               HANDOFF_NETLIST=str(netlist), HANDOFF_TOP=top, HANDOFF_SPEF=str(spef), HANDOFF_SDC=str(sdc))
    log_path = Path(f"{prefix}.{role}.log")
    command = [sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with open(log_path, "w") as stream:
            result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        return [f"the timing tool {sta} is not installed"]
    except subprocess.TimeoutExpired:
        return [f"the {role} session of {sdc} ran out of its {TIMEOUT} s ({log_path})"]
    lines = log_path.read_text(errors="replace").splitlines()
    problems = []
    if result.returncode != 0:
        problems.append(f"the {role} session of {sdc} exited with {result.returncode} ({log_path})")

    # any warning or error while the SDC was read
    inside = None
    for line in lines:
        if line == "handoff-sdc: read_sdc begin":
            inside = []
        elif line == "handoff-sdc: read_sdc end":
            break
        elif inside is not None:
            inside.append(line)
    else:
        problems.append(f"{sdc} was not read to its end ({log_path})")
    for line in inside or []:
        if re.search(r"warning|error", line, re.I):
            problems.append(f"reading {sdc}: {line.strip()}")
    for line in lines:
        if re.match(r"(Error|\[ERROR)", line):
            problems.append(f"{log_path}: {line.strip()}")
    return problems


def read_timing(path):
    """clocks, port slacks, worst and total slacks, and the open endpoints of a session"""
    timing = {"clock": {}, "port": {}, "worst": {}, "tns": {}, "unconstrained": set(), "untimed": set(),
              "bounded": set(), "nodelay": set(), "endpoints": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock" and len(fields) == 4:
            timing["clock"][fields[1]] = (float(fields[2]), fields[3])
        elif kind == "port" and len(fields) == 4:
            timing["port"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind in ("worst", "tns") and len(fields) == 3:
            timing[kind][fields[1]] = float(fields[2])
        elif kind in ("unconstrained", "untimed", "bounded", "nodelay") and len(fields) == 2:
            timing[kind].add(fields[1])
        elif kind == "endpoints" and len(fields) == 2 and fields[1].isdigit():
            timing["endpoints"] = int(fields[1])
        else:
            raise ValueError(f"{path} line {number} is not understood: {line}")
    for kind in ("worst", "tns"):
        if set(timing[kind]) != {"max", "min"}:
            raise ValueError(f"{path} lacks the {kind} slack of setup or hold")
    if not timing["clock"] or not timing["port"]:
        raise ValueError(f"{path} lists no clock or no port")
    if not timing["endpoints"]:
        raise ValueError(f"{path} gives no count of endpoints, so its untimed endpoints are unknown")
    return timing


def differ(first, second):
    if math.isinf(first) or math.isinf(second):
        return first != second
    return abs(first - second) > TOLERANCE


def compare(source, handoff, name):
    """Problems of the hand-off SDC's timing against the source SDC's"""
    problems = []
    # Every endpoint must be timed, in shift too, whatever the source SDC left.
    if handoff["unconstrained"] or handoff["untimed"]:
        untimed = sorted(handoff["unconstrained"] | handoff["untimed"])
        problems.append(f"{name} leaves {len(handoff['unconstrained'])} unconstrained endpoints and "
                        f"{len(handoff['untimed'])} of {handoff['endpoints']} endpoints without a setup or "
                        f"hold check: {', '.join(untimed[:5])}")
    if source["clock"] != handoff["clock"]:
        problems.append(f"{name} gives the clocks {handoff['clock']}, the source SDC {source['clock']}")
    extra = sorted(handoff["nodelay"] - source["nodelay"])
    if extra:
        problems.append(f"{name} leaves {len(extra)} more than the source SDC as a port without a delay: "
                        f"{', '.join(extra[:5])}")
    changed = []
    for port, slacks in sorted(source["port"].items()):
        other = handoff["port"].get(port)
        if other is None:
            problems.append(f"{name}: port {port} is missing from the session")
            continue
        for side, before, after in zip(("setup", "hold"), slacks, other):
            if math.isfinite(before) and not math.isfinite(after):
                problems.append(f"{name} leaves the {side} paths of port {port} unconstrained, which the source SDC constrains")
            elif differ(before, after):
                changed.append(f"{port} {side} {after:.4f} against {before:.4f}")
    if changed:
        problems.append(f"{name}: {len(changed)} port slacks differ from the source SDC's, first {'; '.join(changed[:3])}")
    for kind in ("worst", "tns"):
        for side in ("max", "min"):
            if differ(source[kind][side], handoff[kind][side]):
                problems.append(f"{name}: {kind} {side} slack {handoff[kind][side]} against the source SDC's "
                                f"{source[kind][side]}")
    return problems


def logical_lines(text):
    # join the lines that write_sdc continues with a backslash
    return re.sub(r"\s*\\\n\s*", " ", text).splitlines()


def tokens(line):
    """Words of an SDC command, with each bracketed or braced group as one word"""
    words = []
    index = 0
    while index < len(line):
        if line[index] == " ":
            index += 1
            continue
        start = index
        depth = 0
        while index < len(line) and (depth or line[index] != " "):
            if line[index] in "[{":
                depth += 1
            elif line[index] in "]}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced brackets in: {line}")
        words.append(line[start:index])
    return words


def objects(word):
    # (kind, name) of every object in a get_* call or a list of them
    found = re.findall(r"get_(\w+) \{([^}]*)\}", word)
    if not found:
        raise ValueError(f"no objects in {word}")
    return [(kind, name) for kind, names in found for name in names.split()]


def object_list(items):
    calls = [f"[get_{kind} {{{name}}}]" for kind, name in items]
    return calls[0] if len(calls) == 1 else f"[list {' '.join(calls)}]"


def resolve_delays(flat, references):
    """The flat SDC with every delay against a reference pin turned into a plain number"""
    rises = {}
    for line in logical_lines(flat):
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line)
            waveform = re.search(r"-waveform \{(\S+) \S+\}", line)
            rises[name[1] if name else None] = float(waveform[1]) if waveform else 0.0

    # turn each delay into a number, and note by how much it moved
    shifts = {}
    output = []
    for line in logical_lines(flat):
        match = re.match(r"(set_input_delay|set_output_delay) (-?[\d.]+) (.*)$", line)
        if not match or "-reference_pin" not in line:
            output.append(line)
            continue
        command, value, rest = match[1], float(match[2]), match[3]
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", rest)
        pin = re.search(r" ?-reference_pin \[get_pins \{([^}]+)\}\]", rest)
        if not clock or not pin or "-clock_fall" in rest:
            raise ValueError(f"a delay that cannot be resolved: {line}")
        key = (clock[1], pin[1])
        if key not in references or clock[1] not in rises:
            raise ValueError(f"no clock arrival recorded for {key[1]} on {key[0]}")
        early, late = (time - rises[clock[1]] for time in references[key])
        rest = rest[:pin.start()] + rest[pin.end():]
        sign = 1 if command == "set_input_delay" else -1
        sides = [side for side in ("min", "max") if re.search(rf"(^| )-{side}( |$)", rest)]
        if len(sides) == 2:
            raise ValueError(f"a delay with both -min and -max: {line}")
        ports = [name for kind, name in objects(tokens(rest)[-1]) if kind == "ports"]
        for side in sides or ["min", "max"]:
            shift = sign * (early if side == "min" else late)
            flags = rest if sides else f"-{side} {rest}"
            output.append(f"{command} {value + shift:.4f} {flags}")
            direction = "from" if command == "set_input_delay" else "to"
            for port in ports:
                shifts.setdefault((direction, port, side), set()).add(round(shift, 4))
    if "-reference_pin" in "\n".join(output):
        raise ValueError("a -reference_pin is left in the resolved SDC")
    lines, moved = bound_exceptions(output, shifts)
    return "\n".join(lines) + "\n", moved


def bound_exceptions(lines, shifts):
    """A bound that ignores clock latency ignored the reference pin's arrival too. Where its
    paths start or end at a port whose delay now holds that arrival, move the bound by as much."""
    exceptions = []
    for number, line in enumerate(lines):
        words = tokens(line)
        if words and words[0] in ("set_max_delay", "set_min_delay") and "-ignore_clock_latency" in words:
            exceptions.append((number, words))
    if not exceptions:
        return lines, 0

    # read each bound's ends
    parsed = {}
    for number, words in exceptions:
        ends = {"-from": [], "-to": []}
        flags = []
        index = 1
        while index < len(words) - 1:
            word = words[index]
            if word in ends:
                ends[word] = objects(words[index + 1])
                index += 2
                continue
            if word.startswith("-") and word not in ("-ignore_clock_latency", "-rise", "-fall", "-reset_path"):
                raise ValueError(f"a bound that cannot be resolved ({word}): {lines[number]}")
            flags.append(word)
            index += 1
        side = "max" if words[0] == "set_max_delay" else "min"
        parsed[number] = (words[0], side, flags, ends["-from"], ends["-to"], float(words[-1]))

    def shift(item, direction, side):
        kind, name = item
        if kind == "clocks":
            raise ValueError(f"a bound from or to clock {name} that ignores clock latency")
        moved = shifts.get((direction, name, side), {0.0}) if kind == "ports" else {0.0}
        if len(moved) > 1:
            raise ValueError(f"port {name} has delays of several clocks under a bound that ignores clock latency")
        return next(iter(moved))

    def groups(items, direction, side):
        found = {}
        for item in items:
            found.setdefault(shift(item, direction, side), []).append(item)
        return found

    result = list(lines)
    moved_bounds = 0
    for number, (command, side, flags, starts, ends, value) in parsed.items():
        start_groups = groups(starts, "from", side) if starts else {0.0: []}
        if ends:
            end_groups = groups(ends, "to", side)
        else:
            # Outputs that a sharper bound from the same start names keep that bound.
            named = {item for other, (_, other_side, _, other_starts, other_ends, _) in parsed.items()
                     if other != number and other_side == side and set(other_starts) & set(starts)
                     for item in other_ends}
            moved = [("ports", port) for (direction, port, port_side), values in sorted(shifts.items())
                     if direction == "to" and port_side == side and ("ports", port) not in named
                     and values != {0.0}]
            end_groups = {0.0: []}
            for key, items in groups(moved, "to", side).items():
                end_groups.setdefault(key, []).extend(items)
        replacement = []
        order = lambda group: (group[0] != 0.0, group[0])
        for start_shift, start_items in sorted(start_groups.items(), key=order):
            for end_shift, end_items in sorted(end_groups.items(), key=order):
                if not ends and end_shift == 0.0 and end_items:
                    continue
                words = [command] + flags
                if start_items:
                    words += ["-from", object_list(start_items)]
                if end_items:
                    words += ["-to", object_list(end_items)]
                words.append(f"{value + start_shift + end_shift:.4f}")
                replacement.append(" ".join(words))
        moved_bounds += len(replacement) > 1 or replacement[0] != lines[number]
        result[number] = "\n".join(replacement)
    return result, moved_bounds


def read_references(path):
    references = {}
    for line in Path(path).read_text().splitlines():
        clock, pin, early, late = line.split("\t")
        references[(clock, pin)] = (float(early), float(late))
    return references


def read_units(path):
    units = dict(line.split() for line in Path(path).read_text().splitlines() if line.strip())
    return units["time"].lstrip("1"), units["capacitance"].lstrip("1")


def resolve(job, sta):
    """Source SDC to a resolved body; returns (body, references, units) or raises"""
    prefix = Path(job["prefix"])
    problems = run_session(sta, "resolve", prefix, job["libs"], job["netlist"], job["top"], job["spef"], job["sdc"])
    if problems:
        raise RuntimeError("; ".join(problems))
    references = read_references(f"{prefix}.references.tsv")
    body, moved = resolve_delays(Path(f"{prefix}.flat.sdc").read_text(), references)
    body = "\n".join(line for line in body.splitlines() if not line.startswith("#")) + "\n"
    return body, references, read_units(f"{prefix}.units.txt"), moved


def lint(path):
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        for pattern in FORBIDDEN:
            if re.search(pattern, code):
                problems.append(f"{path} line {number} does not stand alone: {line.strip()[:100]}")
                break
    return problems


def check(job, sdc, views, sta, prefix=None):
    """Problems of a hand-off SDC in a plain session of the hand-off views"""
    name = Path(sdc).name
    if not Path(sdc).is_file():
        return [f"{sdc} is missing"]
    problems = lint(sdc)
    reference = Path(f"{job['prefix']}.timing.tsv")
    if not reference.is_file():
        return problems + [f"{reference}, the source SDC's timing, is missing"]
    libs = list(job["kit_libs"]) + [Path(views) / item for item in job["view_libs"]]
    prefix = Path(prefix or f"{job['prefix']}.plain")
    timing = Path(f"{prefix}.timing.tsv")
    timing.unlink(missing_ok=True)
    session = run_session(sta, "check", prefix, libs, Path(views) / job["view_netlist"], job["top"],
                          Path(views) / job["view_spef"], sdc)
    problems += session
    if session:
        return problems
    try:
        problems += compare(read_timing(reference), read_timing(timing), name)
    except (OSError, ValueError) as error:
        problems.append(str(error))
    return problems


def header(job, corners, references, units, moved, describe, per_corner):
    level, mode = job["level"], job["mode"]
    where = f"the {corners[0]} corner" if per_corner else f"the {', '.join(corners)} corners"
    paragraphs = [
        f"Generated by make handoff (scripts/handoff.py and scripts/handoff_sdc.tcl); do not edit. "
        f"The timing tool (sta) read {job['netlist']} and {job['spef']}, the routed level, with the "
        f"Liberty of the corner, then {job['sdc']} at {describe} with the clock tree built, and "
        "wrote the constraints back with write_sdc. The source SDC gives the reasons for its exceptions.",
        "The sequential cells were read from copies of the kit's libraries in which the clock gates' CLK to "
        "GCLK falling arc has no when condition (scripts/icg_liberty.py). With scan_en held at 1 the timer "
        "drops the rising arc of a gate whose library keeps that condition, and leaves every register "
        "behind the gate untimed in shift mode.",
        "The source SDC sets every port budget against the mean clock arrival at the registers, by a "
        "-reference_pin on the register nearest that mean. Here each such delay is a plain number against "
        "the clock at the port: an input delay adds the clock arrival at that register, early for -min "
        "and late for -max, and an output delay subtracts it.",
    ]
    if moved:
        paragraphs.append("A bound with -ignore_clock_latency left that arrival out of the source SDC's port "
                          "delays too. Where such a bound starts at an input or ends at an output whose "
                          "delay now holds the arrival, a bound of its own for those ports moves by the same "
                          f"amount ({moved} bounds).")
    lines = [f"# {level}, {mode} mode, at {where}: constraints for chip integration"]
    for paragraph in paragraphs:
        lines.append("#")
        lines += ["# " + line for line in textwrap.wrap(paragraph, 94)]
    lines.append("#")
    width = max(len(pin) for corner in corners for _, pin in references[corner])
    lines.append(f"# {'Clock':<12} {'Reference register':<{width}} {'Early':>9} {'Late':>9}")
    for corner in corners:
        for (clock, pin), (early, late) in sorted(references[corner].items()):
            label = f"{clock} {corner}" if len(corners) > 1 else clock
            lines.append(f"# {label:<12} {pin:<{width}} {early:>9.3f} {late:>9.3f}")
    lines.append("#")
    if per_corner:
        lines.append("# These arrivals differ between corners, so each corner has a file of its own.")
    lines.append(f"# Clocks are propagated. Times are in {units[0]} and capacitances in {units[1]}.")
    return "\n".join(lines) + "\n\n"


def write_all(jobs, out, describe, sta, parallel):
    """Resolve every (level, mode) at each corner and write the hand-off SDCs into out; returns
    ({file name: [jobs]}, problems)."""
    from concurrent.futures import ThreadPoolExecutor

    results = {}
    problems = []
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = {pool.submit(resolve, job, sta): job for job in jobs}
        for future, job in futures.items():
            key = (job["level"], job["mode"], job["corner"])
            try:
                results[key] = future.result()
                log(f"resolved {job['sdc']} at {job['corner']}")
            except (RuntimeError, ValueError, OSError, KeyError) as error:
                problems.append(f"{job['sdc']} at {job['corner']}: {error}")
    if problems:
        return {}, problems

    files = {}
    groups = {}
    for job in jobs:
        groups.setdefault((job["level"], job["mode"]), []).append(job)
    for (level, mode), members in groups.items():
        corners = [job["corner"] for job in members]
        bodies = {job["corner"]: results[(level, mode, job["corner"])][0] for job in members}
        references = {job["corner"]: results[(level, mode, job["corner"])][1] for job in members}
        units = results[(level, mode, corners[0])][2]
        moved = max(results[(level, mode, corner)][3] for corner in corners)
        if len(set(bodies.values())) == 1:
            name = f"{level}.{mode}.sdc"
            text = header(members[0], corners, references, units, moved, describe, False) + bodies[corners[0]]
            (out / name).write_text(text)
            files[name] = members
        else:
            for job in members:
                name = f"{level}.{mode}.{job['corner']}.sdc"
                text = header(job, [job["corner"]], references, units, moved, describe, True) + bodies[job["corner"]]
                (out / name).write_text(text)
                files[name] = [job]
        log(f"{level} {mode}: {', '.join(name for name in files if name.startswith(f'{level}.{mode}.'))}")
    return files, []


def check_all(files, out, sta, parallel):
    from concurrent.futures import ThreadPoolExecutor

    problems = []
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = {}
        for name, members in files.items():
            for job in members:
                futures[pool.submit(check, job, out / name, out, sta)] = (name, job)
        for future, (name, job) in futures.items():
            found = future.result()
            problems += found
            verdict = "FAIL" if found else "loads and times as its source"
            log(f"{name} at {job['corner']}: {verdict}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="check one hand-off SDC against its source's timing")
    parser.add_argument("job", type=Path, help="the job record that make handoff left beside the session logs")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="folder for the session's files")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    if not args.job.is_file():
        log(f"FAIL, {args.job} is missing")
        return 1
    job = json.loads(args.job.read_text())
    args.work.mkdir(parents=True, exist_ok=True)
    problems = check(job, args.sdc, args.views, args.sta, args.work / args.sdc.stem)
    for problem in problems:
        log(f"FAIL {problem}")
    log(f"FAIL, {len(problems)} problems" if problems else f"PASS, {args.sdc} loads and times as its source")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
