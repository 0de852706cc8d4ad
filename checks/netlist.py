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


# ---------------------------------------------------------------- cell logic
LIBERTY_ITEM = re.compile(r"""
    ^\s*(?:(?P<group>cell|pin|ff|latch|statetable)\s*\((?P<name>[^)]*)\)\s*\{
  | (?P<key>function|next_state|clocked_on|clear|preset|data_in|enable|state_function
           |clock_gating_integrated_cell)\s*:\s*"?(?P<value>[^";]*?)"?\s*;)
""", re.MULTILINE | re.VERBOSE)


def parse_function(text):
    """A Liberty function as a tree of ("not", x), ("and", a, b),
    ("or", a, b), ("xor", a, b), pin names and the constants 0 and 1."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def primary():
        nonlocal position
        item = peek()
        position += 1
        if item == "!":
            node = ("not", primary())
        elif item == "(":
            node = either()
            position += 1
        elif item in ("0", "1"):
            node = int(item)
        else:
            node = item
        while peek() == "'":
            position += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal position
        node = primary()
        while peek() == "^":
            position += 1
            node = ("xor", node, primary())
        return node

    def both():
        nonlocal position
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                position += 1
            node = ("and", node, exclusive())
        return node

    def either():
        nonlocal position
        node = both()
        while peek() in ("+", "|"):
            position += 1
            node = ("or", node, both())
        return node

    return either()


def evaluate(node, values):
    """Three-valued value of a function tree: 0, 1 or None (unknown)."""
    if isinstance(node, int):
        return node
    if isinstance(node, str):
        return values.get(node)
    operator = node[0]
    if operator == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if operator == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if operator == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def function_pins(node, found=None):
    found = set() if found is None else found
    if isinstance(node, str):
        found.add(node)
    elif isinstance(node, tuple):
        for child in node[1:]:
            function_pins(child, found)
    return found


class CellLogic:
    """Output functions of one cell, and its flop, latch or clock gate."""

    def __init__(self, name):
        self.name = name
        self.outputs = {}
        self.state = None
        self.clock_gate = False


def read_liberty(paths):
    """Logic of every cell in the Liberty files: {cell: CellLogic}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        cell = None
        group = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("group"):
                group = match.group("group")
                name = match.group("name").strip()
                if group == "cell":
                    cell = cells.setdefault(name, CellLogic(name))
                elif group == "pin":
                    pin = name
                elif group in ("ff", "latch") and cell is not None:
                    variables = [item.strip() for item in name.split(",")]
                    cell.state = {"kind": group, "variables": variables}
                continue
            if cell is None:
                continue
            key, value = match.group("key"), match.group("value").strip()
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key in ("function", "state_function") and group == "pin":
                cell.outputs[pin] = parse_function(value)
            elif group in ("ff", "latch") and cell.state is not None:
                cell.state[key] = parse_function(value)
    if not cells:
        raise CheckError("no cell found in the Liberty files")
    return cells


class Constants:
    """Nets that hold one value in a mode, found by simulating the design
    from fixed port values until nothing changes. A register takes the
    value of its next state once its clock runs, and a register whose clock
    is held never loads (frozen)."""

    def __init__(self, design, cells, fixed):
        self.design = design
        self.cells = cells
        self.values = dict(fixed)
        self.frozen = set()
        self._sensitive = {}
        self.run()

    def value(self, net):
        if net.startswith("1'b"):
            return int(net[-1])
        return self.values.get(net)

    def logic(self, master):
        return self.cells.get(master)

    def pin_values(self, pins):
        return {pin: self.value(net) for pin, net in pins.items()}

    def outputs_of(self, cell_index):
        """Output values of a cell, and whether it is a frozen register."""
        master, name, pins = self.design.cells[cell_index]
        logic = self.logic(master)
        if logic is None:
            return {}, False
        values = self.pin_values(pins)
        if logic.clock_gate:
            gated = evaluate(("and", "CLK", ("or", "ENA", "SE")), values)
            return {pin: gated for pin in logic.outputs}, False
        frozen = False
        if logic.state:
            state = logic.state
            clock = evaluate(state.get("clocked_on", state.get("enable", 0)), values)
            if state["kind"] == "ff":
                frozen = clock is not None
                loaded = None if frozen else evaluate(state.get("next_state", "unknown"), values)
            else:
                frozen = clock == 0
                loaded = None if frozen else evaluate(state.get("data_in", "unknown"), values)
            clear = evaluate(state["clear"], values) if "clear" in state else 0
            preset = evaluate(state["preset"], values) if "preset" in state else 0
            if clear == 1 and preset == 0:
                loaded = 0
            elif preset == 1 and clear == 0:
                loaded = 1
            elif clear != 0 or preset != 0:
                loaded = None
            variables = state["variables"]
            values[variables[0]] = loaded
            if len(variables) > 1:
                values[variables[1]] = None if loaded is None else 1 - loaded
        return {pin: evaluate(function, values) for pin, function in logic.outputs.items()}, frozen

    def run(self):
        design = self.design
        pending = list(range(len(design.cells)))
        queued = set(pending)
        while pending:
            cell_index = pending.pop()
            queued.discard(cell_index)
            outputs, frozen = self.outputs_of(cell_index)
            if frozen:
                self.frozen.add(cell_index)
            pins = design.cells[cell_index][2]
            for pin, value in outputs.items():
                net = pins.get(pin)
                if value is None or net is None or net.startswith("1'b") or net in self.values:
                    continue
                self.values[net] = value
                for load_index, _ in design.loads.get(net, []):
                    if load_index is not None and load_index not in queued:
                        queued.add(load_index)
                        pending.append(load_index)

    def sensitive(self, cell_index, in_pin, out_pin):
        """Whether out_pin of the cell can change with in_pin, given the
        constants on its other pins. For a flop or latch, out_pin is the
        state and the question is asked of its next state."""
        master, name, pins = self.design.cells[cell_index]
        logic = self.logic(master)
        if logic is None:
            return True
        if logic.state and out_pin is None:
            key = "next_state" if logic.state["kind"] == "ff" else "data_in"
            function = logic.state.get(key)
        else:
            function = logic.outputs.get(out_pin)
        if function is None:
            return True
        inputs = sorted(function_pins(function) - {in_pin})
        fixed = tuple((pin, self.value(pins[pin]) if pin in pins else None) for pin in inputs)
        key = (master, in_pin, out_pin, fixed)
        if key not in self._sensitive:
            free = [pin for pin, value in fixed if value is None]
            values = {pin: value for pin, value in fixed if value is not None}
            found = False
            for pattern in range(1 << len(free)):
                for position, pin in enumerate(free):
                    values[pin] = (pattern >> position) & 1
                values[in_pin] = 0
                low = evaluate(function, values)
                values[in_pin] = 1
                if low != evaluate(function, values):
                    found = True
                    break
            self._sensitive[key] = found
        return self._sensitive[key]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
