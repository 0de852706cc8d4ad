#!/usr/bin/env python3
# ============================================================================
# bus_depth.py
# Register count on every bit of the strip buses
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict, deque

import netlist
from netlist import CheckError

SLICES = 8
REQUEST_LIMIT = 5
RETURN_LIMIT = 6
DEPTH_CAP = 20

REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL)")
SLICE_PREFIX = re.compile(r"^g_slice\[(\d+)\]\.u_slice/")
REQUEST_LOCAL = ("u_launch.launch_q", "u_launch.station", "u_launch.passing")

# The request count is taken in the functional mode out of reset.
FUNCTIONAL = {"scan_en": 0, "test_mode": 0, "core_rst_n": 1, "fab_rst_n": 1}


def slice_of(name):
    match = SLICE_PREFIX.match(name)
    return int(match.group(1)) if match else None


def is_register(master):
    return REGISTER.match(master) is not None


def is_sram(master):
    return master.startswith("fakeram")


def output_nets(cell):
    master, name, pins = cell
    return [net for pin, net in pins.items() if pin in ("Q", "QN")]


# ---------------------------------------------------------------- traversal
def forward(design, sources, sink_of, constants=None):
    """Walk forward from labelled source nets through logic and registers.
    sources is {net: [label, ...]}; sink_of(cell, pin) names a sink or gives
    None. With constants, the walk stops where a constant input blocks the
    pin and at registers that never load. Returns {(sink, label): set of
    register counts}."""
    found = defaultdict(set)
    queue = deque()
    seen = set()
    for net, labels in sources.items():
        for label in labels:
            queue.append((net, label, 0, None))
    while queue:
        state = queue.popleft()
        if state in seen:
            continue
        seen.add(state)
        net, label, depth, last = state
        if depth > DEPTH_CAP:
            raise CheckError(f"more than {DEPTH_CAP} registers from {label} to net {net}, a loop on the bus")
        for cell_index, pin in design.loads.get(net, []):
            if cell_index is None:
                sink = sink_of(None, pin)
                if sink is not None:
                    found[(sink, label)].add(depth)
                continue
            cell = design.cells[cell_index]
            master, name, pins = cell
            sink = sink_of(cell, pin)
            if sink is not None:
                found[(sink, label)].add(depth)
                continue
            if is_sram(master) or master.startswith("ICG"):
                continue
            if is_register(master):
                # A register that holds its own value is not a stage of the bus
                if cell_index == last:
                    continue
                if constants is None:
                    if pin != "D":
                        continue
                elif cell_index in constants.frozen or not constants.sensitive(cell_index, pin, None):
                    continue
                for out in output_nets(cell):
                    queue.append((out, label, depth + 1, cell_index))
                continue
            for out_pin, out in pins.items():
                if design.driver.get(out) != (cell_index, out_pin):
                    continue
                if constants is not None and (constants.value(out) is not None
                                              or not constants.sensitive(cell_index, pin, out_pin)):
                    continue
                queue.append((out, label, depth, last))
    return found


def backward_registers(design, nets):
    """Registers and ports that drive the nets through logic alone."""
    sources = set()
    queue = deque(nets)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        cell_index, pin = driver
        if cell_index is None:
            sources.add(("port", pin))
            continue
        master, name, pins = design.cells[cell_index]
        if is_register(master) or is_sram(master):
            sources.add(("cell", cell_index))
            continue
        for in_pin, in_net in pins.items():
            if in_net != net and design.driver.get(in_net) != (cell_index, in_pin):
                queue.append(in_net)
    return sources


def slice_pin_nets(top_module, slice_module, port):
    """{slice: top nets on each bit of one slice port, MSB first}."""
    width = len(netlist.port_bits(slice_module, port))
    found = {}
    for master, name, connections in top_module.instances:
        slice_index = slice_of(name + "/")
        if master != "tsr_slice" or slice_index is None:
            continue
        bits = connections.get(port, [])
        if len(bits) != width:
            raise CheckError(f"{name}.{port}: {len(bits)} bits for {width}")
        found[slice_index] = bits
    return found


