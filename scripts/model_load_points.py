#!/usr/bin/env python3
"""Adds a load point at each output's constraint load to the clock-to-output tables of a timing model.

The layout tool indexes an output's tables by total load, from the port's own net capacitance up to the
driver's limit, on a few points of the driver's own table. At the top the port sees its own net plus the
parent's load, which falls between the first two points, and a long port net makes the delay bend there
more than a straight line between them allows. The new column is the routed block's own timing at that
load, taken with the derates off as the model's arcs are, so the model is exact there at zero clock slew,
the first row. The rows at other clock slews keep their offsets from the first row, interpolated between
the neighbouring points.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

# The model's first point at zero clock slew must match the routed block's timing at no load before a
# point is added, so that a table is never given the wrong arc's figures. The tool's own points lay up
# to 0.4 ps off the routed block's timing in revision B, so the default bound is the read-back's
# tolerance; --tolerance-ps sets another.
TOLERANCE_PS = 1.0


class ModelError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def fmt(value, digits=2):
    return f"{value:.{digits}f}".rstrip("0").rstrip(".")


def read_loads(path):
    """Per output: the constraint load, and the timing at no load and at that load."""
    loads = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            entry = loads.setdefault(row["port"], {})
            load = float(row["load"])
            figures = {key: float(value) for key, value in row.items() if key not in ("port", "load")
                       if value not in ("", "INF", "-INF")}
            entry["bare" if load == 0.0 else "loaded"] = figures
            if load != 0.0:
                entry["load"] = load
    return loads


def templates(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        variables = dict(re.findall(r"(variable_\d) : (\w+);", body))
        indexes = {key: numbers(value) for key, value in re.findall(r'(index_\d)\("([^"]*)"\)', body)}
        found[name] = (variables, indexes)
    return found


def table_text(indent, kind, template, indexes, rows):
    lines = [f"{indent}{kind}({template}) {{"]
    for key in sorted(indexes):
        lines.append(f'{indent}  {key}("{",".join(fmt(value, 4) for value in indexes[key])}");')
    body = ",\\\n".join(f' "{",".join(fmt(value) for value in row)}"' for row in rows)
    lines.append(f" values({body.lstrip()});")
    lines.append(f"{indent}}}")
    return "\n".join(lines)


def patch_table(match, library, capacitance, load, column, port):
    """The table with a column at capacitance + load, from the column at the port's own capacitance."""
    indent, kind, template, values = match.group(1), match.group(2), match.group(3), match.group(4)
    variables, indexes = library[template]
    load_axis = [key for key, name in variables.items() if name == "total_output_net_capacitance"]
    if len(load_axis) != 1:
        raise ModelError(f"{port}: {kind} table {template} has no load axis")
    load_key = load_axis[0].replace("variable", "index")
    loads = indexes[load_key]
    if abs(loads[0] - capacitance) > 0.001:
        raise ModelError(f"{port}: {kind} starts at {loads[0]} fF, the pin has {capacitance} fF")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
    target = capacitance + load
    if any(abs(target - point) < 0.01 for point in loads):
        return match.group(0), None
    position = next((index for index, point in enumerate(loads) if point > target), len(loads))
    if position == len(loads):
        raise ModelError(f"{port}: load {target:.2f} fF lies beyond the table's last point {loads[-1]} fF")
    if load_key == "index_2":
        if indexes["index_1"][0] != 0.0:
            raise ModelError(f"{port}: {kind} does not start at zero clock slew")
        value = column(kind, rows[0][0])
        share = (target - loads[position - 1]) / (loads[position] - loads[position - 1])

        def offset(row):
            below = row[position - 1] - rows[0][position - 1]
            return below + share * (row[position] - rows[0][position] - below)

        rows = [row[:position] + [value + offset(row)] + row[position:] for row in rows]
    else:
        rows = [row[:position] + [column(kind, row[0])] + row[position:] for row in rows]
    indexes = dict(indexes)
    indexes[load_key] = loads[:position] + [target] + loads[position:]
    return table_text(indent, kind, template, indexes, rows), target


def group_end(text, opening):
    """Index just past the brace that closes the one at opening."""
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ModelError("a group without its closing brace")


def patch(text, loads, deviations, tolerance=TOLERANCE_PS):
    library = templates(text)
    patched, changed = [], 0
    last = 0
    for pin in re.finditer(r'^(\s*)pin\("([^"]+)"\) \{', text, re.M):
        end = group_end(text, pin.end() - 1)
        body = text[pin.start():end]
        port = pin.group(2)
        if "direction : output;" not in body or "timing()" not in body:
            continue
        if port not in loads or "bare" not in loads[port]:
            raise ModelError(f"{port}: no timing of the routed block for this output")
        entry = loads[port]
        if entry.get("load", 0.0) <= 0.0:
            continue
        capacitance = float(re.search(r"^\s*capacitance : ([\d.]+);", body, re.M).group(1))

        def arc(group):
            early = "sdf_cond" in group
            side = "min" if early else "max"

            def column(kind, first):
                edge = "rise" if "rise" in kind else "fall"
                quantity = "slew" if "transition" in kind else "arrival"
                bare = entry["bare"][f"{quantity}_{side}_{edge}"]
                if abs(bare - first) > tolerance:
                    raise ModelError(f"{port}: {'early' if early else 'late'} {kind} {first} ps in the model, "
                                     f"{bare:.3f} ps in the routed block")
                deviations.append(abs(bare - first))
                return entry["loaded"][f"{quantity}_{side}_{edge}"]

            table = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{\s*"
                               r"values\((.*?)\);\s*\n\s*\}", re.S | re.M)
            tables, count = table.subn(lambda match: patch_table(match, library, capacitance, entry["load"],
                                                                 column, port)[0], group)
            if count == 0:
                raise ModelError(f"{port}: an arc without a readable table")
            return tables

        new_body, arcs = re.subn(r"timing\(\) \{.*?\n      \}\n", lambda match: arc(match.group(0)), body,
                                 flags=re.S)
        if arcs != body.count("timing()"):
            raise ModelError(f"{port}: {body.count('timing()')} arcs, {arcs} read")
        patched.append(text[last:pin.start()] + new_body)
        last = end
        changed += 1
    patched.append(text[last:])
    return "".join(patched), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", help="timing model as the layout tool wrote it")
    parser.add_argument("loads", help="each output's timing at no load and at its constraint load")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS,
                        help="largest difference of the model's first point from the routed block's timing")
    options = parser.parse_args()
    try:
        deviations = []
        text, changed = patch(Path(options.model).read_text(), read_loads(options.loads), deviations,
                              options.tolerance_ps)
    except (ModelError, OSError, KeyError, ValueError) as error:
        print(f"model_load_points: FAIL, {options.model}: {error}")
        return 1
    header = "/* Load points at each output's constraint load added by scripts/model_load_points.py */\n"
    Path(options.output).write_text(header + text)
    print(f"model_load_points: {changed} outputs got a load point at their constraint load; the model's first "
          f"points lay up to {max(deviations, default=0.0):.3f} ps from the routed block's timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
