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
        # mode. In the station slice the feed input of every merge gate is 0,
        # and a slice below the station reaches the bus through its station
        # register alone.
        logic = netlist.read_liberty(args.liberty)
        constants = netlist.Constants(design, logic, {port: value for port, value in FUNCTIONAL.items()
                                                      if port in design.ports})
        lines.append("request merge gate of bit 0 by slice (feed enable A2, launch enable B2)")
        lines.append(f"  {'slice':<7}{'feed':>6}{'launch':>8}")
        for slice_index in labels:
            shown = {"A2": "-", "B2": "-"}
            for index in cells_by_slice[slice_index]:
                master, name, pins = design.cells[index]
                if name.endswith("u_launch.u_merge.g_bit[0].u_merge"):
                    for pin in shown:
                        value = constants.value(pins.get(pin, ""))
                        shown[pin] = "x" if value is None else str(value)
            lines.append(f"  {slice_index:<7}{shown['A2']:>6}{shown['B2']:>8}")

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

        # ------------------------------------------------------------ control bus
        # Each capture register must be fed through logic alone from the same
        # top register in every slice, so that it loads one edge after it.
        capture = defaultdict(dict)
        for slice_index in labels:
            for index in cells_by_slice[slice_index]:
                master, name, pins = design.cells[index]
                if ("u_control.ctl_q" in name or "u_control.rst_q_n" in name) and is_register(master):
                    capture[slice_index][name.split("/", 1)[1]] = index
        names = sorted(capture[0])
        lines.append("control: top register to slice capture (cycles)")
        lines.append(f"  {'slice':<7}{'min':>5}{'max':>5}")
        reference = {}
        for slice_index in labels:
            if sorted(capture[slice_index]) != names or not names:
                faults.append(f"control: slice {slice_index} has other capture registers than slice 0")
                continue
            good = 0
            for name in names:
                master, cell_name, pins = design.cells[capture[slice_index][name]]
                drivers = backward_registers(design, [pins["D"]])
                keys = frozenset(design.cells[item][1] if kind == "cell" else item for kind, item in drivers)
                inside = [key for key in keys if slice_of(key) is not None]
                reference.setdefault(name, keys)
                if keys and not inside and keys == reference[name]:
                    good += 1
            if good == len(names):
                lines.append(f"  {slice_index:<7}{1:>5}{1:>5}")
            else:
                lines.append(f"  {slice_index:<7}{'-':>5}{'-':>5}")
                faults.append(f"control: {len(names) - good} capture registers of slice {slice_index} "
                              "are not fed straight from the top's registers of slice 0's")
        lines.append(f"  {len(names)} capture registers per slice")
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
