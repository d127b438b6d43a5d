#!/usr/bin/env python3
"""Compares the pins and the utilization of two revisions of dpt and writes the comparison as reStructuredText."""

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import box_of, read_def, read_lef_cells, union_area  # noqa: E402

STAGES = (("scan", "2_floorplan.def", "scan netlist"),
          ("placed", "3_place.def", "placed design"),
          ("final", "6_final.def", "final design"))

PIN_GROUPS = (
    ("``ray_*``", ["ray_*"]),
    ("``hit_*``", ["hit_*"]),
    ("``leaf_*``", ["leaf_*"]),
    ("``disp_*``", ["disp_*"]),
    ("``csr_*``", ["csr_*"]),
    ("``clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``", ["clk", "rst_n", "cfg_rst_n", "test_mode"]),
    ("``scan_*``", ["scan_*"]),
)
EDGE_ORDER = ("west", "east", "north", "south")

# DEF coordinates are whole database units, so a pin that moved with the edge is off by none.
TOLERANCE = 0.0005


def group_of(name):
    for label, patterns in PIN_GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return "other"


def site_height_of(lef_dirs):
    for folder in lef_dirs:
        for path in sorted(Path(folder).glob("*.lef")):
            found = re.search(r"^SITE\s+\S+.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", path.read_text(), re.S | re.M)
            if found:
                return float(found.group(1))
    raise ValueError("no SITE in the LEF files")


def core_of(text, site_height):
    """Core box from the rows, whose last one reaches a site height above its origin."""
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no ROW statements")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x_low = min(int(r[0]) for r in rows) / scale
    x_high = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / scale
    y_low = min(int(r[1]) for r in rows) / scale
    y_high = max(int(r[1]) + (int(r[3]) - 1) * int(r[5]) for r in rows) / scale + site_height
    return [x_low, y_low, x_high, y_high]


def measure(path, cells, site_height, default_halo):
    """Die, core, free area and standard-cell area of one DEF, and the DEF itself."""
    design = read_def(path)
    core = core_of(Path(path).read_text(), site_height)
    macros, area, unknown = [], 0.0, set()
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            unknown.add(component["master"])
        elif cell["class"] == "BLOCK":
            halo = component["halo"] or [default_halo] * 4
            x1, y1, x2, y2 = box_of(component, cells)
            macros.append([x1 - halo[0], y1 - halo[1], x2 + halo[2], y2 + halo[3]])
        elif "WELLTAP" not in cell["class"] and "SPACER" not in cell["class"]:
            area += cell["size"][0] * cell["size"][1]
    if unknown:
        raise ValueError(f"{path}: masters in no LEF: {', '.join(sorted(unknown))}")
    if not design["pins"]:
        raise ValueError(f"{path}: no pins")
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - union_area(macros + hard, core)
    return {"die": design["die"], "core": core, "core_area": core_area, "free": free, "cells": area}, design


def pins_of(design):
    x1, y1, x2, y2 = design["die"]
    pins = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            raise ValueError(f"pin {name} is not placed")
        x, y = pin["location"]
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        edge = min(distances, key=distances.get)
        pins[name] = {"edge": edge, "layer": pin["layer"], "x": x, "y": y, "inset": distances[edge]}
    return pins


