#!/usr/bin/env python3
"""Copy of a flat netlist for eqcheck, without physical-only cells and with some outputs made wires."""

import argparse
import re
import sys


def drop_cells(text, patterns):
    count = 0
    for pattern in patterns:
        statement = re.compile(r"^[ \t]*" + pattern + r"\s+\S+\s*\([^;]*\)\s*;[ \t]*\n", re.M)
        text, found = statement.subn("", text)
        count += found
    return text, count


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    ports = header.group(2)
    names = [name.strip() for name in ports.split(",")]
    if port not in names:
        raise ValueError(f"{top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(2)] + kept + text[header.end(2):]

    declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, found = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", text, 1)
    if not found:
        raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], help="output that the reference lacks")
    parser.add_argument("--drop-cell", action="append", default=[], help="regular expression of a cell name")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text, dropped = drop_cells(text, args.drop_cell)
        for port in args.remove_port:
            text = drop_port(text, args.top, port)
    except ValueError as error:
        print(f"equiv_candidate: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"equiv_candidate: {dropped} physical cells dropped, ports removed: {' '.join(args.remove_port) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
