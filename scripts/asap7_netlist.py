# =============================================================================
# asap7_netlist.py : gate-level netlist and Liberty pin reader
# =============================================================================

import glob
import gzip
import os
import re


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty pins
# -----------------------------------------------------------------------------

def kit_liberty_files(corner="TT"):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*"))
    files += glob.glob(os.path.join(platform, "lib", "NLDM", "fakeram_256x128.lib"))
    if len(files) < 16:
        raise NetlistError(f"ASAP7 Liberty files not found under {platform}")
    return sorted(files)


def read_cell_pins(paths):
    """Return {cell: {pin: (direction, function)}} and the set of sequential cells."""
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")
    cells = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        pin_depth = 0
        depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = name.strip()
                        cells[cell] = {}
                    elif kind in ("pin", "bus") and cell and pin is None:
                        pin = name.strip()
                        pin_depth = depth
                        cells[cell].setdefault(pin, ["", ""])
                    elif kind in ("ff", "latch", "statetable") and cell:
                        sequential.add(cell)
                elif pin is not None:
                    match = attribute.match(line)
                    if match and not cells[cell][pin][0 if match.group(1) == "direction" else 1]:
                        cells[cell][pin][0 if match.group(1) == "direction" else 1] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return {cell: {pin: tuple(value) for pin, value in pins.items()} for cell, pins in cells.items()}, sequential


# -----------------------------------------------------------------------------
# Verilog tokens
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<directive>`[^\n]*)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot parse near '{text[position:position + 40]!r}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(value):
    width, _, rest = value.partition("'")
    if not rest:
        return [str(int(value) >> bit & 1) for bit in range(31, -1, -1)]
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(("x" * step if digit == "x" else "z" * step if digit in "z?" else
                        format(int(digit, 16), f"0{step}b")) for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return list(bits)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # (name, direction, msb, lsb)
        self.ranges = {}                 # bus name -> (msb, lsb)
        self.instances = []              # (cell, instance, {pin: [bits]})
        self.assigns = []                # ([left bits], [right bits])

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise NetlistError(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            self.fail(f"identifier expected, found '{value}'")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    inner = self.expression(module)
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                msb, lsb = bounds if bounds else (None, None)
                module.ports.append((name, kind, msb, lsb))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail(f"parameterized instance of {cell} is not a gate-level cell")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["0"] * (len(left) - len(right)) + right
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"unexpected '{value}' in module {module.name}")


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_netlist(path, top=None):
    modules = read_modules(path)
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise NetlistError(f"{path}: module {top} not found")
    for cell, name, _ in modules[top].instances:
        if cell in modules:
            raise NetlistError(f"{path}: {name} is an instance of module {cell}; a flat netlist is needed")
    return modules[top]


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Connectivity:
    """Nets of a flat module, with assigns merged, and each net's driver and loads."""

    def __init__(self, module, cell_pins):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.pins = {}
        missing = set()
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            self.pins[name] = pins
            library = cell_pins.get(cell)
            if library is None:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                direction = library.get(pin, ("", ""))[0]
                if not direction:
                    raise NetlistError(f"pin {pin} of {cell} ({name}) is not in the Liberty files")
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin, position))
                    else:
                        self.loads.setdefault(net, []).append((name, pin, position))
        if missing:
            raise NetlistError("cells without a Liberty view: " + " ".join(sorted(missing)))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if b in ("0", "1"):
                a, b = b, a
            self.parent[b] = a

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return self.find(bits[0]) if bits else None
