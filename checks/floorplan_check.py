#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py
# Holds a placed level to its floorplan and scan targets
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

# Slice outline declared at the RTL freeze, in um
FROZEN_SLICE = (196.020, 76.680)


# ---------------------------------------------------------------- LEF sizes
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


# ---------------------------------------------------------------- DEF reader
class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.net_pins = {}
        self.pin_net = {}
        text = open(path).read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise ValueError("no DIEAREA")
        self.die = [int(value) / self.units for value in match.groups()]
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES", required=False))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name, required=True):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            if required:
                raise ValueError("no %s section" % name)
            return ""
        return match.group(1)

    def _components(self, body):
        for record in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)

    def _pins(self, body):
        for record in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)", record)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
            self.pins[match.group(1)] = (
                layer.group(1) if layer else None,
                (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None)

    def _blockages(self, body):
        for record in body.split(";"):
            if "PLACEMENT" not in record:
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                box = [int(value) / self.units for value in rect.groups()]
                self.blockages.append((box, "SOFT" in record))

    def _nets(self, body):
        for record in re.split(r";\s*\n", body):
            match = re.match(r"\s*-\s+(\S+)", record)
            if not match:
                continue
            net = match.group(1)
            head = record.split("+")[0]
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_pins[net] = terminals
            for terminal in terminals:
                self.pin_net[terminal] = net


# ---------------------------------------------------------------- helpers
def edge_of(point, die, tolerance=0.5):
    x, y = point
    x0, y0, x1, y1 = die
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    return "inside"


def parse_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, condition, text):
        self.lines.append(("PASS " if condition else "FAIL ") + text)
        if not condition:
            self.failures.append(text)


