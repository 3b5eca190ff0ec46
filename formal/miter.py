#!/usr/bin/env python3
# Port miter of the frozen RTL against one mutant

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

BANK_FILES = ["rmc_pkg.sv", "rmc_clock_gate.sv", "rmc_reset_sync.sv", "rmc_sram_256x64.sv",
              "rmc_service_queue.sv", "rmc_lookup.sv", "rmc_miss_buffer.sv", "rmc_bank.sv"]

# Cells that the RTL instantiates, read as black boxes and replaced below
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
    print(f"miter: {message}", flush=True)


def run_yosys(script, logfile):
    with open(logfile, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(logfile) + ".full", "-p", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"miter: yosys failed, see {logfile}.full")


def elaborate(sources, top, name, work):
    stub = work / "cells.v"
    stub.write_text(CELL_STUBS)
    files = " ".join(str(sources / f) for f in BANK_FILES)
    script = (f"read_verilog -sv {stub}; "
              f"read_slang --top {top} --single-unit --ignore-assertions -j 1 -I{sources} {files}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; "
              f"write_json {work / (name + '.raw.json')}")
    run_yosys(script, work / f"{name}.elaborate.log")
    return json.loads((work / f"{name}.raw.json").read_text())


def next_bit(module):
    bits = [0]
    for net in module["netnames"].values():
        bits += [b for b in net["bits"] if isinstance(b, int)]
    for cell in module["cells"].values():
        for conn in cell["connections"].values():
            bits += [b for b in conn if isinstance(b, int)]
    return max(bits) + 1


def bin_param(value, width=32):
    return format(value, f"0{width}b")


