#!/usr/bin/env python3
"""Hold buffers of a placed or routed DEF: the cells that the layout's hold repair inserted."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# The repair names each hold buffer hold<N>, and no other cell of the design starts so.
HOLD_NAME = re.compile(r"^hold\d+$")


def lef_areas(folder):
    areas = {}
    for path in sorted(Path(folder).glob("*.lef")):
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3])
                name = None
    return areas


def components(path):
    """(instance, master) of every component, from the COMPONENTS section."""
    inside = False
    found = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = found = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                yield words[1].replace("\\", ""), words[2]
    if not found:
        raise SystemExit(f"hold_buffers: FAIL, {path} has no COMPONENTS section")


def hold_loads(path):
    """Loads of each hold buffer's output net, from the NETS section, wiring left out."""
    loads = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"hold_buffers: FAIL, {path} has no NETS section")
    for statement in text[start:end].split(";")[1:]:
        connections = CONNECTION.findall(statement.split("+", 1)[0])
        pins = [(instance.replace("\\", ""), pin) for instance, pin in connections]
        drivers = [instance for instance, pin in pins if HOLD_NAME.match(instance) and pin == "Y"]
        if drivers:
            loads[drivers[0]] = [(instance, pin) for instance, pin in pins if (instance, pin) != (drivers[0], "Y")]
    return loads


def endpoint_class(buffer, loads, seen=None):
    """Class of the ends that a hold buffer delays, through any buffers after it."""
    seen = seen or set()
    seen.add(buffer)
    classes = set()
    for instance, pin in loads.get(buffer, []):
        if HOLD_NAME.match(instance):
            if instance not in seen:
                classes |= endpoint_class(instance, loads, seen)
        elif instance == "PIN":
            classes.add("output port")
        elif instance.endswith("u_macro"):
            classes.add("SRAM input")
        elif pin == "SI":
            classes.add("scan input")
        elif pin == "D":
            classes.add("register data")
        else:
            classes.add("logic")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--max", type=int, help="fail above this many hold buffers")
    parser.add_argument("--classes", action="store_true", help="count the buffers by the ends they delay")
    args = parser.parse_args()

    areas = lef_areas(args.lef_dir)
    masters = Counter()
    total = 0
    for instance, master in components(args.def_file):
        total += 1
        if HOLD_NAME.match(instance):
            masters[master] += 1
    if not total:
        print(f"hold_buffers: FAIL, no components in {args.def_file}")
        return 1

    unknown = [master for master in masters if master not in areas]
    if unknown:
        print(f"hold_buffers: FAIL, no LEF size for {', '.join(sorted(unknown))}")
        return 1
    count = sum(masters.values())
    area = sum(areas[master] * number for master, number in masters.items())
    for master, number in masters.most_common():
        print(f"hold_buffers: {master} {number}")
    if args.classes:
        loads = hold_loads(args.def_file)
        classes = Counter(" and ".join(sorted(endpoint_class(buffer, loads))) or "none" for buffer in loads)
        for name, number in classes.most_common():
            print(f"hold_buffers: ends at {name}: {number}")
    limit = f", limit {args.max}" if args.max is not None else ""
    verdict = "FAIL" if args.max is not None and count > args.max else "PASS"
    print(f"hold_buffers: {verdict}, {count} hold buffers of {total} cells, {area:.1f} um2{limit}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
