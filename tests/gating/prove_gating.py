#!/usr/bin/env python3
# Equivalence of the gated units with their sources before gating

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# the files whose gating is proved, and each unit with the sources it reads
GATED_FILES = ["rmc_miss_buffer.sv", "rmc_table_port.sv", "rmc_update_port.sv", "rmc_regs.sv"]
UNITS = {
    "rmc_bank": ["rmc_pkg.sv", "rmc_clock_gate.sv", "rmc_sram_256x64.sv", "rmc_service_queue.sv",
                 "rmc_lookup.sv", "rmc_miss_buffer.sv", "rmc_bank.sv"],
    "rmc_table_port": ["rmc_pkg.sv", "rmc_clock_gate.sv", "rmc_table_port.sv"],
    "rmc_update_port": ["rmc_pkg.sv", "rmc_clock_gate.sv", "rmc_update_port.sv"],
    "rmc_regs": ["rmc_pkg.sv", "rmc_clock_gate.sv", "rmc_revision.sv", "rmc_regs.sv"],
}

# Registers that the gating split out of a memory array, named as the
# sources before gating name them: a net of the gated sources for each
# net of the sources before gating
ALIASES = {
    "rmc_table_port": {f"queue_page[{slot}]": f"g_slot[{slot}].page_q" for slot in range(8)},
}

# cells that the sources instantiate, read as black boxes
CELL_STUBS = """
(* blackbox *)
module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);
endmodule
(* blackbox *)
module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                      input clk, input ce_in);
endmodule
"""


def log(message):
    print(f"prove_gating: {message}", flush=True)


def fail(message):
    log(f"FAIL: {message}")
    sys.exit(1)


