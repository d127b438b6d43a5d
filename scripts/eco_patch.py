#!/usr/bin/env python3
"""Write revision B1's netlist patch against revision B's routed netlist.

The change (register map version 2 and CONTROL.LEAF_HOLD) is made of revision B's spare cells. We find
the nets that the change joins in revision B's own netlist, by structure from named registers and by
logic simulation of the cones around them, choose for each new gate the nearest free spare of its kind,
and write the connections as a Tcl file that the ECO stage applies. Every lookup that does not find
exactly what it expects stops the script, since a wrong net would only show in the equivalence proof.
"""

import argparse
import gzip
import math
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


# netlist
def read_netlist(path):
    text = open(path).read()
    start = text.index(");", text.index("module ")) + 2
    body = text[start:text.rindex("endmodule")]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    if len(instances) < 1000:
        sys.exit(f"error: only {len(instances)} instances read from {path}")
    return instances


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                    if function:
                        functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        sys.exit("error: no cell functions read from the Liberty files")
    return functions


class Design:
    """Netlist with drivers and loads, and a bit-parallel simulator of its combinational cells."""

    def __init__(self, instances, functions, vectors=4096, seed=1):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.random = random.Random(seed)
        self.reset_simulation()

    def reset_simulation(self):
        self.values = {}
        self.fixed = {}

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1][pin]

    def register(self, name):
        """The instance of an RTL register, which synthesis named NAME$..."""
        found = [instance for instance in self.instances if instance.split("$")[0] == name]
        if len(found) != 1:
            sys.exit(f"error: register {name}: {len(found)} instances")
        return found[0]

    def state_net(self, register):
        pins = self.instances[register][1]
        if "QN" in pins:
            return pins["QN"], True
        return pins["Q"], False

    def set_state(self, register, bits):
        net, inverted = self.state_net(register)
        self.fixed[net] = (~bits & self.mask) if inverted else bits

    def draw(self):
        return self.random.getrandbits(self.vectors)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.fixed:
                self.values[current] = self.fixed[current]
            elif current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
            elif current not in self.driver:
                self.values[current] = self.draw()
            else:
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                function = self.functions.get(cell, {}).get(pin)
                if function is None or "IQ" in function:
                    self.values[current] = self.draw()
                else:
                    missing = [net for input_pin, net in pins.items()
                               if input_pin not in OUTPUT_PINS and net not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    inputs = {input_pin: self.values[net] for input_pin, net in pins.items()
                              if input_pin not in OUTPUT_PINS}
                    self.values[current] = eval(expression, {}, inputs) & self.mask
            stack.pop()
        return self.values[net]


def fail(message):
    sys.exit(f"error: {message}")


def expect(condition, message):
    if not condition:
        fail(message)


# anchors
def find_anchors(design, upper):
    anchors = {}
    mask = design.mask

    # CONTROL write: the next state of ray_enable is E ? (wdata[0] | cfg_rst) : ray_enable, with
    # E = cfg_rst | (write_apply & address 1 & strobe 0), as an AO221 with E on B2 and !E on A1.
    ray_enable = design.register("u_regs/ray_enable")
    ray_next, _ = design.driver[design.pin(ray_enable, "D")]
    expect(design.cell(ray_next).startswith("AO221"), f"ray_enable next state is {design.cell(ray_next)}")
    anchors["write_select"] = design.pin(ray_next, "B2")
    anchors["write_select_n"] = design.pin(ray_next, "A1")

    # register reset, positive and negative
    design.reset_simulation()
    cfg_reset = design.draw()
    design.set_state(design.register("u_clocking/cfg_rst"), cfg_reset)
    anchors["cfg_reset_n"] = carrier(design, ~cfg_reset & mask, "cfg_rst inverted", upper)
    select = design.value(anchors["write_select"])
    select_n = design.value(anchors["write_select_n"])
    expect(select_n == ~select & mask, "the write select's inverse is not its inverse")
    expect(select & cfg_reset == cfg_reset, "the write select does not hold the register reset")

    # write data bit 2, positive
    design.reset_simulation()
    data = design.draw()
    design.set_state(design.register("u_regs/write_data_q[2]"), data)
    anchors["write_data_2"] = carrier(design, data, "write_data_q[2]", upper)

    # read address decodes: ID (address 0) inverted, and two cubes whose product is CONTROL (address 1)
    design.reset_simulation()
    address = [0] * 10
    for vector in range(design.vectors):
        for bit in range(10):
            if (vector % 1024) >> bit & 1:
                address[bit] |= 1 << vector
    for bit in range(10):
        design.set_state(design.register(f"u_regs/read_addr_q[{bit}]"), address[bit])
    read_id = mask
    for bit in range(10):
        read_id &= ~address[bit]
    read_control = address[0]
    for bit in range(1, 10):
        read_control &= ~address[bit]
    # Both decodes are made of two partial decodes of the address, on nets with no wire above M5.
    anchors["read_id_pairs"] = decode_pairs(design, read_id, upper, "read address 0")
    anchors["read_control_pairs"] = decode_pairs(design, read_control, upper, "read address 1")

    # read data: rdata_q[k] takes AO32(value, read_pending, !cfg_rst, hold terms), value on A1
    for bit in range(3):
        register = design.register(f"u_regs/rdata_q[{bit}]")
        gate, _ = design.driver[design.pin(register, "D")]
        expect(design.cell(gate).startswith("AO32"), f"rdata_q[{bit}] next state is {design.cell(gate)}")
        anchors[f"read_gate_{bit}"] = gate
        anchors[f"read_value_{bit}"] = design.pin(gate, "A1")
    # Bit 0 is cleared for the ID through one of the three factors of its read gate's AND term (read
    # value, read pending, register reset inverted), the first whose net has no wire above M5.
    factor_pins = [pin for pin in ("A1", "A3", "A2") if design.pin(anchors["read_gate_0"], pin) not in upper]
    expect(factor_pins, "every factor of rdata_q[0]'s read gate has wires above M5")
    anchors["read_gate_0_pin"] = factor_pins[0]
    anchors["read_gate_0_factor"] = design.pin(anchors["read_gate_0"], factor_pins[0])
    for bit in (1, 2):
        inverter, _ = design.driver[anchors[f"read_value_{bit}"]]
        expect(design.cell(inverter).startswith("INV"), f"read value bit {bit} is not an inverter's output")
        anchors[f"read_value_{bit}_n"] = design.pin(inverter, "A")

    # leaf FIFO: the empty term, (write_pointer == read_pointer) | rst, enters the pop register's NOR2
    # beside the free term, and its two factors also enter the read pointer's hold select.
    design.reset_simulation()
    select = design.draw()
    equal = mask
    for bit in range(6):
        write = design.draw()
        read = (write & select) | (design.draw() & ~select & mask)
        design.set_state(design.register(f"u_engine/u_leaf_fifo/write_pointer[{bit}]"), write)
        design.set_state(design.register(f"u_engine/u_leaf_fifo/read_pointer[{bit}]"), read)
        equal &= ~(write ^ read) & mask
    core_reset = design.draw()
    design.set_state(design.register("u_clocking/rst"), core_reset)
    pop = design.register("u_engine/u_leaf_fifo/pop")
    pop_gate, _ = design.driver[design.pin(pop, "D")]
    expect(design.cell(pop_gate).startswith("NOR2"), f"the pop register's next state is {design.cell(pop_gate)}")
    empty_pins = [pin for pin in ("A", "B") if design.value(design.pin(pop_gate, pin)) == equal | core_reset]
    expect(len(empty_pins) == 1, "the pop register's NOR2 has no single empty term")
    empty = design.pin(pop_gate, empty_pins[0])
    empty_gate, _ = design.driver[empty]
    expect(design.cell(empty_gate).startswith("AO21"), f"the empty term is {design.cell(empty_gate)}")
    factors = {design.pin(empty_gate, "A1"), design.pin(empty_gate, "A2")}
    rewire = [(pop_gate, empty_pins[0])]
    for name, pin in design.loads[design.pin(empty_gate, "A1")]:
        if name == empty_gate:
            continue
        pins = design.instances[name][1]
        joined = [input_pin for input_pin, net in pins.items() if net in factors]
        expect(len(joined) == 2 and design.cell(name).startswith("AO32") and all(p[0] == "A" for p in joined),
               f"the empty term's factors enter {name} ({design.cell(name)}) in a way the patch does not handle")
        gate_value = design.value(pins["A1"]) if "A1" not in joined else None
        expect(gate_value is not None and gate_value == ~core_reset & mask,
               f"{name}: the empty product is not gated by the core reset")
        rewire.extend((name, joined_pin) for joined_pin in sorted(joined))
    expect(len(rewire) >= 2, "the read pointer's hold select was not found")
    anchors["empty_term"] = empty
    anchors["empty_loads"] = rewire

    # register domain started, inverted (the register's QN)
    started = design.register("u_clocking/cfg_started")
    anchors["started_n"], inverted = design.state_net(started)
    expect(inverted, "cfg_started has no QN")
    anchors["tapped"] = [source for source in ("started_n",) if anchors[source] in upper]

    # register clock leaves: the clock nets of the register block's flops
    leaves = set()
    for name in design.instances:
        if name.startswith("u_regs/") and "CLK" in design.instances[name][1]:
            leaves.add(design.pin(name, "CLK"))
    expect(leaves, "no clock leaf of the register block")
    anchors["register_clock_leaves"] = sorted(leaves)
    anchors["register_anchor"] = [ray_enable, design.register("u_regs/write_data_q[2]")]
    return anchors


def decode_pairs(design, target, upper, what):
    cubes = []
    for net, (name, pin) in design.driver.items():
        function = design.functions.get(design.cell(name), {}).get(pin)
        if function is None or "IQ" in function or net in upper:
            continue
        value = design.value(net)
        if value and value & target == target and value != design.mask:
            cubes.append((net, value))
    pairs = []
    for index, (first, first_value) in enumerate(cubes):
        for second, second_value in cubes[index + 1:]:
            if first_value & second_value == target:
                pairs.append((first, second))
    expect(pairs, f"no two nets below M6 whose product decodes {what}")
    return pairs


def carrier(design, target, what, upper):
    found = []
    for net, (name, pin) in design.driver.items():
        function = design.functions.get(design.cell(name), {}).get(pin)
        if function is None or "IQ" in function:
            continue
        if design.value(net) == target:
            found.append(net)
    expect(found, f"no net carries {what}")
    clean = [net for net in found if net not in upper]
    expect(clean, f"every net that carries {what} has wires above M5: {found}")
    return min(clean, key=lambda net: len(design.loads.get(net, [])))


# placement
def read_placement(path):
    places = {}
    masters = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    places[name] = (int(match.group(3)), int(match.group(4)))
    expect(places, f"no placed components in {path}")
    return places, masters


def read_upper_nets(path):
    """Nets with a wire or via on M6 and above, which the change must leave as they are."""
    upper = set()
    with open(path) as handle:
        inside = False
        name = None
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
            if name and re.search(r"(ROUTED|NEW) M[6-9]\b|VIA(56|67|78|89)", text):
                upper.add(name)
    expect(upper, f"no net with wires above M5 in {path}")
    return upper


# patch
# Each gate: kind, inputs as {pin: source}, and the output's new net. A source is an anchor, another
# gate's output or the LEAF_HOLD flop's QN.
GATES = [
    ("hold_data", "NAND2", {"A": "write_data_2", "B": "cfg_reset_n"}),
    ("hold_next", "OAI22", {"A1": "write_select_n", "A2": "hold_data", "B1": "write_select", "B2": "hold_n"}),
    ("read_id_n", "NAND2", {"A": "read_id_a", "B": "read_id_b"}),
    ("read_id_gate_n", "NAND2", {"A": "read_gate_0_factor", "B": "read_id_n"}),
    ("new_read_gate_0_factor", "INV", {"A": "read_id_gate_n"}),
    ("new_read_value_1", "NAND2", {"A": "read_value_1_n", "B": "read_id_n"}),
    ("control_read_n", "NAND2", {"A": "read_control_a", "B": "read_control_b"}),
    ("new_read_value_2", "OAI22", {"A1": "control_read_n", "A2": "hold_n", "B1": "read_value_2_n",
                                   "B2": "read_value_2_n"}),
    ("hold_core", "NOR2", {"A": "hold_n", "B": "started_n"}),
    ("empty_held_n", "NOR2", {"A": "empty_term", "B": "hold_core"}),
    ("empty_held", "INV", {"A": "empty_held_n"}),
]

# Where each new output goes, in place of the net there before. The factor of bit 0's read gate is
# chosen with the anchors.
REPLACES = {
    "new_read_gate_0_factor": [("read_gate_0", None)],
    "new_read_value_1": [("read_gate_1", "A1")],
    "new_read_value_2": [("read_gate_2", "A1")],
}

SPARE_KINDS = {
    "NAND2": r"^NAND2",
    "NOR2": r"^NOR2",
    "INV": r"^INV",
    "OAI22": r"^OAI22",
    "AOI22": r"^AOI22",
    "FLOP": r"^DFFHQN",
    "BUF": r"^BUF",
}


def spare_pool(design, places, prefix):
    pool = {}
    for name, (cell, pins) in design.instances.items():
        if not name.startswith(prefix):
            continue
        for kind, pattern in SPARE_KINDS.items():
            if re.match(pattern, cell):
                pool.setdefault(kind, []).append(name)
    expect(pool, f"no spare cells named {prefix}*")
    for kind in pool:
        for name in pool[kind]:
            expect(name in places, f"spare {name} is not placed")
    return pool


def choose(pool, kind, near, places, used):
    free = [name for name in pool.get(kind, []) if name not in used]
    expect(free, f"no free spare {kind}")
    best = min(free, key=lambda name: math.dist(places[name], near))
    used.add(best)
    return best


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def build_patch(design, anchors, places, prefix, net_prefix, upper):
    clash = {gate for gate, _, _ in GATES} & (set(anchors) | {"hold_n"})
    expect(not clash, f"gate outputs named like anchors: {sorted(clash)}")
    pool = spare_pool(design, places, prefix)
    used = set()

    def anchor_place(source):
        net = anchors[source]
        name, _ = design.driver.get(net, (None, None))
        return places[name] if name in places else None

    # of the decode pairs, the one whose drivers lie nearest the read value of bit 2
    gate_place = places[anchors["read_gate_2"]]
    anchors["read_control_a"], anchors["read_control_b"] = min(
        anchors["read_control_pairs"],
        key=lambda pair: sum(math.dist(places[design.driver[net][0]], gate_place) for net in pair))

    id_place = centroid([places[anchors["read_gate_0"]], places[anchors["read_gate_1"]]])
    anchors["read_id_a"], anchors["read_id_b"] = min(
        anchors["read_id_pairs"],
        key=lambda pair: sum(math.dist(places[design.driver[net][0]], id_place) for net in pair))

    register_place = centroid([places[name] for name in anchors["register_anchor"]])
    flop = choose(pool, "FLOP", register_place, places, used)
    nets = {"hold_n": f"{net_prefix}hold_n"}
    spare_of = {}
    connections = []

    # A source whose net has wires above M5 is taken through a spare buffer beside its driver, so that
    # only a short stub joins that net and the rest of the route stays below M6.
    for source in anchors["tapped"]:
        driver = design.driver[anchors[source]][0]
        buffer = choose(pool, "BUF", places[driver], places, used)
        spare_of[source] = buffer
        nets[source] = f"{net_prefix}{source}_tap"
        connections.append((buffer, "A", anchors[source], f"{source}_tap"))
        connections.append((buffer, "Y", nets[source], f"{source}_tap"))
    for gate, kind, inputs in GATES:
        points = []
        for source in inputs.values():
            if source in spare_of:
                points.append(places[spare_of[source]])
            elif source == "hold_n":
                points.append(places[flop])
            elif anchor_place(source):
                points.append(anchor_place(source))
        for target_gate, _ in REPLACES.get(gate, []):
            points.append(places[anchors[target_gate]])
        if gate == "empty_held":
            points.extend(places[name] for name, _ in anchors["empty_loads"])
        spare = choose(pool, kind, centroid(points), places, used)
        spare_of[gate] = spare
        nets[gate] = f"{net_prefix}{gate}"
    for gate, kind, inputs in GATES:
        cell, pins = design.instances[spare_of[gate]]
        for pin, source in inputs.items():
            expect(pin in pins, f"{spare_of[gate]} ({cell}) has no pin {pin}")
            connections.append((spare_of[gate], pin, nets.get(source) or anchors[source], gate))
        output = list(design.functions.get(cell, {}))
        expect(len(output) == 1, f"{spare_of[gate]} ({cell}) has outputs {output}")
        connections.append((spare_of[gate], output[0], nets[gate], gate))
    connections.append((flop, "D", nets["hold_next"], "leaf_hold"))
    connections.append((flop, "QN", nets["hold_n"], "leaf_hold"))
    clock = min(anchors["register_clock_leaves"],
                key=lambda net: math.dist(places[design.driver[net][0]], places[flop]))
    connections.append((flop, "CLK", clock, "leaf_hold"))

    rewires = []
    for gate, targets in REPLACES.items():
        for target_gate, pin in targets:
            pin = pin or anchors[f"{target_gate}_pin"]
            rewires.append((anchors[target_gate], pin, nets[gate], gate))
    for name, pin in anchors["empty_loads"]:
        rewires.append((name, pin, nets["empty_held"], "empty_held"))
    # nets of revision B whose pins change, and which of them have wires above M5
    changed = set()
    for instance, pin, net, _ in connections + rewires:
        old = design.instances[instance][1].get(pin)
        for name in (old, net):
            if name and name not in nets.values():
                changed.add(name)
    upper_changed = sorted(changed & upper)
    return flop, spare_of, connections, rewires, sorted(set(nets.values())), sorted(changed), upper_changed


def write_tcl(path, source, flop, connections, rewires, new_nets, upper_changed):
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {source}; do not edit\n")
        out.write(f"set eco_flop {{{flop}}}\n")
        out.write("set eco_new_nets {\n")
        for net in new_nets:
            out.write(f"    {{{net}}}\n")
        out.write("}\n")
        out.write("# spare pins: instance, pin, net, function\n")
        out.write("set eco_spare_pins {\n")
        for instance, pin, net, role in connections:
            out.write(f"    {{{{{instance}}} {pin} {{{net}}} {role}}}\n")
        out.write("}\n")
        out.write("# nets of revision B with wires above M5 that gain or lose a pin\n")
        out.write("set eco_upper_nets {%s}\n" % " ".join("{%s}" % net for net in upper_changed))
        out.write("# pins of revision B's gates moved to a new net: instance, pin, net, function\n")
        out.write("set eco_moved_pins {\n")
        for instance, pin, net, role in rewires:
            out.write(f"    {{{{{instance}}} {pin} {{{net}}} {role}}}\n")
        out.write("}\n")


def write_table(path, design, places, spare_of, flop, connections, rewires):
    with open(path, "w") as out:
        out.write("kind\tinstance\tcell\tx_um\ty_um\tfunction\tpin\tnet\n")
        for instance, pin, net, role in connections:
            cell = design.cell(instance)
            x, y = places[instance]
            out.write(f"spare\t{instance}\t{cell}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{role}\t{pin}\t{net}\n")
        for instance, pin, net, role in rewires:
            cell = design.cell(instance)
            x, y = places[instance]
            out.write(f"moved\t{instance}\t{cell}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{role}\t{pin}\t{net}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco_b1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    design = Design(read_netlist(arguments.netlist), read_functions(arguments.liberty))
    upper = read_upper_nets(arguments.def_file)
    anchors = find_anchors(design, upper)
    for key in sorted(anchors):
        if not key.endswith("_pairs"):
            print(f"{key}: {anchors[key]}")
    places, _ = read_placement(arguments.def_file)
    flop, spare_of, connections, rewires, new_nets, changed, upper_changed = build_patch(
        design, anchors, places, arguments.spare_prefix, arguments.net_prefix, upper)
    write_tcl(arguments.tcl, arguments.netlist, flop, connections, rewires, new_nets, upper_changed)
    write_table(arguments.table, design, places, spare_of, flop, connections, rewires)
    print(f"read address 0 decode: {anchors['read_id_a']} and {anchors['read_id_b']}")
    print(f"read address 1 decode: {anchors['read_control_a']} and {anchors['read_control_b']}")
    print(f"nets of revision B that change pins: {' '.join(changed)}")
    print(f"of them with wires above M5: {' '.join(upper_changed) or 'none'}")
    print(f"{len(spare_of) + 1} spares, {len(rewires)} moved pins, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
