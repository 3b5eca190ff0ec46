#!/usr/bin/env python3
# Scan shift check

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_netlist import (NetlistError, module_as_cell, read_ansi_model,  # noqa: E402
                                read_cell_models, read_netlist)


def say(text):
    print(f"scan_shift: {text}", flush=True)


class TraceError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


class Level:
    """Connectivity of one module, with nets joined through assigns."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                net = self.find(bit)
                if module.direction[port] == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise TraceError(f"{module.name}: no model of cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                names = pin_bits(cell, pin, instance, len(bits))
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_net[(instance.name, name)] = net
                    if net.startswith("const"):
                        continue
                    way = cell.direction[pin]
                    if way == "output":
                        if net in self.driver:
                            raise TraceError(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right


def pin_bits(cell, pin, instance, width):
    if pin not in cell.direction:
        raise TraceError(f"{instance.name}: cell {cell.name} has no pin {pin}")
    if pin in cell.ranges:
        msb, lsb = cell.ranges[pin]
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
    else:
        names = [pin]
    if len(names) != width:
        raise TraceError(f"{instance.name}: pin {pin} takes {len(names)} bits, given {width}")
    return names


class Tracer:
    """Follows scan chains from scan input to scan output through scan flops,
    the chains of hardened blocks, and buffers, inverters and gates that
    pass the chain on while the shift mode's inputs are held."""

    def __init__(self, level, blocks, scan_in, scan_out, held):
        self.level = level
        self.blocks = blocks
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.roots = {}
        self.used = {}
        self.unheld = []
        self.constants = self.shift_constants(held)

    def shift_constants(self, held):
        """Nets that hold a value in shift: held ports, ties and the logic
        that only they drive."""
        level = self.level
        constants = {}
        changed = []
        for port, value in held.items():
            for bit in level.module.port_bits(port) if port in level.module.direction else []:
                constants[level.find(bit)] = int(value)
                changed.append(level.find(bit))
        for instance in level.module.instances:
            cell = level.cells[instance.cell]
            if cell.function is not None and not cell.inputs():
                net = level.pin_net.get((instance.name, cell.outputs()[0]))
                if net is not None:
                    constants[net] = cell.evaluate({})
                    changed.append(net)
        for bit in ("const0", "const1"):
            constants[bit] = int(bit[-1])
        while changed:
            net = changed.pop()
            for load, pin in level.loads.get(net, []):
                if load == "port":
                    continue
                cell = level.cells[load.cell]
                if cell.function is None:
                    continue
                values = {}
                for name in cell.inputs():
                    source = level.pin_net.get((load.name, name))
                    if source not in constants:
                        break
                    values[name] = constants[source]
                else:
                    output = level.pin_net.get((load.name, cell.outputs()[0]))
                    if output is not None and output not in constants:
                        constants[output] = cell.evaluate(values)
                        changed.append(output)
        return constants

    def passes(self, instance, pin):
        """The output net of a cell that passes its input pin on in shift,
        with the other inputs held, and whether it inverts."""
        cell = self.level.cells[instance.cell]
        if cell.function is None:
            return None
        values = {}
        for name in cell.inputs():
            if name == pin:
                continue
            source = self.level.pin_net.get((instance.name, name))
            if source not in self.constants:
                return None
            values[name] = self.constants[source]
        low = cell.evaluate({**values, pin: 0})
        high = cell.evaluate({**values, pin: 1})
        output = self.level.pin_net.get((instance.name, cell.outputs()[0]))
        if low == high or output is None:
            return None
        return output, low

    def is_scan_flop(self, cell):
        return "SI" in cell.direction and ("QN" in cell.direction or "Q" in cell.direction)

    def endpoints(self, net):
        """Chain endpoints reached from a net through cells that pass it on
        in shift: (kind, instance, pin, inverted)."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.level.loads.get(net, []):
                if load == "port":
                    if pin.startswith(self.scan_out + "["):
                        found.append(("port", None, pin, inverted))
                    continue
                cell = self.level.cells[load.cell]
                passed = self.passes(load, pin)
                if passed is not None:
                    stack.append((passed[0], inverted ^ passed[1]))
                elif self.is_scan_flop(cell):
                    if pin == "SI":
                        found.append(("flop", load, pin, inverted))
                elif load.cell in self.blocks and pin.startswith(self.scan_in + "["):
                    found.append(("block", load, pin, inverted))
        return found

    def clock_root(self, net):
        """The port that clocks a net, through buffers, inverters and clock gates."""
        path = []
        while net not in self.roots:
            path.append(net)
            driver = self.level.driver.get(net)
            if driver is None:
                root = "undriven"
                break
            source, pin = driver
            if source == "port":
                root = pin
                break
            cell = self.level.cells[source.cell]
            if cell.gate is not None:
                net = self.level.pin_net[(source.name, cell.gate[1])]
            elif "GCLK" in cell.direction and pin == "GCLK":
                net = self.level.pin_net[(source.name, "CLK")]
            else:
                root = f"{source.cell} {source.name}"
                break
            if len(path) > 10000:
                raise TraceError(f"clock loop at {net}")
        else:
            root = self.roots[net]
        for item in path:
            self.roots[item] = root
        return root

    def trace(self, chain):
        """Length, inversion, clocks and blocks of one chain."""
        start = f"{self.scan_in}[{chain}]"
        finish = f"{self.scan_out}[{chain}]"
        net = self.level.find(start)
        length = 0
        inverted = 0
        clocks = set()
        through = []
        last = None
        while True:
            ends = self.endpoints(net)
            if len(ends) != 1:
                names = ", ".join(f"{kind} {inst.name if inst else ''} {pin}" for kind, inst, pin, _ in ends)
                raise TraceError(f"chain {chain}: {len(ends)} scan loads after {length} flops on net {net}"
                                 + (f" ({names})" if names else ""))
            kind, instance, pin, flip = ends[0]
            inverted ^= flip
            if kind == "port":
                if pin != finish:
                    raise TraceError(f"chain {chain}: ends on {pin}, not {finish}")
                return {"length": length, "inverted": inverted, "clocks": clocks, "through": through,
                        "last": last}
            if instance.name in self.used:
                raise TraceError(f"chain {chain}: {instance.name} {pin} is already on chain "
                                 f"{self.used[instance.name]}")
            if kind == "flop":
                self.used[instance.name] = chain
                output = "QN" if (instance.name, "QN") in self.level.pin_net else "Q"
                if (instance.name, output) not in self.level.pin_net:
                    raise TraceError(f"chain {chain}: {instance.name} has no output connected")
                length += 1
                last = instance.name
                if self.constants.get(self.level.pin_net.get((instance.name, "SE"))) != 1:
                    self.unheld.append(instance.name)
                inverted ^= output == "QN"
                clocks.add(self.clock_root(self.level.pin_net[(instance.name, "CLK")]))
                net = self.level.pin_net[(instance.name, output)]
            else:
                inner = int(pin[pin.index("[") + 1:-1])
                block = self.blocks[instance.cell][inner]
                self.used[instance.name + "/" + pin] = chain
                length += block["length"]
                inverted ^= block["inverted"]
                for clock in block["clocks"]:
                    if (instance.name, clock) in self.level.pin_net:
                        clocks.add(self.clock_root(self.level.pin_net[(instance.name, clock)]))
                    else:
                        clocks.add(f"{instance.name}/{clock}")
                through.append(f"{instance.name}/{pin}")
                last = f"{instance.name}/{block['last']}"
                out = f"{self.scan_out}[{inner}]"
                if (instance.name, out) not in self.level.pin_net:
                    raise TraceError(f"chain {chain}: {instance.name} {out} is not connected")
                net = self.level.pin_net[(instance.name, out)]

    def scan_flops(self):
        return [instance.name for instance in self.level.module.instances
                if self.is_scan_flop(self.level.cells[instance.cell])]


def parse_chains(text):
    chains = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            chains.extend(range(int(low), int(high) + 1))
        elif part:
            chains.append(int(part))
    return chains


def trace_level(args, cells, modules, blocks):
    module = modules[args.top]
    level = Level(module, cells)
    held = dict(item.split("=") for item in args.hold)
    tracer = Tracer(level, blocks, args.scan_in, args.scan_out, held)
    count = len(module.port_bits(args.scan_in))
    if count != len(module.port_bits(args.scan_out)):
        raise TraceError(f"{args.top}: {args.scan_in} and {args.scan_out} differ in width")
    results = {}
    errors = []
    for chain in range(count):
        try:
            results[chain] = tracer.trace(chain)
        except TraceError as error:
            errors.append(str(error))
            results[chain] = None
    loose = [name for name in tracer.scan_flops() if name not in tracer.used]
    if tracer.unheld:
        errors.append(f"{len(tracer.unheld)} flops on the chains of {args.top} without SE held at 1 "
                      f"in shift, first {tracer.unheld[0]}")
    return results, errors, loose, count


def write_bench(path, top, module, chains, args, cycles):
    count = len(chains)
    lengths = ", ".join(str(chains[c]["length"]) for c in range(count))
    inverted = ", ".join(str(chains[c]["inverted"]) for c in range(count))
    held = dict(item.split("=") for item in args.hold)
    connections = []
    for port in module.ports:
        way = module.direction[port]
        if port in args.clock:
            connections.append(f".{port}(clk)")
        elif port == args.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == args.scan_out:
            connections.append(f".{port}(scan_out)")
        elif way == "input":
            value = "'1" if held.get(port) == "1" else "'0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    ports = ",\n    ".join(connections)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
    {ports}
  );

  always #5 clk = ~clk;

  bit sent [CHAINS][$];
  longint unsigned state [CHAINS];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];

  // step a xorshift generator of one chain
  function automatic bit next_bit(int chain);
    longint unsigned value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    state[chain] = value;
    return value[32];
  endfunction

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 64'h9e3779b97f4a7c15 ^ (longint'({args.seed}) << 20) ^ longint'(chain + 1);
    end

    // shift: drive each chain's next bit while the clock is low, and read
    // the output after the edge against the bit sent LENGTH edges before
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // Flops start unknown, so the output stays X until the first bit has
        // passed every flop: a known value before then means a shorter chain.
        if (cycle + 1 < LENGTH[chain] && !$isunknown(scan_out[chain])) begin
          early[chain]++;
          if (early[chain] <= 3) $display("chain %0d: %b at edge %0d, before the chain is full", chain,
                                          scan_out[chain], cycle);
        end
        if (cycle + 1 >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (unknown[chain] <= 3) $display("chain %0d: X at edge %0d", chain, cycle);
          end else if (scan_out[chain] !== expected) begin
            mismatched[chain]++;
            if (mismatched[chain] <= 3)
              $display("chain %0d: %b at edge %0d, expected %b", chain, scan_out[chain], cycle, expected);
          end
        end
      end
      if ((cycle + 1) % 1000 == 0) $display("shifted %0d of %0d edges", cycle + 1, CYCLES);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = compared[chain] >= LENGTH[chain] && mismatched[chain] == 0 && unknown[chain] == 0
             && early[chain] == 0;
      if (!pass) failed++;
      $display("CHAIN %0d length %0d compared %0d mismatched %0d unknown %0d early %0d %s", chain,
               LENGTH[chain], compared[chain], mismatched[chain], unknown[chain], early[chain],
               pass ? "PASS" : "FAIL");
    end
    if (failed == 0) $display("SHIFT PASS");
    else $error("SHIFT FAIL: %0d chains", failed);
    $finish;
  end
endmodule
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--block", action="append", default=[], type=Path,
                        help="netlist of a hardened block instantiated by the level")
    parser.add_argument("--cells", nargs="+", required=True, type=Path, help="cell models")
    parser.add_argument("--macro", action="append", default=[],
                        help="NAME=MODEL: behavioural model of a macro, with its packages before it")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven at 10 ns")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--domain", action="append", default=[],
                        help="CHAINS=CLOCK: the clock port of those chains, for example 0-18=clk")
    parser.add_argument("--block-chains", default="",
                        help="chains that run through the blocks, in the blocks' name order")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; {files} and {top} are replaced")
    args = parser.parse_args()
    started = time.time()
    failures = []

    args.out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, *args.block, *args.cells]:
        if not path.is_file():
            say(f"missing {path}")
            say(f"SCAN SHIFT FAIL ({args.top})")
            return 1

    # read cell models and netlists
    say(f"reading {len(args.cells)} cell model files")
    cells = read_cell_models(args.cells)
    if not cells:
        say("no cell models read")
        say(f"SCAN SHIFT FAIL ({args.top})")
        return 1
    macro_files = []
    for item in args.macro:
        name, files = item.split("=")
        files = files.split(":")
        cells[name] = read_ansi_model(files[-1], name)
        macro_files.extend(files)
    blocks = {}
    block_modules = {}
    try:
        for path in args.block:
            say(f"reading block {path}")
            for name, module in read_netlist(path).items():
                block_modules[name] = (module, path)
        for name, (module, path) in block_modules.items():
            cells[name] = module_as_cell(module)
        say(f"reading {args.netlist}")
        modules = read_netlist(args.netlist)
    except NetlistError as error:
        say(f"unreadable netlist: {error}")
        say(f"SCAN SHIFT FAIL ({args.top})")
        return 1
    if args.top not in modules:
        say(f"{args.netlist} has no module {args.top}")
        say(f"SCAN SHIFT FAIL ({args.top})")
        return 1

    # trace each block's chains, then the level's
    try:
        for name, (module, path) in block_modules.items():
            block_args = argparse.Namespace(**vars(args))
            block_args.top = name
            results, errors, loose, count = trace_level(block_args, cells, {name: module}, {})
            for chain in range(count):
                if results[chain] is not None:
                    say(f"block {name} chain {chain}: {results[chain]['length']} flops, "
                        f"{'inverting' if results[chain]['inverted'] else 'non-inverting'}")
            for error in errors:
                failures.append(f"block {name}: {error}")
            if loose:
                failures.append(f"block {name}: {len(loose)} scan flops on no chain, first {loose[0]}")
            if any(result is None for result in results.values()):
                raise TraceError(f"block {name} has chains that can't be traced")
            blocks[name] = results
        results, errors, loose, count = trace_level(args, cells, modules, blocks)
    except TraceError as error:
        failures.append(str(error))
        for failure in failures:
            say(failure)
        say(f"SCAN SHIFT FAIL ({args.top})")
        return 1
    failures.extend(errors)
    if loose:
        failures.append(f"{len(loose)} scan flops of {args.top} on no chain, first {loose[0]}")

    # compare clocks and block pins with the plan
    expected_clock = {}
    for item in args.domain:
        chains, clock = item.split("=")
        for chain in parse_chains(chains):
            expected_clock[chain] = clock
    block_chains = parse_chains(args.block_chains)
    instances = sorted((i.name for i in modules[args.top].instances if i.cell in blocks), key=natural)
    for chain in range(count):
        result = results[chain]
        if result is None:
            continue
        clocks = sorted(result["clocks"])
        if len(clocks) != 1:
            failures.append(f"chain {chain}: clocked by {clocks or 'nothing'}")
        elif chain in expected_clock and clocks[0] != expected_clock[chain]:
            failures.append(f"chain {chain}: clocked by {clocks[0]}, not {expected_clock[chain]}")
        if chain in block_chains:
            position = block_chains.index(chain)
            per_block = len(next(iter(blocks.values()))) if blocks else 1
            want = f"{instances[position // per_block]}/{args.scan_in}[{position % per_block}]" \
                if position // per_block < len(instances) else "a block that does not exist"
            if result["through"] != [want]:
                failures.append(f"chain {chain}: runs through {result['through'] or 'no block'}, not {want}")
        elif result["through"]:
            failures.append(f"chain {chain}: runs through {result['through']}, expected no block")
        say(f"chain {chain}: {result['length']} flops, "
            f"{'inverting' if result['inverted'] else 'non-inverting'}, clock {','.join(clocks)}"
            + (f", through {' '.join(result['through'])}" if result["through"] else "")
            + f", last {result['last']}")
    for failure in failures:
        say(failure)
    if any(result is None for result in results.values()):
        say(f"SCAN SHIFT FAIL ({args.top}): a chain can't be traced, so nothing is simulated")
        return 1
    say(f"traced {count} chains, {sum(r['length'] for r in results.values())} flops "
        f"in {time.time() - started:.0f} s")

    # write the bench and the file list
    longest = max(r["length"] for r in results.values())
    cycles = 2 * longest + 8
    bench = args.out / "scan_shift_tb.sv"
    write_bench(bench, args.top, modules[args.top], results, args, cycles)
    files = args.out / "files.f"
    sources = [*map(str, args.cells), *macro_files, *map(str, args.block), str(args.netlist), str(bench)]
    files.write_text("\n".join(sources) + "\n")

    # shift in the simulator
    command = args.simulate.format(files=shlex.quote(str(files)), top="scan_shift_tb")
    say(f"simulating {cycles} shift edges: {command}")
    log_path = args.out / "sim.log"
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("shifted", "chain", "CHAIN", "SHIFT")):
                say(line.rstrip())
        status = process.wait()
    say(f"simulator exit status {status} after {time.time() - start:.0f} s, log {log_path}")

    # judge every chain from the bench's summary
    summary = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) mismatched (\d+) unknown (\d+) early (\d+) "
                         r"(PASS|FAIL)$",
                         line)
        if match:
            summary[int(match.group(1))] = match
    for chain in range(count):
        match = summary.get(chain)
        if match is None:
            failures.append(f"chain {chain}: no result from the simulation")
        elif match.group(7) != "PASS" or int(match.group(2)) != results[chain]["length"]:
            failures.append(f"chain {chain}: {match.group(0)}")
    if status != 0:
        failures.append(f"simulator exit status {status}")
    if "SHIFT PASS" not in lines:
        failures.append("the bench did not end with SHIFT PASS")

    say(f"{'chain':>5} {'length':>7} {'inverting':>9} {'result':>6}")
    for chain in range(count):
        match = summary.get(chain)
        verdict = match.group(7) if match else "none"
        say(f"{chain:>5} {results[chain]['length']:>7} {'yes' if results[chain]['inverted'] else 'no':>9} "
            f"{verdict:>6}")
    for failure in failures:
        say(failure)
    say(f"{'SCAN SHIFT PASS' if not failures else 'SCAN SHIFT FAIL'} ({args.top}, {count} chains, "
        f"{time.time() - started:.0f} s)")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
