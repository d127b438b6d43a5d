#!/usr/bin/env python3
"""Reads the hand-off views back and holds them to the netlist and to the routed block's own timing."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

TCL = Path(__file__).resolve().parent / "check_views.tcl"
INTERNAL_OBJECTS = re.compile(r"\[(get_pins|get_cells|get_nets|get_lib_cells)\b")


class ViewError(Exception):
    pass


# Netlist ports
def read_ports(netlist, top):
    """Bits of the top module's ports in declaration order, with their direction, and the bus ranges."""
    text = Path(netlist).read_text()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ViewError(f"no module {top} in {netlist}")
    bits, buses = {}, []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            buses.append((name, direction, msb, lsb))
            if msb == "":
                bits[name] = direction
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                for index in range(int(msb), int(lsb) + step, step):
                    bits[f"{name}[{index}]"] = direction
    if not bits:
        raise ViewError(f"module {top} in {netlist} declares no ports")
    return bits, buses


def scratch_top(top, buses):
    """A top that holds one copy of the block, each port wired to a top port of the same name."""
    lines = [f"module {top}_views_top ({', '.join(name for name, *_ in buses)});"]
    for name, direction, msb, lsb in buses:
        width = f"[{msb}:{lsb}] " if msb != "" else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in buses)
    lines += [f"  {top} u_block (\n    {connections});", "endmodule", ""]
    return "\n".join(lines)


# Liberty
def read_liberty(path):
    """Cell name, and each pin's direction and timing types, from a timing model."""
    cell, pins, current = None, {}, None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if found:
            if cell is not None:
                raise ViewError(f"{path} holds more than one cell")
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
        if found:
            current = pins.setdefault(found.group(1), {"direction": None, "arcs": Counter(), "clock": False})
            continue
        if current is None:
            continue
        found = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if found and current["direction"] is None:
            current["direction"] = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            current["arcs"][found.group(1)] += 1
        if re.match(r"\s*clock\s*:\s*true", line):
            current["clock"] = True
    if cell is None:
        raise ViewError(f"no cell in {path}")
    return cell, pins


# Constraints
def commands(text):
    """Tcl commands of an SDC, each with its continuation lines, comments left out."""
    found, pending, depth = [], "", 0
    for line in text.splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        pending += line + "\n"
        depth += line.count("[") + line.count("{") - line.count("]") - line.count("}")
        if depth <= 0 and not line.rstrip().endswith("\\"):
            if pending.strip():
                found.append(pending.rstrip("\n"))
            pending, depth = "", 0
    if pending.strip():
        raise ViewError("the constraints end inside an unclosed command")
    return found


def check_constraints(text, top_level):
    """The block's functional constraints for the read-back, for the flat block or for the scratch top.

    Every port budget counts from the clock edge at the clock port, on the one clock that the port has,
    because the model only knows that port. The driving cell goes, as for the views, and at the top the
    commands on the block's inside go too, with whatever uses a variable that they set.
    """
    kept, dropped, clocks, lost = [], [], [], set()
    for command in commands(text):
        words = command.split()
        inside = INTERNAL_OBJECTS.search(command) or any(f"${name}" in command for name in lost)
        if words[0] == "create_clock":
            found = re.search(r"-name\s+(\S+)", command)
            clocks.append(found.group(1) if found else None)
        if words[0] == "set_driving_cell":
            dropped.append(command)
        elif words[0] == "source":
            kept.append("proc at_mean_arrival {clock} { list -clock $::check_clock }")
        elif top_level and (words[0] == "create_generated_clock" or inside):
            dropped.append(command)
            if words[0] == "set":
                lost.add(words[1])
        else:
            kept.append(command)
    if len(clocks) != 1 or clocks[0] is None:
        raise ViewError(f"the constraints name {len(clocks)} clocks by create_clock -name, the check needs one")
    return "\n".join([f"set ::check_clock {clocks[0]}"] + kept) + "\n", dropped