def base_port(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_side_rules(level):
    if level == "tsr_slice":
        return [
            (r"rf_|core_clk$|scan_|test_mode$|slice_id", "west"),
            (r"req_in|ret_out|ctl_out|rst_out_n$", "north"),
            (r"req_out|ret_in|ctl_in|rst_in_n$", "south"),
        ]
    return [
        (r"rf_", "west"),
        (r"seq_|smp_|ahb_|core_clk$|fab_clk$|core_rst_n$|fab_rst_n$|scan_|test_mode$", "south"),
    ]


# ---------------------------------------------------------------- scan chains
def scan_successor(design, net, flop_prefix, latch_prefix, buffer_prefixes, depth=8):
    """The next chain element after a net, looking through buffers only."""
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for component, terminal in design.net_pins.get(current, []):
                if component == "PIN":
                    if terminal.startswith("scan_out"):
                        return ("end", terminal)
                    continue
                master = design.components.get(component, ("", None))[0]
                if master.startswith(flop_prefix) and terminal == "SI":
                    return ("flop", component)
                if master.startswith(latch_prefix) and terminal == "D":
                    return ("latch", component)
                if master.startswith(buffer_prefixes) and terminal == "A":
                    output = design.pin_net.get((component, "Y"))
                    if output is not None:
                        following.append(output)
        frontier = following
    return None


def trace_chains(design, flop_prefix, latch_prefix, buffer_prefixes):
    chains = {}
    for pin in design.pins:
        if not pin.startswith("scan_in"):
            continue
        net = design.pin_net.get(("PIN", pin))
        flops = 0
        latches = 0
        end = None
        last_kind = None
        seen = set()
        while net is not None:
            found = scan_successor(design, net, flop_prefix, latch_prefix, buffer_prefixes)
            if found is None:
                break
            kind, name = found
            if kind == "end":
                end = name
                break
            if name in seen:
                break
            seen.add(name)
            if kind == "flop":
                flops += 1
                net = design.pin_net.get((name, "QN"))
            else:
                latches += 1
                net = design.pin_net.get((name, "Q"))
            last_kind = kind
        chains[pin] = (flops, latches, end, last_kind)
    return chains


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tsr_slice", "tsr_top"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-chain", type=int, default=1000)
    args = parser.parse_args()

    for path in [args.def_path, args.netlist, args.settings] + args.lef:
        if not os.path.isfile(path):
            print("FAIL missing input %s" % path)
            return 1

    report = Report()
    sizes = read_lef_sizes(args.lef)
    design = Def(args.def_path)
    settings = parse_settings(args.settings)
    x0, y0, x1, y1 = design.die
    width = x1 - x0
    height = y1 - y0

    # outline and starting utilization
    synthesized = defaultdict(int)
    for line in open(args.netlist):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            synthesized[match.group(1)] += 1
    unknown = sorted(master for master in synthesized if master not in sizes)
    report.check(not unknown, "every synthesized cell has a LEF size (unknown: %s)" % ",".join(unknown[:5]))
    area = sum(sizes[m][0] * sizes[m][1] * count for m, count in synthesized.items() if m in sizes)
    utilization = area / (width * height)
    report.lines.append("INFO die %.3f x %.3f um, synthesized area %.1f um2" % (width, height, area))

    if args.level == "tsr_slice":
        # The 58% starting utilization sized the outline, which is frozen with
        # the RTL. Later RTL changes raise the utilization inside it instead.
        report.check(abs(width - FROZEN_SLICE[0]) < 0.001 and abs(height - FROZEN_SLICE[1]) < 0.001,
                     "outline %.3f x %.3f um is the frozen %.3f x %.3f um"
                     % (width, height, FROZEN_SLICE[0], FROZEN_SLICE[1]))
        report.lines.append("INFO starting utilization %.1f%% (%.0f%% sized the outline)"
                            % (100 * utilization, 100 * float(settings["core_utilization"])))
    else:
        report.check(3.5 <= height / width <= 4.5, "strip aspect %.2f (height over width) is about four" % (height / width))

    placed_area = 0.0
    for name, (master, location) in design.components.items():
        if master in sizes and location is not None:
            placed_area += sizes[master][0] * sizes[master][1]
    report.lines.append("INFO placed utilization %.1f%%" % (100 * placed_area / (width * height)))

    # every component placed
    unplaced = [name for name, (master, location) in design.components.items() if location is None]
    report.check(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))

    # pin sides and layers
    rules = port_side_rules(args.level)
    wrong_side = []
    for pin, (layer, point) in design.pins.items():
        if pin in ("VDD", "VSS"):
            continue
        if point is None:
            wrong_side.append(pin + " unplaced")
            continue
        side = edge_of(point, design.die)
        expected = None
        for pattern, rule_side in rules:
            if re.match(pattern, pin):
                expected = rule_side
                break
        if expected is None:
            wrong_side.append(pin + " has no side rule")
        elif side != expected:
            wrong_side.append("%s on %s, wants %s" % (pin, side, expected))
    report.check(not wrong_side, "every pin on its edge (%s)" % "; ".join(wrong_side[:5]))
    on_east_or_north = [pin for pin, (layer, point) in design.pins.items()
                        if point and pin not in ("VDD", "VSS") and edge_of(point, design.die) == "east"]
    report.check(not on_east_or_north, "no pin on the east edge")

    if args.level == "tsr_slice":
        pairs = [("req_in", "req_out"), ("ret_in", "ret_out"), ("ctl_in", "ctl_out"), ("rst_in_n", "rst_out_n")]
        misaligned = []
        wrong_layer = []
        for south_name, north_name in pairs:
            for pin, (layer, point) in design.pins.items():
                if base_port(pin) != south_name and base_port(pin) != north_name:
                    continue
                if layer != settings.get("bus_pin_layer", "M5"):
                    wrong_layer.append(pin)
                if base_port(pin) == south_name:
                    partner = pin.replace(south_name, north_name, 1)
                    other = design.pins.get(partner)
                    if other is None or other[1] is None or abs(other[1][0] - point[0]) > 0.001:
                        misaligned.append(pin)
        report.check(not misaligned, "every bus bit keeps one x on both edges (%s)" % ",".join(misaligned[:5]))
        report.check(not wrong_layer, "bus pins on %s (%s)" % (settings.get("bus_pin_layer", "M5"), ",".join(wrong_layer[:5])))

    # macros, orientation and keep-outs
    if args.level == "tsr_slice":
        macro_master = settings.get("sram_master", "fakeram7_64x256")
        macros = [(name, location) for name, (master, location) in design.components.items() if master == macro_master]
        report.check(len(macros) == 4, "four SRAMs (%d found)" % len(macros))
        orients = sorted(location[2] for name, location in macros if location)
        report.check(orients == ["FN", "FN", "N", "N"], "two mirrored (MY) and two upright (R0) SRAMs: %s" % orients)
        report.check(all(location and abs(location[1] - y0) < 0.001 for name, location in macros),
                     "SRAMs stand on the south edge")
        macro_width, macro_height = sizes[macro_master]
        east = max(location[0] + macro_width for name, location in macros)
        report.check(x1 - east < 1.0, "SRAM row ends at the east edge (%.2f um short)" % (x1 - east))
        ordered = sorted((location[0], location[2]) for name, location in macros)
        channel = float(settings.get("sram_channel", "20"))
        faces = []
        for index in range(0, len(ordered) - 1, 2):
            left, right = ordered[index], ordered[index + 1]
            gap = right[0] - (left[0] + macro_width)
            faces.append(left[1] == "FN" and right[1] == "N" and abs(gap - channel) < 1.0)
        report.check(faces and all(faces), "each pair faces its pin channel of %.0f um" % channel)
        soft = [box for box, is_soft in design.blockages if is_soft]
        covered = 0
        for index in range(0, len(ordered) - 1, 2):
            channel_x0 = ordered[index][0] + macro_width
            channel_x1 = ordered[index + 1][0]
            if any(box[0] <= channel_x0 + 0.01 and box[2] >= channel_x1 - 0.01 for box in soft):
                covered += 1
        report.check(covered == len(ordered) // 2, "a keep-out over every pin channel (%d of %d)" % (covered, len(ordered) // 2))
        overlaps = []
        for name, (master, location) in design.components.items():
            if location is None or master == macro_master or master not in sizes:
                continue
            cell_x, cell_y = location[0], location[1]
            cell_w, cell_h = sizes[master]
            for macro_name, macro_location in macros:
                mx, my = macro_location[0], macro_location[1]
                if cell_x < mx + macro_width and cell_x + cell_w > mx and cell_y < my + macro_height and cell_y + cell_h > my:
                    overlaps.append(name)
        report.check(not overlaps, "no cell inside an SRAM (%s)" % ",".join(overlaps[:5]))
    else:
        slices = sorted((location[1], name, location) for name, (master, location) in design.components.items()
                        if master == "tsr_slice" and location)
        report.check(len(slices) == 8, "eight slices placed (%d found)" % len(slices))
        report.check(all(location[2] == "N" for _, _, location in slices), "every slice upright (R0)")
        report.check(len({round(location[0], 3) for _, _, location in slices}) == 1, "slices share one x")
        if "tsr_slice" in sizes and len(slices) == 8:
            slice_height = sizes["tsr_slice"][1]
            gaps = [slices[index + 1][0] - (slices[index][0] + slice_height) for index in range(7)]
            report.check(all(0.0 <= gap <= 12.0 for gap in gaps),
                         "channels between slices at most 12 um (%s)" % ",".join("%.2f" % gap for gap in gaps))
            report.check(slices[0][0] <= 70.0, "top region at the south end (%.1f um tall)" % slices[0][0])
            names = [name for _, name, _ in slices]
            report.check(names == sorted(names, key=lambda n: int(re.search(r"(\d+)", n).group(1))),
                         "slice 0 southmost, slice 7 northmost")

    # routing layers
    signal_layers = settings.get("signal_layers", "")
    top_allowed = "M6" if args.level == "tsr_slice" else "M7"
    report.check(signal_layers.endswith(top_allowed), "signal routing layers %s end at %s" % (signal_layers, top_allowed))

    # scan chains
    chains = trace_chains(design, "SDFH", "DLL", ("BUF", "HB", "INV"))
    complete = {pin: value for pin, value in chains.items() if value[2] is not None}
    report.check(len(complete) >= args.chains, "%d complete scan chains (want %d)" % (len(complete), args.chains))
    longest = max((value[0] for value in complete.values()), default=0)
    report.check(0 < longest <= args.max_chain, "longest chain %d flops (at most %d)" % (longest, args.max_chain))
    if args.level == "tsr_slice":
        no_lockup = [pin for pin, value in complete.items() if value[3] != "latch"]
        report.check(not no_lockup, "each chain ends on a lockup latch (%s)" % ",".join(no_lockup[:3]))
    report.lines.append("INFO chains: " + " ".join("%s=%d" % (pin, value[0]) for pin, value in sorted(complete.items())))

    for line in report.lines:
        print(line)
    print("%s: %d failed" % ("FLOORPLAN FAIL" if report.failures else "FLOORPLAN PASS", len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
