#!/usr/bin/env python3
"""Compares two flop dumps of the reset race testbench, one with the port falling before the edge and one after it."""

import argparse
import sys
from collections import Counter

HEADER_KEYS = ("reset", "case", "race", "edge_ns", "fall_ns", "dump_ns")
VALUES = {"0", "1", "x", "z"}


class DumpError(Exception):
    pass


def read_dump(path):
    header = {}
    values = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DumpError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            words = line[1:].split()
            if len(words) == 2:
                header[words[0]] = words[1]
            continue
        words = line.split(" ", 2)
        if len(words) != 3 or words[0].lower() not in VALUES:
            raise DumpError(f"{path}:{number}: not a flop line: {line}")
        value, pin, instance = words
        name = f"{instance} {pin}"
        if name in values:
            raise DumpError(f"{path}:{number}: {name} listed twice")
        values[name] = value.lower()
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise DumpError(f"{path}: no {', '.join(missing)} line, so the run did not reach its race")
    if not values:
        raise DumpError(f"{path}: no flop")
    return header, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="dump of the run with the port falling before the edge")
    parser.add_argument("after", help="dump of the run with the port falling after the edge")
    parser.add_argument("--name", default="", help="name of the comparison in the result lines")
    args = parser.parse_args()
    label = f"{args.name}: " if args.name else ""

    try:
        before_header, before = read_dump(args.before)
        after_header, after = read_dump(args.after)
        if (before_header["race"], after_header["race"]) != ("before", "after"):
            raise DumpError(f"the dumps are of the sides {before_header['race']} and {after_header['race']}")
        for key in ("reset", "case", "edge_ns", "dump_ns"):
            if before_header[key] != after_header[key]:
                raise DumpError(f"{key} differs: {before_header[key]} before, {after_header[key]} after")
        only_before = sorted(set(before) - set(after))
        only_after = sorted(set(after) - set(before))
        if only_before or only_after:
            for name in only_before[:20]:
                print(f"RACE {label}only in {args.before}: {name}")
            for name in only_after[:20]:
                print(f"RACE {label}only in {args.after}: {name}")
            raise DumpError(f"the dumps list different flops ({len(only_before)} only before, "
                            f"{len(only_after)} only after)")
    except DumpError as error:
        print(f"RACE {label}FAIL: {error}")
        return 1

    for side, header in (("before", before_header), ("after", after_header)):
        print(f"RACE {label}{header['reset']} reset, case {header['case']}: falls at {header['fall_ns']} ns, "
              f"{side} the edge at {header['edge_ns']} ns, flops written at {header['dump_ns']} ns")

    unknown = Counter(value for value in before.values() if value in "xz")
    differing = [name for name in sorted(before) if before[name] != after[name]]
    for name in differing:
        print(f"RACE {label}differs: {name} is {before[name]} before and {after[name]} after")
    if unknown:
        print(f"RACE {label}{sum(unknown.values())} of {len(before)} flops unknown in the run before the edge")
    if differing:
        print(f"RACE {label}FAIL: {len(differing)} of {len(before)} flops load different values")
        return 1
    print(f"RACE {label}PASS: {len(before)} flops load the same values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
