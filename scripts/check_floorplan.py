#!/usr/bin/env python3
"""Holds a placed dpt DEF and the flow's settings to the floorplan and scan targets.

With --ceiling, the cells of the DEF (the scan netlist on the floorplan, for a starting utilization)
may take at most that share of the free core area; --utilization-only leaves out the checks that need
placed cells.
"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

SIGNAL_TOP_LAYER = "M7"
SCAN_TWIN = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFFHQN|DFFHQ|DFFLQN|DFFLQ)x")
SYNCHRONIZER = re.compile(r"^u_clocking/u_\w+_sync/stage_[12]")
SPARE = re.compile(r"^spare_")
PIN_PITCH = 0.24
SCAN_CHAINS = 16
ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer)
    return int(found.group(1)) if found else 0


def read_lef_cells(lef_dir):
    cells = {}
    for path in sorted(Path(lef_dir).glob("*.lef")):
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                cells[name]["size"] = (float(words[1]), float(words[3]))
    return cells


def read_def(path):
    """Die, rows, components, pins, blockages and net connections of a DEF, in microns."""
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": set()}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / scale for v in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        xs = [int(r[0]) for r in rows] + [int(r[0]) + int(r[2]) * int(r[4]) for r in rows]
        ys = [int(r[1]) for r in rows]
        design["rows"] = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        component = {"master": found.group(2), "location": None, "orientation": None, "halo": None}
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if placed:
            component["location"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
            component["orientation"] = placed.group(3)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        if halo:
            component["halo"] = [abs(int(v)) / scale for v in halo.groups()]
        design["components"][unescape(found.group(1))] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        found = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not found:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        design["pins"][unescape(found.group(1))] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "shape": [int(v) / scale for v in layer.groups()[1:]] if layer else None,
            "location": (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        found = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            box = [int(v) / scale for v in found.groups()[1:]]
            design["blockages"].append({"soft": "SOFT" in found.group(1) or "PARTIAL" in found.group(1), "box": box})

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        net = unescape(found.group(1))
        design["nets"][net] = [(unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
            design["routed_layers"].add(layer)
    return design


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + width, y + height]


def union_area(boxes, clip):
    """Area of the union of boxes inside clip, by coordinate compression."""
    boxes = [[max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])] for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failed += not passed


def check_utilization(report, design, cells, plan, target, tolerance, ceiling=None):
    core = plan["core"]
    halo = plan["halo"]
    macros = [c for c in design["components"].values() if cells.get(c["master"], {}).get("class") == "BLOCK"]
    grown = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in (box_of(m, cells) for m in macros)]
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(grown + hard, core)
    area = 0.0
    spares = []
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            report.item("cells", False, f"{component['master']} is in no LEF")
            continue
        if cell["class"] == "BLOCK" or "WELLTAP" in cell["class"] or "SPACER" in cell["class"]:
            continue
        area += cell["size"][0] * cell["size"][1]
        if SPARE.match(name):
            spares.append(cell["size"][0] * cell["size"][1])
    if spares:
        print(f"NOTE spare cells: {len(spares)} cells of {sum(spares):.1f} um2, counted in the utilization")
    share = area / free if free > 0 else float("inf")
    report.item("utilization", abs(share - target) <= tolerance,
                f"{area:.1f} um2 of cells on {free:.1f} um2 of free core area is {100 * share:.1f}% "
                f"(target {100 * target:g}% within {100 * tolerance:g} points)")
    if ceiling is not None:
        report.item("utilization ceiling", share <= ceiling,
                    f"{100 * share:.2f}% of the free core area, at most {100 * ceiling:.2f}% allowed")


def check_keepouts(report, design, cells, plan):
    halo = plan["halo"]
    components = design["components"]
    macros = {n: c for n, c in components.items() if cells.get(c["master"], {}).get("class") == "BLOCK"}
    missing = [n for n, c in macros.items() if not c["halo"] or min(c["halo"]) < halo - 1e-6]
    report.item("halos", not missing and bool(macros),
                f"{len(macros) - len(missing)} of {len(macros)} macros have a halo of {halo} um or more"
                + (f"; missing on {', '.join(missing)}" if missing else ""))
    intruders = []
    zones = {n: [b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for n, b in
             ((n, box_of(c, cells)) for n, c in macros.items() if c["location"])}
    for name, component in components.items():
        cell = cells.get(component["master"], {})
        if name in macros or not component["location"] or not cell:
            continue
        box = box_of(component, cells)
        intruders += [f"{name} in {zone}" for zone, grown in zones.items() if overlaps(box, grown)]
    report.item("keep-outs", not intruders, f"{len(intruders)} cells inside a macro's halo"
                + (f", such as {intruders[0]}" if intruders else ""))


def check_orientation(report, design, cells, plan):
    """Each macro's pins face the cells that connect to them."""
    components = design["components"]
    readers = {}
    for pins in design["nets"].values():
        if len(pins) > 32 or any("clk" in p for _, p in pins):
            continue
        macros = [i for i, _ in pins if cells.get(components.get(i, {}).get("master"), {}).get("class") == "BLOCK"]
        if len(macros) != 1:
            continue
        for macro in macros:
            readers.setdefault(macro, []).extend(i for i, _ in pins if i in components and i not in macros)
    planned = {m["name"]: m for m in plan["macros"]}
    for name, component in components.items():
        if cells.get(component["master"], {}).get("class") != "BLOCK":
            continue
        orientation = ORIENTATION_NAMES.get(component["orientation"], component["orientation"])
        pin_side = {"R0": "west", "MY": "east"}.get(orientation)
        wanted = planned.get(name, {}).get("orientation")
        box = box_of(component, cells)
        centre = (box[0] + box[2]) / 2
        # only the cells level with the macro show which side its pins should face
        beside = [components[r]["location"] for r in readers.get(name, []) if components[r]["location"]]
        beside = [x for x, y in beside if box[1] <= y <= box[3]]
        east = sum(x > centre for x in beside)
        logic_side = "east" if 2 * east > len(beside) else "west"
        passed = pin_side is not None and pin_side == logic_side and (wanted is None or wanted == orientation)
        report.item(f"orientation {name}", passed,
                    f"{orientation}, pins {pin_side}, {max(east, len(beside) - east)} of the {len(beside)} connected "
                    f"cells beside it lie {logic_side}"
                    + (f", planned {wanted}" if wanted and wanted != orientation else ""))


