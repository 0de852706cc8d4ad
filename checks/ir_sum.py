#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of slice and top added per rail
# ============================================================================

import argparse
import csv
import glob
import json
import os
import sys

# The sign-off IR check runs at the typical corner, 0.7 V on ASAP7.
SUPPLY_V = 0.7
SUM_LIMIT_PCT = 3.0
SHARE_PCT = {"tsr_slice": 1.0, "tsr_top": 2.0}
RAILS = ("VDD", "VSS")


class FigureError(Exception):
    pass


def rail_drop(path, rail):
    """Worst drop in volts over every pin voltage of a rail."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader, [])]
        if "voltage" not in header:
            raise FigureError(f"{path}: no voltage column")
        column = header.index("voltage")
        voltages = []
        for number, row in enumerate(reader, 2):
            try:
                voltages.append(float(row[column]))
            except (IndexError, ValueError):
                raise FigureError(f"{path}:{number}: cannot read the voltage")
    if not voltages:
        raise FigureError(f"{path}: no pin voltage")
    if rail == "VDD":
        return SUPPLY_V - min(voltages)
    return max(voltages)


def signoff_figures(level, build):
    """Per-rail drop from the latest sign-off run whose IR check ran."""
    runs = []
    for path in glob.glob(os.path.join(build, "signoff*", "**", "report.json"), recursive=True):
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError):
            continue
        ir = report.get("checks", {}).get("ir")
        if report.get("top") != level or report.get("early") or not ir or ir.get("status") not in ("pass", "fail"):
            continue
        runs.append((os.path.getmtime(path), path, report, ir))
    if not runs:
        return None
    _, path, report, ir = max(runs)
    folder = os.path.dirname(path)
    drops = {}
    for rail in RAILS:
        voltages = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        if os.path.exists(voltages):
            drops[rail] = 100.0 * rail_drop(voltages, rail) / SUPPLY_V
    if set(drops) != set(RAILS):
        figure = ir.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
        if figure is None:
            raise FigureError(f"{path}: IR check ran but gives no ir_drop_pct")
        for rail in RAILS:
            drops.setdefault(rail, float(figure))
    return drops, f"sign-off run {folder}"


def own_figures(level, folder):
    """Per-rail drop from the layout session of checks/ir_drop.tcl."""
    summary = os.path.join(folder, "ir_drop.txt")
    try:
        with open(summary) as handle:
            fields = dict(line.split(None, 1) for line in handle if line.strip())
    except (OSError, ValueError) as error:
        raise FigureError(f"cannot read {summary}: {error}")
    if fields.get("level", "").strip() != level:
        raise FigureError(f"{summary} is not of {level}")
    if abs(float(fields.get("supply_v", 0)) - SUPPLY_V) > 1e-6:
        raise FigureError(f"{summary}: supply {fields.get('supply_v')} V, not {SUPPLY_V} V")
    drops = {}
    for rail in RAILS:
        path = fields.get(f"voltage_file_{rail}", "").strip()
        if not path:
            raise FigureError(f"{summary}: no voltage file for {rail}")
        drops[rail] = 100.0 * rail_drop(path, rail) / SUPPLY_V
    return drops, f"layout session on {fields.get('layout', '?').strip()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--slice-dir", required=True, help="folder of the slice's own IR session")
    parser.add_argument("--top-dir", required=True, help="folder of the top's own IR session")
    parser.add_argument("--own-only", action="store_true", help="ignore sign-off runs")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    faults = []
    figures = {}
    for level, folder in (("tsr_slice", args.slice_dir), ("tsr_top", args.top_dir)):
        try:
            found = None if args.own_only else signoff_figures(level, args.build)
            figures[level] = found or own_figures(level, folder)
        except FigureError as error:
            faults.append(str(error))

    if len(figures) == 2:
        lines.append(f"{'rail':<6}{'slice %':>9}{'top %':>9}{'sum %':>9}{'sum mV':>9}")
        for rail in RAILS:
            slice_drop = figures["tsr_slice"][0][rail]
            top_drop = figures["tsr_top"][0][rail]
            total = slice_drop + top_drop
            lines.append(f"{rail:<6}{slice_drop:>9.2f}{top_drop:>9.2f}{total:>9.2f}{total * SUPPLY_V * 10:>9.1f}")
            if total > SUM_LIMIT_PCT:
                faults.append(f"{rail}: slice and top drop {total:.2f}% against {SUM_LIMIT_PCT:.1f}%")
            for level, drop in (("tsr_slice", slice_drop), ("tsr_top", top_drop)):
                if drop > SHARE_PCT[level]:
                    faults.append(f"{rail}: {level} drops {drop:.2f}% against its share of {SHARE_PCT[level]:.1f}%")
        lines.append(f"supply {SUPPLY_V} V, sum limit {SUM_LIMIT_PCT}%, shares slice {SHARE_PCT['tsr_slice']}% "
                     f"and top {SHARE_PCT['tsr_top']}%")
        for level in figures:
            lines.append(f"{level}: {figures[level][1]}")
        lines.append("estimate: the SRAM is an abstract model and draws the assumed 3 mW")

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("IR SUM " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