def compare_pins(pins_a, pins_b):
    """One row per pin group and edge of revision A, and the problems that fail the comparison."""
    problems = [f"{name} is only in revision {'A' if name in pins_a else 'B'}"
                for name in sorted(set(pins_a) ^ set(pins_b))]
    groups = {}
    for name in pins_a:
        if name in pins_b:
            groups.setdefault((group_of(name), pins_a[name]["edge"]), []).append(name)

    rows = []
    for (label, edge), names in groups.items():
        plain = label.replace("``", "")
        along = "y" if edge in ("west", "east") else "x"
        row = {"label": label, "edge": edge, "count": len(names), "along": along, "order_kept": None, "shift": None}
        for revision, pins in (("a", pins_a), ("b", pins_b)):
            values = [pins[n][along] for n in names]
            row[revision] = (min(values), max(values))
            row[f"layers_{revision}"] = sorted({pins[n]["layer"] for n in names})
        row["dx"] = max(abs(pins_b[n]["x"] - pins_a[n]["x"]) for n in names)
        row["dy"] = max(abs(pins_b[n]["y"] - pins_a[n]["y"]) for n in names)

        for name in names:
            a, b = pins_a[name], pins_b[name]
            if a["edge"] != b["edge"]:
                problems.append(f"{name} moved from the {a['edge']} edge to the {b['edge']} edge")
            if a["layer"] != b["layer"]:
                problems.append(f"{name} changed layer from {a['layer']} to {b['layer']}")

        if edge == "north":
            order_a = sorted(names, key=lambda n: (pins_a[n]["x"], n))
            order_b = sorted(names, key=lambda n: (pins_b[n]["x"], n))
            row["order_kept"] = order_a == order_b
            if not row["order_kept"]:
                first = next(i for i, (p, q) in enumerate(zip(order_a, order_b)) if p != q)
                problems.append(f"north order of the {plain} pins differs from position {first + 1} on "
                                f"({order_a[first]} in A, {order_b[first]} in B)")
            row["shift"] = sorted({round(pins_b[n]["y"] - pins_a[n]["y"], 3) for n in names})
            stayed = [n for n in names if abs(pins_b[n]["inset"] - pins_a[n]["inset"]) > TOLERANCE]
            if stayed:
                problems.append(f"{len(stayed)} north pins of the {plain} group did not move with the edge, "
                                f"such as {stayed[0]}")
        else:
            moved = [n for n in names if abs(pins_b[n]["x"] - pins_a[n]["x"]) > 0 or abs(pins_b[n]["y"] - pins_a[n]["y"]) > 0]
            if moved:
                first = moved[0]
                problems.append(f"{len(moved)} {edge} pins of the {plain} group moved, such as {first} by "
                                f"({pins_b[first]['x'] - pins_a[first]['x']:+.3f}, "
                                f"{pins_b[first]['y'] - pins_a[first]['y']:+.3f}) um")
        rows.append(row)
    rows.sort(key=lambda r: (EDGE_ORDER.index(r["edge"]), -r["a"][1] if r["edge"] in ("west", "east") else r["a"][0]))
    return rows, problems


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def span(low, high):
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def wrapped(lines, width=100):
    """Paragraph lines folded to width; table rows and list items stay as they are."""
    out = []
    for line in lines:
        if len(line) > width and not line.startswith((" ", "*", ".")):
            out.extend(textwrap.wrap(line, width, break_on_hyphens=False))
        else:
            out.append(line)
    return out