# Sessions of the layout tool
def run_session(options, mode, out, **settings):
    environment = dict(os.environ, VIEW_CHECK_MODE=mode, VIEW_CHECK_OUT=str(out), VIEW_CHECK_TOP=options.top)
    environment.update({f"VIEW_CHECK_{name.upper()}": str(value) for name, value in settings.items()})
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run([options.exe, "-exit", "-no_splash", str(TCL)], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
    if result.returncode != 0 or not out.exists():
        lines = log.read_text().splitlines()
        told = [line.split("FAIL, ", 1)[1] for line in lines if line.startswith("check_views: FAIL, ")]
        raise ViewError(f"the {mode} session ended with exit {result.returncode} (log {log}): "
                        + " | ".join(told or lines[-5:]))
    return out


def read_shapes(path):
    size, pins, shapes, obstructions = None, {}, {}, []
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            pins[words[1]] = {"direction": words[2], "use": words[3]}
        elif words[0] == "shape":
            shapes.setdefault(words[1], []).append((words[2], *map(float, words[3:7])))
        elif words[0] == "obstruction":
            obstructions.append((words[2], *map(float, words[3:7])))
    return size, pins, shapes, obstructions


def read_timing(path):
    """Worst slack, arrival and required time of every port and delay kind, in ps; None where no path runs."""
    figures = {}
    chunks = re.split(r"^### (\S+) (\w+) (max|min)$", Path(path).read_text(), flags=re.M)
    for port, direction, delay, body in zip(chunks[1::4], chunks[2::4], chunks[3::4], chunks[4::4]):
        paths = re.findall(r"^(\S+) \(.*?\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$", body, re.M)
        if not paths and "No paths found." not in body:
            raise ViewError(f"unreadable report for {port} {delay} in {path}")
        worst = min(paths, key=lambda found: float(found[3]), default=None)
        figures[(port, delay)] = None if worst is None else {
            "direction": direction, "required": float(worst[1]), "arrival": float(worst[2]),
            "slack": float(worst[3]), "endpoint": worst[0]}
    if not figures:
        raise ViewError(f"no port reports in {path}")
    return figures


# Checks
def check_lef(lef_dump, flat_dump, ports, misses, notes):
    size, pins, shapes, obstructions = read_shapes(lef_dump)
    die, _, placed, _ = read_shapes(flat_dump)
    io_types = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    for port, direction in ports.items():
        if port not in pins:
            misses.append(f"LEF: pin {port} missing")
        elif pins[port]["direction"] != io_types[direction]:
            misses.append(f"LEF: pin {port} is {pins[port]['direction']}, the netlist has {direction}")
        elif not shapes.get(port):
            misses.append(f"LEF: pin {port} has no shape")
        elif sorted(shapes[port]) != sorted(placed.get(port, [])):
            misses.append(f"LEF: pin {port} at {shapes[port]}, the routed block has it at {placed.get(port)}")
    signals = [name for name, pin in pins.items() if pin["use"] == "SIGNAL"]
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"LEF: signal pin {name} is no port of the netlist")
    if size is None or die is None or any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        misses.append(f"LEF: size {size} differs from the routed die {die}")
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in pins.items() if pin["use"] == use]
        if not supplies:
            misses.append(f"LEF: no {use.lower()} pin")
        for name in supplies:
            layers = Counter(shape[0] for shape in shapes.get(name, []))
            if not layers:
                misses.append(f"LEF: {use.lower()} pin {name} has no shape")
            notes.append(f"LEF: {use.lower()} pin {name}, {dict(layers)} shapes")
    if not obstructions:
        misses.append("LEF: no obstruction")
    check_obstructions(size, pins, shapes, obstructions, misses, notes)
    notes.append("LEF: %d signal pins, size %.3f x %.3f um, obstructions on %s" % (
        len(signals), *(size or (0, 0)), " ".join(sorted({shape[0] for shape in obstructions}))))


def delivered_name(source, corner):
    return f"{Path(source).stem}_{corner}.sdc"


def command_names(text):
    return {command.split()[0] for command in commands(text)} - {"set", "proc", "source", "current_design"}