def run_yosys(script, logfile):
    with open(logfile, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", f"{logfile}.full", "-p", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def write_trees(base, gold_rtl, gate_rtl, work, patches):
    """Gold: the gate tree with the gated files as they were at the base commit and the later
    functional changes applied as patches, or a tree of its own."""
    gold = work / "gold_rtl"
    gate = work / "gate_rtl"
    for tree, source in ((gold, gold_rtl or gate_rtl), (gate, gate_rtl)):
        if tree.exists():
            shutil.rmtree(tree)
        shutil.copytree(source, tree)
    if gold_rtl:
        return gold, gate
    for name in GATED_FILES:
        result = subprocess.run(["git", "-C", str(ROOT), "show", f"{base}:rtl/{name}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"no rtl/{name} at {base}: {result.stderr.strip()}")
        (gold / name).write_text(result.stdout)
    for patch in patches:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(gold), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"patch {patch} does not apply to the gold: {(result.stdout + result.stderr).strip()}")
        log(f"gold: {Path(patch).name} applied")
    return gold, gate


def elaborate(tree, unit, name, work):
    stub = work / "cells.v"
    stub.write_text(CELL_STUBS)
    files = " ".join(str(tree / f) for f in UNITS[unit])
    raw = work / f"{name}.raw.json"
    script = (f"read_verilog -sv {stub}; "
              f"read_slang --top {unit} --single-unit --ignore-assertions -j 1 -I{tree} {files}; "
              f"hierarchy -top {unit}; proc; memory -nomap; memory_map; flatten; opt_clean; "
              f"write_json {raw}")
    if run_yosys(script, work / f"{name}.elaborate.log") != 0:
        fail(f"elaboration of {name} failed, see {work / (name + '.elaborate.log.full')}")
    return json.loads(raw.read_text())


def fold(netlist, unit):
    """Hold scan_en at 0, fold each clock gate into the enables of its registers, cut the SRAMs."""
    module = netlist["modules"][unit]
    cells = module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "ICGx1_ASAP7_75t_R"}
    folded = 0
    for name, gate in gates.items():
        gclk = gate["connections"]["GCLK"][0]
        for other_name, other in cells.items():
            if other is gate or gclk not in [b for conn in other["connections"].values() for b in conn]:
                continue
            if other["type"] == "fakeram_256x64":
                continue
            if other["type"] != "$dff" or other["connections"]["CLK"] != [gclk]:
                fail(f"gated clock of {name} reaches {other_name} ({other['type']})")
            other["type"] = "$dffe"
            other["parameters"]["EN_POLARITY"] = "1"
            other["port_directions"]["EN"] = "input"
            other["connections"]["EN"] = gate["connections"]["ENA"]
            other["connections"]["CLK"] = gate["connections"]["CLK"]
            folded += 1
        del cells[name]

    srams = sorted(n for n, c in cells.items() if c["type"] == "fakeram_256x64")
    for name in srams:
        ram = cells.pop(name)
        label = name.replace(".", "_").replace("[", "_").replace("]", "_")
        for pin, conn in ram["connections"].items():
            if pin != "clk":
                direction = "input" if pin == "rd_out" else "output"
                module["ports"][f"sram_{label}_{pin}"] = {"direction": direction, "bits": conn}

    leftover = sorted({c["type"] for c in cells.values() if not c["type"].startswith("$")})
    if leftover:
        fail(f"unmodelled cells {leftover}")

    for name, cell in cells.items():
        if cell["type"] not in ("$dff", "$dffe") and "Q" in cell["connections"]:
            fail(f"register {name} of type {cell['type']} not handled")
    return len(gates), folded, len(srams)


def register_clocks(module):
    """Map each public net that a register drives to the clocks of those registers."""
    driven = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$dffe"):
            for bit in cell["connections"]["Q"]:
                driven[bit] = cell["connections"]["CLK"][0]
    clock_names = {}
    for net_name, net in module["netnames"].items():
        if len(net["bits"]) == 1 and not net_name.startswith("$"):
            clock_names.setdefault(net["bits"][0], net_name)
    table = {}
    for net_name, net in module["netnames"].items():
        if net_name.startswith("$"):
            continue
        clocks = {clock_names.get(driven[bit], "?") for bit in net["bits"] if bit in driven}
        if clocks:
            table[net_name] = clocks
    return table


def prove(unit, gold_tree, gate_tree, work, unmatched):
    work.mkdir(parents=True, exist_ok=True)
    log(f"{unit}: elaborating the sources before and after gating")
    designs = {}
    for name, tree in (("gold", gold_tree), ("gate", gate_tree)):
        netlist = elaborate(tree, unit, name, work)
        gates, folded, srams = fold(netlist, unit)
        log(f"{unit}: {name} has {gates} clock gates folded into {folded} registers, {srams} SRAMs cut")
        designs[name] = netlist

    # name the split registers as the gold names them
    gate_nets = designs["gate"]["modules"][unit]["netnames"]
    for gold_name, gate_name in ALIASES.get(unit, {}).items():
        if gate_name not in gate_nets:
            fail(f"{unit}: no net {gate_name} in the gated sources")
        gate_nets[gold_name] = {"hide_name": 0, "bits": gate_nets[gate_name]["bits"], "attributes": {}}

    # the gate may have a test enable port that the gold lacks; it is held at 0 above
    gold_ports = designs["gold"]["modules"][unit]["ports"]
    gate_ports = designs["gate"]["modules"][unit]["ports"]
    for port in sorted(set(gate_ports) - set(gold_ports)):
        if port != "scan_en":
            fail(f"{unit}: port {port} is new")
        del gate_ports[port]
    if set(gold_ports) != set(gate_ports):
        fail(f"{unit}: ports differ: {sorted(set(gold_ports) ^ set(gate_ports))}")

    # every register keeps its clock
    gold_clocks = register_clocks(designs["gold"]["modules"][unit])
    gate_clocks = register_clocks(designs["gate"]["modules"][unit])
    common = [name for name in gold_clocks if name in gate_clocks]
    moved = [name for name in common if gold_clocks[name] != gate_clocks[name]]
    if moved:
        fail(f"{unit}: registers on another clock: {moved[:5]}")
    log(f"{unit}: {len(common)} of {len(gold_clocks)} register nets of the gold found by name, each on its own clock")

    for name in ("gold", "gate"):
        netlist = designs[name]
        netlist["modules"] = {name: netlist["modules"][unit]}
        (work / f"{name}.json").write_text(json.dumps(netlist))

    # nets that may differ between the two, left out of the matching
    blacklist = work / "unmatched.txt"
    blacklist.write_text("".join(f"{name}\n" for name in unmatched))
    for name in unmatched:
        if name not in designs["gold"]["modules"]["gold"]["netnames"]:
            fail(f"{unit}: no net {name} to leave unmatched")
        log(f"{unit}: {name} is left out of the matching")

    log(f"{unit}: proving every matched signal equal by induction")
    script = (f"read_json {work / 'gold.json'}; read_json {work / 'gate.json'}; "
              f"dffunmap; equiv_make -blacklist {blacklist} gold gate equiv; hierarchy -top equiv; "
              "equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert")
    logfile = work / "equiv.log"
    code = run_yosys(script, logfile)
    text = Path(f"{logfile}.full").read_text()
    summary = [line.strip() for line in text.splitlines() if "$equiv cells" in line or "Found" in line]
    for line in summary[-3:]:
        log(f"{unit}: {line}")
    if code != 0 or "Equivalence successfully proven" not in text:
        unproved = [line.strip() for line in text.splitlines() if "Unproven $equiv" in line]
        for line in unproved[:10]:
            log(f"{unit}: {line}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="commit whose gated files are the gold")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="tree of the gated sources")
    parser.add_argument("--gold-rtl", help="tree of the gold, in place of the base commit's gated files")
    parser.add_argument("--gold-patch", action="append", default=[],
                        help="functional change made after the base commit, applied to its gated files")
    parser.add_argument("--unmatched", action="append", default=[], help="net that may differ")
    parser.add_argument("--out", required=True)
    parser.add_argument("--unit", action="append", choices=sorted(UNITS))
    args = parser.parse_args()

    if not args.base and not args.gold_rtl:
        fail("give --base or --gold-rtl")
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    gold_rtl = Path(args.gold_rtl).resolve() if args.gold_rtl else None
    patches = [Path(patch).resolve() for patch in args.gold_patch]
    gold_tree, gate_tree = write_trees(args.base, gold_rtl, Path(args.rtl).resolve(), work, patches)
    failed = []
    for unit in args.unit or sorted(UNITS):
        if prove(unit, gold_tree, gate_tree, work / unit, args.unmatched):
            log(f"{unit}: PASS")
        else:
            log(f"{unit}: FAIL, see {work / unit / 'equiv.log.full'}")
            failed.append(unit)
    if failed:
        fail(f"not proved: {' '.join(failed)}")
    log("PASS")


if __name__ == "__main__":
    main()
