#!/usr/bin/env python3
"""Share of SLVT cells in a placed DEF or a gate netlist."""

import argparse
import gzip
import re
import sys
from collections import Counter

VT_PATTERN = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_masters(path):
    in_components = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return
            elif in_components and words[0] == "-" and len(words) > 2:
                yield words[2]


def netlist_masters(path):
    # An instance starts a statement with its cell name, then the instance name and "(".
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open_text(path) as handle:
        for line in handle:
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                yield match.group(1)


def count_vt(masters):
    counts = Counter()
    for master in masters:
        if PHYSICAL_PATTERN.match(master):
            continue
        match = VT_PATTERN.search(master)
        if match:
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed DEF (.def) or gate netlist (.v)")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if re.search(r"\.def(\.gz)?$", args.design):
        masters = def_masters(args.design)
    else:
        masters = netlist_masters(args.design)
    try:
        counts = count_vt(masters)
    except OSError as error:
        print(f"check_vt: {error}", file=sys.stderr)
        return 2

    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: FAIL, no standard cells in {args.design}")
        return 1

    for suffix in ("L", "SL", "R"):
        print(f"check_vt: {VT_NAMES[suffix]:4s} {counts[suffix]:7d}  {100.0 * counts[suffix] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"check_vt: {verdict}, SLVT {share:.1f}% of {total} cells, limit {args.max_slvt:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
