#!/usr/bin/env python3
"""Longest placed path in each stage of the node-step loop, against a reference layout"""

import argparse
import math
import re
import sys

import timing_classes

COLUMNS = ["startpoint", "endpoint", "slack_ps", "start_x", "start_y", "end_x", "end_y", "distance_um",
           "start_clock", "end_clock", "search"]
SEARCHES = ("endpoint", "macro")

# Register and macro names
# A register is named by its instance without the cell suffix and bit indices, so that
# "u_engine/tag_2[9]$_DFFE_PP_" is u_engine/tag_2. A macro pin keeps its pin name without the index.
CYCLE_0 = re.compile(r"u_engine/(bank_rd_(valid|bank|row)|hold_state|(valid|new|id|slot|level|node|tlo|count|base"
                     r"|pending|child|restart_time|restart_step|overflowed|cause|reserve)_0)$")
CYCLE_1 = re.compile(r"u_engine/((valid|new|id|slot|level|node|tlo|count|base|pending|child|restart_time|restart_step"
                     r"|overflowed|cause|reserve|seen|forward|forward_tmax)_1|u_queue/(top|bottom)_position)$"
                     r"|u_banks/read_(bank|valid)_1$")
CYCLE_2 = re.compile(r"u_engine/(valid|node|state|tlo|tmax|mask|tag)_2$")
NODE_WORD = "u_banks/bank_rd_word"
CLIP = "u_engine/u_clip/"
AXIS = r"axis_crossing\[\d+\]\.u_axis/"
SLAB = r"slab_crossing\[\d+\]\.u_slab/"
OPERANDS = re.compile(CLIP + r"(\w+_3|two_lanes\.held_(min|max))$")
MULTIPLY = re.compile(CLIP + r"(\w+_4|" + AXIS + r"(\w+_4|u_mul/product_(low|high))|"
                      + SLAB + r"(\w+_4|u_m(in|ax)_mul/product_(low|high)))$")
SCALE = re.compile(CLIP + r"(\w+_5|" + AXIS + r"(midline_entry|midline_exit|corner_entry|corner_empty|centre_empty"
                   r"|edge_entry|edge_exit|edge_empty)|" + SLAB + r"(entry|exit|empty))$")
INTERVALS = re.compile(CLIP + r"(u_child_\d+/(entry|exit|dead)|\w+_6)$")
SELECTED = re.compile(CLIP + r"out_\w+$")

BANK = r"u_banks/u_bank_\d+/"
RAY_STATE = "u_engine/u_ray_state/"
TMAX = "u_engine/u_tmax/"
QUEUE = r"u_engine/u_queue/u_queue_\d+/"
LOOP_MACRO = re.compile(f"({BANK}|{RAY_STATE}|{TMAX}|{QUEUE})u_macro$")
READ_PORT = re.compile(f"({BANK}|{RAY_STATE})u_macro/(addr_in|ce_in|we_in|wd_in)$"
                       f"|({TMAX}|{QUEUE})u_macro/(raddr_in|ren_in)$"
                       f"|({BANK}|{RAY_STATE})u_clock_gate/ENA$|({TMAX}|{QUEUE})u_read_clock_gate/ENA$")
WRITE_BACK = re.compile(r"u_engine/write_(valid|id|position)$")
QUEUE_WRITE = re.compile(f"{QUEUE}(u_macro/(wen_in|waddr_in|wdata_in|wmask_in)|u_write_clock_gate/ENA)$")

# Stages in loop order, and the classes outside the loop
STAGES = [
    "Issue: pyramid address from the scheduler and intake",
    "Issue: macro addresses and enables",
    "Issue: cycle 1 registers",
    "Read: bank macros to node word",
    "Read: bank mux select to node word",
    "Read: ray state, t-max and queue macros",
    "Read: cycle 1 to cycle 2 registers",
    "Operands",
    "Multiply 1",
    "Multiply and scale",
    "Intervals",
    "Select",
    "Next: queue write",
    "Next: next address",
    "Next: write-back, scheduler and leaf records",
]
OUTSIDE = ["scan chains", "port in", "port out", "cfg_clk", "resets and clocking", "bank writes", "reciprocal stages",
           "pyramid builder", "intake, scheduler and counters"]
# Classes of the timing table that belong to the loop. A path that lands in one of them here has
# a register name that the stage rules above do not know.
LOOP_CLASSES = {"bank read", "sort and select", "clip array rounding and slab crossing", "queue and next address"}


def split_pin(pin):
    if "/" not in pin:
        return pin, None
    instance, name = pin.rsplit("/", 1)
    register = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+_$", "", instance))
    return register, re.sub(r"\[\d+\]$", "", name)


