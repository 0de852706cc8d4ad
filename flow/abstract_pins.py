#!/usr/bin/env python3
# ============================================================================
# abstract_pins.py
# Exact shapes and pin wires at the edges of a block abstract
# ============================================================================
#
# The block's abstract closes each layer in use, and near the outline it
# keeps the real shapes grown by the writer's default bloat, which merges
# them over every pin column: on M4 one obstruction covered all 572 west
# pins and the wire that leaves each of them. The top's router then put a
# patch beside rf_wr_data[159] of every slice against that obstruction, 8
# markers in all, although the layout itself is clean.
#
# This script takes the closed abstract and an exact one (no bloat) of the
# same database. On every layer that carries signal pins, the obstructions
# within the edge band are replaced by the exact shapes there, and each exact
# shape that overlaps one signal pin, which can only be that pin's own net,
# becomes part of that pin. The cut layer between two such layers is closed
# over the band, since the exact abstract has no cuts. Everything else stays
# as the closed abstract wrote it.
#
# Usage: abstract_pins.py CLOSED.lef EXACT.lef BAND_UM OUT.lef

import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
ROUTING = re.compile(r"^M\d+$")


class LefError(Exception):
    pass


def fmt(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def rect_line(rect, indent="        "):
    return f"{indent}RECT  {' '.join(fmt(v) for v in rect)} ;"


def overlaps(a, b):
    """Positive-area overlap of two rectangles."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def subtract(a, b):
    """Parts of rectangle a outside rectangle b, as up to four rectangles."""
    if not overlaps(a, b):
        return [a]
    parts = []
    x0, y0, x1, y1 = a
    if y0 < b[1]:
        parts.append((x0, y0, x1, b[1]))
    if b[3] < y1:
        parts.append((x0, b[3], x1, y1))
    mid0, mid1 = max(y0, b[1]), min(y1, b[3])
    if x0 < b[0]:
        parts.append((x0, mid0, b[0], mid1))
    if b[2] < x1:
        parts.append((b[2], mid0, x1, mid1))
    return [p for p in parts if p[0] < p[2] and p[1] < p[3]]


def split_macro(text):
    """Header up to the first PIN, the pins, the OBS block and the tail."""
    lines = text.splitlines()
    first_pin = next((i for i, l in enumerate(lines) if re.match(r"^  PIN \S+", l)), None)
    obs = next((i for i, l in enumerate(lines) if re.match(r"^  OBS\s*$", l)), None)
    if first_pin is None or obs is None or obs < first_pin:
        raise LefError("no PIN or OBS section in the macro")
    obs_end = next((i for i in range(obs + 1, len(lines)) if re.match(r"^  END\s*$", lines[i])), None)
    if obs_end is None:
        raise LefError("OBS section not closed")
    return lines[:first_pin], lines[first_pin:obs], lines[obs:obs_end + 1], lines[obs_end + 1:]


def parse_pins(lines):
    """Pins as [name, use, lines, {layer: [rects]}], in order."""
    pins = []
    current = None
    layer = None
    for line in lines:
        start = re.match(r"^  PIN (\S+)\s*$", line)
        if start:
            current = [start.group(1), None, [line], {}]
            pins.append(current)
            layer = None
            continue
        if current is None:
            if line.strip():
                raise LefError(f"line outside a pin: {line!r}")
            continue
        current[2].append(line)
        use = re.match(r"^\s*USE\s+(\S+)\s*;", line)
        if use:
            current[1] = use.group(1)
        m = LAYER.match(line)
        if m:
            layer = m.group(1)
        m = RECT.match(line)
        if m:
            if layer is None:
                raise LefError(f"pin {current[0]}: RECT before LAYER")
            current[3].setdefault(layer, []).append(tuple(float(v) for v in m.groups()))
        if re.match(rf"^  END {re.escape(current[0])}\s*$", line):
            current = None
    if current is not None:
        raise LefError(f"pin {current[0]} not closed")
    return pins


def parse_obs(lines, keep=None):
    """(layer, rect) pairs of an OBS block; keep filters them as they are read."""
    shapes = []
    layer = None
    for line in lines[1:-1]:
        m = LAYER.match(line)
        if m:
            layer = m.group(1)
            continue
        m = RECT.match(line)
        if m:
            rect = tuple(float(v) for v in m.groups())
            if keep is None or keep(layer, rect):
                shapes.append((layer, rect))
            continue
        if line.strip():
            raise LefError(f"OBS line not read: {line!r}")
    return shapes


def die_size(header):
    for line in header:
        m = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if m:
            return float(m.group(1)), float(m.group(2))
    raise LefError("no SIZE in the macro")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: abstract_pins.py CLOSED.lef EXACT.lef BAND_UM OUT.lef")
    closed_path, exact_path, band_text, out_path = sys.argv[1:]
    band = float(band_text)

    header, pin_lines, obs_lines, tail = split_macro(open(closed_path).read())
    width, height = die_size(header)
    pins = parse_pins(pin_lines)
    obs = parse_obs(obs_lines)

    signal = [p for p in pins if p[1] in ("SIGNAL", "CLOCK")]
    pin_layers = sorted({layer for p in signal for layer in p[3] if ROUTING.match(layer)})
    if not pin_layers:
        raise LefError("no signal pin on a routing layer")

    # The edge band: four strips along the outline, open outwards so that
    # strap ends past the outline fall in them too.
    far = 1e6
    inner = (band, band, width - band, height - band)
    strips = [(-far, -far, band, far), (width - band, -far, far, far),
              (-far, -far, far, band), (-far, height - band, far, far)]

    def in_band(rect):
        return any(overlaps(rect, s) for s in strips)

    # Closed obstructions on the pin layers lose their part in the band.
    kept = []
    cut = 0
    for layer, rect in obs:
        if layer in pin_layers and in_band(rect):
            parts = [rect]
            for strip in strips:
                parts = [q for p in parts for q in subtract(p, strip)]
            kept.extend((layer, p) for p in parts)
            cut += 1
        else:
            kept.append((layer, rect))

    # Exact shapes of the pin layers within the band
    _, _, exact_obs, _ = split_macro(open(exact_path).read())
    exact = []
    for layer, rect in parse_obs(exact_obs, keep=lambda l, r: l in pin_layers and in_band(r)):
        pieces = [rect]
        # Only the part in the band: the part inside stays closed.
        inside = clip(rect, inner)
        if inside is not None:
            pieces = subtract(rect, inside)
        exact.extend((layer, p) for p in pieces)

    # The exact abstract carries no cuts. Between two pin layers, exact on
    # both, the top's router could put a via in a gap of the band beside one
    # of the block's own, which the rules' cut spacing then fails (11 V4
    # markers near slice 7's north edge in sign-off's DRC of run 040), so
    # the cut layer between them is closed over the band.
    cut_layers = []
    for layer in pin_layers:
        level = int(layer[1:])
        if f"M{level + 1}" in pin_layers:
            cut_layers.append(f"V{level}")
    band_boxes = [(0, 0, band, height), (width - band, 0, width, height),
                  (0, 0, width, band), (0, height - band, width, height)]
    kept.extend((layer, box) for layer in cut_layers for box in band_boxes)

    # Each exact shape that overlaps exactly one signal pin joins that pin.
    by_layer = {}
    for p in signal:
        for layer, rects in p[3].items():
            for r in rects:
                by_layer.setdefault(layer, []).append((p[0], r))
    added = {}
    obstruct = []
    for layer, rect in exact:
        names = {name for name, r in by_layer.get(layer, []) if overlaps(rect, r)}
        if len(names) == 1:
            added.setdefault(names.pop(), []).append((layer, rect))
        else:
            obstruct.append((layer, rect))
    kept.extend(obstruct)

    # ---------------------------------------------------------------- write
    out = list(header)
    for name, use, lines, _ in pins:
        if name in added:
            end_port = max(i for i, l in enumerate(lines) if re.match(r"^\s*END\s*$", l))
            extra = []
            for layer, rect in added[name]:
                extra.append(f"      LAYER {layer} ;")
                extra.append(rect_line(rect))
            lines = lines[:end_port] + extra + lines[end_port:]
        out.extend(lines)
    out.append("  OBS")
    layer = None
    for shape_layer, rect in kept:
        if shape_layer != layer:
            out.append(f"    LAYER {shape_layer} ;")
            layer = shape_layer
        out.append(rect_line(rect, "     "))
    out.append("  END")
    out.extend(tail)
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")

    moved = sum(len(v) for v in added.values())
    print(f"abstract_pins: layers {' '.join(pin_layers)}, cut layers {' '.join(cut_layers) or 'none'} closed over the band; "
          f"{cut} obstructions cut at a band of {band} um; "
          f"{len(exact)} exact shapes in the band, {moved} of them into {len(added)} pins")
    unreached = [p[0] for p in signal if p[0] not in added]
    if unreached:
        print(f"abstract_pins: {len(unreached)} signal pins without an exact shape over them: "
              f"{' '.join(unreached[:10])}")


if __name__ == "__main__":
    try:
        main()
    except (LefError, OSError, ValueError) as error:
        sys.exit(f"abstract_pins: {error}")
