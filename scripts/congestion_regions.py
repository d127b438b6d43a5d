#!/usr/bin/env python3
"""Routing congestion under groups of cells, from a heat map's gcell table and the placed DEF.

Synthesis flattens the design, so only registers keep their module's name. Each register takes the logic
of its data input's cone, back to the next registers, macros or ports; a gate in the cones of several
groups joins the first group named.
"""

import argparse
import csv
import re
import sys

SKIPPED_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)")
STATE_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|fakeregfile)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def read_gcells(path):
    gcells = []
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or len(header) != 5 or not header[0].startswith("x0"):
            sys.exit(f"congestion_regions: {path} has no gcell table header")
        for row in rows:
            if len(row) != 5:
                sys.exit(f"congestion_regions: {path}: unreadable row {row}")
            gcells.append(tuple(float(value) for value in row))
    if not gcells:
        sys.exit(f"congestion_regions: {path} has no gcells")
    return gcells


def read_nets(text):
    """Driver of each gate input: (instance, pin) to the instance that drives its net."""
    start, end = text.find("\nNETS "), text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit("congestion_regions: the DEF has no nets")
    drivers = {}
    for entry in text[start:end].split(";"):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        sources = [inst for inst, pin in pins if pin in OUTPUT_PINS and inst != "PIN"]
        if len(sources) != 1:
            continue
        for inst, pin in pins:
            if inst != sources[0] and inst != "PIN":
                drivers[(inst, pin)] = sources[0]
    return drivers


def read_cells(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS "), text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        sys.exit(f"congestion_regions: {path} has no units or components")
    scale = int(units.group(1))
    cells = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    for entry in text[start:end].split(";"):
        found = pattern.search(entry)
        if not found or SKIPPED_MASTERS.match(found.group(2)):
            continue
        name = found.group(1).replace("\\", "")
        cells.append((name, found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale))
    if not cells:
        sys.exit(f"congestion_regions: no placed cells in {path}")
    return cells, read_nets(text)


def cone_groups(cells, drivers, groups):
    """Group of each cell: registers by name, gates by the first group whose data cones reach them."""
    master = {name: cell_master for name, cell_master, _, _ in cells}
    inputs = {}
    for (inst, pin), source in drivers.items():
        inputs.setdefault(inst, []).append((pin, source))
    group_of = {}
    for group, prefix in groups:
        if not prefix:
            continue
        frontier = []
        for name, cell_master, _, _ in cells:
            if name.startswith(prefix) and STATE_MASTERS.match(cell_master) and name not in group_of:
                group_of[name] = group
                frontier += [source for pin, source in inputs.get(name, []) if pin == "D"]
        while frontier:
            name = frontier.pop()
            if name in group_of or name not in master or STATE_MASTERS.match(master[name]):
                continue
            group_of[name] = group
            frontier += [source for _, source in inputs.get(name, [])]
    rest = [group for group, prefix in groups if not prefix]
    for name in master:
        if name not in group_of and rest:
            group_of[name] = rest[0]
    return group_of


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gcells", help="heat map table: x0,y0,x1,y1,value in percent")
    parser.add_argument("def_file", help="placed DEF of the same layout")
    parser.add_argument("groups", nargs="+", help="NAME=PREFIX, first match wins; an empty prefix takes the rest")
    parser.add_argument("-o", "--output", help="reStructuredText table")
    args = parser.parse_args()

    gcells = read_gcells(args.gcells)
    size_x = gcells[0][2] - gcells[0][0]
    size_y = gcells[0][3] - gcells[0][1]
    value_at = {(round(x0 / size_x), round(y0 / size_y)): value for x0, y0, _, _, value in gcells}

    groups = [item.split("=", 1) for item in args.groups]
    covered = {name: set() for name, _ in groups}
    counts = {name: 0 for name, _ in groups}
    cells, drivers = read_cells(args.def_file)
    group_of = cone_groups(cells, drivers, groups)
    for name, _, x, y in cells:
        group = group_of.get(name)
        if group:
            covered[group].add((int(x // size_x), int(y // size_y)))
            counts[group] += 1

    rows = []
    missing = []
    for group, _ in groups + [("die", None)]:
        if group == "die":
            values = list(value_at.values())
            cells = sum(counts.values())
        else:
            values = [value_at[key] for key in covered[group] if key in value_at]
            cells = counts[group]
        if not values:
            missing.append(group)
            continue
        rows.append([group, str(cells), str(len(values)), f"{sum(values) / len(values):.1f}",
                     f"{percentile(values, 0.95):.1f}", f"{max(values):.1f}",
                     f"{100 * sum(v >= 90 for v in values) / len(values):.1f}",
                     f"{100 * sum(v > 100 for v in values) / len(values):.2f}"])

    header = ["Cells of", "Cells", "Gcells", "Mean (%)", "95th percentile (%)", "Highest (%)",
              "Gcells at 90% or more (%)", "Gcells over 100% (%)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {value}" for value in row[1:]]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        open(args.output, "w").write(text)
    if missing:
        sys.exit("congestion_regions: no gcells under " + ", ".join(missing))


if __name__ == "__main__":
    main()