def check_pins(report, design, plan):
    x1, y1, x2, y2 = design["die"]
    edges = {}
    for group in plan["pins"]:
        for pattern in group["patterns"]:
            edges.setdefault(pattern, group["edge"])
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((e for p, e in edges.items() if fnmatch.fnmatchcase(name, p.replace("[*]", "[[]*[]]"))), None)
        if edge is None:
            wrong.append(f"{name} has no planned edge")
            continue
        if pin["location"] is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        actual = min(distances, key=distances.get)
        if distances[actual] > 0.5:
            wrong.append(f"{name} on no edge, planned {edge}")
        elif actual != edge:
            wrong.append(f"{name} on {actual}, planned {edge}")
        elif pin["shape"]:
            left, bottom, right, top = pin["shape"]
            if x + left < x1 or x + right > x2 or y + bottom < y1 or y + top > y2:
                wrong.append(f"{name} reaches outside the die")
    report.item("pin sides", not wrong, f"{len(design['pins']) - len(wrong)} of {len(design['pins'])} pins on their "
                f"planned edge" + (f"; {len(wrong)} not, such as {wrong[0]}" if wrong else ""))

    ray = [p["location"][1] for n, p in design["pins"].items() if n.startswith("ray_") and p["location"]]
    hit = [p["location"][1] for n, p in design["pins"].items() if n.startswith("hit_") and p["location"]]
    frame = plan.get("frame_die_height", y2 - y1)
    if ray and plan.get("ray_pins", "middle third") == "centred":
        middle = (min(ray) + max(ray)) / 2
        report.item("ray pins", abs(middle - (y1 + y2) / 2) <= PIN_PITCH,
                    f"from {min(ray):.2f} to {max(ray):.2f} um, centred at {middle:.2f} um, the edge's middle "
                    f"at {(y1 + y2) / 2:.2f} um")
    elif ray:
        inside = frame / 3 <= min(ray) and max(ray) <= 2 * frame / 3
        report.item("ray pins", inside, f"from {min(ray):.2f} to {max(ray):.2f} um, middle third "
                    f"{frame / 3:.2f} to {2 * frame / 3:.2f} um")
    if ray and hit:
        report.item("hit pins", max(hit) < min(ray), f"highest at {max(hit):.2f} um, below the ray pins")