def covered_area(boxes):
    """Area of the union of boxes (x1, y1, x2, y2)."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        length, reach = 0.0, None
        for low, high in spans:
            if reach is None or low > reach:
                length += high - low
                reach = high
            elif high > reach:
                length += high - reach
                reach = high
        area += length * (right - left)
    return area


def check_obstructions(size, pins, shapes, obstructions, misses, notes):
    """Supply pins free of obstruction on their layer, and the rest of every obstructed layer covered."""
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    blocked = {}
    for layer, *box in obstructions:
        blocked.setdefault(layer, []).append(tuple(box))
    open_shapes = {}
    for name in sorted(supplies):
        covered = 0
        for layer, *box in shapes.get(name, []):
            open_shapes.setdefault(layer, []).append(tuple(box))
            for other in blocked.get(layer, []):
                if min(box[2], other[2]) - max(box[0], other[0]) > 0.0005 and \
                        min(box[3], other[3]) - max(box[1], other[1]) > 0.0005:
                    covered += 1
                    break
        if covered:
            misses.append(f"LEF: {covered} shapes of supply pin {name} lie under an obstruction on their layer")
    if size is None:
        return
    die = size[0] * size[1]
    for layer in sorted(blocked):
        left = die - covered_area(blocked[layer] + open_shapes.get(layer, []))
        if left > 0.001:
            misses.append(f"LEF: {left:.3f} um2 of {layer} is neither obstructed nor a supply pin")
    notes.append("LEF: obstruction rectangles by layer " + " ".join(
        f"{layer}:{len(boxes)}" for layer, boxes in sorted(blocked.items())) +
        f"; supply pin shapes on {' '.join(sorted(open_shapes)) or 'no layer'}")


def check_files(views, modes, corners, others, misses, notes):
    """Each mode's SDC at each corner stands alone and keeps every kind of command of its source."""
    for source in modes:
        if (views / Path(source).name).exists():
            misses.append(f"views: {Path(source).name} is the flow's own SDC, which needs the sign-off's procedures")
        wanted = command_names(Path(source).read_text())
        for corner in corners:
            path = views / delivered_name(source, corner)
            if not path.exists():
                misses.append(f"views: no constraints {path.name}")
                continue
            text = path.read_text()
            for number, line in enumerate(text.splitlines(), 1):
                if re.match(r"\s*source\b", line) or "-reference_pin" in line:
                    misses.append(f"views: {path.name} line {number} does not stand alone: {line.strip()}")
            lost = sorted(wanted - command_names(text))
            if lost:
                misses.append(f"views: {path.name} lost {' '.join(lost)} of {Path(source).name}")
    for name in others:
        if not (views / name).exists() or (views / name).stat().st_size == 0:
            misses.append(f"views: {name} missing or empty")
    notes.append(f"views: {len(modes) * len(corners)} mode constraints and {len(others)} other views looked for")


def compare_constraints(name, source, delivered, tolerance, misses, notes):
    """Slack of every port under the delivered SDC against the same under the mode's own SDC."""
    largest, count = 0.0, 0
    for key in sorted(source):
        own, given = source[key], delivered.get(key)
        if own is None and given is None:
            continue
        if own is None or given is None:
            where = "the mode's own SDC" if own is not None else "the delivered SDC"
            misses.append(f"SDC {name}: {key[0]} {key[1]} has a path only under {where}")
            continue
        difference = given["slack"] - own["slack"]
        largest = max(largest, abs(difference))
        count += 1
        if abs(difference) > tolerance:
            misses.append(f"SDC {name}: {key[0]} {key[1]} slack {given['slack']:.3f} ps delivered, "
                          f"{own['slack']:.3f} ps under the mode's own SDC ({difference:+.3f} ps)")
    notes.append(f"SDC {name}: {count} port figures, largest difference {largest:.3f} ps")


def pin_edges(size, shapes):
    """Edge of each pin whose shape touches the outline."""
    edges = {}
    for name, boxes in shapes.items():
        layer, x1, y1, x2, y2 = boxes[0]
        if y2 >= size[1] - 0.0005:
            edges[name] = "north"
        elif y1 <= 0.0005:
            edges[name] = "south"
        elif x1 <= 0.0005:
            edges[name] = "west"
        elif x2 >= size[0] - 0.0005:
            edges[name] = "east"
    return edges


