#!/usr/bin/env python3
"""Failing paths of a layout by class of the step loop.

Reads the endpoint tables that scripts/timing_paths.tcl writes (one per corner) and sorts every
endpoint listed there (those under a slack limit) into the path classes of the speed grade's run record: bank
read, clip array, reciprocal, sort and select, queue and next address, ports in and out, cfg_clk,
the builder and the rest. Prints a table in reStructuredText with, for each corner, check and class,
the failing endpoints, the endpoints listed, the worst slack and the total negative slack.

    timing_classes.py SS=setup_ss.tsv FF=paths_ff.tsv [--title TEXT] [--stages] [-o FILE]

With --stages the loop's paths are sorted into the stages of the loop-distance table (cycle 4, multiply
and scale, among them) and the rest into its classes outside the loop.

An unreadable table, a line that does not parse or a path that no class takes is an error.
"""

import argparse
import re
import sys

# First match wins. Each rule: (class, test on (start, end, start_clock, end_clock)).
PORT = re.compile(r"^[^/]+$")


def is_port(name):
    return bool(PORT.match(name))


CLASSES = [
    ("port in", lambda s, e, sc, ec: is_port(s)),
    ("port out", lambda s, e, sc, ec: is_port(e)),
    ("cfg_clk", lambda s, e, sc, ec: sc.startswith("cfg_clk") or ec.startswith("cfg_clk")),
    ("bank read", lambda s, e, sc, ec: s.startswith("u_banks/") or e.startswith("u_banks/bank_rd")),
    ("reciprocal stages", lambda s, e, sc, ec: "/u_reciprocal/" in s or "/u_reciprocal/" in e),
    ("sort and select", lambda s, e, sc, ec: re.match(r"u_engine/u_clip/u_child_\d+/", s) is not None
        and not e.startswith("u_engine/u_clip/u_child_")),
    ("clip array rounding and slab crossing", lambda s, e, sc, ec: s.startswith("u_engine/u_clip/")
        and e.startswith("u_engine/u_clip/")),
    ("queue and next address", lambda s, e, sc, ec: re.match(
        r"u_engine/(u_queue/|node|bank_rd_row|restart_time|tag|write_position|tlo|state|hold_state)", e) is not None
        or re.match(r"u_engine/(u_queue/|u_tmax/|u_ray_state/)", s) is not None),
    ("pyramid builder", lambda s, e, sc, ec: s.startswith("u_builder/") or e.startswith("u_builder/")),
    ("intake, scheduler and counters", lambda s, e, sc, ec: True),
]

CLASS_NAMES = [name for name, _ in CLASSES]


def classify(start, end, start_clock, end_clock):
    for name, test in CLASSES:
        if test(start, end, start_clock, end_clock):
            return name
    raise ValueError(f"no class for {start} -> {end}")


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["check", "slack_ps", "start_clock", "end_clock", "startpoint", "endpoint"]
        if header != expected:
            raise ValueError(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: cannot parse {line!r}")
            check, slack, start_clock, end_clock, start, end = fields
            rows.append((check, float(slack), start_clock, end_clock, start.rsplit("/", 1)[0] if "/" in start else start,
                         end.rsplit("/", 1)[0] if "/" in end else end, start, end))
    return rows


def loop_stages():
    """The stage rules of the loop-distance table, which imports this module."""
    import loop_distances
    return loop_distances


def summarize(rows, by_stage=False):
    summary = {}
    for check, slack, start_clock, end_clock, start, end, start_pin, end_pin in rows:
        if by_stage:
            name = loop_stages().stage(start_pin, end_pin, start_clock, end_clock)
        else:
            name = classify(start, end, start_clock, end_clock)
        entry = summary.setdefault((check, name), {"count": 0, "listed": 0, "worst": None, "total": 0.0, "path": ""})
        entry["listed"] += 1
        if slack < 0:
            entry["count"] += 1
            entry["total"] += slack
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["path"] = f"{start} to {end}"
    return summary


def table(corners, title, slack_max, by_stage=False):
    names = loop_stages().STAGES + loop_stages().OUTSIDE if by_stage else CLASS_NAMES
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", "",
             "   * - Corner and check", "     - Stage" if by_stage else "     - Class", "     - Failing endpoints",
             f"     - Endpoints under {slack_max:g} ps", "     - Worst (ps)", "     - Total negative (ps)",
             "     - Worst path"]
    for corner, rows in corners:
        summary = summarize(rows, by_stage)
        for check in ("setup", "hold"):
            listed = [name for name in names if (check, name) in summary]
            count = sum(summary[(check, name)]["count"] for name in listed)
            under = sum(summary[(check, name)]["listed"] for name in listed)
            worsts = [summary[(check, name)]["worst"] for name in listed]
            total = sum(summary[(check, name)]["total"] for name in listed)
            lines += [f"   * - {corner} {check}", "     - all", f"     - {count}", f"     - {under}",
                      f"     - {min(worsts):.1f}" if worsts else "     - none", f"     - {total:.1f}", "     -"]
            for name in listed:
                entry = summary[(check, name)]
                lines += [f"   * - {corner} {check}", f"     - {name}", f"     - {entry['count']}",
                          f"     - {entry['listed']}", f"     - {entry['worst']:.1f}", f"     - {entry['total']:.1f}",
                          f"     - ``{entry['path']}``"]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tables", nargs="+", help="CORNER=FILE, as timing_paths.tcl wrote it")
    parser.add_argument("--title", default="")
    parser.add_argument("--slack-max", type=float, default=0.0,
                        help="the slack under which timing_paths.tcl listed endpoints, for the header")
    parser.add_argument("--stages", action="store_true",
                        help="sort the loop's paths into the stages of the loop-distance table instead")
    parser.add_argument("-o", "--output")
    args = parser.parse_args(argv)
    corners = []
    for item in args.tables:
        if "=" not in item:
            parser.error(f"{item}: give CORNER=FILE")
        corner, path = item.split("=", 1)
        corners.append((corner, read_table(path)))
    text = table(corners, args.title, args.slack_max, args.stages)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
