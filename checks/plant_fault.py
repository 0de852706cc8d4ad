#!/usr/bin/env python3
# ============================================================================
# plant_fault.py
# Faulty copies of layout files for the check self-tests
# ============================================================================

import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------- netlist faults
def extra_register(source, target, port, driver_pin=None):
    """A register between a slice output port and the cell that drives it.
    With driver_pin, only that cell pin moves to the register's input, and
    other loads of the port net stay behind the register."""
    text = read(source)
    if driver_pin:
        pattern = re.compile(r"\." + re.escape(driver_pin) + r"\s*(\(\s*" + re.escape(port) + r"\s*\))")
    else:
        pattern = re.compile(r"(\(" + re.escape(port) + r"\))")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{port} is connected {len(matches)} times in {source}")
    start, end = matches[0].span(1)
    text = text[:start] + "(planted_fault_net)" + text[end:]
    register = ("\n DFFHQNx1_ASAP7_75t_R planted_fault_register (.CLK(core_clk),\n"
                f"    .D(planted_fault_net),\n    .QN({port}));\n")
    position = text.rindex("endmodule")
    text = text[:position] + " wire planted_fault_net;\n" + register + text[position:]
    write(target, text)


def scan_enable_off(source, target):
    """One scan flop with its scan enable tied low, so it loads D in shift."""
    text = read(source)
    match = re.search(r"(SDFH\w+ +\\?\S+ *\((?:[^;]*?))\.SE\(([^)]+)\)", text, re.DOTALL)
    if not match:
        sys.exit(f"no scan flop in {source}")
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    write(target, text)


def chain_cut(source, target):
    """One scan flop with its scan input tied low."""
    text = read(source)
    match = re.search(r"(SDFH\w+ +\\?\S+ *\((?:[^;]*?))\.SI\(([^)]+)\)", text, re.DOTALL)
    if not match:
        sys.exit(f"no scan flop in {source}")
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    write(target, text)


def feed_open(source, target, bit):
    """The feed disable of one request merge gate tied low, so that the
    station slice passes that bit straight through."""
    text = read(source)
    gate = re.escape(f"u_launch.u_merge.g_bit[{bit}].u_merge")
    match = re.search(r"\\?" + gate + r" *\((?:[^;]*?)\.A2\(([^)]+)\)", text, re.DOTALL)
    if not match:
        sys.exit(f"no merge gate of bit {bit} in {source}")
    text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
    write(target, text)


# ---------------------------------------------------------------- DEF faults
def all_slvt(source, target):
    """Every placed standard cell turned into its SLVT twin."""
    text = read(source)
    head, found, rest = text.partition("\nCOMPONENTS ")
    if not found:
        sys.exit(f"no COMPONENTS in {source}")
    body, found, tail = rest.partition("\nEND COMPONENTS")
    body = re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", body)
    write(target, head + "\nCOMPONENTS " + body + "\nEND COMPONENTS" + tail)


def weak_gate(source, target, port):
    """The bus cells of one bit, the cell that drives the port and every cell
    of its group (for a request bit its port buffer, merge gate and local
    gate), swapped for their slower RVT twins, which have the same pins, so
    that the copy still extracts."""
    text = read(source)
    head, found, rest = text.partition("\nNETS ")
    net = re.search(r"^\s*- " + re.escape(port) + r" (.*?);", rest, re.MULTILINE | re.DOTALL)
    if not net:
        sys.exit(f"no net {port} in {source}")
    drivers = re.findall(r"\( (\S+) Y \)", net.group(1))
    if len(drivers) != 1:
        sys.exit(f"net {port} has {len(drivers)} cell outputs")
    group = re.escape(drivers[0].rsplit(".", 1)[0] + ".")
    text, count = re.subn(r"(^\s*- " + group + r"\S+ \w+_ASAP7_75t_)SL\b", r"\1R", text, flags=re.MULTILINE)
    if count == 0:
        sys.exit(f"driver {drivers[0]} of {port} has no SLVT cell in its group")
    print(f"weak-gate: {count} cells of {drivers[0].rsplit('.', 1)[0]} set to RVT")
    write(target, text)


def open_ports(source, target, ports):
    """Each port's net keeps its pin but loses every cell connection, so that
    no path starts or ends at the port."""
    text = read(source)
    head, found, rest = text.partition("\nNETS ")
    if not found:
        sys.exit(f"no NETS in {source}")
    for port in ports:
        net = re.search(r"^(\s*- " + re.escape(port) + r" )(.*?)(\+ USE|\+ ROUTED|;)", rest,
                        re.MULTILINE | re.DOTALL)
        if not net or "( PIN " + port + " )" not in net.group(2):
            sys.exit(f"no net of port {port} in {source}")
        rest = rest[:net.start(2)] + f"( PIN {port} ) " + rest[net.end(2):]
    write(target, head + "\nNETS " + rest)


def slow_launch(source, target):
    """Every request launch and station register swapped for its RVT twin."""
    text = read(source)
    text, count = re.subn(r"(^\s*- u_launch\.(?:launch|station)_q\S+ \w+_ASAP7_75t_)(SL|L)\b", r"\1R", text,
                          flags=re.MULTILINE)
    if count == 0:
        sys.exit(f"no launch register in {source}")
    write(target, text)


def slow_clock(source, target):
    """Every clock-tree buffer swapped for its RVT twin."""
    text = read(source)
    text, count = re.subn(r"(^\s*- clkbuf_\S+ \w+_ASAP7_75t_)(SL|L)\b", r"\1R", text, flags=re.MULTILINE)
    if count == 0:
        sys.exit(f"no clock-tree buffer in {source}")
    write(target, text)