def check_reference(lef_dump, reference_dump, misses, notes):
    """Pins against an earlier revision: west, east and south pins stay, north pins move with the edge, and
    on an unchanged outline the supply pins stay too."""
    size, pins, shapes, _ = read_shapes(lef_dump)
    reference_size, reference_pins, reference_shapes, _ = read_shapes(reference_dump)
    if abs(size[0] - reference_size[0]) > 0.0005:
        misses.append(f"reference: width {size[0]:.3f} um, the reference has {reference_size[0]:.3f} um")
    shift = size[1] - reference_size[1]
    edges = pin_edges(reference_size, reference_shapes)
    moved = Counter()
    for name, pin in reference_pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if name not in edges:
            misses.append(f"reference: pin {name} is on no edge of the reference")
            continue
        offset = shift if edges[name] == "north" else 0.0
        expected = sorted((layer, x1, round(y1 + offset, 4), x2, round(y2 + offset, 4))
                          for layer, x1, y1, x2, y2 in reference_shapes[name])
        found = sorted((layer, x1, round(y1, 4), x2, round(y2, 4)) for layer, x1, y1, x2, y2 in shapes.get(name, []))
        if found != expected:
            misses.append(f"reference: {edges[name]} pin {name} at {found}, expected {expected}")
        moved[edges[name]] += 1
    notes.append(f"reference: {sum(moved.values())} pins compared ({dict(moved)}), height {size[1]:.3f} um "
                 f"against {reference_size[1]:.3f} um, north pins moved by {shift:+.3f} um")
    # On the same outline the supply pins, the straps that the parent joins, must be the same too.
    if abs(shift) > 0.0005:
        return
    supplies = [name for name, pin in reference_pins.items() if pin["use"] in ("POWER", "GROUND")]
    for name in supplies:
        expected = sorted(reference_shapes.get(name, []))
        found = sorted(shapes.get(name, []))
        if found != expected:
            misses.append(f"reference: supply pin {name} has {len(found)} shapes, {len(expected)} in the reference, "
                          f"{len(set(found) ^ set(expected))} of them differ")
    notes.append(f"reference: supply pins {', '.join(sorted(supplies))} compared shape for shape")