def feed_depth(design, net):
    """Slice registers passed back from a slice input net to the top
    register that launches it, and that register; (None, what) if the net
    has another source."""
    depth = 0
    while True:
        sources = backward_registers(design, [net])
        if len(sources) != 1:
            return None, f"{len(sources)} sources"
        kind, item = next(iter(sources))
        if kind == "port":
            return None, f"port {item}"
        master, name, pins = design.cells[item]
        if slice_of(name) is None:
            return depth, name
        if not is_register(master) or "D" not in pins:
            return None, name
        depth += 1
        if depth > DEPTH_CAP:
            raise CheckError(f"more than {DEPTH_CAP} registers behind net {net}, a loop on the bus")
        net = pins["D"]


def slice_captures(design, net, prefix):
    """Registers, SRAM and clock-gate pins of one slice that the net reaches
    through logic alone, named inside the slice."""
    found = set()
    queue = deque([net])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for cell_index, pin in design.loads.get(net, []):
            if cell_index is None:
                continue
            master, name, pins = design.cells[cell_index]
            if not name.startswith(prefix):
                continue
            if is_register(master) or is_sram(master) or master.startswith("ICG"):
                found.add(f"{name[len(prefix):]}/{pin}")
                continue
            for out_pin, out in pins.items():
                if design.driver.get(out) == (cell_index, out_pin):
                    queue.append(out)
    return found