def stage(start, end, start_clock, end_clock):
    start_name, start_pin = split_pin(start)
    end_name, end_pin = split_pin(end)
    end_port = f"{end_name}/{end_pin}"
    from_macro = LOOP_MACRO.match(start_name) is not None
    from_selected = SELECTED.match(start_name) is not None

    # Outside the loop
    if end_pin == "SI" or start_name.startswith("scan_in") or end_name.startswith("scan_out"):
        return "scan chains"
    if timing_classes.is_port(start) or timing_classes.is_port(end):
        return "port in" if timing_classes.is_port(start) else "port out"
    if start_clock.startswith("cfg_clk") or end_clock.startswith("cfg_clk"):
        return "cfg_clk"
    if start_name.startswith("u_clocking/"):
        return "resets and clocking"
    if start_name.startswith("u_banks/u_buffer_"):
        return "bank writes"

    # Loop stages, mostly by the register that the path ends at
    if READ_PORT.match(end_port):
        return "Issue: macro addresses and enables"
    if CYCLE_1.match(end_name):
        return "Issue: cycle 1 registers"
    if end_name == NODE_WORD:
        return "Read: bank macros to node word" if from_macro else "Read: bank mux select to node word"
    if CYCLE_2.match(end_name):
        return "Read: ray state, t-max and queue macros" if from_macro else "Read: cycle 1 to cycle 2 registers"
    if OPERANDS.match(end_name):
        return "Operands"
    if MULTIPLY.match(end_name):
        return "Multiply 1"
    if SCALE.match(end_name):
        return "Multiply and scale"
    if INTERVALS.match(end_name):
        return "Intervals"
    if SELECTED.match(end_name):
        return "Select"
    if QUEUE_WRITE.match(end_port):
        return "Next: queue write"
    if CYCLE_0.match(end_name):
        return "Next: next address" if from_selected else "Issue: pyramid address from the scheduler and intake"
    if from_selected or WRITE_BACK.match(end_name):
        return "Next: write-back, scheduler and leaf records"

    # The timing table's classes for the rest
    name = timing_classes.classify(start_name, end_name, start_clock, end_clock)
    if name in LOOP_CLASSES:
        raise ValueError(f"no stage for {start} -> {end}, which the timing table puts in {name}")
    return name


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or fields[-1] not in SEARCHES or not all(fields[:2] + fields[8:10]):
                    raise ValueError
                numbers = [float(field) for field in fields[2:8]]
                if not all(math.isfinite(value) for value in numbers):
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot parse {line!r}") from None
            slack, start_x, start_y, end_x, end_y, distance = numbers
            if abs(abs(end_x - start_x) + abs(end_y - start_y) - distance) > 0.002:
                raise ValueError(f"{path}:{number}: distance {distance} does not match the pin locations")
            start, end, start_clock, end_clock = fields[0], fields[1], fields[8], fields[9]
            rows.append((stage(start, end, start_clock, end_clock), start, end, slack, distance))
    if not rows:
        raise ValueError(f"{path}: no paths")
    return rows


def summarize(rows):
    summary = {}
    for name, start, end, slack, distance in rows:
        entry = summary.setdefault(name, {"worst": slack, "worst_distance": distance, "key": None})
        if slack < entry["worst"]:
            entry.update(worst=slack, worst_distance=distance)
        # Of equally long paths, the one with less slack is shown.
        if entry["key"] is None or (distance, -slack) > entry["key"]:
            entry.update(key=(distance, -slack), distance=distance, slack=slack, path=f"{start} to {end}")
    return summary


def flagged(reference, layout):
    # Compared as printed, so that the table shows why a stage is flagged.
    return (round(layout["distance"], 1) > round(reference["distance"], 1)
            and round(layout["worst"], 1) < round(reference["worst"], 1))


def table(layouts, title):
    labels = [label for label, _ in layouts]
    reference = labels[0]
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", "", "   * - Stage"]
    for label in labels:
        lines += [f"     - Longest in {label} (um)", f"     - Its slack in {label} (ps)",
                  f"     - Worst slack in {label} (ps)", f"     - Its length in {label} (um)"]
    lines += [f"     - {label} against {reference}" for label in labels[1:]]
    lines.append(f"     - Longest path in {labels[-1]}")
    flags = []
    for name in STAGES + OUTSIDE:
        entries = [summary.get(name) for _, summary in layouts]
        if name in OUTSIDE and not any(entries):
            continue
        lines.append(f"   * - {name}" + ("" if name in STAGES else " (outside the loop)"))
        for entry in entries:
            if entry:
                lines += [f"     - {entry[key]:.1f}" for key in ("distance", "slack", "worst", "worst_distance")]
            else:
                lines += ["     - none", "     -", "     -", "     -"]
        for label, entry in zip(labels[1:], entries[1:]):
            mark = ""
            if name in STAGES and flagged(entries[0], entry):
                mark = "longer with less slack"
                flags.append(f"{name} in {label}")
            lines.append(f"     - {mark}".rstrip())
        lines.append(f"     - ``{entries[-1]['path']}``" if entries[-1] else "     -")
    return "\n".join(lines) + "\n", flags


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LABEL=FILE, as loop_distances.tcl wrote it, the reference first")
    parser.add_argument("--fail-on-worse", action="store_true",
                        help="exit 1 where a stage's longest path is longer than the reference's and its worst "
                             "slack is lower")
    parser.add_argument("--title", default="")
    parser.add_argument("-o", "--output", help="also write the table to this file")
    args = parser.parse_args(argv)

    layouts = []
    try:
        for item in args.tables:
            label, _, path = item.partition("=")
            if not label or not path:
                raise ValueError(f"{item}: give LABEL=FILE")
            if label in [known for known, _ in layouts]:
                raise ValueError(f"{label}: given twice")
            summary = summarize(read_table(path))
            missing = [name for name in STAGES if name not in summary]
            if missing:
                raise ValueError(f"{path}: no paths in {', '.join(missing)}")
            layouts.append((label, summary))
    except (OSError, ValueError) as error:
        print(f"loop_distances: FAIL, {error}", file=sys.stderr)
        return 2

    text, flags = table(layouts, args.title)
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    for flag in flags:
        print(f"loop_distances: longer with less slack, {flag}", file=sys.stderr)
    if flags and args.fail_on_worse:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
