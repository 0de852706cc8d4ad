# ============================================================================
# netlist.py
# Structural netlist reader shared by the own checks
# ============================================================================

import gzip
import re
import sys


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- cell pins
def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: dir}}."""
    pins = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        master = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not pins:
        raise CheckError("no macro found in the LEF files")
    return pins


# ---------------------------------------------------------------- tokens
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise CheckError(f"{path}:{line}: cannot parse '{value}'")
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, line


def constant_bits(text):
    """Bits of a sized constant, MSB first, as the nets 1'b0 and 1'b1."""
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(value, "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in digits]


# ---------------------------------------------------------------- modules
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []


def port_bits(module, name):
    if name in module.vectors:
        msb, lsb = module.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_verilog(path):
    """Modules of a structural netlist: ports, vectors and instances."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    stream = list(tokens(text, path))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if stream[position][1] != value:
            raise CheckError(f"{path}:{stream[position][2]}: expected '{value}', found '{stream[position][1]}'")
        position += 1

    def expression(module):
        """One connection: a list of bit nets, MSB first."""
        nonlocal position
        kind, value, line = stream[position]
        if value == "{":
            position += 1
            bits = []
            while stream[position][1] != "}":
                bits += expression(module)
                if stream[position][1] == ",":
                    position += 1
            position += 1
            return bits
        if kind == "number":
            position += 1
            if "'" not in value:
                raise CheckError(f"{path}:{line}: unsized constant {value}")
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"{path}:{line}: unexpected '{value}' in a connection")
        position += 1
        if stream[position][1] == "[":
            first = int(stream[position + 1][1])
            if stream[position + 2][1] == ":":
                last = int(stream[position + 3][1])
                position += 5
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            position += 3
            return [f"{value}[{first}]"]
        return port_bits(module, value)

    while position < len(stream):
        kind, value, line = stream[position]
        if value != "module":
            raise CheckError(f"{path}:{line}: expected a module, found '{value}'")
        module = Module(stream[position + 1][1])
        position += 2
        if stream[position][1] == "(":
            position += 1
            while stream[position][1] != ")":
                if stream[position][0] == "name":
                    module.port_order.append(stream[position][1])
                position += 1
            position += 1
        expect(";")

        while stream[position][1] != "endmodule":
            kind, value, line = stream[position]
            if value in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if stream[position][1] == "[":
                    width = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                    position += 5
                while True:
                    name = stream[position][1]
                    position += 1
                    if width:
                        module.vectors[name] = width
                    if value != "wire":
                        module.ports[name] = value
                    if stream[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                raise CheckError(f"{path}:{line}: assign statements are not read")
            elif kind == "name":
                master = value
                name = stream[position + 1][1]
                position += 2
                expect("(")
                connections = {}
                while stream[position][1] != ")":
                    expect(".")
                    pin = stream[position][1]
                    position += 1
                    expect("(")
                    if stream[position][1] == ")":
                        bits = []
                    else:
                        bits = expression(module)
                    expect(")")
                    connections[pin] = bits
                    if stream[position][1] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((master, name, connections))
            else:
                raise CheckError(f"{path}:{line}: unexpected '{value}'")
        position += 1
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# ---------------------------------------------------------------- flat design
class Design:
    """Leaf cells of a flattened netlist, with drivers and loads of each net."""

    def __init__(self):
        self.cells = []
        self.driver = {}
        self.loads = {}
        self.ports = {}

    def connect(self, cell_index, pin, net, direction):
        if net.startswith("1'b"):
            return
        if direction == "OUTPUT":
            if net in self.driver:
                raise CheckError(f"net {net} has two drivers")
            self.driver[net] = (cell_index, pin)
        else:
            self.loads.setdefault(net, []).append((cell_index, pin))


def pin_names(pin, count, directions):
    """Bit pin names of a cell pin connected to count bits, MSB first."""
    if count == 1 and pin in directions:
        return [pin]
    names = [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
    for name in names:
        if name not in directions:
            raise CheckError(f"pin {name} is not in the cell's LEF")
    return names


def flatten(modules, top, lef_pins, blocks=None):
    """A Design of the top module, with each instance of a module in
    blocks (name -> Module) expanded under its instance name."""
    blocks = blocks or {}
    design = Design()
    top_module = modules[top]
    for name, direction in top_module.ports.items():
        for bit in port_bits(top_module, name):
            design.ports[bit] = direction.upper()
            if direction == "input":
                design.driver[bit] = (None, bit)
            else:
                design.loads.setdefault(bit, []).append((None, bit))

    def expand(module, prefix, outer):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in outer:
                return outer[bit]
            return prefix + bit

        for master, name, connections in module.instances:
            if master in blocks:
                child = blocks[master]
                mapping = {}
                for pin, bits in connections.items():
                    child_bits = port_bits(child, pin)
                    if len(child_bits) != len(bits):
                        raise CheckError(f"{prefix}{name}.{pin}: {len(bits)} bits for {len(child_bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        mapping[child_bit] = net_of(bit)
                for port in child.ports:
                    for child_bit in port_bits(child, port):
                        mapping.setdefault(child_bit, f"{prefix}{name}/{child_bit}")
                expand(child, f"{prefix}{name}/", mapping)
                continue
            if master not in lef_pins:
                raise CheckError(f"cell {master} of {prefix}{name} is in no LEF")
            directions = lef_pins[master]
            index = len(design.cells)
            pins = {}
            for pin, bits in connections.items():
                for pin_bit, bit in zip(pin_names(pin, len(bits), directions), bits):
                    net = net_of(bit)
                    pins[pin_bit] = net
                    design.connect(index, pin_bit, net, directions[pin_bit])
            design.cells.append((master, prefix + name, pins))

    expand(top_module, "", {})
    return design


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
