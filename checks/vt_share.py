#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# SLVT share of the standard cells, by level and flat
# ============================================================================

import argparse
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>R|L|SL)$")
SET_ASIDE = ("FILLER", "DECAP", "TAPCELL")


class DefError(Exception):
    pass


def count_def(path, block):
    """Counted cells, SLVT cells, cells set aside and instances of block."""
    counted = slvt = aside = blocks = 0
    declared = None
    seen = 0
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        inside = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] != "-":
                continue
            if len(words) < 3:
                raise DefError(f"{path}:{number}: cannot read the component line")
            seen += 1
            master = words[2]
            if master == block:
                blocks += 1
                continue
            match = CELL.match(master)
            if not match:
                if master.startswith("fakeram"):
                    continue
                raise DefError(f"{path}:{number}: unknown master {master}")
            if match.group("base").startswith(SET_ASIDE):
                aside += 1
                continue
            counted += 1
            if match.group("flavor") == "SL":
                slvt += 1
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if seen != declared:
        raise DefError(f"{path}: {seen} components read of {declared} declared")
    if counted == 0:
        raise DefError(f"{path}: no standard cell counted")
    return counted, slvt, aside, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        slice_counts = count_def(args.slice_def, "tsr_slice")
        top_counts = count_def(args.top_def, "tsr_slice")
    except DefError as error:
        faults.append(str(error))
    else:
        if top_counts[3] != args.slices:
            faults.append(f"top DEF holds {top_counts[3]} slice instances, not {args.slices}")
        flat = (top_counts[0] + args.slices * slice_counts[0], top_counts[1] + args.slices * slice_counts[1],
                top_counts[2] + args.slices * slice_counts[2])
        lines.append(f"{'level':<10}{'cells':>9}{'SLVT':>9}{'share %':>9}{'set aside':>11}")
        for name, (counted, slvt, aside) in (("slice", slice_counts[:3]), ("top", top_counts[:3]),
                                             ("flat", flat)):
            share = 100.0 * slvt / counted
            lines.append(f"{name:<10}{counted:>9}{slvt:>9}{share:>9.1f}{aside:>11}")
            if share > LIMIT_PCT:
                faults.append(f"{name}: SLVT share {share:.1f}% over the limit of {LIMIT_PCT:.0f}%")
        lines.append(f"limit {LIMIT_PCT:.0f}%, fill, decap and tap cells set aside, macros not counted")

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("VT SHARE " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
