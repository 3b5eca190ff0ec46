#!/usr/bin/env python3
# Hand-off views of both levels

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import handoff_sdc

LEVELS = ("rmc_bank", "rmc_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
STAGES = ("synth", "floorplan", "scan", "pdn", "gplace", "place", "cts", "route", "final")
BANK_COUNT = 8
SRAMS_PER_BANK = 4
SRAM = "fakeram_256x64"

# checks that may stand as open items; a missing or stale file never can
CONTENT_CHECKS = ("lef-pins", "lef-size", "lef-overlap", "lef-notch", "liberty", "netlist", "spef",
                  "gds", "signoff-current")


def log(text):
    print(f"handoff: {text}", flush=True)


class Findings:
    def __init__(self, open_items):
        self.open_items = set(open_items)
        self.problems = []
        self.open = []
        self.failed_checks = set()

    def fail(self, check, text):
        self.failed_checks.add(check)
        if check in self.open_items:
            self.open.append((check, text))
            log(f"OPEN {check}: {text}")
        else:
            self.problems.append((check, text))
            log(f"FAIL {check}: {text}")


hashes = {}


def sha256(path):
    path = Path(path)
    key = str(path.resolve())
    if key not in hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        hashes[key] = digest.hexdigest()
    return hashes[key]


def remap(name, build):
    # Stamps and sign-off reports name build files under build/, where the project keeps its
    # build; read them from the build that is handed off.
    if name.startswith("build/"):
        return build / name[len("build/"):]
    return Path(name)


def build_name(path, build):
    # name a file of the build as stamps and sign-off reports do
    relative = os.path.relpath(Path(path).resolve(), Path(build).resolve())
    return str(path) if relative.startswith("..") else f"build/{relative}"


def views(folders):
    """(source, name in the hand-off, content) of every view but the SDCs, which are resolved"""
    items = []
    for level in LEVELS:
        folder = folders[level]
        if level == "rmc_top":
            gds_text = f"layout of {level} with the {BANK_COUNT} banks merged (sign-off's DRC and LVS read it)"
        else:
            gds_text = f"layout of {level}"
        items.append((folder / "final.gds", f"{level}.gds", gds_text))
        items.append((folder / "abstract" / f"{level}.lef", f"{level}.lef", f"abstract of {level}"))
        for corner in CORNERS:
            items.append((folder / "abstract" / f"{level}_{corner}.lib", f"{level}_{corner}.lib",
                          f"timing view of {level} at {corner}"))
        items.append((folder / "final.v", f"{level}.v", f"routed netlist of {level}"))
        items.append((folder / "final.spef", f"{level}.spef",
                      f"parasitics of {level}, one extraction for SS, TT and FF"))
    return items


def read_stamp(path):
    entries = []
    for line in path.read_text().splitlines():
        if line.startswith("settings "):
            continue
        digest, name = line.split(None, 1)
        entries.append((digest, name.strip()))
    return entries


def check_build(build, folders, stages, findings):
    """Every stage's recorded inputs must be the files that are there now, and every output
    must be at least as new as the record of the run that wrote it."""
    stamped = set()
    for level in LEVELS:
        folder = folders[level]
        records = [(stage, folder / f"{stage}.stamp") for stage in stages[level]]
        records.append(("views", folder / "abstract" / "views.stamp"))
        if level == "rmc_bank":
            records.append(("placed views", folder / "abstract" / "placed" / "views.stamp"))
        log(f"comparing the recorded inputs of {len(records)} {level} runs with the files")
        for stage, stamp in records:
            if not stamp.is_file():
                findings.fail("stale", f"{stamp} is missing, so the {stage} run of {level} is unknown")
                continue
            for digest, name in read_stamp(stamp):
                path = remap(name, build)
                stamped.add(name)
                if not path.is_file():
                    findings.fail("missing", f"{path}, an input of the {stage} run of {level}")
                elif sha256(path) != digest:
                    findings.fail("stale", f"{path} changed after the {stage} run of {level} read it")

        # compare outputs with the record of the run that wrote them
        outputs = [(f"{stage}.stamp", f"{stage}.odb") for stage in stages[level][1:]]
        outputs.append(("synth.stamp", "synth.v"))
        outputs += [("final.stamp", name) for name in ("final.def", "final.v", "final.spef")]
        outputs += [("abstract/views.stamp", f"abstract/{level}_{corner}.lib") for corner in CORNERS]
        outputs.append(("abstract/views.stamp", f"abstract/{level}.lef"))
        if level == "rmc_bank":
            # the top reads only the slow view of the placed bank
            outputs += [("abstract/placed/views.stamp", f"abstract/placed/{level}_SS.lib"),
                        ("abstract/placed/views.stamp", f"abstract/placed/{level}.lef")]
        outputs += [("final.odb", "final.gds"), ("final.def", "final.gds")]
        if level == "rmc_top":
            outputs.append((folders["rmc_bank"] / "final.gds", "final.gds"))
        for source, output in outputs:
            source_path = folder / source
            output_path = folder / output
            if not output_path.is_file() or not source_path.is_file():
                continue
            if output_path.stat().st_mtime < source_path.stat().st_mtime:
                if output == "final.gds" and judged_together(build, folders, level):
                    log(f"{output_path} is older than {source_path.resolve()}, but the sign-off run "
                        f"of {level} read this GDS together with the files that are there now")
                    continue
                findings.fail("stale", f"{output_path} is older than {source_path.resolve()}")
    return stamped


# the folder under BUILD/signoff of each level's sign-off run
SIGNOFF_NAMES = {level: level for level in LEVELS}


def judged_together(build, folders, level):
    # A stage that is run again can write the same DEF. Its GDS, merged from that DEF and the
    # bank's GDS, still holds where the level's sign-off run read exactly these files together.
    path = build / "signoff" / SIGNOFF_NAMES[level] / "report.json"
    if not path.is_file():
        return False
    inputs = json.loads(path.read_text()).get("inputs", {})
    names = [build_name(folders[level] / "final.gds", build), build_name(folders[level] / "final.def", build)]
    if level == "rmc_top":
        names.append(build_name(folders["rmc_bank"] / "final.gds", build))
    for name in names:
        source = remap(name, build)
        if name not in inputs or not source.is_file() or sha256(source) != inputs[name]:
            return False
    return True


def local_changes(names):
    # list the stamped inputs of the checkout that differ from the commit
    files = sorted(name for name in names if not name.startswith(("build/", "/")))
    result = subprocess.run(["git", "status", "--porcelain", "--"] + files,
                            capture_output=True, text=True, check=True)
    return [line[3:] for line in result.stdout.splitlines()]


def rtl_ports(level, libraries, findings):
    """Port bits of the level's RTL, as elaboration gives them"""
    design = json.loads(Path(f"designs/{level}.json").read_text())
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "ports.txt"
        script = (f"read_liberty -lib {' '.join(libraries)}; "
                  f"read_slang --top {level} {' '.join(design['files'])}; "
                  f"tee -q -o {listing} portlist {level}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not listing.is_file():
            findings.fail("lef-pins", f"the RTL of {level} did not elaborate: {result.stdout[-300:]}{result.stderr[-300:]}")
            return None
        text = listing.read_text()
    ports = {}
    for direction, high, low, name in re.findall(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", text, re.M):
        high, low = int(high), int(low)
        if high == 0 and low == 0:
            ports[name] = direction
        else:
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        findings.fail("lef-pins", f"no port of {level} in the elaborated RTL")
        return None
    return ports


def def_outline(path):
    # read the DIEAREA of the level's DEF
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match[1])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return units, points
            if line.startswith("COMPONENTS"):
                break
    return units, None


def parse_lef(path, macro):
    text = path.read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if body is None:
        return None
    body = body[1]
    lef = {"pins": set(re.findall(r"^\s*PIN (\S+)", body, re.M)), "size": None, "obs": {}}
    size = re.search(r"^\s*SIZE ([-\d.]+) BY ([-\d.]+) ;", body, re.M)
    if size:
        lef["size"] = (float(size[1]), float(size[2]))
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs[1].splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer:
                values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                points = list(zip(values[0::2], values[1::2]))
                if words[0] == "RECT":
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                lef["obs"].setdefault(layer, []).append(points)
    return lef


def check_lef(level, folders, ports, findings):
    import klayout.db as db

    path = folders[level] / "abstract" / f"{level}.lef"
    lef = parse_lef(path, level)
    if lef is None:
        findings.fail("lef-pins", f"{path} has no MACRO {level}")
        return
    if ports is not None:
        absent = sorted(name for name in ports if name not in lef["pins"])
        if absent:
            findings.fail("lef-pins", f"{len(absent)} of {len(ports)} port bits of {level} have no PIN in "
                          f"{path.name}, first {', '.join(absent[:5])}")
        else:
            log(f"{path.name}: a PIN for each of the {len(ports)} port bits of {level}")

    # read the outline of the routed level, in microns
    units, outline = def_outline(folders[level] / "final.def")
    if not units or not outline:
        findings.fail("lef-size", f"no DIEAREA in {folders[level] / 'final.def'}")
        return
    scale = 1.0 / units
    die = db.DPolygon([db.DPoint(x * scale, y * scale) for x, y in outline])
    box = die.bbox()
    if lef["size"] is None or abs(lef["size"][0] - box.width()) > 1e-3 or abs(lef["size"][1] - box.height()) > 1e-3:
        findings.fail("lef-size", f"{path.name} SIZE {lef['size']} against the die's {box.width()} x {box.height()} um")
    rectangular = len(outline) == 4 and die.area() == box.area()
    if rectangular:
        return

    # An L-shaped level must give its outline as the OVERLAP polygon, not its bounding box.
    corners = " ".join(f"({point.x:g} {point.y:g})" for point in die.each_point_hull())
    overlap = lef["obs"].get("OVERLAP", [])
    region = db.Region()
    for points in overlap:
        region.insert(db.DPolygon([db.DPoint(x, y) for x, y in points]).to_itype(0.001))
    die_region = db.Region(die.to_itype(0.001))
    if not overlap:
        findings.fail("lef-overlap", f"{path.name} has no OVERLAP geometry, so an integrator sees only its "
                      f"{box.width():g} x {box.height():g} um SIZE, not the die {corners}")
    elif not (region ^ die_region).is_empty():
        findings.fail("lef-overlap", f"the OVERLAP of {path.name} covers {region.area() * 1e-6:g} um2, "
                      f"not the die {corners} ({die.area():g} um2)")
    else:
        log(f"{path.name}: OVERLAP is the die outline {corners}")

    # check that nothing of the level blocks the notch
    notch = db.Region(box.to_itype(0.001)) - die_region
    blocked = []
    for layer, shapes in sorted(lef["obs"].items()):
        if layer == "OVERLAP":
            continue
        blocking = db.Region()
        for points in shapes:
            blocking.insert(db.DPolygon([db.DPoint(x, y) for x, y in points]).to_itype(0.001))
        if not (blocking & notch).is_empty():
            blocked.append(layer)
    if blocked:
        findings.fail("lef-notch", f"{path.name} obstructs the notch ({notch.bbox().to_dtype(0.001)}) on "
                      f"{len(blocked)} layers: {' '.join(blocked)}")
    else:
        log(f"{path.name}: no obstruction in the notch")


def check_liberty(level, folders, ports, reference_voltages, findings):
    before = len(findings.problems) + len(findings.open)
    for corner in CORNERS:
        path = folders[level] / "abstract" / f"{level}_{corner}.lib"
        text = path.read_text()
        library = re.search(r"^library\s*\(\s*\"?([^\")\s]+)", text, re.M)
        if not library or library[1] != f"{level}_{corner}":
            findings.fail("liberty", f"{path.name} names its library {library[1] if library else 'nothing'}")
        if not re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", text, re.M):
            findings.fail("liberty", f"{path.name} has no cell {level}")
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
        expected = reference_voltages.get(corner)
        if not voltage or expected is None or abs(float(voltage[1]) - expected) > 1e-6:
            findings.fail("liberty", f"{path.name} has nom_voltage {voltage[1] if voltage else 'none'}, "
                          f"the {corner} cells {expected}")
        if ports is not None:
            pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", text, re.M))
            absent = sorted(set(ports) - pins)
            if absent:
                findings.fail("liberty", f"{path.name} lacks {len(absent)} port bits, first {', '.join(absent[:5])}")
    if len(findings.problems) + len(findings.open) == before:
        log(f"{level}: Liberty at {', '.join(CORNERS)} names its corner and every port bit")


def check_netlist(level, folders, findings):
    path = folders[level] / "final.v"
    text = path.read_text()
    if not re.search(rf"^module {level}\b", text, re.M):
        findings.fail("netlist", f"{path} has no module {level}")
    child, count = ("rmc_bank", BANK_COUNT) if level == "rmc_top" else (SRAM, SRAMS_PER_BANK)
    found = len(re.findall(rf"^\s*{child}\s+\S+\s*\(", text, re.M))
    if found != count:
        findings.fail("netlist", f"{path} has {found} instances of {child}, not {count}")
    else:
        log(f"{path.name}: module {level} with {found} instances of {child}")

    spef = folders[level] / "final.spef"
    with open(spef) as stream:
        head = stream.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    if not design or design[1] != level:
        findings.fail("spef", f"{spef} is for {design[1] if design else 'no design'}, not {level}")


def count_shapes(layout, name, layer):
    if layer is None:
        return 0
    count = 0
    shapes = layout.cell(name).begin_shapes_rec(layer)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def check_gds(folders, findings):
    import klayout.db as db

    log("reading both layouts")
    bank = db.Layout()
    bank.read(str(folders["rmc_bank"] / "final.gds"))
    top = db.Layout()
    top.read(str(folders["rmc_top"] / "final.gds"))
    empty = set()
    for layout, name in ((bank, "rmc_bank"), (top, "rmc_top")):
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [name]:
            findings.fail("gds", f"{name}'s GDS has the top cells {tops}")
            return {"empty": empty, "renamed": []}
        for index in layout.cell(name).called_cells():
            cell = layout.cell(index)
            if cell.bbox().empty():
                empty.add(cell.name)
    if empty - {SRAM}:
        findings.fail("gds", f"empty cells besides {SRAM}: {', '.join(sorted(empty - {SRAM}))}")

    # check that the top's GDS holds eight copies of the bank's own layout
    placed = sum(1 for instance in top.cell("rmc_top").each_inst() if instance.cell.name == "rmc_bank")
    if placed != BANK_COUNT:
        findings.fail("gds", f"the top's GDS places {placed} banks, not {BANK_COUNT}")
    merged = top.cell("rmc_bank")
    if merged is None or merged.bbox().empty():
        findings.fail("gds", "the top's GDS has no layout in its rmc_bank cell")
        return {"empty": empty, "renamed": []}
    log("comparing the bank inside rmc_top.gds with rmc_bank.gds, layer by layer")
    store = db.DeepShapeStore()
    store.threads = 4
    differing = []
    for layer in bank.layer_indexes():
        info = bank.get_info(layer)
        other = top.find_layer(info)
        own = db.Region(bank.cell("rmc_bank").begin_shapes_rec(layer), store)
        copy = db.Region(merged.begin_shapes_rec(other), store) if other is not None else db.Region()
        counts = [count_shapes(bank, "rmc_bank", layer), count_shapes(top, "rmc_bank", other)]
        if counts[0] != counts[1] or not (own ^ copy).is_empty():
            differing.append(f"{info.layer}/{info.datatype}")
    for layer in top.layer_indexes():
        info = top.get_info(layer)
        if bank.find_layer(info) is None and count_shapes(top, "rmc_bank", layer):
            differing.append(f"{info.layer}/{info.datatype}")
    if differing:
        findings.fail("gds", f"the rmc_bank cell in the top's GDS differs from the bank's GDS on {' '.join(differing)}")
    else:
        log(f"rmc_top.gds: {placed} banks, each the same shapes as rmc_bank.gds")
    renamed = sorted(cell.name for cell in top.each_cell() if re.search(r"\$\d+$", cell.name))
    return {"empty": empty, "renamed": renamed}


def check_signoff(build, stamped, findings):
    """Each level's last sign-off run: its verdict, and whether it read the files of this build"""
    runs = {}
    for level in LEVELS:
        path = build / "signoff" / SIGNOFF_NAMES[level] / "report.json"
        if not path.is_file():
            findings.fail("signoff-current", f"{path} is missing, so no sign-off run of {level} is known")
            continue
        report = json.loads(path.read_text())
        inputs = report.get("inputs", {})

        # A changed layout, view or build input means that sign-off judged another build. A
        # changed bench or model leaves the views as judged, and is only listed.
        changed = []
        for name, digest in sorted(inputs.items()):
            source = remap(name, build)
            if not source.is_file() or sha256(source) != digest:
                changed.append(name)
        judged = [name for name in changed if name.startswith("build/") or name in stamped]
        others = [name for name in changed if name not in judged]
        failed = sorted(name for name, check in report.get("checks", {}).items()
                        if check.get("status") not in ("pass", "n/a"))
        runs[level] = {"path": path, "name": report.get("name"), "verdict": report.get("verdict"),
                       "version": report.get("version"), "inputs": len(inputs),
                       "judged": judged, "others": others, "failed": failed}
        if judged:
            findings.fail("signoff-current", f"{len(judged)} of the {len(inputs)} files that the {level} "
                          f"sign-off run read are no longer this build's: {', '.join(judged[:6])}")
        log(f"sign-off of {level}: {report.get('verdict')}; of its {len(inputs)} inputs, {len(judged)} "
            f"layout or build files and {len(others)} others changed since")
    return runs


def corner_voltages(libraries):
    voltages = {}
    for item in libraries:
        corner, path = item.split("=", 1)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            match = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", stream.read(200000), re.M)
        if match:
            voltages[corner] = float(match[1])
    return voltages


def write_manifest(out, items, describe, dirty_inputs, runs, findings, layout, build, title, notes):
    lines = [
        "Generated by scripts/handoff.py; every figure below is read from the files.",
        "",
        title,
        "",
    ]
    if notes:
        lines += notes + [""]
    lines.append(f"Checkout: {describe}")
    if dirty_inputs:
        lines.append(f"The build read these files with local changes: {', '.join(dirty_inputs)}")
    elif describe.endswith("-dirty"):
        lines.append("The build read this commit's files: the local changes are in files that no run of it read.")
    else:
        lines.append("The build read this commit's files.")
    lines.append(f"Build: {build}")
    lines.append("")
    lines.append("Sign-off runs (report.json records no commit, so its inputs' hashes are compared instead):")
    for level in LEVELS:
        run = runs.get(level)
        if run is None:
            lines.append(f"  {level}: no report")
            continue
        if run["judged"]:
            status = f"it read other versions of {', '.join(run['judged'])}"
        else:
            status = "it read this build's layout, views and build inputs"
        if run["others"]:
            status += f"; changed since, and not read by the build: {', '.join(run['others'])}"
        failed = f", not passed: {', '.join(run['failed'])}" if run["failed"] else ""
        lines.append(f"  {run['name']}: SIGNOFF {run['verdict']}{failed} ({run['path']}, "
                     f"version {run['version']}); {status}")
    lines.append("")
    lines.append("The kit has one set of extraction rules, so each level's SPEF is one extraction and "
                 "holds for SS, TT and FF alike.")
    lines.append("The SDCs stand alone. The port budgets that the source constraints take from the mean clock "
                 "arrival are plain numbers, resolved at each corner from the routed level, as each file's header "
                 "says. Each SDC was read and timed with these views alone and gave the port slacks of its source.")
    lines.append("Those sessions read the kit's cell libraries, with the sequential ones copied so that the clock "
                 "gates' CLK to GCLK falling arc has no when condition, and left no endpoint untimed. With the "
                 "kit's own sequential libraries the timer leaves every register behind a clock gate untimed in "
                 "shift mode.")
    if SRAM in layout["empty"]:
        lines.append(f"{SRAM} has no layout in the kit, so its {BANK_COUNT * SRAMS_PER_BANK} instances are "
                     "empty cells in both GDS files and must be replaced by the memory's own layout.")
    if layout["renamed"]:
        lines.append(f"{len(layout['renamed'])} cells of rmc_top.gds carry a $N suffix (such as "
                     f"{layout['renamed'][0]}): the bank's GDS and the top's own cell library both define "
                     "them, and the merge renamed the bank's copies.")
    if findings.open:
        lines.append("")
        lines.append("Open items:")
        for check, text in findings.open:
            lines.append(f"  {check}: {text}")
    lines.append("")
    width = max(len(name) for _, name, _ in items)
    lines.append(f"{'File':<{width}}  {'Bytes':>10}  {'SHA-256':<64}  Content")
    for source, name, content in items:
        path = out / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>10}  {sha256(path)}  {content}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


def sdc_jobs(folders, sdc_folders, cell_libs, sram_lib, work):
    """One timing session of each level, mode and corner"""
    jobs = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                if level == "rmc_bank":
                    macro_libs, view_libs = [str(sram_lib)], []
                else:
                    macro_libs = [str(folders["rmc_bank"] / "abstract" / f"rmc_bank_{corner}.lib")]
                    view_libs = [f"rmc_bank_{corner}.lib"]
                prefix = work / f"{level}.{mode}.{corner}"
                job = {"level": level, "mode": mode, "corner": corner, "top": level,
                       "sdc": str(sdc_folders[level] / f"{level}.{mode}.sdc"),
                       "netlist": str(folders[level] / "final.v"), "spef": str(folders[level] / "final.spef"),
                       "libs": cell_libs[corner] + macro_libs,
                       "kit_libs": cell_libs[corner] + ([str(sram_lib)] if level == "rmc_bank" else []),
                       "view_libs": view_libs, "view_netlist": f"{level}.v", "view_spef": f"{level}.spef",
                       "prefix": str(prefix)}
                Path(f"{prefix}.job.json").write_text(json.dumps(job, indent=1) + "\n")
                jobs.append(job)
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--bank-build", type=Path, help="the bank's routed level; default BUILD/rmc_bank")
    parser.add_argument("--top-build", type=Path, help="the top's routed level; default BUILD/rmc_top")
    parser.add_argument("--top-stages", nargs="+", default=list(STAGES),
                        help="the stages that the top's folder records; an ECO's has synth and final")
    parser.add_argument("--top-sdc-dir", type=Path, default=Path("constraints"), help="folder of the top's SDCs")
    parser.add_argument("--bank-signoff", default="rmc_bank", help="name of the bank's sign-off run under BUILD/signoff")
    parser.add_argument("--top-signoff", default="rmc_top", help="name of the top's sign-off run under BUILD/signoff")
    parser.add_argument("--title", default="Karakol-RMC hand-off views", help="first line of the manifest")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--work", type=Path, help="folder of the SDC sessions; default OUT.work")
    parser.add_argument("--port-libs", required=True, help="Liberty files that the RTL instantiates")
    parser.add_argument("--corner-libs", required=True, help="CORNER=FILE of a cell library at each corner")
    parser.add_argument("--cell-libs", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"),
                        help="every cell library of a corner, for the timing sessions")
    parser.add_argument("--sram-lib", required=True, type=Path)
    parser.add_argument("--sta", default="sta", help="the timing tool")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at a time, one thread each")
    parser.add_argument("--open", default="", help="checks that stand as open items")
    args = parser.parse_args()
    folders = {"rmc_bank": args.bank_build or args.build / "rmc_bank", "rmc_top": args.top_build or args.build / "rmc_top"}
    SIGNOFF_NAMES["rmc_bank"] = args.bank_signoff
    SIGNOFF_NAMES["rmc_top"] = args.top_signoff
    sdc_folders = {"rmc_bank": Path("constraints"), "rmc_top": args.top_sdc_dir}
    cell_libs = {corner: files.split() for corner, files in args.cell_libs}
    if sorted(cell_libs) != sorted(CORNERS):
        log(f"FAIL, cell libraries are given for {' '.join(sorted(cell_libs))}, not for {' '.join(CORNERS)}")
        return 1

    open_items = args.open.split()
    unknown = [item for item in open_items if item not in CONTENT_CHECKS]
    if unknown:
        log(f"FAIL, {' '.join(unknown)} cannot be an open item; only {' '.join(CONTENT_CHECKS)} can")
        return 1
    findings = Findings(open_items)
    build = args.build
    log(f"collecting the views of {' and '.join(LEVELS)} from {folders['rmc_bank']} and {folders['rmc_top']}")

    # check that every view and every source SDC is there
    items = views(folders)
    sources = [Path(sdc_folders[level]) / f"{level}.{mode}.sdc" for level in LEVELS for mode in MODES]
    missing = [str(source) for source, _, _ in items if not source.is_file()]
    missing += [str(source) for source in sources if not source.is_file()]
    for source in missing:
        findings.fail("missing", f"{source} is missing")
    if missing:
        log(f"FAIL, missing views: {len(missing)}; {args.out} is left as it was")
        return 1

    # check that the build is one consistent run of this checkout
    stages = {"rmc_bank": STAGES, "rmc_top": tuple(args.top_stages)}
    stamped = check_build(build, folders, stages, findings)
    dirty_inputs = local_changes(stamped)
    describe = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                              text=True, check=True).stdout.strip()

    # check the content of each view
    voltages = corner_voltages(args.corner_libs.split())
    for level in LEVELS:
        ports = rtl_ports(level, args.port_libs.split(), findings)
        check_lef(level, folders, ports, findings)
        check_liberty(level, folders, ports, voltages, findings)
        check_netlist(level, folders, findings)
    layout = check_gds(folders, findings)
    runs = check_signoff(build, stamped, findings)

    # fail an open item that passes, so that the list stays current
    for item in sorted(set(open_items) - findings.failed_checks):
        findings.problems.append((item, "listed as open but passes"))
        log(f"FAIL {item}: listed as open but passes, so take it off the list")

    if findings.problems:
        log(f"FAIL, {len(findings.problems)} problems; {args.out} is left as it was")
        return 1

    # copy into a fresh folder, then put it in place
    staging = args.out.with_name(args.out.name + ".next")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    for source, name, _ in items:
        shutil.copy2(source, staging / name)
        if sha256(staging / name) != sha256(source):
            log(f"FAIL, the copy of {source} differs from it")
            return 1

    # resolve the SDCs, then time each in a session of the copied views alone
    work = args.work or args.out.with_name(args.out.name + ".work")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    jobs = sdc_jobs(folders, sdc_folders, cell_libs, args.sram_lib, work)
    log(f"resolving {len(jobs)} SDC sessions, {args.jobs} at a time, in {work}")
    files, problems = handoff_sdc.write_all(jobs, staging, describe, args.sta, args.jobs)
    if not problems:
        problems = handoff_sdc.check_all(files, staging, args.sta, args.jobs)
    if problems:
        for problem in problems:
            log(f"FAIL sdc: {problem}")
        log(f"FAIL, {len(problems)} SDC problems; {args.out} is left as it was, the trial in {staging}")
        return 1
    for name, members in files.items():
        corners = " ".join(job["corner"] for job in members)
        job = members[0]
        items.append((None, name, f"constraints of {job['level']} in {job['mode']} mode at {corners}, "
                                  "port budgets resolved"))
    write_manifest(staging, items, describe, dirty_inputs, runs, findings, layout, build, args.title, args.note)
    shutil.rmtree(args.out, ignore_errors=True)
    staging.rename(args.out)

    verdict = f"OPEN, {len(findings.open)} open items" if findings.open else "PASS"
    log(f"{verdict}: {len(items)} views and MANIFEST.txt in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
