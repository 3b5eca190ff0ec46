#!/usr/bin/env python3
# Models for top mutant 93

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "formal"))
import miter  # noqa: E402

TOP_FILES = ["rmc_pkg.sv", "rmc_clock_gate.sv", "rmc_reset_sync.sv", "rmc_sram_256x64.sv",
             "rmc_service_queue.sv", "rmc_lookup.sv", "rmc_miss_buffer.sv", "rmc_bank.sv",
             "rmc_ingress.sv", "rmc_dispatch.sv", "rmc_spine_row.sv", "rmc_egress.sv", "rmc_revision.sv", "rmc_regs.sv",
             "rmc_table_port.sv", "rmc_update_port.sv", "rmc_top.sv"]

# The reset synchronizer's kit gates are read as black boxes too. The core
# reset is cut at their output, so none of them is left in the model.
KIT_GATES = """
(* blackbox *)
module AND2x2_ASAP7_75t_R(output Y, input A, input B);
endmodule
(* blackbox *)
module AND3x1_ASAP7_75t_R(output Y, input A, input B, input C);
endmodule
(* blackbox *)
module INVx1_ASAP7_75t_R(output Y, input A);
endmodule
(* blackbox *)
module OR2x2_ASAP7_75t_R(output Y, input A, input B);
endmodule
"""

# Signals of the top replaced by free inputs in the environment model. A free
# input can take every value the real signal takes, so a property proved with
# them holds in the real top.
CUTS = [
    "rst",
    "u_dispatch.cmd_invalidate",
    "u_dispatch.entry_valid",
    "u_dispatch.bank_idle",
] + [f"u_bank{bank}.u_lookup.lkp_valid" for bank in range(8)]

OBSERVED = ["u_dispatch.sweep_start", "u_dispatch.bank_ready"]


def log(message):
    print(f"top93: {message}", flush=True)


