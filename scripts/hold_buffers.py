#!/usr/bin/env python3
"""Hold buffers of a placed or routed DEF: the cells that the layout's hold repair inserted."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--max", type=int, help="fail above this many hold buffers")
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
    limit = f", limit {args.max}" if args.max is not None else ""
    verdict = "FAIL" if args.max is not None and count > args.max else "PASS"
    print(f"hold_buffers: {verdict}, {count} hold buffers of {total} cells, {area:.1f} um2{limit}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
