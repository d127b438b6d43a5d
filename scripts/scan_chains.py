#!/usr/bin/env python3
"""Scan chain file of the layout, checked against its netlist and written out for the shift testbench."""

import argparse
import csv
import re
import sys
from collections import defaultdict

PORT_PATTERN = re.compile(r"^(\w+)\[(\d+)\]$")
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SCAN_CELL_PATTERN = re.compile(r"^SDF")
FLOP_CELL_PATTERN = re.compile(r"^(SDF|DFF)")
SPARE_PATTERN = re.compile(r"^spare_")


class ChainError(Exception):
    pass


def read_chains(path):
    chains = defaultdict(list)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"chain", "position", "kind", "instance", "inverts"} - set(reader.fieldnames or [])
        if missing:
            raise ChainError(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            chains[int(row["chain"])].append(row)

    result = []
    for number in sorted(chains):
        rows = sorted(chains[number], key=lambda row: int(row["position"]))
        positions = [int(row["position"]) for row in rows]
        if positions != list(range(1, len(rows) + 1)):
            raise ChainError(f"chain {number}: positions are not 1 to {len(rows)}")
        if rows[0]["kind"] != "input" or rows[-1]["kind"] != "output":
            raise ChainError(f"chain {number}: must start at an input and end at an output")
        inner = rows[1:-1]
        unknown = {row["kind"] for row in inner} - {"flop", "lockup"}
        if unknown:
            raise ChainError(f"chain {number}: unknown kind {', '.join(sorted(unknown))}")
        input_port = PORT_PATTERN.match(rows[0]["instance"])
        output_port = PORT_PATTERN.match(rows[-1]["instance"])
        if not input_port or not output_port:
            raise ChainError(f"chain {number}: ports must be bits of scan_in and scan_out")
        flops = [row["instance"] for row in inner if row["kind"] == "flop"]
        if not flops:
            raise ChainError(f"chain {number}: no flop")
        # Spare flops stay off the chains, so that a metal-only change can wire one in with its own clock.
        spares = [name for name in flops if SPARE_PATTERN.match(name)]
        if spares:
            raise ChainError(f"chain {number}: spare flop {spares[0]} is on the chain")
        result.append({
            "chain": number,
            "input": int(input_port.group(2)),
            "output": int(output_port.group(2)),
            "flops": flops,
            "cells": [row["instance"] for row in inner],
            "inverts": sum(int(row["inverts"]) for row in rows) % 2,
        })
    if not result:
        raise ChainError(f"{path}: no chain")
    return result


def netlist_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE_PATTERN.match(line)
            if match and match.group(1) not in {"module", "input", "output", "wire", "assign"}:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def check_netlist(chains, path):
    cells = netlist_cells(path)
    listed = set()
    for chain in chains:
        for name in chain["cells"]:
            if name not in cells:
                raise ChainError(f"chain {chain['chain']}: {name} is not in {path}")
            if name in listed:
                raise ChainError(f"chain {chain['chain']}: {name} is on two chains")
            listed.add(name)
    unchained = sorted(name for name, cell in cells.items() if SCAN_CELL_PATTERN.match(cell) and name not in listed)
    if unchained:
        raise ChainError(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    return sum(1 for name, cell in cells.items() if SPARE_PATTERN.match(name) and FLOP_CELL_PATTERN.match(cell))


def write_include(chains, path):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    ports = max(max(chain["input"], chain["output"]) for chain in chains) + 1
    lines = [
        f"localparam int SCAN_CHAINS = {len(chains)};",
        f"localparam int SCAN_PORTS = {ports};",
        f"localparam int CHAIN_INPUT [SCAN_CHAINS] = {array(chain['input'] for chain in chains)};",
        f"localparam int CHAIN_OUTPUT [SCAN_CHAINS] = {array(chain['output'] for chain in chains)};",
        f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = {array(len(chain['flops']) for chain in chains)};",
        f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = {array(chain['inverts'] for chain in chains)};",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain file: chain, position, kind, instance, clock, inverts")
    parser.add_argument("--netlist", help="stitched netlist that the chains must match")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    args = parser.parse_args()

    spare_flops = 0
    try:
        chains = read_chains(args.chains)
        if args.netlist:
            spare_flops = check_netlist(chains, args.netlist)
    except (ChainError, OSError, ValueError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1

    write_include(chains, args.include)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan_chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all"
          + (f", {spare_flops} spare flops off the chains" if spare_flops else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