def check_layers(report, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.item("routing layer setting", top == SIGNAL_TOP_LAYER, f"MAX_ROUTING_LAYER is {top}")
    high = sorted(n for n, p in design["pins"].items()
                  if p["use"] not in ("POWER", "GROUND") and layer_number(p["layer"] or "") > layer_number(SIGNAL_TOP_LAYER))
    wires = sorted(l for l in design["routed_layers"] if layer_number(l) > layer_number(SIGNAL_TOP_LAYER))
    report.item("signal layers", not high and not wires,
                f"signal pins and wires up to {SIGNAL_TOP_LAYER}"
                + (f"; pins above: {', '.join(high[:3])}" if high else "")
                + (f"; wires on {', '.join(wires)}" if wires else ""))


def check_scan(report, design, cells):
    components = design["components"]
    # Spare flops stay plain and off the chains, so that a metal-only change can wire one in with its own clock.
    plain = sorted(n for n, c in components.items()
                   if PLAIN_FLOP.match(c["master"]) and not SYNCHRONIZER.match(n) and not SPARE.match(n))
    scan = [n for n, c in components.items() if SCAN_TWIN.match(c["master"])]
    report.item("scan flops", not plain and bool(scan),
                f"{len(scan)} scan flops, {len(plain)} plain flops outside the synchronizers and spares"
                + (f", such as {plain[0]}" if plain else ""))
    spare_plain = [n for n, c in components.items() if SPARE.match(n) and PLAIN_FLOP.match(c["master"])]
    spare_scan = sorted(n for n, c in components.items() if SPARE.match(n) and SCAN_TWIN.match(c["master"]))
    if spare_plain or spare_scan:
        report.item("spare flops", not spare_scan, f"{len(spare_plain)} plain spare flops, {len(spare_scan)} spare "
                    f"scan flops" + (f", such as {spare_scan[0]}" if spare_scan else ""))

    net_of = {}
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if pin in ("QN", "Q", "Y") or (inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT"):
                driver[net] = (inst, pin)

    def source_of(net):
        # repair buffers, inverter pairs and lockup latches may stand between a flop and the next scan input
        found = driver.get(net)
        while found and found[0] in components:
            master = components[found[0]]["master"]
            if master.startswith(("BUF", "INV", "CKINV", "HB")):
                found = driver.get(net_of.get((found[0], "A")))
            elif master.startswith(("DLL", "DHL")):
                found = driver.get(net_of.get((found[0], "D")))
            else:
                break
        return found

    source = {inst: source_of(net_of.get((inst, "SI"))) for inst in scan}
    if all(s is not None and s[0] == inst for inst, s in source.items()):
        print("NOTE scan chains: not stitched yet, each scan input takes its own flop's output")
        return
    starts = [i for i, s in source.items() if s and s[0] == "PIN"]
    follower = {s[0]: i for i, s in source.items() if s and s[0] != "PIN"}
    lengths = []
    for start in starts:
        length, inst, seen = 1, start, {start}
        while inst in follower and follower[inst] not in seen:
            inst = follower[inst]
            seen.add(inst)
            length += 1
        lengths.append(length)
    balanced = len(lengths) == SCAN_CHAINS and max(lengths) - min(lengths) <= 1 and sum(lengths) == len(scan)
    report.item("scan chains", balanced, f"{len(lengths)} chains of {min(lengths, default=0)} to "
                f"{max(lengths, default=0)} flops, {sum(lengths)} of {len(scan)} scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--plan", required=True, help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's settings (flow/config.mk)")
    parser.add_argument("--lef-dir", action="append", required=True, help="folder of LEF files, repeatable")
    parser.add_argument("--utilization", type=float, help="target share of the free area; default the plan's")
    parser.add_argument("--tolerance", type=float, default=0.05, help="allowed distance from the target")
    parser.add_argument("--ceiling", type=float, help="largest share of the free area that the cells may take")
    parser.add_argument("--utilization-only", action="store_true",
                        help="judge the utilization alone, as on a floorplan whose cells are not placed yet")
    args = parser.parse_args()

    cells = {}
    for folder in args.lef_dir:
        cells.update(read_lef_cells(folder))
    design = read_def(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    settings = read_make_settings(args.config)

    report = Report()
    check_utilization(report, design, cells, plan, args.utilization or plan["utilization"], args.tolerance,
                      args.ceiling)
    if not args.utilization_only:
        check_keepouts(report, design, cells, plan)
        check_orientation(report, design, cells, plan)
        check_pins(report, design, plan)
        check_layers(report, design, settings)
        check_scan(report, design, cells)
    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
