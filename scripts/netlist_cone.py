#!/usr/bin/env python3
"""Write the next-state logic of some registers of a flat netlist as a combinational module.

The cone of each named register's D pin is followed back to register outputs and input ports, which
become the module's inputs. A register output is named by the register (without the suffix that
synthesis adds) and its pin, so two netlists of one design give modules with the same ports, which an
equivalence checker compares without pairing any registers.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
NAME = r"(\\\S+\s|[^=;\s]+)"


def constant(net):
    return re.fullmatch(r"1'[bh][01]", net) is not None


def read_netlist(path):
    text = open(path).read()
    start = text.index(");", text.index("module ")) + 2
    body = text[start:text.rindex("endmodule")]
    instances = {}
    for match in STATEMENT.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    assigns = {target.strip(): source.strip()
               for target, source in re.findall(rf"^\s*assign\s+{NAME}\s*=\s*{NAME}\s*;", body, re.M)}
    ports = {name.strip() for name in re.findall(rf"^\s*input\s+(?:\[[^\]]*\]\s*)?{NAME}\s*;", body, re.M)}
    return instances, assigns, ports


def register_name(instance):
    return instance.split("$")[0]


def escaped(name):
    if constant(name) or re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return f"\\{name} "


def cone(instances, assigns, ports, registers):
    driver = {}
    by_register = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
        if STATE_CELLS.match(cell) and not cell.startswith("ICG"):
            by_register.setdefault(register_name(name), []).append(name)

    outputs = {}
    for register in registers:
        found = by_register.get(register, [])
        if len(found) != 1:
            sys.exit(f"error: register {register}: {len(found)} instances")
        outputs[f"{register}:D"] = instances[found[0]][1]["D"]

    cells = {}
    inputs = {}
    used_assigns = {}
    stack = list(outputs.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or constant(net):
            continue
        seen.add(net)
        if net in assigns:
            used_assigns[net] = assigns[net]
            stack.append(assigns[net])
        elif net in driver:
            name, pin = driver[net]
            cell, pins = instances[name]
            if STATE_CELLS.match(cell):
                inputs[net] = f"{register_name(name)}:{pin}"
            else:
                cells[name] = (cell, pins)
                stack.extend(other for input_pin, other in pins.items() if input_pin not in OUTPUT_PINS)
        elif net.split("[")[0] in ports:
            inputs[net] = f"port:{net}"
        else:
            # Macro outputs and undriven nets have no name that both netlists share.
            sys.exit(f"error: net {net} in the cone has no register, gate or input port as its driver")
    return outputs, cells, inputs, used_assigns


def write_module(path, top, outputs, cells, inputs, assigns):
    with open(path, "w") as out:
        declarations = [f"    input {escaped(port)}" for port in sorted(set(inputs.values()))]
        declarations += [f"    output {escaped(port)}" for port in sorted(outputs)]
        out.write(f"module {top} (\n" + ",\n".join(declarations) + "\n);\n")

        nets = set(inputs) | set(assigns) | set(outputs.values())
        for _, pins in cells.values():
            nets.update(pins.values())
        for net in sorted(net for net in nets if not constant(net)):
            out.write(f"  wire {escaped(net)};\n")

        connections = list(inputs.items()) + list(assigns.items())
        connections += [(port, net) for port, net in outputs.items()]
        for target, source in sorted(connections):
            out.write(f"  assign {escaped(target)} = {escaped(source)};\n")
        for name, (cell, pins) in sorted(cells.items()):
            pin_list = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            out.write(f"  {cell} {escaped(name)} ({pin_list});\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--register", action="append", required=True, help="RTL name, such as u_a/count")
    parser.add_argument("--top", default="cone")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    instances, assigns, ports = read_netlist(args.netlist)
    outputs, cells, inputs, used_assigns = cone(instances, assigns, ports, args.register)
    write_module(args.output, args.top, outputs, cells, inputs, used_assigns)
    print(f"netlist_cone: {len(cells)} cells, {len(set(inputs.values()))} inputs, {len(outputs)} outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
