#!/usr/bin/env python3
"""Cycles with nine rays traversing and no step issued, by cause, from the STALLS lines of bench runs.

    step_stalls.py LOG... [-o FILE]

Each log is one run of dpt_tb with tb/step_stalls.sv bound into dpt_engine, named by its file's stem.
A log without a passing bench or without its STALLS lines fails, as does a run with a step missing
while nine rays were able to step, which the node-step loop never allows at four lanes.
"""

import argparse
import re
import sys
from pathlib import Path

TOTALS = re.compile(r"^STALLS lanes (\d+) depth (\d+) cycles (\d+) traversing (\d+) no_step (\d+)$")
CAUSE = re.compile(r"^STALLS cause (\w+) (\d+)$")

# Causes in the order of the table, with their headings
CAUSES = [
    ("leaf_link", "Link (FIFO > 8)"),
    ("in_flight", "In flight (FIFO <= 8)"),
    ("able", "Nine able"),
    ("unknown", "Unknown"),
]


class LogError(Exception):
    pass


def read_run(log):
    path = Path(log)
    try:
        lines = [line.strip() for line in path.read_text().splitlines()]
    except OSError as error:
        raise LogError(f"{log}: {error.strerror}")

    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise LogError(f"{log}: the bench did not pass")

    totals = [TOTALS.match(line) for line in lines]
    totals = [match for match in totals if match]
    if len(totals) != 1:
        raise LogError(f"{log}: {len(totals)} STALLS total lines, 1 expected")
    lanes, depth, cycles, traversing, no_step = (int(value) for value in totals[0].groups())

    causes = {}
    for line in lines:
        match = CAUSE.match(line)
        if match:
            name, count = match.groups()
            if name in causes:
                raise LogError(f"{log}: cause {name} given twice")
            causes[name] = int(count)
    names = [name for name, _ in CAUSES]
    if sorted(causes) != sorted(names):
        raise LogError(f"{log}: causes {', '.join(sorted(causes)) or 'none'}, expected {', '.join(names)}")
    if sum(causes.values()) != no_step:
        raise LogError(f"{log}: causes add up to {sum(causes.values())} of {no_step} cycles without a step")

    return {"run": path.stem, "lanes": lanes, "depth": depth, "cycles": cycles, "traversing": traversing,
            "no_step": no_step, **causes}


def table(runs):
    headings = ["Run", "Cycles", "Traversing >= 9", "No step"] + [heading for _, heading in CAUSES]
    keys = ["run", "cycles", "traversing", "no_step"] + [name for name, _ in CAUSES]
    rows = [[str(run[key]) for key in keys] for run in runs]
    widths = [max(len(cell) for cell in column) for column in zip(headings, *rows)]

    def line(cells):
        text = "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths)))
        return text.rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(headings), rule, *(line(row) for row in rows), rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("logs", nargs="+", help="bench logs with STALLS lines")
    parser.add_argument("-o", "--output", help="file for the table")
    args = parser.parse_args()

    runs = []
    failures = []
    for log in args.logs:
        try:
            runs.append(read_run(log))
        except LogError as error:
            failures.append(str(error))

    for run in runs:
        if run["able"]:
            failures.append(f"{run['run']}: {run['able']} cycles with nine rays able to step and no step issued")

    text = ""
    if runs:
        settings = sorted({(run["lanes"], run["depth"]) for run in runs})
        title = "Step stalls at " + ", ".join(f"{lanes} lanes and leaf FIFO depth {depth}" for lanes, depth in settings)
        text = "\n".join([title, "=" * len(title), "", table(runs), ""])
        print(text)
    if args.output:
        Path(args.output).write_text(text)

    for failure in failures:
        print(f"FAIL step stalls: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