def transform(netlist, top, new_name, cut_srams, probes):
    """Turn clock gates into register enables and cut the SRAM macros."""
    module = netlist["modules"][top]
    cells = module["cells"]
    fresh = next_bit(module)

    # fold each clock gate into the enables of the registers it clocks
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "ICGx1_ASAP7_75t_R"}
    folded = 0
    for name, gate in gates.items():
        gclk = gate["connections"]["GCLK"]
        enable = [fresh]
        fresh += 1
        cells[f"{name}$enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": bin_param(0), "B_SIGNED": bin_param(0), "A_WIDTH": bin_param(1),
                           "B_WIDTH": bin_param(1), "Y_WIDTH": bin_param(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gate["connections"]["ENA"], "B": gate["connections"]["SE"], "Y": enable},
        }
        for other_name, other in cells.items():
            if other is gate or other_name == f"{name}$enable":
                continue
            uses = [port for port, conn in other["connections"].items() if gclk[0] in conn]
            if not uses:
                continue
            # An SRAM's own gate clocks only the SRAM, which is cut below with
            # every pin but its clock compared, the gate's enable among them.
            if other["type"] == "fakeram_256x64" and uses == ["clk"] and cut_srams:
                continue
            if other["type"] != "$dff" or uses != ["CLK"]:
                sys.exit(f"miter: gated clock of {name} reaches {other_name} ({other['type']}, {uses})")
            other["type"] = "$dffe"
            other["parameters"]["EN_POLARITY"] = bin_param(1, 1)
            other["port_directions"]["EN"] = "input"
            other["connections"]["EN"] = enable
            other["connections"]["CLK"] = gate["connections"]["CLK"]
            folded += 1
        for port in module["ports"].values():
            if gclk[0] in port["bits"]:
                sys.exit(f"miter: gated clock of {name} reaches a port")
        del cells[name]

    # cut each SRAM: its pins become ports, read data shared by both copies
    cut = []
    for name in sorted(n for n, c in cells.items() if c["type"] == "fakeram_256x64"):
        if not cut_srams:
            sys.exit(f"miter: SRAM {name} left in a design that is not cut")
        ram = cells.pop(name)
        label = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        for pin, conn in ram["connections"].items():
            if pin == "clk":
                continue
            direction = "input" if pin == "rd_out" else "output"
            module["ports"][f"{label}_{pin}"] = {"direction": direction, "bits": conn}
        cut.append(name)

    leftover = sorted({c["type"] for c in cells.values() if not c["type"].startswith("$")})
    if leftover:
        sys.exit(f"miter: unmodelled cells {leftover}")

    # bring every register and each probed net out as an extra output
    where = {}
    for net_name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in where:
                where[bit] = (net_name, offset)
    registers = {}
    for name, cell in list(cells.items()):
        if cell["type"] not in ("$dff", "$dffe"):
            if "Q" in cell["connections"]:
                sys.exit(f"miter: register {name} of type {cell['type']} not handled")
            continue
        q = cell["connections"]["Q"]
        net_name, offset = where[q[0]]
        registers[f"{net_name}[{offset + len(q) - 1}:{offset}]"] = (name, q)

    # In the first cycle every register reads the start port instead, so both
    # copies start from one arbitrary state. The register itself starts at 0.
    module["ports"]["start_phase"] = {"direction": "input", "bits": [fresh]}
    phase = fresh
    fresh += 1
    for index, key in enumerate(sorted(registers)):
        name, q = registers[key]
        cell = cells[name]
        width = len(q)
        start = list(range(fresh, fresh + width))
        stored = list(range(fresh + width, fresh + 2 * width))
        fresh += 2 * width
        module["ports"][f"start_{index}"] = {"direction": "input", "bits": start}
        mux_params = {"WIDTH": bin_param(width)}
        directions = {"A": "input", "B": "input", "S": "input", "Y": "output"}
        cells[f"{name}$start"] = {"hide_name": 1, "type": "$mux", "parameters": mux_params, "attributes": {},
                                  "port_directions": directions,
                                  "connections": {"A": stored, "B": start, "S": [phase], "Y": q}}
        if cell["type"] == "$dffe":
            hold = list(range(fresh, fresh + width))
            fresh += width
            enable = cell["connections"]["EN"]
            if cell["parameters"].get("EN_POLARITY", "1").lstrip("0") != "1":
                sys.exit(f"miter: register {name} has a low enable")
            cells[f"{name}$hold"] = {"hide_name": 1, "type": "$mux", "parameters": dict(mux_params),
                                     "attributes": {}, "port_directions": dict(directions),
                                     "connections": {"A": q, "B": cell["connections"]["D"], "S": enable,
                                                     "Y": hold}}
            cell["type"] = "$dff"
            del cell["connections"]["EN"]
            del cell["port_directions"]["EN"]
            del cell["parameters"]["EN_POLARITY"]
            cell["connections"]["D"] = hold
        cell["connections"]["Q"] = stored
        module["netnames"][f"{name}$stored"] = {"hide_name": 1, "bits": stored,
                                               "attributes": {"init": "0" * width}}
        module["ports"][f"register_{index}"] = {"direction": "output", "bits": q}
    registers = {key: value[1] for key, value in registers.items()}
    for net_name in probes:
        if net_name not in module["netnames"]:
            sys.exit(f"miter: no net {net_name} to probe")
        module["ports"][probe_port(net_name)] = {"direction": "output", "bits": module["netnames"][net_name]["bits"]}
    netlist["modules"] = {new_name: module}
    return len(gates), folded, cut, sorted(registers)


def undefined_bits(module):
    """Count the undefined (x) bits that the elaboration left in cell inputs and nets."""
    count = 0
    for cell in module["cells"].values():
        for conn in cell["connections"].values():
            count += sum(1 for b in conn if b == "x")
    for net in module["netnames"].values():
        count += sum(1 for b in net["bits"] if b == "x")
    return count


def zero_undefined(module):
    """Give every undefined bit the value 0, as setundef -zero does."""
    for cell in module["cells"].values():
        for port, conn in cell["connections"].items():
            cell["connections"][port] = ["0" if b == "x" else b for b in conn]
    for net in module["netnames"].values():
        net["bits"] = ["0" if b == "x" else b for b in net["bits"]]


