#!/usr/bin/env python3
"""Cuts the shapes of an abstract's supply pins out of its obstructions on the same layer."""

import argparse
import re
import sys
from pathlib import Path

SCALE = 10000


def number(text):
    return round(float(text) * SCALE)


def micron(value):
    return f"{value / SCALE:.4f}".rstrip("0").rstrip(".")


def subtract(box, hole):
    """Pieces of box outside hole, as boxes (x1, y1, x2, y2)."""
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return pieces


def supply_shapes(text):
    """Rectangles of the POWER and GROUND pins by layer."""
    shapes = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        if not re.search(r"^\s*USE (POWER|GROUND) ;", pin.group(2), re.M):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                if layer is None:
                    raise ValueError(f"pin {pin.group(1)} has a RECT before its LAYER")
                shapes.setdefault(layer, []).append(tuple(number(value) for value in found.groups()))
    return shapes


def open_pins(text):
    shapes = supply_shapes(text)
    if not shapes:
        raise ValueError("no POWER or GROUND pin with shapes")
    found = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not found:
        raise ValueError("no OBS section")

    layers, order = {}, []
    layer = None
    for line in found.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            if layer not in layers:
                layers[layer] = []
                order.append(layer)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not match or layer is None:
            raise ValueError(f"unread line in OBS: {line.strip()}")
        layers[layer].append(tuple(number(value) for value in match.groups()))

    opened = {}
    for layer, holes in shapes.items():
        if layer not in layers:
            continue
        boxes = layers[layer]
        for hole in holes:
            boxes = [piece for box in boxes for piece in subtract(box, hole)]
        layers[layer] = boxes
        opened[layer] = len(holes)

    lines = ["  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(micron(value) for value in box)} ;" for box in layers[layer]]
    lines.append("  END")
    return text[:found.start()] + "\n".join(lines) + "\n" + text[found.end():], opened, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract as the layout tool wrote it")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    try:
        text, opened, layers = open_pins(Path(options.lef).read_text())
    except (ValueError, OSError) as error:
        print(f"open_supply_pins: FAIL, {options.lef}: {error}")
        return 1
    Path(options.output).write_text(text)
    for layer, count in opened.items():
        print(f"open_supply_pins: {count} supply shapes cut out of {layer}, {len(layers[layer])} obstruction "
              f"rectangles left there")
    return 0


if __name__ == "__main__":
    sys.exit(main())