# ---------------------------------------------------------------- parasitic faults
def slow_wires(source, target):
    """Every net of a level with a hundred times its resistance. Port nets
    are left alone, because they join the parent's wires only at the port."""
    names = {}
    scaled = 0
    with open(source) as reader, open(target, "w") as writer:
        section = None
        wanted = False
        for line in reader:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0] if words[0] in ("*NAME_MAP", "*RES", "*CAP", "*CONN") else section
                if words[0] == "*D_NET":
                    name = names.get(words[1], words[1])
                    wanted = not name.startswith(("req_", "ret_", "ctl_", "rst_", "rf_", "scan_", "core_clk"))
                    section = "*D_NET"
                elif section == "*NAME_MAP" and len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "*RES" and wanted and len(words) == 4:
                words[3] = f"{float(words[3]) * 100:.4f}"
                line = " ".join(words) + "\n"
                scaled += 1
            writer.write(line)
    if scaled == 0:
        sys.exit(f"no net resistance in {source}")


def drop_net(source, target, port):
    """The top's parasitics without the net that reaches one slice pin,
    given as instance/pin."""
    instance, _, pin = port.rpartition("/")
    escaped = re.sub(r"([\[\].])", r"\\\1", instance)
    text = read(source)
    mapped = re.search(r"^(\*\d+) " + re.escape(escaped) + r"$", text, re.MULTILINE)
    node = f"{mapped.group(1) if mapped else escaped}:{pin}"
    blocks = re.split(r"(?=^\*D_NET )", text, flags=re.MULTILINE)
    kept = [block for block in blocks if not re.search(r"^\*I " + re.escape(node) + r" ", block, re.MULTILINE)]
    if len(kept) != len(blocks) - 1:
        sys.exit(f"{len(blocks) - len(kept)} nets reach {port} in {source}")
    write(target, "".join(kept))


# ---------------------------------------------------------------- IR faults
def low_supply(source, target):
    """A copy of a level's IR figures with every VDD pin 21 mV lower."""
    import os
    os.makedirs(target, exist_ok=True)
    lines = []
    for line in read(os.path.join(source, "ir_drop.txt")).splitlines():
        key, _, value = line.partition(" ")
        if key.startswith("voltage_file_"):
            rows = read(value).splitlines()
            if key.endswith("VDD"):
                header = rows[0].lower().split(",")
                column = header.index("voltage")
                for index in range(1, len(rows)):
                    fields = rows[index].split(",")
                    fields[column] = f"{float(fields[column]) - 0.021:.6f}"
                    rows[index] = ",".join(fields)
            value = os.path.join(target, os.path.basename(value))
            write(value, "\n".join(rows) + "\n")
        lines.append(f"{key} {value}")
    write(os.path.join(target, "ir_drop.txt"), "\n".join(lines) + "\n")


# ---------------------------------------------------------------- view faults
def late_setup(source, target, port):
    """A copy of the slice views whose slow view asks 50 ps more setup on each
    bit of one input bus."""
    import os
    import shutil
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        if os.path.isfile(os.path.join(source, name)):
            shutil.copy(os.path.join(source, name), os.path.join(target, name))
    lines = read(os.path.join(source, "tsr_slice_SS.lib")).splitlines()
    in_port = in_setup = False
    changed = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("pin("):
            in_port = stripped.startswith(f'pin("{port}[')
            in_setup = False
        elif stripped.startswith("timing()"):
            in_setup = False
        elif in_port and stripped == "timing_type : setup_rising;":
            in_setup = True
        elif in_setup and (stripped.startswith('values("') or stripped.startswith('"')):
            lines[index] = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group()) + 50:.2f}", line)
            changed += 1
    if changed == 0:
        sys.exit(f"no setup table of {port} in {source}")
    write(os.path.join(target, "tsr_slice_SS.lib"), "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["extra-register", "scan-enable-off", "chain-cut", "all-slvt", "weak-gate",
                                          "low-supply", "slow-wires", "drop-net", "feed-open",
                                          "late-setup", "open-ports", "slow-clock", "slow-launch"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", action="append")
    parser.add_argument("--driver-pin")
    parser.add_argument("--bit", type=int, default=5)
    args = parser.parse_args()
    if args.fault == "extra-register":
        extra_register(args.source, args.target, args.port[0], args.driver_pin)
    elif args.fault == "scan-enable-off":
        scan_enable_off(args.source, args.target)
    elif args.fault == "chain-cut":
        chain_cut(args.source, args.target)
    elif args.fault == "all-slvt":
        all_slvt(args.source, args.target)
    elif args.fault == "weak-gate":
        weak_gate(args.source, args.target, args.port[0])
    elif args.fault == "low-supply":
        low_supply(args.source, args.target)
    elif args.fault == "feed-open":
        feed_open(args.source, args.target, args.bit)
    elif args.fault == "open-ports":
        open_ports(args.source, args.target, args.port)
    elif args.fault == "slow-clock":
        slow_clock(args.source, args.target)
    elif args.fault == "slow-launch":
        slow_launch(args.source, args.target)
    elif args.fault == "drop-net":
        drop_net(args.source, args.target, args.port[0])
    elif args.fault == "late-setup":
        late_setup(args.source, args.target, args.port[0])
    else:
        slow_wires(args.source, args.target)
    print(f"planted {args.fault} in {args.target}")


if __name__ == "__main__":
    sys.exit(main())