# ---------------------------------------------------------------- report
def summarize(title, found, sinks, labels, limit, offset, lines):
    """Per label: least and most cycles over all sinks. Returns faults."""
    faults = []
    bus = title.split(":")[0]
    per_label = {}
    for label in labels:
        counts = set()
        missing = 0
        for sink in sinks:
            depths = found.get((sink, label))
            if not depths:
                missing += 1
                continue
            counts |= {depth + offset for depth in depths}
        if missing:
            faults.append(f"{bus}: {missing} of {len(sinks)} bits not reached for slice {label}")
        per_label[label] = (min(counts) if counts else None, max(counts) if counts else None)

    for sink in sinks:
        shapes = {frozenset(found.get((sink, label), ())) for label in labels}
        if len(shapes) > 1:
            faults.append(f"{bus}: bit {sink} has different register counts by slice")
            break

    lines.append(f"{title}")
    lines.append(f"  {'slice':<7}{'min':>5}{'max':>5}")
    for label in labels:
        low, high = per_label[label]
        lines.append(f"  {label:<7}{str(low):>5}{str(high):>5}")
    lows = [value[0] for value in per_label.values() if value[0] is not None]
    highs = [value[1] for value in per_label.values() if value[1] is not None]
    if not lows:
        faults.append(f"{bus}: no path found")
        return faults, None, None
    if limit is not None and max(highs) > limit:
        faults.append(f"{bus}: {max(highs)} cycles against the limit of {limit}")
    return faults, min(lows), max(highs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        lef_pins = netlist.read_lef_pins(args.lef)
        slice_modules = netlist.read_verilog(args.slice_netlist)
        top_modules = netlist.read_verilog(args.top_netlist)
        if "tsr_slice" not in slice_modules or "tsr_top" not in top_modules:
            raise CheckError("netlists must hold tsr_slice and tsr_top")
        slice_module = slice_modules["tsr_slice"]

        # ------------------------------------------------------------ slice alone
        slice_design = netlist.flatten(slice_modules, "tsr_slice", lef_pins)
        lines.append("slice crossings: each output bit fed through logic by its own input bit")
        for inward, outward in (("req_in", "req_out"), ("ret_in", "ret_out"),
                                ("ctl_in", "ctl_out"), ("rst_in_n", "rst_out_n")):
            ins = netlist.port_bits(slice_module, inward)
            outs = netlist.port_bits(slice_module, outward)
            straight = 0
            for inward_bit, outward_bit in zip(ins, outs):
                drivers = backward_registers(slice_design, [outward_bit])
                ports = {item for kind, item in drivers if kind == "port"}
                local = {slice_design.cells[item][1] for kind, item in drivers if kind == "cell"}
                # The request merge gate also takes the slice's launch and
                # station registers and the position registers that select them
                if inward == "req_in":
                    local = {name for name in local if not name.startswith(REQUEST_LOCAL)}
                if ports == {inward_bit} and not local:
                    straight += 1
            lines.append(f"  {inward} to {outward}: {straight} of {len(ins)} bits straight")
            if straight != len(ins):
                faults.append(f"{inward} to {outward}: {len(ins) - straight} bits not fed by their own pin alone")

        # ------------------------------------------------------------ flat design
        design = netlist.flatten(top_modules, "tsr_top", lef_pins, {"tsr_slice": slice_module})
        cells_by_slice = defaultdict(list)
        for index, (master, name, pins) in enumerate(design.cells):
            cells_by_slice[slice_of(name)].append(index)
        if sorted(key for key in cells_by_slice if key is not None) != list(range(SLICES)):
            raise CheckError("the top netlist does not hold eight slice instances")
        labels = list(range(SLICES))

        # ------------------------------------------------------------ request bus
        # Each slice's position comes from the slice_id straps that the top
        # ties, so the request walk runs on the constants of the functional
        # mode. In the station slice the feed disable of every merge gate is
        # 1, and a slice below the station reaches the bus through its station
        # register alone, with the launch enable of every local gate at 0.
        logic = netlist.read_liberty(args.liberty)
        constants = netlist.Constants(design, logic, {port: value for port, value in FUNCTIONAL.items()
                                                      if port in design.ports})
        lines.append("request gates of bit 0 by slice (feed disable: merge gate A2, launch enable: local gate A2)")
        lines.append(f"  {'slice':<7}{'feed off':>9}{'launch':>8}")
        for slice_index in labels:
            shown = {"u_merge": "-", "u_local": "-"}
            for index in cells_by_slice[slice_index]:
                master, name, pins = design.cells[index]
                for gate in shown:
                    if name.endswith(f"u_launch.u_merge.g_bit[0].{gate}"):
                        value = constants.value(pins.get("A2", ""))
                        shown[gate] = "x" if value is None else str(value)
            lines.append(f"  {slice_index:<7}{shown['u_merge']:>9}{shown['u_local']:>8}")

        sinks = [bit for bit in design.ports if bit.startswith("smp_req_data[")]
        sink_set = set(sinks)

        def request_sink(cell, pin):
            return pin if cell is None and pin in sink_set else None

        for title, marker, limit in (("staging register to smp_req_data (cycles)", "u_staging.", REQUEST_LIMIT),
                                     ("launch register to smp_req_data (registers after it)",
                                      "u_launch.launch_q", None)):
            bus = "request" if limit else "request launch"
            sources = defaultdict(list)
            for slice_index in labels:
                for index in cells_by_slice[slice_index]:
                    master, name, pins = design.cells[index]
                    if marker in name and is_register(master):
                        for net in output_nets(design.cells[index]):
                            sources[net].append(slice_index)
            if not sources:
                raise CheckError(f"no register named {marker} found")
            found = forward(design, sources, request_sink, constants)
            bus_faults, low, high = summarize(f"{bus}: {title}", found, sinks, labels, limit, 0, lines)
            faults += bus_faults
            lines.append(f"  {len(sinks)} bits, {len(sources)} source outputs, counts {low} to {high}"
                         + (f", limit {limit}" if limit else ""))

        # ------------------------------------------------------------ return bus
        # A bit counts once it reaches an SRAM data pin, and the SRAM edge is
        # one more cycle.
        sources = {bit: [bit] for bit in design.ports if bit.startswith("smp_rsp_data[")}

        def sram_sink(cell, pin):
            if cell is None or not is_sram(cell[0]) or not pin.startswith("wd_in"):
                return None
            return slice_of(cell[1])

        found = forward(design, sources, sram_sink)
        by_slice = defaultdict(set)
        reached = defaultdict(set)
        for (slice_index, bit), depths in found.items():
            by_slice[(bit, slice_index)] |= depths
            reached[bit].add(slice_index)
        unreached = [bit for bit in sources if reached[bit] != set(labels)]
        if unreached:
            faults.append(f"return: {len(unreached)} bits reach the SRAMs of fewer than eight slices")
        title = "return: smp_rsp_data to SRAM write (cycles)"
        lines.append(title)
        lines.append(f"  {'slice':<7}{'min':>5}{'max':>5}")
        all_counts = []
        for slice_index in labels:
            counts = set()
            for bit in sources:
                counts |= {depth + 1 for depth in by_slice.get((bit, slice_index), ())}
            all_counts += counts
            low = min(counts) if counts else None
            high = max(counts) if counts else None
            lines.append(f"  {slice_index:<7}{str(low):>5}{str(high):>5}")
        shapes = {frozenset(by_slice.get((bit, slice_index), ())) for bit in sources for slice_index in labels}
        if len(shapes) > 1:
            faults.append("return: register counts differ between bits or slices")
        if not all_counts:
            faults.append("return: no path found")
        else:
            if max(all_counts) > RETURN_LIMIT:
                faults.append(f"return: {max(all_counts)} cycles against the limit of {RETURN_LIMIT}")
            lines.append(f"  {len(sources)} bits, cycles {min(all_counts)} to {max(all_counts)}, "
                         f"limit {RETURN_LIMIT}")

        # ------------------------------------------------------------ bus bits into the slices
        # Every bit of the return, control and reset buses, at the input pin
        # of every slice, is followed back to the top register that launches
        # it and forward to the slice's own registers that load it.
        top_module = top_modules["tsr_top"]
        for bus, port in (("return", "ret_in"), ("control", "ctl_in"), ("reset", "rst_in_n")):
            pin_nets = slice_pin_nets(top_module, slice_module, port)
            if sorted(pin_nets) != labels:
                raise CheckError(f"{bus}: {port} of the eight slices not found in the top netlist")
            names = netlist.port_bits(slice_module, port)
            counts = {label: set() for label in labels}
            problems = defaultdict(list)
            passed = []
            for position, bit in enumerate(names):
                launchers = set()
                shapes = set()
                per_slice = {}
                for slice_index in labels:
                    net = pin_nets[slice_index][position]
                    depth, launcher = feed_depth(design, net)
                    if depth is None:
                        problems[f"is fed by {launcher}, not by one top register"].append(bit)
                        continue
                    launchers.add(launcher)
                    loads = slice_captures(design, net, f"g_slice[{slice_index}].u_slice/")
                    shapes.add(frozenset(loads))
                    per_slice[slice_index] = (depth, loads)
                if len(launchers) > 1:
                    problems["leaves different top registers by slice"].append(bit)
                if len(shapes) > 1:
                    problems["has different captures by slice"].append(bit)
                if len(per_slice) != len(labels) or len(shapes) != 1:
                    continue
                loads = next(iter(shapes))
                wrong = sorted(load for load in loads if not load.endswith("/D"))
                if wrong:
                    problems[f"enters {wrong[0]} without a register"].append(bit)
                if not loads:
                    passed.append(bit)
                    continue
                depths = {per_slice[label][0] + 1 for label in labels}
                for label in labels:
                    counts[label].add(per_slice[label][0] + 1)
                if len(depths) > 1:
                    problems["has different register counts by slice"].append(bit)
                elif depths != {1}:
                    problems[f"is captured {depths.pop()} cycles after the top register, not 1"].append(bit)

            lines.append(f"{bus}: top register to slice capture, every {port} bit (cycles)")
            lines.append(f"  {'slice':<7}{'min':>5}{'max':>5}")
            for label in labels:
                low = min(counts[label]) if counts[label] else None
                high = max(counts[label]) if counts[label] else None
                lines.append(f"  {label:<7}{str(low):>5}{str(high):>5}")
            captured = len(names) - len(passed) - len({bit for bits in problems.values() for bit in bits})
            lines.append(f"  {len(names)} bit{'s' if len(names) > 1 else ''}, {captured} captured in every slice"
                         + (f", {len(passed)} passed on without a register: {', '.join(passed)}" if passed else ""))
            for problem, bits in problems.items():
                faults.append(f"{bus}: bit {bits[0]} {problem}"
                              + (f" ({len(bits)} bits)" if len(bits) > 1 else ""))
    except CheckError as error:
        faults.append(str(error))

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("BUS DEPTH " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
