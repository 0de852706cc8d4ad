#!/usr/bin/env python3
# ============================================================================
# bus_tables.py
# Bus pin, wire and cell tables from the routed DEF
# ============================================================================

import argparse
import hashlib
import os
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist

BUSES = (
    ("request", "req_in", "req_out"),
    ("return", "ret_in", "ret_out"),
    ("control", "ctl_in", "ctl_out"),
    ("reset", "rst_in_n", "rst_out_n"),
)
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>R|L|SL)$")
BIT = re.compile(r"^(?P<port>\w+)\[(?P<index>\d+)\]$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# ---------------------------------------------------------------- bus fields
def return_fields(width):
    """Return-beat fields, least significant first, for the lane count that
    gives this width."""
    for lanes in (4, 8):
        quad_bits = (2 * lanes).bit_length() - 1
        fields = [("wr_valid", 1), ("wr_quad", quad_bits), ("wr_slot", 6), ("wr_data", 512),
                  ("rd_valid", 1), ("rd_pair", 1), ("rd_slot", 6), ("info_valid", 1),
                  ("info_wave", 6), ("info_dest", 8), ("info_chmask", 4), ("info_mask", 8 * lanes)]
        if sum(size for name, size in fields) == width:
            return list(reversed(fields))
    sys.exit(f"no return-bus layout is {width} bits wide")


def control_fields(width):
    for lanes in (4, 8):
        quad_bits = (2 * lanes).bit_length() - 1
        fields = [("iss_valid", 1), ("iss_entry", 1), ("iss_wave", 6), ("iss_reg", 8),
                  ("sel_valid", 1), ("sel_entry", 1), ("sel_quad", quad_bits),
                  ("ret_wr_en", 1), ("ret_wr_slice", 3), ("ret_rd_en", 1)]
        if sum(size for name, size in fields) == width:
            return list(reversed(fields))
    sys.exit(f"no control-bus layout is {width} bits wide")


# ---------------------------------------------------------------- DEF
class Layout:
    def __init__(self):
        self.dbu = 1000
        self.masters = {}
        self.pins = {}
        self.directions = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.wires = {}
        self.ends = {}


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.MULTILINE)
    end = text.find(f"\nEND {section}", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"no {section} section")
    for item in text[start.end():end].split(";"):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].strip()


def route_length(route, dbu):
    """Wire length by layer of a ROUTED statement, and its pieces."""
    lengths = Counter()
    pieces = []
    for piece in re.split(r"\bNEW\b", route):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        body = re.sub(r"RECT\s*\([^)]*\)", "", piece[piece.index(layer) + len(layer):])
        points = []
        for x, y in POINT.findall(body):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
        if len(points) > 1:
            pieces.append((layer, points))
    return lengths, pieces


def read_def(path, lef_pins, blocks=()):
    """Cells, pins, nets and wires. The pins of a master in blocks, which has
    no LEF here, are taken as loads."""
    with open(path) as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    layout.dbu = int(units.group(1)) if units else 1000

    for item in statements(text, "COMPONENTS"):
        words = item.split()
        name = words[0].replace("\\", "")
        layout.masters[name] = words[1]

    for item in statements(text, "PINS"):
        name = item.split()[0]
        if re.search(r"USE (POWER|GROUND)", item):
            continue
        direction = re.search(r"DIRECTION (\w+)", item).group(1)
        layer = re.search(r"LAYER (\S+)", item).group(1)
        x, y = map(int, re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item).groups())
        layout.pins[name] = (layer, x / layout.dbu, y / layout.dbu)
        layout.directions[name] = direction

    for item in statements(text, "NETS"):
        name = item.split()[0].replace("\\", "")
        head, _, rest = item.partition("+")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                if layout.directions.get(pin) == "INPUT":
                    layout.driver[name] = ("PIN", pin)
                else:
                    layout.loads[name].append(("PIN", pin))
                continue
            master = layout.masters.get(instance)
            direction = lef_pins.get(master, {}).get(pin)
            if direction is None and master in blocks:
                direction = "INPUT"
            if direction is None:
                sys.exit(f"{path}: pin {pin} of {instance} ({master}) is in no LEF")
            if direction == "OUTPUT":
                layout.driver[name] = (instance, pin)
                layout.outputs[instance].append(name)
            else:
                layout.loads[name].append((instance, pin))
                layout.inputs[instance].append(name)
        route = re.search(r"\+ ROUTED (.*)", item, re.DOTALL)
        if route:
            layout.wires[name], layout.ends[name] = route_length(route.group(1).split(" + ")[0], layout.dbu)
    layout.port_nets = {}
    for net, (instance, pin) in layout.driver.items():
        if instance == "PIN":
            layout.port_nets[pin] = net
    for net, loads in layout.loads.items():
        for instance, pin in loads:
            if instance == "PIN":
                layout.port_nets[pin] = net
    return layout, text


