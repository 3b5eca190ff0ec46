# Structural netlist reader for the scan checks

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokens(text, path):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        yield kind, match.group()


def constant_bits(literal):
    """Bits of a sized constant, most significant first."""
    if "'" not in literal:
        value = int(literal)
        return [f"const{(value >> i) & 1}" for i in range(31, -1, -1)]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if any(c in "xz" for c in digits):
        return ["constx"] * width
    value = int(digits, base)
    return [f"const{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
        return [port]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.at = 0
        self.path = path

    def peek(self, ahead=0):
        if self.at + ahead < len(self.items):
            return self.items[self.at + ahead][1]
        return None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} (token {self.at})")
        self.at += 1
        return value

    def identifier(self):
        kind, value = self.items[self.at]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found {value!r} (token {self.at})")
        self.at += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.items[self.at]
        if kind == "number":
            self.at += 1
            return constant_bits(value)
        name = self.identifier()
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.port_bits(name)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.identifier())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.identifier()
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.direction[name] = word
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                instance = Instance(self.identifier(), None)
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters on instance of {instance.cell}")
                instance.name = self.identifier()
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
        self.take("endmodule")
        return module

    def modules(self):
        found = {}
        while self.at < len(self.items):
            if self.peek() == "`timescale":
                raise NetlistError(f"{self.path}: compiler directives are not read")
            module = self.module()
            found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules()


CELL_MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
CELL_PORT = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)
CELL_GATE = re.compile(r"^\s*(not|buf)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)
CELL_PRIMITIVE = re.compile(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", re.M)
PRIMITIVES = {
    "and": lambda values: int(all(values)),
    "or": lambda values: int(any(values)),
    "nand": lambda values: int(not all(values)),
    "nor": lambda values: int(not any(values)),
    "xor": lambda values: sum(values) % 2,
    "xnor": lambda values: 1 - sum(values) % 2,
    "buf": lambda values: values[0],
    "not": lambda values: 1 - values[0],
}
ANSI_PORT = re.compile(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")


class Cell:
    """Pin directions of a library cell, and its function where it is a
    lone buffer or inverter."""

    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.gate = None
        self.function = None

    def evaluate(self, values):
        """Output of a combinational cell for input values of 0 and 1."""
        nets = dict(values)
        nets["1'b0"], nets["1'b1"] = 0, 1
        for kind, output, sources in self.function:
            nets[output] = PRIMITIVES[kind]([nets[source] for source in sources])
        return nets[self.outputs()[0]]

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def read_cell_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in CELL_MODULE.finditer(text):
            cell = Cell(match.group(1))
            body = match.group(3)
            for way, names in CELL_PORT.findall(body):
                for name in names.replace(" ", "").split(","):
                    cell.direction[name] = way
            gates = CELL_GATE.findall(body)
            function = body.split("specify")[0]
            statements = [line for line in function.splitlines()
                          if line.strip() and not line.strip().startswith(("//", "input", "output"))]
            cell.function = primitive_function(cell, function)
            if len(gates) == 1 and len(statements) == 1 and len(cell.direction) == 2:
                kind, output, source = gates[0]
                if cell.direction.get(output) == "output" and cell.direction.get(source) == "input":
                    cell.gate = (kind, source, output)
            cells[cell.name] = cell
    return cells


def primitive_function(cell, text):
    """Gates of a cell with one output built from primitives alone, in an
    order that evaluates, or None."""
    gates = []
    for kind, arguments in CELL_PRIMITIVE.findall(text):
        if kind in ("input", "output", "wire"):
            continue
        if kind not in PRIMITIVES:
            return None
        names = [name.strip() for name in arguments.split(",")]
        gates.append((kind, names[0], names[1:]))
    if not gates or len(cell.outputs()) != 1:
        return None
    known = set(cell.inputs()) | {"1'b0", "1'b1"}
    ordered = []
    while gates:
        ready = [gate for gate in gates if all(source in known for source in gate[2])]
        if not ready:
            return None
        for gate in ready:
            ordered.append(gate)
            known.add(gate[1])
            gates.remove(gate)
    if cell.outputs()[0] not in known:
        return None
    return ordered


def read_ansi_model(path, name):
    """Pin directions of a behavioural macro model with an ANSI header."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{name}\b.*?\((.*?)\);", text, re.S)
    if not match:
        raise NetlistError(f"{path}: no module {name}")
    cell = Cell(name)
    for way, _, msb, lsb, pin in ANSI_PORT.findall(match.group(1)):
        cell.direction[pin] = way
        if msb:
            cell.ranges[pin] = (int(msb), int(lsb))
    return cell


def module_as_cell(module):
    cell = Cell(module.name)
    for port in module.ports:
        cell.direction[port] = module.direction[port]
        if port in module.ranges:
            cell.ranges[port] = module.ranges[port]
    return cell
