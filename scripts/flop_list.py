#!/usr/bin/env python3
"""Testbench include that writes the output of every sequential cell of a flat netlist to a dump file."""

import argparse
import gzip
import re
import sys
from collections import Counter

# Sequential families of the kit's cell names. Liberty decides what a cell is, and a cell whose name and
# Liberty disagree stops the script, so that a new family is looked at before it is trusted.
SEQUENTIAL_NAME = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
STANDARD_CELL_NAME = re.compile(r"_ASAP7_75t_[A-Z]+$")

CELL_GROUP = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
STATE_GROUP = re.compile(r"\b(ff|ff_bank|latch|latch_bank|statetable)\s*\(")
CLOCK_GATE_ATTRIBUTE = re.compile(r"\bclock_gating_integrated_cell\s*:")
MEMORY_GROUP = re.compile(r"\bmemory\s*\(")
PIN_GROUP = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
BLOCK_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LINE_COMMENT = re.compile(r"//[^\n]*")

MODULE_HEADER = re.compile(r"\bmodule\s+([\w$]+)\s*(\((.*?)\))?\s*;", re.S)
STATEMENT_HEAD = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "specify", "primitive", "function", "task", "initial", "always"}


class ListError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = BLOCK_COMMENT.sub("", handle.read())
        starts = list(CELL_GROUP.finditer(text))
        if not starts:
            raise ListError(f"{path}: no cell group")
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            outputs = []
            for pin in PIN_GROUP.finditer(body):
                direction = DIRECTION.search(body, pin.end())
                if direction and direction.group(1) == "output":
                    outputs.append(pin.group(1))
            if MEMORY_GROUP.search(body):
                kind = "macro"
            elif STATE_GROUP.search(body) or CLOCK_GATE_ATTRIBUTE.search(body):
                kind = "sequential"
            else:
                kind = "combinational"
            cells[start.group(1)] = (kind, outputs)
    return cells


def read_models(paths):
    """Modules of the cell models, by name, with their port lists"""
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            text = LINE_COMMENT.sub("", BLOCK_COMMENT.sub("", handle.read()))
        for match in MODULE_HEADER.finditer(text):
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            modules[match.group(1)] = ports
    return modules


def read_instances(path):
    with open_text(path) as handle:
        text = LINE_COMMENT.sub("", BLOCK_COMMENT.sub("", handle.read()))
    modules = MODULE_HEADER.findall(text)
    if len(modules) != 1:
        raise ListError(f"{path}: {len(modules)} modules, a flat netlist has exactly one")
    body = text[text.index(";", text.index("module")) + 1:]
    instances = []
    for statement in body.split(";"):
        statement = statement.replace("endmodule", "")
        match = STATEMENT_HEAD.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances.append((match.group(1), match.group(2)))
    if not instances:
        raise ListError(f"{path}: no cell instance")
    return modules[0][0], instances


def classify(cell, liberty, models):
    if cell in liberty:
        kind, outputs = liberty[cell]
        standard = STANDARD_CELL_NAME.search(cell) is not None
        if kind == "macro" or not standard:
            return "macro", None
        named = SEQUENTIAL_NAME.match(cell) is not None
        if (kind == "sequential") != named:
            raise ListError(f"cell {cell}: Liberty calls it {kind}, its name says otherwise")
        if kind == "sequential":
            if len(outputs) != 1:
                raise ListError(f"sequential cell {cell} has {len(outputs)} outputs in Liberty ({', '.join(outputs)})")
            return kind, outputs[0]
        return kind, None
    if cell in models and not models[cell]:
        return "physical", None
    raise ListError(f"cell {cell} is in no Liberty file and no cell model without ports")


def reference(prefix, instance, pin):
    # An escaped name must end in white space before the next dot.
    if instance.startswith("\\"):
        return f"{prefix}.{instance} .{pin}"
    return f"{prefix}.{instance}.{pin}"


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist (Verilog)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--models", nargs="*", default=[], help="cell models, for cells without timing")
    parser.add_argument("--prefix", required=True, help="instance path of the netlist's top in the testbench")
    parser.add_argument("--exclude", action="append", default=[],
                        help="regular expression of instance names to leave out (may be repeated)")
    parser.add_argument("--handle", default="flop_dump", help="file handle variable of the testbench")
    parser.add_argument("--output", required=True, help="include file to write")
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        models = read_models(args.models)
        top, instances = read_instances(args.netlist)
        excludes = [re.compile(pattern) for pattern in args.exclude]

        kinds = Counter()
        listed = []
        left_out = []
        hits = Counter()
        for cell, instance in instances:
            kind, pin = classify(cell, liberty, models)
            kinds[kind] += 1
            if kind != "sequential":
                continue
            name = instance[1:] if instance.startswith("\\") else instance
            matched = [pattern.pattern for pattern in excludes if pattern.search(name)]
            for pattern in matched:
                hits[pattern] += 1
            if matched:
                left_out.append((cell, name))
            else:
                listed.append((cell, instance, name, pin))

        if kinds["sequential"] == 0:
            raise ListError(f"{args.netlist}: no sequential cell")
        unused = [pattern.pattern for pattern in excludes if hits[pattern.pattern] == 0]
        if unused:
            raise ListError(f"no sequential instance matches {', '.join(unused)}")
        if not listed:
            raise ListError("every sequential instance is left out")
    except (ListError, OSError, re.error) as error:
        print(f"flop_list: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"// {len(listed)} sequential cells of {top} in {args.netlist}, written by scripts/flop_list.py\n")
        for cell, instance, name, pin in listed:
            handle.write(f'$fdisplay({args.handle}, "%b {pin} %s", {reference(args.prefix, instance, pin)}, '
                         f"{quoted(name)});\n")

    cells = Counter(cell for cell, _, _, _ in listed)
    print(f"flop_list: {top}: {len(instances)} instances, {kinds['sequential']} sequential, "
          f"{kinds['combinational']} combinational, {kinds['macro']} macros, {kinds['physical']} physical")
    print(f"flop_list: {len(listed)} flops listed, {len(left_out)} left out")
    for cell, name in left_out:
        print(f"flop_list: left out {name} ({cell})")
    for cell, count in sorted(cells.items()):
        print(f"flop_list: {count:6d} {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
