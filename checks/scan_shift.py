#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift testbench writer
# ============================================================================

import argparse
import re
import sys

import netlist
from netlist import CheckError

EXTRA_CYCLES = 16
SHIFT_PERIOD_NS = 10


# ---------------------------------------------------------------- chain trace
def trace(design, port):
    """Walk back from a scan output to its scan input. Returns the input
    port, the flop count and the inversion parity."""
    net = port
    flops = 0
    parity = 0
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"{port}: the chain loops at net {net}")
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            raise CheckError(f"{port}: net {net} has no driver, the chain is cut")
        cell_index, pin = driver
        if cell_index is None:
            if not pin.startswith("scan_in["):
                raise CheckError(f"{port}: the chain starts at port {pin}")
            return pin, flops, parity
        master, name, pins = design.cells[cell_index]
        base = master.split("_ASAP7")[0]
        if re.match(r"(BUF|HB)", base):
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", base):
            parity ^= 1
            net = pins["A"]
        elif re.match(r"SDF[HL]", base):
            flops += 1
            parity ^= 1 if pin == "QN" else 0
            net = pins.get("SI")
        elif re.match(r"D[HL]L", base):
            net = pins["D"]
        else:
            raise CheckError(f"{port}: cell {name} ({master}) on the chain is no buffer, inverter, "
                             "scan flop or lockup latch")
        if net is None or net.startswith("1'b"):
            raise CheckError(f"{port}: {name} ({master}) has a constant or open chain input, the chain is cut")


# ---------------------------------------------------------------- cell models
def cell_models(paths, target):
    """One file of the kit's RVT models, each also as its LVT and SLVT twin,
    which share its logic. Primitives that several files repeat are kept once."""
    primitives = {}
    modules = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?endprimitive", text, re.DOTALL | re.MULTILINE):
            primitives.setdefault(match.group(1), match.group(0).strip())
        modules += [match.group(0).strip() for match in
                    re.finditer(r"^\s*module\s+\w+.*?endmodule", text, re.DOTALL | re.MULTILINE)]
    if not modules:
        raise CheckError("no cell model found")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(primitives.values()) + "\n\n")
        for flavor in ("R", "L", "SL"):
            for module in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", module) + "\n\n")


# ---------------------------------------------------------------- testbench
def testbench(module, top, chains):
    width = len(chains)
    longest = max(length for _, length, _ in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    lengths = ", ".join(str(length) for _, length, _ in chains)
    parities = ", ".join(f"1'b{parity}" for _, _, parity in chains)
    clocks = [name for name in ("core_clk", "fab_clk") if name in module.ports]
    held_high = [name for name in ("scan_en", "test_mode", "core_rst_n", "fab_rst_n") if name in module.ports]

    lines = [
        "// " + "=" * 76,
        "// tsr_scan_tb.sv",
        f"// Shift test of every {top} scan chain (generated)",
        "// " + "=" * 76,
        "",
        "`timescale 1ns/1ps",
        "",
        "module tsr_scan_tb;",
        "",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{parities}}};",
        "",
        "  logic                shift_clk = 1'b0;",
        "  logic [CHAINS-1:0]   scan_in = '0;",
        "  wire  [CHAINS-1:0]   scan_out;",
        "  logic [CYCLES-1:0]   sent [CHAINS];",
        "  int                  errors = 0;",
        "  int                  compared = 0;",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} shift_clk = ~shift_clk;",
        "",
        f"  {top} u_dut (",
    ]
    connections = []
    for name in module.port_order:
        direction = module.ports[name]
        if name in clocks:
            connections.append(f"    .{name}(shift_clk)")
        elif name in held_high:
            connections.append(f"    .{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // The lockup latches open on the falling edge, so the chain outputs are",
        "  // sampled a quarter period later, just before the inputs change.",
        "  initial begin",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      for (int t = 0; t < CYCLES; t++) begin",
        "        sent[c][t] = 1'($urandom);",
        "      end",
        "    end",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      @(negedge shift_clk);",
        f"      #{SHIFT_PERIOD_NS / 4};",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (t >= LENGTH[c]) begin",
        "          compared++;",
        "          if (scan_out[c] !== (sent[c][t - LENGTH[c]] ^ INVERT[c])) begin",
        "            if (errors < 20) begin",
        "              $display(\"ERROR chain %0d cycle %0d: scan_out %b, expected %b\", c, t, scan_out[c],",
        "                       sent[c][t - LENGTH[c]] ^ INVERT[c]);",
        "            end",
        "            errors++;",
        "          end",
        "        end",
        "        scan_in[c] = sent[c][t];",
        "      end",
        "    end",
        "    $display(\"SCAN SHIFT %0d chains, %0d cycles, %0d bits compared, %0d errors\",",
        "             CHAINS, CYCLES, compared, errors);",
        "    if (errors == 0 && compared > 0) begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end else begin",
        "      $display(\"SCAN SHIFT FAIL\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=["tsr_slice", "tsr_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", help="slice netlist, for the top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan ports expected")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--kit-model", action="append", default=[])
    parser.add_argument("--cells-out")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        lef_pins = netlist.read_lef_pins(args.lef)
        modules = netlist.read_verilog(args.netlist)
        blocks = {}
        if args.top == "tsr_top":
            if not args.slice_netlist:
                raise CheckError("the top needs the slice netlist")
            blocks = {"tsr_slice": netlist.read_verilog(args.slice_netlist)["tsr_slice"]}
        if args.top not in modules:
            raise CheckError(f"{args.netlist} holds no {args.top}")
        design = netlist.flatten(modules, args.top, lef_pins, blocks)
        module = modules[args.top]
        outputs = netlist.port_bits(module, "scan_out")
        if len(outputs) != args.chains:
            raise CheckError(f"{len(outputs)} scan outputs, {args.chains} expected")

        chains = []
        lines.append(f"{'chain':<8}{'from':<14}{'flops':>7}{'inverts':>9}")
        for index in range(len(outputs)):
            start, flops, parity = trace(design, f"scan_out[{index}]")
            if start != f"scan_in[{index}]":
                faults.append(f"scan_out[{index}] is fed from {start}")
            chains.append((start, flops, parity))
            lines.append(f"{index:<8}{start:<14}{flops:>7}{parity:>9}")
        flops_in_chains = sum(flops for _, flops, _ in chains)
        scan_flops = sum(1 for master, _, _ in design.cells if re.match(r"SDF[HL]", master))
        lines.append(f"{flops_in_chains} of {scan_flops} scan flops on the chains")
        if flops_in_chains != scan_flops:
            faults.append(f"{scan_flops - flops_in_chains} scan flops are on no chain")
        with open(args.testbench, "w") as handle:
            handle.write(testbench(module, args.top, chains))
        if args.cells_out:
            cell_models(args.kit_model, args.cells_out)
    except CheckError as error:
        faults.append(str(error))

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("SCAN TRACE " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines)
    print(text)
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