def check_gds(path, top, lef_dump, misses, notes):
    """Top cell, outline and a label on each pin of the abstract."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ViewError(f"the GDS can't be read here ({error})")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        misses.append(f"GDS: top cells {tops}, expected {top}")
        return
    cell = layout.cell(top)
    box = cell.dbbox()
    size, pins, shapes, _ = read_shapes(lef_dump)
    if abs(box.left) > 0.0005 or abs(box.bottom) > 0.0005 or any(
            abs(a - b) > 0.0005 for a, b in zip((box.right, box.top), size)):
        misses.append(f"GDS: outline {box}, the abstract is {size[0]:.3f} x {size[1]:.3f} um")
    labels = {}
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            labels.setdefault(shape.text.string, []).append((shape.text.x * layout.dbu, shape.text.y * layout.dbu))
    for name in pins:
        inside = [(x, y) for x, y in labels.get(name, []) if any(
            x1 - 0.0005 <= x <= x2 + 0.0005 and y1 - 0.0005 <= y <= y2 + 0.0005
            for _, x1, y1, x2, y2 in shapes.get(name, []))]
        if name not in labels:
            misses.append(f"GDS: no label for pin {name}")
        elif not inside:
            misses.append(f"GDS: label {name} at {labels[name][0]}, off the abstract's pin")
    empty = sorted(other.name for other in layout.each_cell() if other.is_empty())
    notes.append(f"GDS: top cell {top}, {box.width():.3f} x {box.height():.3f} um, {len(labels)} labels, "
                 f"empty cells {' '.join(empty) or 'none'}")


def check_liberty(corner, library, ports, top, flat, misses, notes):
    cell, pins = read_liberty(library)
    if cell != top:
        misses.append(f"Liberty {corner}: cell {cell}, expected {top}")
    for port, direction in ports.items():
        pin = pins.get(port)
        if pin is None:
            misses.append(f"Liberty {corner}: pin {port} missing")
            continue
        if pin["direction"] != direction:
            misses.append(f"Liberty {corner}: pin {port} is {pin['direction']}, the netlist has {direction}")
        arcs = pin["arcs"]
        if direction == "input":
            needed = {"max": "setup_rising", "min": "hold_rising"}
        else:
            needed = {"max": "rising_edge", "min": "rising_edge"}
        for delay, arc in needed.items():
            if flat.get((port, delay)) is not None and not arcs[arc]:
                misses.append(f"Liberty {corner}: {port} has a {delay} path in the block and no {arc} arc")
    clocks = [name for name, pin in pins.items() if pin["clock"]]
    with_arcs = sum(1 for port in ports if sum(pins.get(port, {"arcs": Counter()})["arcs"].values()))
    notes.append(f"Liberty {corner}: {len(pins)} pins, {with_arcs} with arcs, clock pins {' '.join(clocks)}")


def compare_timing(corner, flat, model, tolerance, allowed, rows, misses, notes):
    for key in sorted(flat, key=lambda key: (key[0], key[1])):
        port, delay = key
        block, scratch = flat[key], model.get(key)
        if block is None and scratch is None:
            continue
        if block is None or scratch is None:
            where = "the block" if block is not None else "the model"
            misses.append(f"timing {corner}: {port} {delay} has a path only in {where}")
            continue
        difference = scratch["slack"] - block["slack"]
        rows.append((corner, port, block["direction"], delay, block["slack"], scratch["slack"], difference,
                     block["arrival"], scratch["arrival"], block["endpoint"]))
        if (port, delay) in allowed:
            notes.append(f"timing {corner}: {port} {delay} differs by {difference:+.2f} ps, allowed and not held "
                         f"to the tolerance")
        elif abs(difference) > tolerance:
            misses.append(f"timing {corner}: {port} {delay} slack {scratch['slack']:.2f} ps in the model, "
                          f"{block['slack']:.2f} ps in the block ({difference:+.2f} ps, tolerance {tolerance:g} ps)")


def port_group(port):
    return re.sub(r"(\[\d+\]|_[a-z0-9]+)$", "", port.split("[")[0]) if "_" in port else port


def summary(rows):
    groups = {}
    for corner, port, direction, delay, block, scratch, difference, *_ in rows:
        entry = groups.setdefault((corner, port_group(port), direction, delay), [None, None, 0.0, 0])
        entry[0] = block if entry[0] is None else min(entry[0], block)
        entry[1] = scratch if entry[1] is None else min(entry[1], scratch)
        entry[2] = max(entry[2], abs(difference))
        entry[3] += 1
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", default="dpt")
    parser.add_argument("--design", required=True, help="routed database (.odb) or DEF of the block")
    parser.add_argument("--spef", default="", help="parasitics of the routed block")
    parser.add_argument("--sdc", required=True, help="the block's functional constraints")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--lefs", required=True, help="technology, cell and macro LEFs of the block")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True,
                        help="corner name and the block's libraries at that corner")
    parser.add_argument("--exe", required=True, help="the layout tool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--mode-sdc", action="append", default=[],
                        help="constraints of a mode, delivered for each corner as MODE_CORNER.sdc")
    parser.add_argument("--sdc-tolerance-ps", type=float, required=True,
                        help="largest slack difference at a port between a delivered SDC and its source")
    parser.add_argument("--file", action="append", default=[], help="another view that must be there and not empty")
    parser.add_argument("--allow", action="append", default=[], metavar="PORT:DELAY",
                        help="a port and delay kind (max or min) whose difference is printed, not judged")
    parser.add_argument("--gds", required=True, help="name of the GDS among the views")
    parser.add_argument("--reference-lef", default="",
                        help="abstract of an earlier revision, whose west, east and south pins must stay")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    views, out = Path(options.views), Path(options.out)
    allowed = {tuple(entry.rsplit(":", 1)) for entry in options.allow}
    out.mkdir(parents=True, exist_ok=True)
    misses, notes, rows = [], [], []
    try:
        ports, buses = read_ports(views / f"{options.top}.v", options.top)
        sdc = Path(options.sdc).read_text()
        flat_sdc, _ = check_constraints(sdc, top_level=False)
        top_sdc, dropped = check_constraints(sdc, top_level=True)
        (out / "flat.sdc").write_text(flat_sdc)
        (out / "top.sdc").write_text(top_sdc)
        (out / "top.v").write_text(scratch_top(options.top, buses))
        notes.append(f"netlist: {len(ports)} port bits; {len(dropped)} constraint commands left out at the top")
        corners = [corner for corner, _ in options.corner]
        check_files(views, options.mode_sdc, corners, options.file, misses, notes)

        lef_dump = run_session(options, "lef", out / "lef.tsv", tech_lef=options.tech_lef,
                               lef=views / f"{options.top}.lef")
        check_gds(views / options.gds, options.top, lef_dump, misses, notes)
        if options.reference_lef:
            reference_dump = run_session(options, "lef", out / "reference_lef.tsv", tech_lef=options.tech_lef,
                                         lef=options.reference_lef)
            check_reference(lef_dump, reference_dump, misses, notes)
        for corner, libs in options.corner:
            flat_dump = run_session(options, "flat", out / f"flat_{corner}.txt", lefs=options.lefs, libs=libs,
                                    design=options.design, sdc=out / "flat.sdc", spef=options.spef)
            model = views / f"{options.top}_{corner}.lib"
            model_dump = run_session(options, "model", out / f"model_{corner}.txt", model=model,
                                     netlist=out / "top.v", sdc=out / "top.sdc", top=f"{options.top}_views_top")
            if corner == options.corner[0][0]:
                check_lef(lef_dump, flat_dump, ports, misses, notes)
            flat = read_timing(flat_dump)
            check_liberty(corner, model, ports, options.top, flat, misses, notes)
            compare_timing(corner, flat, read_timing(model_dump), options.tolerance_ps, allowed, rows, misses,
                           notes)
            for source in options.mode_sdc:
                name = f"{Path(source).stem} {corner}"
                delivered = views / delivered_name(source, corner)
                if not delivered.exists():
                    continue
                settings = dict(lefs=options.lefs, libs=libs, design=options.design, spef=options.spef)
                own = run_session(options, "constraints", out / f"own_{Path(source).stem}_{corner}.txt",
                                  sdc=source, helper=1, **settings)
                given = run_session(options, "constraints", out / f"delivered_{Path(source).stem}_{corner}.txt",
                                    sdc=delivered, helper=0, **settings)
                compare_constraints(name, read_timing(own), read_timing(given), options.sdc_tolerance_ps, misses,
                                    notes)
    except (ViewError, OSError, subprocess.TimeoutExpired) as error:
        print(f"check_views: FAIL, {error}")
        return 1

    with open(out / "timing.tsv", "w") as table:
        table.write("corner\tport\tdirection\tdelay\tblock_slack_ps\tmodel_slack_ps\tdifference_ps"
                    "\tblock_arrival_ps\tmodel_arrival_ps\tblock_endpoint\n")
        for row in rows:
            table.write("\t".join(f"{value:.2f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    for note in notes:
        print(f"check_views: {note}")
    print("check_views: corner group direction delay ports worst_block_slack worst_model_slack largest_difference")
    for (corner, group, direction, delay), (block, scratch, largest, count) in sorted(summary(rows).items()):
        print(f"check_views: {corner} {group} {direction} {delay} {count} {block:.2f} {scratch:.2f} {largest:.2f}")
    compared = {row[0] for row in rows}
    if not rows:
        misses.append("timing: no port was compared")
    for miss in misses[:40]:
        print(f"check_views: {miss}")
    if misses:
        print(f"check_views: FAIL, {len(misses)} misses; figures of each port in {out / 'timing.tsv'}")
        return 1
    print(f"check_views: PASS, {len(rows)} port figures at {' and '.join(sorted(compared))} within "
          f"{options.tolerance_ps:g} ps; figures of each port in {out / 'timing.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
