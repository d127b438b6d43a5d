#!/usr/bin/env python3
"""Windows of the die that the sign-off's sampled DRC judged over several seed runs."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import textwrap
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
ROUTING_VIAS = [21, 25, 35, 45, 55, 65, 75, 85]
VIA_MARGIN_UM = 1.0
SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SEED_IN_NAME = re.compile(r"-s(\d+)$")


class RunError(Exception):
    pass


def read_die(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not area:
        raise RunError(f"{def_path}: no UNITS or DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) != 2:
        raise RunError(f"{def_path}: DIEAREA is not a rectangle")
    scale = int(units.group(1))
    (x0, y0), (x1, y1) = points
    return (x0 / scale, y0 / scale, x1 / scale, y1 / scale)


class Grid:
    def __init__(self, die):
        self.die = die
        x0, y0, x1, y1 = die
        self.columns = math.ceil((x1 - x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - y0) / WINDOW_UM - 1e-9)
        self.width = (x1 - x0) / self.columns
        self.height = (y1 - y0) / self.rows

    def box(self, column, row):
        x0, y0 = self.die[0], self.die[1]
        return (x0 + column * self.width, y0 + row * self.height,
                x0 + (column + 1) * self.width, y0 + (row + 1) * self.height)

    def cells(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


def window_name(column, row):
    return f"c{column:02d}r{row:02d}"


def box_text(box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*box)


def via_extent(gds_path):
    options = kdb.LoadLayoutOptions()
    layer_map = kdb.LayerMap()
    for index, layer in enumerate(ROUTING_VIAS):
        layer_map.map(kdb.LayerInfo(layer, 0), index)
    options.set_layer_map(layer_map, False)
    layout = kdb.Layout()
    layout.read(str(gds_path), options)
    if len(layout.top_cells()) != 1:
        raise RunError(f"{gds_path}: expected one top cell")
    top = layout.top_cell()
    extent = kdb.Box()
    for index in layout.layer_indexes():
        extent += top.bbox_per_layer(index)
    if extent.empty():
        return None
    extent = extent.to_dtype(layout.dbu)
    return (extent.left, extent.bottom, extent.right, extent.top)


# Window placement
# A window's GDS holds every shape that touches the window widened by a margin (0.6 um in the runs we
# checked against the full GDS), and keeps cells and wires whole, so its outline says little. Routing
# vias belong to no cell and are tiny, so they all lie within that margin. We take the one grid cell
# whose box, widened by 1 um, holds them all, and fail when no cell or more than one does.
def place_window(grid, gds_path):
    extent = via_extent(gds_path)
    if extent is None:
        raise RunError(f"{gds_path}: no routing vias, so the window cannot be placed")
    found = []
    for column, row in grid.cells():
        x0, y0, x1, y1 = grid.box(column, row)
        if (extent[0] >= x0 - VIA_MARGIN_UM and extent[1] >= y0 - VIA_MARGIN_UM
                and extent[2] <= x1 + VIA_MARGIN_UM and extent[3] <= y1 + VIA_MARGIN_UM):
            found.append((column, row))
    if len(found) != 1:
        names = ", ".join(window_name(*cell) for cell in found) or "none"
        raise RunError(f"{gds_path}: vias span {box_text(extent)}, which fits {len(found)} windows ({names})")
    return found[0]


def figure(report_path, check, name):
    value = check.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise RunError(f"{report_path}: no figure {name}")
    return value


def blank_run(folder, status):
    name = Path(folder).name
    found = SEED_IN_NAME.search(name)
    return {"folder": Path(folder), "name": name, "status": status, "windows": set(),
            "seed": int(found.group(1)) if found else None}


def read_run(folder):
    run = blank_run(folder, "unreadable")
    report_path = run["folder"] / "report.json"
    if not run["folder"].is_dir():
        raise RunError(f"{folder}: no such run folder")
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise RunError(f"{report_path}: unreadable ({error})")
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict) or "status" not in check:
        raise RunError(f"{report_path}: no drc check")
    run["status"] = check["status"]
    run["violations"] = figure(report_path, check, "drc_violations")
    run["stock_markers"] = figure(report_path, check, "drc_stock_markers")
    run["inputs"] = report.get("inputs", {})
    notes = [SAMPLE_NOTE.search(note) for note in check.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise RunError(f"{report_path}: no note of the sampled windows")
    run["sampled"], run["die_windows"] = int(notes[0].group(1)), int(notes[0].group(2))
    return run


def read_windows(run, grid):
    drc = run["folder"] / "drc"
    files = sorted(drc.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    windows = {}
    for path in files:
        if not re.fullmatch(r"window\d+", path.stem):
            raise RunError(f"{path}: unexpected window file name")
        if not path.with_suffix(".lyrdb").is_file():
            raise RunError(f"{path}: the deck left no {path.stem}.lyrdb, so the window was not judged")
        cell = place_window(grid, path)
        if cell in windows:
            raise RunError(f"{path} and {windows[cell]} both place at {window_name(*cell)}")
        windows[cell] = path.name
    if len(windows) != run["sampled"]:
        raise RunError(f"{drc}: {len(windows)} window files, but the report says the deck ran on {run['sampled']}")
    return set(windows)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged_layout(runs, root, compare_now):
    """Layout files that every run judged, with one hash among all runs and, unless told not to, now."""
    common = set.intersection(*(set(run["inputs"]) for run in runs))
    layout = sorted(path for path in common if path.endswith((".gds", ".def")))
    if not any(path.endswith(".gds") for path in layout):
        raise RunError("the runs name no common GDS among their inputs")
    for path in layout:
        hashes = {run["inputs"][path] for run in runs}
        if len(hashes) != 1:
            raise RunError(f"the runs judged different versions of {path}")
    for path in layout if compare_now else []:
        current = Path(root) / path
        if not current.is_file():
            raise RunError(f"{path}: the layout the runs judged is not in place to compare with")
        if sha256(current) != runs[0]["inputs"][path]:
            raise RunError(f"{path} has changed since the runs judged it")
    return {path: runs[0]["inputs"][path] for path in layout}


def run_table(runs):
    lines = []
    union = set()
    for run in runs:
        added = len(run["windows"] - union)
        union |= run["windows"]
        seed = "" if run["seed"] is None else str(run["seed"])
        lines.append([run["name"], seed, run["status"], str(len(run["windows"])), str(run.get("violations", "")),
                      str(run.get("stock_markers", "")), str(added)])
    return ["run", "seed", "DRC", "windows", "violations", "stock markers", "new windows"], lines


def text_table(header, lines):
    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    out = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + lines]
    out.insert(1, "  ".join("-" * width for width in widths))
    return out


def rst_table(header, lines):
    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]
    head = "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()
    return [rule, head, rule] + body + [rule]


def coverage_map(grid, counts):
    lines = []
    for row in range(grid.rows - 1, -1, -1):
        marks = "".join(str(min(counts[(column, row)], 9)) if counts[(column, row)] else "."
                        for column in range(grid.columns))
        lines.append(f"r{row:02d} {marks}")
    lines.append("    " + "".join(str(column % 10) for column in range(grid.columns)))
    return lines


def write_rst(path, runs, grid, counts, unreached, layout, past_layout, problems):
    header, lines = run_table(runs)
    covered = len(grid.cells()) - len(unreached)
    intro = (f"The die is {box_text(grid.die)} um, in {grid.columns} columns and {grid.rows} rows of windows of "
             f"{grid.width:.4f} by {grid.height:.4f} um. Column c00 is the west edge and row r00 the south edge.")
    for file, digest in layout.items():
        intro += f" Every run judged ``{file}`` with SHA-256 ``{digest[:16]}``."
    if past_layout:
        intro += " These files were not compared with the layout now in place."
    out = [f".. Generated by scripts/drc_windows.py from {len(runs)} DRC runs", "",
           "DRC window coverage", "===================", "", textwrap.fill(intro, 100)]
    out += ["", "Runs", "----", ""] + rst_table(header, lines)
    out += ["", f"The runs together judged {covered} of the {len(counts)} windows, "
            f"and {len(unreached)} were not reached.", "",
            "Coverage map", "------------", "",
            "Each window shows how many runs judged it, with north at the top and a dot for none.", "",
            ".. code-block:: text", ""]
    out += ["   " + line for line in coverage_map(grid, counts)]
    if unreached:
        out += ["", "Windows not reached", "-------------------", ""]
        out += rst_table(["window", "column", "row", "box (um)"],
                         [[window_name(*cell), str(cell[0]), str(cell[1]), box_text(grid.box(*cell))]
                          for cell in unreached])
    if problems:
        out += ["", "Errors", "------", "", "The tally failed, so the counts above may be short.", ""]
        out += [f"* {problem}" for problem in problems]
    Path(path).write_text("\n".join(out) + "\n")


def write_csv(path, runs, grid):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["window", "column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "runs", "judged_by"])
        for cell in grid.cells():
            judged = [run["name"] for run in runs if cell in run["windows"]]
            box = ["{:.4f}".format(value) for value in grid.box(*cell)]
            writer.writerow([window_name(*cell), cell[0], cell[1], *box, len(judged), " ".join(judged)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="run folders of signoff run --only drc --seed N")
    parser.add_argument("--def", dest="def_path", help="DEF whose DIEAREA must match the runs' own")
    parser.add_argument("--root", default=".", help="project root, against which report inputs are read")
    parser.add_argument("--past-layout", action="store_true",
                        help="do not compare the runs' layout files with those now in place")
    parser.add_argument("--require-all", action="store_true", help="fail while any window is unreached")
    parser.add_argument("-o", "--output", help="summary to write, .rst or .csv")
    args = parser.parse_args()

    if args.output and not args.output.endswith((".rst", ".csv")):
        parser.error("the summary must end in .rst or .csv")

    problems = []
    runs = []
    for folder in args.runs:
        try:
            runs.append(read_run(folder))
        except RunError as error:
            problems.append(str(error))
            runs.append(blank_run(folder, "unreadable" if Path(folder).is_dir() else "missing"))

    readable = [run for run in runs if "die_windows" in run]
    grid = None
    dies = {}
    try:
        for run in readable:
            dies[run["name"]] = read_die(run["folder"] / "layout" / "final.def")
        if args.def_path:
            dies[args.def_path] = read_die(args.def_path)
        if len(set(dies.values())) > 1:
            raise RunError("the dies differ: " + "; ".join(f"{name} {box_text(die)}" for name, die in dies.items()))
        if not dies:
            raise RunError("no run could be read")
        grid = Grid(next(iter(dies.values())))
    except (RunError, OSError) as error:
        problems.append(str(error))

    layout = {}
    if grid:
        for run in readable:
            if run["die_windows"] != grid.columns * grid.rows:
                problems.append(f"{run['name']}: the report counts {run['die_windows']} windows on the die, "
                                f"the grid {grid.columns} x {grid.rows}")
                continue
            try:
                run["windows"] = read_windows(run, grid)
            except (RunError, OSError) as error:
                problems.append(str(error))
        try:
            layout = judged_layout(readable, args.root, not args.past_layout) if readable else {}
        except (RunError, OSError) as error:
            problems.append(str(error))

    for run in readable:
        if run["status"] != "pass":
            problems.append(f"{run['name']}: DRC {run['status']}")

    header, lines = run_table(runs)
    print("\n".join(text_table(header, lines)))
    if grid:
        counts = {cell: sum(cell in run["windows"] for run in runs) for cell in grid.cells()}
        unreached = [cell for cell in grid.cells() if not counts[cell]]
        total = len(counts)
        print(f"\nwindows judged: {total - len(unreached)} of {total} ({grid.columns} x {grid.rows}), "
              f"unreached: {len(unreached)}")
        for start in range(0, len(unreached), 8):
            print("  " + " ".join(window_name(*cell) for cell in unreached[start:start + 8]))
        if args.require_all and unreached:
            problems.append(f"windows judged by no run: {len(unreached)}")
        if args.output:
            if args.output.endswith(".csv"):
                write_csv(args.output, runs, grid)
            else:
                write_rst(args.output, runs, grid, counts, unreached, layout, args.past_layout, problems)
            print(f"summary: {args.output}")

    if args.past_layout:
        print("note: the runs' layout files were not compared with those now in place")
    for problem in problems:
        print(f"drc_windows: error: {problem}")
    print("drc_windows: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