def prove_undefined_dead(work, name, module_name):
    """Prove that no undefined bit reaches a register or an output of one copy.

    The copy with each undefined bit free in every cycle is matched by name against the copy
    with each at 0, and every matched register, output and named net is proved equal from any
    common state. Only then may the miter give them 0, since no value of theirs changes what the
    copy stores or shows."""
    source = work / f"{name}.json"
    logfile = work / f"{name}.undefined.log"
    script = (f"read_json {source}; rename {module_name} free; "
              f"read_json {source}; rename {module_name} zero; "
              "setundef -zero zero; setundef -anyseq free; "
              "equiv_make zero free undefined; hierarchy -top undefined; "
              "equiv_struct; equiv_simple; equiv_status -assert")
    with open(logfile, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(logfile) + ".full", "-p", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    text = Path(str(logfile) + ".full").read_text() if Path(str(logfile) + ".full").exists() else ""
    if result.returncode != 0 or "Equivalence successfully proven!" not in text:
        unproven = [line.strip() for line in text.splitlines() if "Unproven $equiv" in line]
        for line in unproven[:5]:
            log(f"{name}: {line}")
        sys.exit(f"miter: {name}: undefined bits reach a register or an output, see {logfile}.full")
    proved = [line.strip() for line in text.splitlines() if "are proven and" in line]
    log(f"{name}: no undefined bit reaches a register or an output ({proved[-1] if proved else 'proved'})")


def probe_port(net_name):
    return "probe_" + re.sub(r"[^A-Za-z0-9]+", "_", net_name).strip("_")


def port_list(module):
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def wrapper(ports, reset, reset_cycles, registers, equal_except, invariants, relax, input_gates):
    lines = ["module miter ("]
    inputs = [(n, w) for n, d, w in ports if d == "input"]
    outputs = [(n, w) for n, d, w in ports if d == "output"]
    internal = [(n, w) for n, w in outputs if n.startswith("register_") or n.startswith("probe_")]
    starts = [(n, w) for n, w in inputs if n.startswith("start_")]
    inputs = [(n, w) for n, w in inputs if (n, w) not in starts]
    outputs = [(n, w) for n, w in outputs if (n, w) not in internal]
    decl = [f"  input wire [{w - 1}:0] {n}" for n, w in inputs + [s for s in starts if s[0] != "start_phase"]]
    lines.append(",\n".join(decl))
    lines.append(");")
    for n, w in outputs + internal:
        lines.append(f"  wire [{w - 1}:0] gold_{n}, gate_{n};")
    gates = dict(item.split("=", 1) for item in (input_gates or []))
    for n, condition in gates.items():
        width = dict(inputs)[n]
        lines.append(f"  wire [{width - 1}:0] gated_{n};")
        lines.append(f"  assign gated_{n} = {n} & {{{width}{{{condition}}}}};")
    lines.append("")
    lines.append("  // one arbitrary start state for both copies, read in the first cycle")
    lines.append("  reg first = 1'b1;")
    lines.append("  always @(posedge clk) first <= 1'b0;")
    lines.append("")
    for inst in ("gold", "gate"):
        conns = ([f".{n}({'design_reset' if n == reset else ('gated_' + n if n in gates else n)})" for n, _ in inputs] +
                 [".start_phase(first)"] +
                 [f".{n}({n})" for n, _ in starts if n != "start_phase"] +
                 [f".{n}({inst}_{n})" for n, _ in outputs + internal])
        lines.append(f"  design_{inst} {inst} (" + ", ".join(conns) + ");")
    lines += [
        "",
        "  // Reset for the first reset_cycles cycles, and hold every later pulse",
        "  // as long. Forcing the reset instead of assuming it keeps the model",
        "  // free of constraints, which the register correspondence needs.",
        "  reg [3:0] boot = 4'd0;",
        "  reg [3:0] reset_run = 4'd0;",
        "  wire design_reset;",
        f"  assign design_reset = {reset} || boot != 4'd{reset_cycles} ||",
        f"                        (reset_run != 4'd0 && reset_run != 4'd{reset_cycles});",
        "  always @(posedge clk) begin",
        f"    if (boot != 4'd{reset_cycles}) boot <= boot + 4'd1;",
        "    if (!design_reset) reset_run <= 4'd0;",
        f"    else if (reset_run != 4'd{reset_cycles}) reset_run <= reset_run + 4'd1;",
        "  end",
        "",
        "  // every output in every cycle",
        "  always @* begin",
    ]
    for n, _ in outputs:
        if relax and re.search(relax, n):
            log(f"port {n} is left to the invariants")
            continue
        lines.append(f"    port_{n}: assert (gold_{n} == gate_{n});")
    lines.append("  end")

    if equal_except is not None:
        pattern = re.compile(equal_except)
        kept = [(index, key) for index, key in enumerate(registers) if not pattern.search(key)]
        log(f"asserting {len(kept)} of {len(registers)} register pairs equal, the rest left to the invariants")
        lines.append("")
        lines.append("  // registers that the mutant leaves alone stay equal")
        lines.append("  always @* begin")
        for index, key in kept:
            lines.append(f"    equal_{index}: assert (gold_register_{index} == gate_register_{index});  // {key}")
        lines.append("  end")
    if invariants:
        index_of = {key: index for index, key in enumerate(registers)}

        def register(match):
            if match.group(2) not in index_of:
                sys.exit(f"miter: the invariants name no register {match.group(2)}")
            return f"{match.group(1)}_register_{index_of[match.group(2)]}"

        lines.append("")
        lines.append(re.sub(r"\b(gold|gate)\{([^}]+)\}", register, Path(invariants).read_text().rstrip()))
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--top", default="rmc_bank")
    parser.add_argument("--reset", default="rst")
    parser.add_argument("--reset-cycles", type=int, default=3)
    parser.add_argument("--invariants", help="Verilog lines added to the miter")
    parser.add_argument("--equal-except", default=None,
                        help="assert every register pair equal, save those whose name matches this regex")
    parser.add_argument("--input-when", action="append",
                        help="INPUT=CONDITION: the input reaches both copies only while the condition holds")
    parser.add_argument("--relax", help="outputs, by regex, that the invariants compare instead")
    parser.add_argument("--probe", action="append", help="internal net given to the invariants as probe_NAME")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # write the two source trees
    for name, mutant in (("gold", "none"), ("gate", args.mutant)):
        result = subprocess.run([str(ROOT / "formal" / "mutate.sh"), mutant, str(work / f"{name}_rtl")],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.exit(f"miter: {result.stderr.strip()}")

    # elaborate each and fold gates, cut SRAMs
    ports = None
    registers = None
    probes = args.probe or []
    for name in ("gold", "gate"):
        log(f"elaborating {name}")
        netlist = elaborate(work / f"{name}_rtl", args.top, name, work)
        gates, folded, cut, these_registers = transform(netlist, args.top, f"design_{name}", True, probes)
        log(f"{name}: {gates} clock gates folded into {folded} register enables, {len(cut)} SRAMs cut, "
            f"{len(these_registers)} registers")
        (work / f"{name}.json").write_text(json.dumps(netlist))
        # Undefined bits would be free in each copy apart, so that no register pair could be
        # merged. They are proved dead first, then set to 0 in both copies.
        module = netlist["modules"][f"design_{name}"]
        undefined = undefined_bits(module)
        if undefined:
            log(f"{name}: {undefined} undefined bits from the elaboration")
            prove_undefined_dead(work, name, f"design_{name}")
            zero_undefined(module)
            (work / f"{name}.json").write_text(json.dumps(netlist))
        these = port_list(netlist["modules"][f"design_{name}"])
        if ports is not None and (these != ports or these_registers != registers):
            sys.exit("miter: gold and gate differ in their ports or registers")
        ports, registers = these, these_registers

    # join them under one wrapper
    (work / "wrapper.v").write_text(wrapper(ports, args.reset, args.reset_cycles, registers, args.equal_except,
                                            args.invariants, args.relax, args.input_when))
    (work / "registers.txt").write_text("".join(f"register_{i} {k}\n" for i, k in enumerate(registers)))
    log(f"wrote {work / 'wrapper.v'}, {work / 'gold.json'} and {work / 'gate.json'}")


if __name__ == "__main__":
    main()
