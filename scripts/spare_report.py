#!/usr/bin/env python3
"""Spare cell islands of a routed layout, held to their places on the floorplan, as a reStructuredText report."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpareError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef_cells(folders):
    """Size and signal pins, with their directions, of every cell in the LEF files of the folders."""
    cells = {}
    for folder in folders:
        for path in sorted(Path(folder).glob("*.lef")):
            name = pin = None
            for line in path.read_text().splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                    cells[name] = {"size": (0.0, 0.0), "pins": {}}
                elif not name or not words:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                elif pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del cells[name]["pins"][pin]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    return cells


def def_entries(path, section):
    """Entries of a DEF section, each as the text from its '-' to its ';'."""
    start = re.compile(rf"^{section}\s+\d+\s*;")
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = bool(start.match(line))
                continue
            if line.startswith(f"END {section}"):
                return
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield "".join(entry)
                entry = []
    if inside:
        raise SpareError(f"{path}: {section} has no end")


def read_layout(path, nets=True):
    """Spare components of a DEF and the connections of every net that reaches one of them."""
    scale = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                scale = float(found.group(1))
                break
    if scale is None:
        raise SpareError(f"{path}: no UNITS DISTANCE MICRONS")

    spares = {}
    for entry in def_entries(path, "COMPONENTS"):
        found = COMPONENT.match(entry.strip())
        if not found or not SPARE.match(unescape(found.group(1))):
            continue
        placed = PLACEMENT.search(found.group(3))
        spare = {"master": found.group(2), "status": placed.group(1) if placed else "UNPLACED",
                 "location": None, "orientation": None}
        if placed and placed.group(2) is not None:
            spare["location"] = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
            spare["orientation"] = placed.group(4)
        spares[unescape(found.group(1))] = spare

    connections = {}
    if nets:
        for entry in def_entries(path, "NETS"):
            if "spare_" not in entry:
                continue
            head = entry.strip()[1:].split("+")[0]
            name = unescape(head.split()[0])
            pins = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
            if any(inst in spares for inst, _ in pins):
                connections[name] = pins
    return spares, connections


def islands_of(spares, connections, cells):
    """Islands by grid row and column, with each cell's role, master, place and use."""
    net_of = {}
    for net, pins in connections.items():
        for pin in pins:
            net_of[pin] = net
    islands = defaultdict(dict)
    for name, spare in spares.items():
        row, column, role = SPARE.match(name).groups()
        if spare["master"] not in cells:
            raise SpareError(f"{spare['master']} of {name} is in no LEF")
        islands[(int(row), int(column))][role] = dict(spare, name=name)

    for (row, column), members in islands.items():
        ties = [cell for cell in members.values() if not any(
            direction == "INPUT" for direction in cells[cell["master"]]["pins"].values())]
        if len(ties) != 1:
            raise SpareError(f"island spare_{row}_{column} has {len(ties)} tie cells")
        tie = ties[0]
        tie_net = next((net_of.get((tie["name"], pin)) for pin in cells[tie["master"]]["pins"]), None)
        for cell in members.values():
            if cell is tie:
                cell["used"] = False
                continue
            pins = cells[cell["master"]]["pins"]
            inputs_tied = all(net_of.get((cell["name"], pin)) == tie_net and tie_net is not None
                              for pin, direction in pins.items() if direction == "INPUT")
            outputs_open = all((cell["name"], pin) not in net_of for pin, direction in pins.items()
                               if direction != "INPUT")
            cell["used"] = not (inputs_tied and outputs_open)
    return islands


def check_places(spares, floorplan):
    """Every spare is fixed, and where the floorplan put it; none is added or removed since."""
    problems = []
    for name, spare in sorted(spares.items()):
        if spare["status"] != "FIXED":
            problems.append(f"{name} is {spare['status']}, not FIXED")
        if floorplan is None:
            continue
        start = floorplan.get(name)
        if start is None:
            problems.append(f"{name} is not on the floorplan")
        elif (start["master"], start["location"], start["orientation"]) != \
                (spare["master"], spare["location"], spare["orientation"]):
            problems.append(f"{name} is {spare['master']} at {spare['location']} {spare['orientation']}, "
                            f"on the floorplan {start['master']} at {start['location']} {start['orientation']}")
    for name in sorted(set(floorplan or {}) - set(spares)):
        problems.append(f"{name} of the floorplan is gone")
    return problems