# ---------------------------------------------------------------- walks
def is_stop(master):
    return master is None or SEQUENTIAL.match(master) or not CELL.match(master)


def forward(layout, net):
    logic, stops = set(), set()
    stack, seen = [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.loads.get(net, []):
            if instance == "PIN":
                continue
            if is_stop(layout.masters.get(instance)):
                stops.add(instance)
            elif instance not in logic:
                logic.add(instance)
                stack.extend(layout.outputs[instance])
    return logic, stops


def backward(layout, net):
    logic, stops = set(), set()
    stack, seen = [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        instance, pin = layout.driver.get(net, (None, None))
        if instance in (None, "PIN"):
            continue
        if is_stop(layout.masters.get(instance)):
            stops.add(instance)
        elif instance not in logic:
            logic.add(instance)
            stack.extend(layout.inputs[instance])
    return logic, stops


def port_bits(layout, port):
    bits = []
    for name in layout.pins:
        match = BIT.match(name)
        if match and match.group("port") == port:
            bits.append(int(match.group("index")))
        elif name == port:
            bits.append(None)
    return sorted(bits, key=lambda index: -1 if index is None else index)


def bit_name(port, index):
    return port if index is None else f"{port}[{index}]"


def pin_net(layout, pin):
    if pin not in layout.port_nets:
        sys.exit(f"pin {pin} has no net")
    return layout.port_nets[pin]


def label(master):
    match = CELL.match(master)
    if not match:
        return master
    return f"{match.group('base')} {FLAVORS[match.group('flavor')]}"


def kind(master):
    """Cell function without drive or threshold, such as BUF or SDFH."""
    match = CELL.match(master)
    return re.sub(r"x(p?\d+)\w*$", "", match.group("base")) if match else master


def kinds(items):
    if not items:
        return "none"
    return ", ".join(f"{count} {name}" if count > 1 else name for name, count in items)


def bit_list(bus, port, indices, width):
    """Field names of up to 40 bits, else only the count."""
    indices = [index for index in indices if index is not None]
    if len(indices) > 40:
        return f"{len(indices)} bits"
    fields = {"return": return_fields, "control": control_fields}.get(bus)
    if not fields:
        return f"{port}[{ranges(indices)}]"
    layout = fields(width)
    names = []
    low = 0
    for name, size in layout:
        inside = [index - low for index in indices if low <= index < low + size]
        if inside:
            names.append(name if size == 1 else f"{name}[{ranges(inside)}]")
        low += size
    return ", ".join(reversed(names))


def ranges(indices):
    indices = sorted(indices)
    spans = []
    for index in indices:
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ", ".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(spans))


# ---------------------------------------------------------------- tables
def table(intro, header, rows):
    intro = textwrap.fill(intro, 78)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [intro, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--top-run")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.top_def and not args.top_run:
        parser.error("--top-def needs --top-run")

    lef_pins = netlist.read_lef_pins(args.lef)
    layout, text = read_def(args.def_path, lef_pins)
    digest = hashlib.sha256(text.encode()).hexdigest()
    height = max(y for layer, x, y in layout.pins.values())

    # ------------------------------------------------------------ walk every bit
    bits = {}
    reach = Counter()
    for bus, inward, outward in BUSES:
        for index in port_bits(layout, inward):
            entry_pin, exit_pin = bit_name(inward, index), bit_name(outward, index)
            entry, exit_net = pin_net(layout, entry_pin), pin_net(layout, exit_pin)
            ahead, captures = forward(layout, entry)
            behind, launches = backward(layout, exit_net)
            bits[(bus, index)] = (entry_pin, exit_pin, entry, exit_net, ahead, captures, behind, launches)
            for instance in ahead | captures | behind | launches:
                reach[instance] += 1

    # Enable trees and position registers are shared by many bits and belong
    # to no one bit.
    def own(instances):
        return {instance for instance in instances if reach[instance] == 1}

    parts = {}
    for key, (entry_pin, exit_pin, entry, exit_net, ahead, captures, behind, launches) in bits.items():
        crossing = ahead & behind
        parts[key] = (crossing, own((ahead - crossing) | captures), own((behind - crossing) | launches))

    out = []
    out += [".. " + "=" * 76,
            f"   {os.path.basename(args.output)}",
            f"   Generated by flow/bus_tables.py from run{'s' if args.top_def else ''} {args.run}"
            + (f" and {args.top_run}" if args.top_def else ""),
            "   " + "=" * 76,
            "",
            f".. Do not edit. Written by make bus-tables from {args.def_path} of run {args.run}",
            f"   (sha256 {digest[:16]})" + (f" and {args.top_def} of run {args.top_run}." if args.top_def else "."),
            ""]

    # ------------------------------------------------------------ pins
    out += [".. pins-start", ""]
    all_x = sorted(layout.pins[bit_name(inward, index)][1]
                   for bus, inward, outward in BUSES for index in port_bits(layout, inward))
    rows = []
    for bus, inward, outward in BUSES:
        indices = port_bits(layout, inward)
        south = [layout.pins[bit_name(inward if bus != "request" else outward, i)] for i in indices]
        north = [layout.pins[bit_name(outward if bus != "request" else inward, i)] for i in indices]
        moved = sum(1 for a, b in zip(south, north) if abs(a[1] - b[1]) > 1e-6)
        off_edge = sum(1 for a, b in zip(south, north) if a[2] > 0.1 or b[2] < height - 0.1)
        layers = "/".join(sorted({pin[0] for pin in south + north}))
        xs = sorted(pin[1] for pin in south)
        gaps = [b - a for a, b in zip(xs, xs[1:])]
        rows.append([bus, len(indices), layers, f"{xs[0]:.3f}", f"{xs[-1]:.3f}",
                     f"{statistics.median(gaps):.3f}" if gaps else "-", moved + off_edge])
    gaps = [b - a for a, b in zip(all_x, all_x[1:])]
    out += table(f"The {len(all_x):,} bus bits of the slice have their pins at the x positions below, measured "
                 f"from the slice's west edge. Neighboring bus pins lie {min(gaps):.3f} to {max(gaps):.3f} um "
                 f"apart, {statistics.median(gaps):.3f} um in the median.",
                 ["Bus", "Bits", "Layer", "West x (um)", "East x (um)", "Own pitch (um)", "Pins off plan"],
                 rows)
    out += [textwrap.fill("A pin is off plan when its north and south pins differ in x or when it leaves its "
                          "edge.", 78), ""]

    for bus, inward, fields_of in (("return", "ret_in", return_fields), ("control", "ctl_in", control_fields)):
        indices = port_bits(layout, inward)
        fields = fields_of(len(indices))
        rows = []
        low = 0
        for name, size in fields:
            xs = [layout.pins[bit_name(inward, i)][1] for i in range(low, low + size)]
            rows.append([name, f"{low + size - 1}:{low}" if size > 1 else str(low), size,
                         f"{min(xs):.3f}", f"{max(xs):.3f}"])
            low += size
        out += table(f"The {bus} bus fields lie as follows.",
                     ["Field", "Bits", "Width", "West x (um)", "East x (um)"], list(reversed(rows)))
    out += [".. pins-end", ""]

    # ------------------------------------------------------------ wires
    out += [".. wires-start", ""]
    layers = sorted({layer for bus_key in bits for net in bits[bus_key][2:4]
                     for layer in layout.wires.get(net, {})}, key=lambda name: int(name[1:]))
    rows = []
    for bus, inward, outward in BUSES:
        keys = [key for key in bits if key[0] == bus]
        totals = Counter()
        for key in keys:
            for net in set(bits[key][2:4]):
                totals.update(layout.wires.get(net, {}))
        rows.append([bus, len(keys)] + [f"{totals[layer] / len(keys):.1f}" for layer in layers])
    out += table("The port nets of each bus bit, from its pin to the first cell and from the last cell to its "
                 "pin, have the routed length below, as a mean per bit.",
                 ["Bus", "Bits"] + [f"{layer} (um)" for layer in layers], rows)

    if args.top_def:
        top, top_text = read_def(args.top_def, lef_pins, blocks=("tsr_slice",))
        top_digest = hashlib.sha256(top_text.encode()).hexdigest()
        channel = defaultdict(Counter)
        band = defaultdict(Counter)
        band_bits = Counter()
        slice_pin = re.compile(r"^g_slice\[(\d+)\]\.u_slice$")
        for net, loads in top.loads.items():
            ends = [(instance, pin) for instance, pin in loads + [top.driver.get(net, (None, None))]
                    if instance and slice_pin.match(instance)]
            for bus, inward, outward in BUSES:
                if not any(BIT.sub(r"\g<port>", pin) in (inward, outward) for instance, pin in ends):
                    continue
                slices = {int(slice_pin.match(instance).group(1)) for instance, pin in ends}
                pieces = top.ends.get(net, [])
                if len(slices) == 2:
                    straight = (len(pieces) == 1 and pieces[0][0] == "M5"
                                and pieces[0][1][0][0] == pieces[0][1][-1][0])
                    layers_used = {layer for layer, points in pieces}
                    channel[bus]["straight" if straight else "top" if "M7" in layers_used else "other"] += 1
                elif slices == {0}:
                    band[bus].update(top.wires.get(net, {}))
                    band_bits[bus] += 1
        rows = []
        for bus, inward, outward in BUSES:
            rows.append([bus, sum(channel[bus].values()), channel[bus]["straight"], channel[bus]["top"],
                         channel[bus]["other"]])
        out += table("Between the slices the top joins every bus bit with one wire in each of the seven "
                     f"channels. Their routes, read from the top's DEF (sha256 {top_digest[:16]}), are "
                     "counted below.",
                     ["Bus", "Channel wires", "Straight on M5", "Over M6 and M7", "Other"], rows)
        top_layers = sorted({layer for bus in band for layer in band[bus]}, key=lambda name: int(name[1:]))
        rows = [[bus, band_bits[bus]] + [f"{band[bus][layer] / band_bits[bus]:.1f}" for layer in top_layers]
                for bus, inward, outward in BUSES if band_bits[bus]]
        out += table("The wires between the top region and the south pins of slice 0 have the mean length "
                     "per bit below.",
                     ["Bus", "Wires"] + [f"{layer} (um)" for layer in top_layers], rows)
    out += [".. wires-end", ""]

    # ------------------------------------------------------------ cells
    out += [".. cells-start", ""]
    part_names = ("crossing", "capture", "launch")
    rows = []
    differ = []
    for bus, inward, outward in BUSES:
        keys = sorted((key for key in bits if key[0] == bus), key=lambda key: key[1] or 0)
        for part, name in enumerate(part_names):
            counts = Counter(label(layout.masters[i]) for key in keys for i in parts[key][part])
            first = True
            for cell, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
                base, flavor = cell.rsplit(" ", 1) if " " in cell else (cell, "")
                rows.append([bus if first and part == 0 else "", name if first else "", base, flavor, count])
                first = False

        # Bits whose cells differ in kind or number, not only in size or
        # threshold, from most of their bus
        groups = defaultdict(list)
        for key in keys:
            groups[tuple(tuple(sorted(Counter(kind(layout.masters[i]) for i in part).items()))
                         for part in parts[key])].append(key[1])
        common = max(groups, key=lambda shape: len(groups[shape]))
        for shape, indices in sorted(groups.items(), key=lambda item: -len(item[1])):
            if shape == common:
                continue
            changes = []
            for part, name in enumerate(part_names):
                if shape[part] != common[part]:
                    changes.append(f"{name} {kinds(shape[part])} instead of {kinds(common[part])}")
            differ.append([bus, len(indices), bit_list(bus, inward, indices, len(keys)), "; ".join(changes)])

    out += table("The cells on the bus bits of one slice are counted below by type and threshold. The "
                 "crossing runs from the input pin to the output pin, the capture branch from the input to "
                 "the registers that it loads, and the launch branch from the registers that drive the output "
                 "pin. Cells that serve many bits, such as the request position enables, are not counted.",
                 ["Bus", "Part", "Cell", "Threshold", "Count"], rows)
    if differ:
        out += table("Most bits of a bus pass the same kinds of cells. The bits below differ in kind or "
                     "number of cells, not only in drive or threshold.",
                     ["Bus", "Bits", "Which", "Difference"], differ)

    totals = Counter()
    for instance in {i for key in parts for part in parts[key] for i in part}:
        totals[label(layout.masters[instance]).rsplit(" ", 1)[-1]] += 1
    out += [textwrap.fill(f"In this count a slice holds {sum(totals.values())} bus cells, registers included: "
                          + ", ".join(f"{totals[flavor]} {flavor}" for flavor in ("SLVT", "LVT", "RVT")
                                      if totals[flavor]) + ".", 78), ""]
    out += [".. cells-end"]

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"wrote {args.output}: {len(bits)} bus bits")


if __name__ == "__main__":
    main()