def write_report(areas, pin_rows, problems, source):
    title = "Pins and utilization of revisions A and B"
    lines = [title, "=" * len(title), ""]
    lines += [
        "Revision B is revision A's netlist placed and routed again on an outline without the north strip "
        "that the BVH traversal unit takes. West, east and south pins must keep their coordinates, and north "
        "pins their order and layer, moving down with the edge. This page compares the two routed layouts "
        "pin by pin and gives the utilization of each.",
        "",
        f"It was written by ``scripts/compare_revisions.py`` ({source}), and is not edited by hand.",
        "",
        "Outline and utilization",
        "-----------------------",
        "",
        "Utilization is the standard-cell area, without taps, fill and decap cells, over the free area, "
        "which is the core less every macro grown by its halo.",
        "",
    ]
    header = ["Figure", "Revision A", "Revision B", "B less A"]
    rows = []

    def add(label, key, digits=1, unit=""):
        a, b = areas["a"]["final"][key], areas["b"]["final"][key]
        rows.append([label, f"{a:,.{digits}f}{unit}", f"{b:,.{digits}f}{unit}", f"{b - a:+,.{digits}f}{unit}"])

    for revision in ("a", "b"):
        final = areas[revision]["final"]
        die, core = final["die"], final["core"]
        final["die_area"] = (die[2] - die[0]) * (die[3] - die[1])
        final["die_size"] = f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}"
        final["core_size"] = f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}"
    rows.append(["Die (um)", areas["a"]["final"]["die_size"], areas["b"]["final"]["die_size"], ""])
    add("Die area (um2)", "die_area")
    rows.append(["Core (um)", areas["a"]["final"]["core_size"], areas["b"]["final"]["core_size"], ""])
    add("Core area (um2)", "core_area")
    add("Free area (um2)", "free")
    for key, _, label in STAGES:
        a, b = areas["a"][key], areas["b"][key]
        rows.append([f"Cell area of the {label} (um2)", f"{a['cells']:,.1f}", f"{b['cells']:,.1f}",
                     f"{b['cells'] - a['cells']:+,.1f}"])
    for key, _, label in STAGES:
        a, b = areas["a"][key], areas["b"][key]
        share_a, share_b = 100 * a["cells"] / a["free"], 100 * b["cells"] / b["free"]
        rows.append([f"Utilization of the {label}", f"{share_a:.1f}%", f"{share_b:.1f}%",
                     f"{share_b - share_a:+.1f} points"])
    lines += table(header, rows, [40, 20, 20, 20])

    lines += ["Pins", "----", "",
              "Each group is given with its edge, its layer and the span of its pins along the edge in "
              "die coordinates. The last column gives the largest distance that one pin of the group moved.", ""]
    header = ["Pins", "Edge", "Layer (A, B)", "Span in A (um)", "Span in B (um)", "Largest move (x, y) (um)"]
    rows = []
    for row in pin_rows:
        layers = ", ".join(row["layers_a"]) + " / " + ", ".join(row["layers_b"])
        rows.append([f"{row['label']} ({row['count']})", row["edge"], layers,
                     f"{row['along']} {span(*row['a'])}", f"{row['along']} {span(*row['b'])}",
                     f"{row['dx']:.3f}, {row['dy']:.3f}"])
    lines += table(header, rows, [22, 10, 14, 18, 18, 18])

    north = [r for r in pin_rows if r["edge"] == "north"]
    for row in north:
        kept = "is the same as" if row["order_kept"] else "differs from"
        shift = ", ".join(f"{value:+.3f}" for value in row["shift"])
        lines += [f"The west-to-east order of the {row['count']} north pins ({row['label']}) in revision B "
                  f"{kept} revision A's, and they moved by {shift} um in y.", ""]
    others = [r for r in pin_rows if r["edge"] != "north"]
    still = all(r["dx"] == 0 and r["dy"] == 0 for r in others)
    lines += [f"The {sum(r['count'] for r in others)} west, east and south pins "
              + ("kept their coordinates exactly." if still else "did not all keep their coordinates."), ""]

    lines += ["Result", "------", ""]
    if problems:
        lines += ["The comparison **fails**:", ""] + [f"* {problem}" for problem in problems] + [""]
    else:
        lines += ["The comparison passes: no west, east or south pin moved, and the north pins kept their "
                  "edge, layer and order.", ""]
    return "\n".join(wrapped(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision_a", help="results folder of revision A, with 2_floorplan.def, 3_place.def and 6_final.def")
    parser.add_argument("revision_b", help="results folder of revision B, with the same files")
    parser.add_argument("--lef-dir", action="append", required=True, help="folder of LEF files, repeatable")
    parser.add_argument("--halo", type=float, default=2.0, help="macro halo in um where the DEF gives none")
    parser.add_argument("--source", default="command line", help="what made the layouts, for the report's source line")
    parser.add_argument("-o", "--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    cells = {}
    for folder in args.lef_dir:
        cells.update(read_lef_cells(folder))
    try:
        site_height = site_height_of(args.lef_dir)
        areas, finals = {}, {}
        for revision, folder in (("a", args.revision_a), ("b", args.revision_b)):
            areas[revision] = {}
            for key, name, _ in STAGES:
                areas[revision][key], design = measure(Path(folder) / name, cells, site_height, args.halo)
            finals[revision] = design
        pin_rows, problems = compare_pins(pins_of(finals["a"]), pins_of(finals["b"]))
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"compare_revisions: {error}")

    Path(args.out).write_text(write_report(areas, pin_rows, problems, args.source))
    for problem in problems:
        print(f"compare_revisions: {problem}")
    print(f"compare_revisions: {'FAIL' if problems else 'PASS'}, {len(pin_rows)} pin groups, wrote {args.out}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