def safe(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def window_lines(sweep_start, first, last):
    return [
        "",
        "  // bank_ready seen while the last sweep_start is FIRST to LAST cycles old",
        "  wire ready_window;",
        f"  ready_window #(.FIRST({first}), .LAST({last})) window (.clk(clk), .sweep_start({sweep_start}),",
        "                                               .window(ready_window));",
    ]


def build_dispatch(out, first, last, environment, mutant, sources):
    # the mutant is made from rtl/, so the modelled top must hold the same dispatch
    for name in ("rmc_pkg.sv", "rmc_dispatch.sv"):
        if (ROOT / "rtl" / name).read_bytes() != (sources / name).read_bytes():
            sys.exit(f"top93: {sources / name} differs from rtl/{name}")

    # write the two source trees
    for name, edit in (("gold", "none"), ("gate", mutant)):
        result = subprocess.run([str(ROOT / "formal" / "mutate.sh"), edit, str(out / f"{name}_rtl")],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.exit(f"top93: {result.stderr.strip()}")

    # elaborate each with the bank flow's steps
    miter.BANK_FILES = ["rmc_pkg.sv", "rmc_dispatch.sv"]
    ports = registers = None
    for name in ("gold", "gate"):
        log(f"elaborating the dispatch, {name}")
        netlist = miter.elaborate(out / f"{name}_rtl", "rmc_dispatch", name, out)
        gates, _, cut, these_registers = miter.transform(netlist, "rmc_dispatch", f"design_{name}", True, [])
        if gates or cut:
            sys.exit(f"top93: the dispatch holds {gates} clock gates and {len(cut)} SRAMs")
        (out / f"{name}.json").write_text(json.dumps(netlist))
        these = miter.port_list(netlist["modules"][f"design_{name}"])
        if ports is not None and (these != ports or these_registers != registers):
            sys.exit("top93: gold and gate differ in their ports or registers")
        ports, registers = these, these_registers
    log(f"dispatch: {len(registers)} registers, {len(ports)} ports")

    # The banks' ready reaches both copies only outside the window, which the
    # environment proof shows the real top to keep.
    invariants = out / "window_lines.v"
    invariants.write_text("\n".join(window_lines("gold_sweep_start", first, last)) + "\n")
    gates = ["bank_ready=~ready_window"] if environment else None
    if not environment:
        log("bank_ready is free in every cycle")
    text = miter.wrapper(ports, "rst", 1, registers, None, str(invariants), None, gates)
    (out / "wrapper.v").write_text(text)
    shutil.copy(HERE / "window.v", out / "window.v")
    log(f"wrote the dispatch miter in {out}")


def reachable(module, roots):
    """Cells that drive the given bits, directly or through other cells."""
    driver = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    keep = set()
    todo = [bit for bit in roots if isinstance(bit, int)]
    while todo:
        name = driver.get(todo.pop())
        if name is None or name in keep:
            continue
        keep.add(name)
        cell = module["cells"][name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                todo += [bit for bit in bits if isinstance(bit, int)]
    return keep


def build_environment(out, sources, first, last):
    stub = out / "cells.v"
    stub.write_text(miter.CELL_STUBS + KIT_GATES)
    files = " ".join(str(sources / f) for f in TOP_FILES)
    log(f"elaborating the top from {sources}")
    script = (f"read_verilog -sv {stub}; "
              f"read_slang --top rmc_top --single-unit --ignore-assertions -j 1 -I{sources} {files}; "
              f"hierarchy -top rmc_top; proc; flatten; memory; opt_clean; "
              f"write_json {out / 'top.raw.json'}")
    miter.run_yosys(script, out / "top.elaborate.log")
    netlist = json.loads((out / "top.raw.json").read_text())
    module = netlist["modules"]["rmc_top"]
    fresh = miter.next_bit(module)

    # observe the dispatch's own nets instead of the top's outputs
    module["ports"] = {name: port for name, port in module["ports"].items() if port["direction"] == "input"}
    for name in OBSERVED:
        module["ports"][safe(name)] = {"direction": "output", "bits": module["netnames"][name]["bits"]}

    # cut each net from its driver and drive it from a new input
    for name in CUTS:
        bits = module["netnames"][name]["bits"]
        moved = 0
        for cell in module["cells"].values():
            for port, conn in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for offset, bit in enumerate(conn):
                    if bit in bits:
                        conn[offset] = fresh
                        fresh += 1
                        moved += 1
        if moved != len(bits):
            sys.exit(f"top93: cut {name} has {moved} driven bits of {len(bits)}")
        module["ports"][safe(name)] = {"direction": "input", "bits": bits}

    # keep only what drives the observed signals
    roots = [bit for name in OBSERVED for bit in module["ports"][safe(name)]["bits"]]
    keep = reachable(module, roots)
    before = len(module["cells"])
    module["cells"] = {name: cell for name, cell in module["cells"].items() if name in keep}
    used = set(roots)
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            used.update(bit for bit in bits if isinstance(bit, int))
    module["ports"] = {name: port for name, port in module["ports"].items()
                       if port["direction"] == "output" or name == "clk" or used & set(port["bits"])}
    log(f"environment: {len(keep)} of {before} cells drive sweep_start and bank_ready")
    for name in CUTS:
        if safe(name) not in module["ports"]:
            sys.exit(f"top93: cut {name} drives neither, so the cut list is stale")
    log("environment: inputs " + ", ".join(module["ports"]))

    gates, folded, cut, registers = miter.transform(netlist, "rmc_top", "design_top", True, [])
    if cut:
        sys.exit(f"top93: SRAMs {cut} in the environment model")
    log(f"environment: {gates} clock gates folded into {folded} register enables, {len(registers)} registers")
    (out / "top.json").write_text(json.dumps(netlist))
    (out / "registers.txt").write_text("".join(f"register_{i} {k}\n" for i, k in enumerate(registers)))
    module = netlist["modules"]["design_top"]

    # one instance from an arbitrary state with the core reset high in the first cycle
    ports = miter.port_list(module)
    inputs = [(n, w) for n, d, w in ports if d == "input" and n not in ("clk", "start_phase")]
    outputs = [(n, w) for n, d, w in ports if d == "output"]
    lines = ["module environment ("]
    lines.append(",\n".join(["  input wire clk"] + [f"  input wire [{w - 1}:0] {n}" for n, w in inputs]))
    lines.append(");")
    for n, w in outputs:
        lines.append(f"  wire [{w - 1}:0] top_{n};")
    lines += [
        "",
        "  // one arbitrary start state, read in the first cycle",
        "  reg first = 1'b1;",
        "  always @(posedge clk) first <= 1'b0;",
        "",
    ]
    conns = [".clk(clk)", ".start_phase(first)"]
    conns += [f".{n}({'rst | first' if n == 'rst' else n})" for n, _ in inputs]
    conns += [f".{n}(top_{n})" for n, _ in outputs]
    lines.append("  design_top top (" + ", ".join(conns) + ");")
    lines += window_lines("top_u_dispatch_sweep_start", first, last)
    lines += [
        "",
        "  // every bank shows not ready in the window",
        "  always @* begin",
        "    ready_low: assert (!ready_window || top_u_dispatch_bank_ready == 8'd0);",
        "  end",
        "endmodule",
        "",
    ]
    (out / "wrapper.v").write_text("\n".join(lines))
    shutil.copy(HERE / "window.v", out / "window.v")
    log(f"wrote the environment model in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", choices=["dispatch", "environment"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", default="6:13", help="FIRST:LAST, cycles after sweep_start")
    parser.add_argument("--sources", default=str(ROOT / "rtl"),
                        help="RTL of the top for the environment model")
    parser.add_argument("--mutant", default="top93", help="mutant of formal/mutate.sh for the dispatch")
    parser.add_argument("--no-environment", action="store_true", help="leave bank_ready free in the miter")
    args = parser.parse_args()

    first, last = (int(part) for part in args.window.split(":"))
    if not 1 <= first <= last or last < 2:
        sys.exit(f"top93: bad window {args.window}")
    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    sources = Path(args.sources).resolve()
    if not (sources / "rmc_top.sv").is_file():
        sys.exit(f"top93: no {sources / 'rmc_top.sv'}")
    if args.model == "dispatch":
        build_dispatch(out, first, last, not args.no_environment, args.mutant, sources)
    else:
        build_environment(out, sources, first, last)


if __name__ == "__main__":
    main()