def area_of(cell, cells):
    width, height = cells[cell["master"]]["size"]
    return width * height


def write_report(path, islands, cells, layout, floorplan, source, commit):
    count = sum(len(members) for members in islands.values())
    area = sum(area_of(cell, cells) for members in islands.values() for cell in members.values())
    used = sum(cell["used"] for members in islands.values() for cell in members.values())
    origin = f"{source} on commit {commit}" if commit else source
    lines = [
        f".. Generated by scripts/spare_report.py, from {origin}. Do not edit.",
        "",
        "Spare cells",
        "===========",
        "",
        f"The routed layout ``{layout}`` holds {len(islands)} islands of spare cells, {count} cells and "
        f"{area:.1f} um2 in all. Every spare is fixed"
        + (f" where the floorplan ``{floorplan}`` put it" if floorplan else "")
        + f", and {used} {'is' if used == 1 else 'are'} in use.",
        "",
        "A spare is named ``spare_<row>_<column>_<cell>``, where row and column number the island's grid point "
        "from the south-west corner. A spare is free while every input is on its island's tie cell and every "
        "output is open.",
        "",
    ]

    kinds = defaultdict(int)
    for members in islands.values():
        for role, cell in members.items():
            kinds[(role, cell["master"])] += 1
    lines += [".. list-table:: Cells of the islands", "   :header-rows: 1", "",
              "   * - Cell", "     - Master", "     - Inputs", "     - Outputs", "     - Area (um2)", "     - Islands"]
    for (role, master), number in sorted(kinds.items()):
        pins = cells[master]["pins"]
        inputs = " ".join(pin for pin, direction in pins.items() if direction == "INPUT") or "none"
        outputs = " ".join(pin for pin, direction in pins.items() if direction != "INPUT") or "none"
        width, height = cells[master]["size"]
        lines += [f"   * - ``{role}``", f"     - ``{master}``", f"     - {inputs}", f"     - {outputs}",
                  f"     - {width * height:.4f}", f"     - {number}"]
    lines.append("")

    lines += [".. list-table:: Islands", "   :header-rows: 1", "",
              "   * - Island", "     - Lower left (um)", "     - Orientation", "     - Cells", "     - Area (um2)",
              "     - In use"]
    for (row, column), members in sorted(islands.items()):
        x = min(cell["location"][0] for cell in members.values())
        y = min(cell["location"][1] for cell in members.values())
        orientations = sorted({cell["orientation"] for cell in members.values()})
        in_use = sorted(cell["name"] for cell in members.values() if cell["used"])
        lines += [f"   * - ``spare_{row}_{column}``", f"     - {x:.3f}, {y:.3f}", f"     - {' '.join(orientations)}",
                  f"     - {len(members)}", f"     - {sum(area_of(cell, cells) for cell in members.values()):.3f}",
                  "     - " + (", ".join(f"``{name}``" for name in in_use) if in_use else "none")]
    lines.append("")
    Path(path).write_text("\n".join(lines))
    return count, area, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, where each spare must still stand")
    parser.add_argument("--lef-dir", action="append", required=True, help="folder of LEF files, repeatable")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText report")
    parser.add_argument("--source", default="scripts/spare_report.py", help="command named in the first line")
    parser.add_argument("--commit", help="commit named in the first line")
    args = parser.parse_args()

    try:
        cells = read_lef_cells(args.lef_dir)
        spares, connections = read_layout(args.layout)
        if not spares:
            raise SpareError(f"{args.layout} has no spare cell")
        floorplan = read_layout(args.floorplan, nets=False)[0] if args.floorplan else None
        problems = check_places(spares, floorplan)
        if problems:
            raise SpareError(f"{len(problems)} spares out of place, first {problems[0]}")
        islands = islands_of(spares, connections, cells)
        count, area, used = write_report(args.output, islands, cells, args.layout, args.floorplan, args.source,
                                         args.commit)
    except (SpareError, OSError, ValueError) as error:
        print(f"spare_report: FAIL, {error}")
        return 1
    print(f"spare_report: {len(islands)} islands, {count} cells, {area:.1f} um2, every one fixed"
          + (" where the floorplan put it" if floorplan else "") + f", {used} in use; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
