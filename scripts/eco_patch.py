#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import Counter, defaultdict

PATTERN_BITS = 4096
SUPPORT_LIMIT = 20
GATE_DRIVES = 12
FEEDER_DRIVES = 6
TRUNK_DRIVES = 6
MATCH_LEAST = 16
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"eco patch: FAIL {message}")
    sys.exit(1)


# Liberty pin directions and functions of the standard cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = CELL_SUFFIX.sub("", match.group(1))
                    cells.setdefault(cell, {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                    cells[cell]["sequential"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cells[cell]["inputs"]:
                        cells[cell]["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and pin and pin in cells[cell]["outputs"]:
                    cells[cell]["outputs"][pin] = match.group(1)
    if not cells:
        fail("no cells in the Liberty files")
    return cells


COMPILED = {}


def compile_function(text, inputs):
    if text in COMPILED:
        return COMPILED[text]
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in inputs:
            raise ValueError(f"function {text!r} names {token}")
    COMPILED[text] = compile(expression, text, "eval")
    return COMPILED[text]


# Structural Verilog of one flat module
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.parse(tokens_of(path))

    def bits(self, tokens, position):
        """A connection expression: returns (list of bit names MSB first, next position)"""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.bits(tokens, position)
                bits += part
            return bits, position + 1
        if token == ")":
            return [], position
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = value[0]
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        name = net_name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                high, low = int(index), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{index}]"], position + 3
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    def parse(self, tokens):
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = net_name(tokens[position])
                        if width:
                            self.widths[name] = width
                        if token != "wire":
                            self.ports[name] = token
                    position += 1
                position += 1
                continue
            if token == "assign":
                left, position = self.bits(tokens, position + 1)
                right, position = self.bits(tokens, position + 1)
                self.assigns += list(zip(left, right))
                position += 1
                continue
            master = token
            name = net_name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                bits, position = self.bits(tokens, position + 3)
                pins[pin] = bits
                position += 1
            self.instances[name] = (master, pins)
            position += 2

    def port_bits(self):
        for name, direction in self.ports.items():
            width = self.widths.get(name)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    yield f"{name}[{bit}]", direction
            else:
                yield name, direction


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


MACRO_OUTPUTS = {"rd_out"}


class Evaluated:
    """Bit-parallel values of every net of a netlist over random leaf values"""

    def __init__(self, netlist, cells, leaves, label):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.leaf_of = {}
        self.label = label
        self.build(leaves)

    def kind(self, master):
        base = CELL_SUFFIX.sub("", master)
        return base, self.cells.get(base)

    def build(self, leaves):
        full = (1 << PATTERN_BITS) - 1
        alias = {}
        for left, right in self.netlist.assigns:
            alias[left] = right
        self.alias = alias
        for name, (master, pins) in self.netlist.instances.items():
            base, cell = self.kind(master)
            if cell is None and not master.startswith("fakeram"):
                fail(f"{self.label}: no Liberty cell for {master} ({name})")
            for pin, bits in pins.items():
                output = (pin in cell["outputs"]) if cell else (pin in MACRO_OUTPUTS)
                for index, bit in enumerate(bits):
                    if output:
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        # Leaves: registers by name, ports, macro outputs, ties
        for name, (master, pins) in self.netlist.instances.items():
            base, cell = self.kind(master)
            if cell is None:
                for pin, bits in pins.items():
                    if pin in MACRO_OUTPUTS:
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            self.leaf_of[bit] = (f"{name}/{pin}[{width - 1 - index}]", False)
                            self.values[bit] = leaves(self.leaf_of[bit][0])
            elif cell["sequential"]:
                for pin in cell["outputs"]:
                    for bit in pins.get(pin, []):
                        if base.startswith("ICG"):
                            self.leaf_of[bit] = (f"clock:{name}", False)
                            self.values[bit] = leaves(self.leaf_of[bit][0])
                        else:
                            self.leaf_of[bit] = (f"register:{register_key(name)}", pin == "QN")
                            state = leaves(self.leaf_of[bit][0])
                            self.values[bit] = (full ^ state) if pin == "QN" else state
        for bit, direction in self.netlist.port_bits():
            if direction == "input":
                self.leaf_of[bit] = (f"port:{bit}", False)
                self.values[bit] = leaves(self.leaf_of[bit][0])
        self.values["1'b0"] = 0
        self.values["1'b1"] = full
        self.full = full

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin, _ = self.driver[current]
            master, pins = self.netlist.instances[name]
            _, cell = self.kind(master)
            missing = [pins[input_pin][0] for input_pin in cell["inputs"]
                       if input_pin in pins and pins[input_pin] and pins[input_pin][0] not in self.values]
            if missing:
                stack += missing
                continue
            scope = {input_pin: self.values[pins[input_pin][0]] if pins.get(input_pin) else 0
                     for input_pin in cell["inputs"]}
            function = cell["outputs"][pin]
            if function is None:
                fail(f"{self.label}: {master} has no function on {pin}")
            result = eval(compile_function(function, cell["inputs"]), {}, scope) & self.full
            self.values[current] = result
            stack.pop()
        return self.values[bit]


    def resolve(self, bit):
        while bit in self.alias and bit not in self.leaf_of and bit not in self.driver:
            bit = self.alias[bit]
        return bit

    def support(self, bit, limit):
        """Leaves of a net's cone, or None where there are more than limit"""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = self.resolve(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            if current in self.leaf_of:
                found.add(self.leaf_of[current][0])
                if len(found) > limit:
                    return None
                continue
            if current in ("1'b0", "1'b1") or current not in self.driver:
                continue
            name, pin, _ = self.driver[current]
            master, pins = self.netlist.instances[name]
            _, cell = self.kind(master)
            stack += [pins[input_pin][0] for input_pin in cell["inputs"] if pins.get(input_pin)]
        return found

    def exact(self, bit, patterns, full):
        """Value of a net over every assignment of its leaves"""
        memo = {}
        stack = [bit]
        while stack:
            current = stack[-1]
            target = self.resolve(current)
            if current in memo:
                stack.pop()
                continue
            if target in self.leaf_of:
                key, inverted = self.leaf_of[target]
                memo[current] = (full ^ patterns[key]) if inverted else patterns[key]
                stack.pop()
                continue
            if target == "1'b1":
                memo[current] = full
                stack.pop()
                continue
            if target == "1'b0" or target not in self.driver:
                memo[current] = 0
                stack.pop()
                continue
            name, pin, _ = self.driver[target]
            master, pins = self.netlist.instances[name]
            _, cell = self.kind(master)
            inputs = {input_pin: pins[input_pin][0] for input_pin in cell["inputs"] if pins.get(input_pin)}
            missing = [net for net in inputs.values() if net not in memo]
            if missing:
                stack += missing
                continue
            scope = {input_pin: memo[net] for input_pin, net in inputs.items()}
            for input_pin in cell["inputs"]:
                scope.setdefault(input_pin, 0)
            memo[current] = eval(compile_function(cell["outputs"][pin], cell["inputs"]), {}, scope) & full
            stack.pop()
        return memo[bit]


def truth_patterns(keys):
    """Bit patterns that together run through every assignment of the keys"""
    count = max(len(keys), 3)
    size = 1 << count
    patterns = {}
    for index, key in enumerate(sorted(keys)):
        if index == 0:
            block = b"\xaa"
        elif index == 1:
            block = b"\xcc"
        elif index == 2:
            block = b"\xf0"
        else:
            half = 1 << (index - 3)
            block = b"\x00" * half + b"\xff" * half
        patterns[key] = int.from_bytes(block * (size // 8 // len(block)), "little")
    return patterns, (1 << size) - 1


def same_function(first, first_bit, second, second_bit):
    """Whether two nets of two netlists are equal over every assignment of their leaves"""
    first_leaves = first.support(first_bit, SUPPORT_LIMIT)
    second_leaves = second.support(second_bit, SUPPORT_LIMIT)
    if first_leaves is None or second_leaves is None:
        return False
    keys = first_leaves | second_leaves
    if len(keys) > SUPPORT_LIMIT:
        return False
    patterns, full = truth_patterns(keys)
    return first.exact(first_bit, patterns, full) == second.exact(second_bit, patterns, full)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout, for places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    random_values = random.Random(args.seed)
    leaf_values = {}

    def leaves(key):
        if key not in leaf_values:
            leaf_values[key] = random_values.getrandbits(PATTERN_BITS)
        return leaf_values[key]

    print(f"eco patch: reading {args.layout}")
    layout = Netlist(args.layout)
    print(f"eco patch: reading {args.new}")
    new = Netlist(args.new)
    old = Evaluated(layout, cells, leaves, "layout")
    fresh = Evaluated(new, cells, leaves, "new netlist")
    print(f"eco patch: {len(layout.instances)} layout cells, {len(new.instances)} new cells")

    # Registers of both netlists by name without the synthesis suffix
    def registers(evaluated):
        found = {}
        for name, (master, pins) in evaluated.netlist.instances.items():
            base, cell = evaluated.kind(master)
            if cell and cell["sequential"] and not base.startswith("ICG"):
                found[register_key(name)] = name
        return found

    old_registers = registers(old)
    new_registers = registers(fresh)
    missing = sorted(set(new_registers) - set(old_registers))
    if missing:
        fail(f"{len(missing)} registers of the new netlist are not in the layout, first {missing[:3]}")
    gone = sorted(set(old_registers) - set(new_registers))
    if gone:
        fail(f"{len(gone)} registers of the layout are not in the new netlist, first {gone[:3]}")

    # Clock gate of a register in each netlist
    def gate_of(evaluated, instance):
        master, pins = evaluated.netlist.instances[instance]
        net = pins["CLK"][0]
        for _ in range(64):
            if net not in evaluated.driver:
                return None
            name, pin, _ = evaluated.driver[net]
            driver_master, driver_pins = evaluated.netlist.instances[name]
            base, _ = evaluated.kind(driver_master)
            if base.startswith("ICG"):
                return name
            if not (base.startswith("BUF") or base.startswith("CLKBUF") or base.startswith("HB")):
                return f"{base}:{name}"
            net = driver_pins["A"][0]
        return None

    changed = []
    for key, new_name in sorted(new_registers.items()):
        old_name = old_registers[key]
        new_d = fresh.value(new.instances[new_name][1]["D"][0])
        old_d = old.value(layout.instances[old_name][1]["D"][0])
        new_gate = gate_of(fresh, new_name)
        old_gate = gate_of(old, old_name)
        gate_changed = new_gate != old_gate
        if new_d != old_d or gate_changed:
            changed.append((key, new_name, old_name, new_d != old_d, gate_changed, new_gate))
    print(f"eco patch: {len(changed)} registers changed "
          f"({sum(1 for item in changed if item[3])} in D, {sum(1 for item in changed if item[4])} in clock gate)")
    groups = Counter(re.sub(r"\[\d+\]", "", item[0]) for item in changed)
    for group, count in sorted(groups.items()):
        print(f"eco patch:   {group}: {count}")

    # Layout nets by value, for reuse of logic that the layout already has
    by_value = defaultdict(list)
    for bit in list(old.driver) + [bit for bit, direction in layout.port_bits() if direction == "input"]:
        value = old.value(bit)
        ones = bin(value).count("1")
        if MATCH_LEAST <= ones <= PATTERN_BITS - MATCH_LEAST:
            by_value[value].append(bit)

    # Places of the layout's cells
    places = {}
    with open(args.def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))

    def place_of_net(bit):
        if bit in old.driver:
            return places.get(old.driver[bit][0])
        return None

    new_cells = {}
    new_nets = {}
    connections = []
    reused = Counter()

    def layout_net(bit, near):
        """The layout net that carries the new netlist's net, built where the layout has none"""
        if bit in ("1'b0", "1'b1"):
            high = bit == "1'b1"
            tie = f"eco_tie_{'hi' if high else 'lo'}_{len(new_cells)}"
            net = f"eco_net_{len(new_nets)}"
            new_nets[net] = True
            new_cells[tie] = ("TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L", near)
            connections.append((tie, "H" if high else "L", net))
            return net
        if bit in built:
            return built[bit]
        value = fresh.value(bit)
        candidates = by_value.get(value, [])
        if candidates:
            def distance(candidate):
                place = place_of_net(candidate)
                if place is None or near is None:
                    return (1, 0, candidate)
                return (0, abs(place[0] - near[0]) + abs(place[1] - near[1]), candidate)
            # A net is taken over only where its function is proved equal over every
            # assignment of its leaves, since random values cannot tell apart two
            # functions that differ only under a rare decode
            for chosen in sorted(candidates, key=distance):
                if same_function(fresh, bit, old, chosen):
                    built[bit] = chosen
                    reused["matched"] += 1
                    return chosen
                reused["refused"] += 1
        if bit not in fresh.driver:
            fail(f"net {bit} of the new netlist has no driver and no match in the layout")
        name, pin, _ = fresh.driver[bit]
        master, pins = new.instances[name]
        base, cell = fresh.kind(master)
        if cell["sequential"]:
            fail(f"register or gate output {bit} ({name}) has no match in the layout")
        copy = f"eco_{len(new_cells)}"
        output = f"eco_net_{len(new_nets)}"
        new_nets[output] = True
        built[bit] = output
        new_cells[copy] = (master, near)
        for output_pin, bits in pins.items():
            if output_pin in cell["outputs"]:
                if bits and bits[0] == bit:
                    connections.append((copy, output_pin, output))
                elif bits:
                    other = f"eco_net_{len(new_nets)}"
                    new_nets[other] = True
                    connections.append((copy, output_pin, other))
        for input_pin in cell["inputs"]:
            if pins.get(input_pin):
                connections.append((copy, input_pin, layout_net(pins[input_pin][0], near)))
        reused["copied"] += 1
        return output

    built = {}
    rewired = []
    gates = {}
    for key, new_name, old_name, d_changed, gate_changed, new_gate in changed:
        near = places.get(old_name.replace("\\", ""))
        if d_changed:
            net = layout_net(new.instances[new_name][1]["D"][0], near)
            rewired.append((old_name, "D", net))
        if gate_changed:
            if new_gate is None or ":" in new_gate:
                fail(f"register {key} changed clock but has no clock gate in the new netlist")
            gates.setdefault(new_gate, []).append(old_name)

    # Gates that share one enable are interchangeable, so their registers are dealt out
    # among them by place, each gate taking a cluster of neighbours, by halving the
    # group along its longer side
    def split_gates(names, count, where):
        if count == 1:
            return [names]
        xs = [where[name][0] for name in names]
        ys = [where[name][1] for name in names]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(names, key=lambda name: (where[name][axis], name))
        first = count // 2
        cut = round(len(ordered) * first / count)
        return split_gates(ordered[:cut], first, where) + split_gates(ordered[cut:], count - first, where)

    def split(registers_here, count):
        if count == 1:
            return [registers_here]
        points = [(places[name.replace("\\", "")], name) for name in registers_here]
        xs = [point[0][0] for point in points]
        ys = [point[0][1] for point in points]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        points.sort(key=lambda item: (item[0][axis], item[1]))
        first = count // 2
        cut = round(len(points) * first / count)
        return split([name for _, name in points[:cut]], first) \
            + split([name for _, name in points[cut:]], count - first)

    by_enable = defaultdict(list)
    for gate in gates:
        by_enable[new.instances[gate][1]["ENA"][0]].append(gate)
    regrouped = 0
    for enable, members_of in by_enable.items():
        if len(members_of) < 2:
            continue
        members_of.sort()
        pooled = sorted(name for gate in members_of for name in gates[gate])
        for gate, cluster in zip(members_of, split(pooled, len(members_of))):
            gates[gate] = cluster
        regrouped += len(members_of)
    print(f"eco patch: {regrouped} clock gates that share an enable take their registers by place")

    # The clock tree above the registers: the leaf buffer that clocks each register, the
    # buffer above it and the net that feeds that one
    def driver_of(net):
        if net not in old.driver:
            fail(f"clock net {net} has no driver in the layout")
        name = old.driver[net][0]
        master, pins = layout.instances[name]
        if not CELL_SUFFIX.sub("", master).startswith("BUF"):
            fail(f"clock net {net} is driven by {name} ({master}), not a buffer of the tree")
        return name, master, pins["A"][0]

    def centre(names):
        points = [places[name.replace("\\", "")] for name in names if name.replace("\\", "") in places]
        if not points:
            return None
        return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))

    # New clock gates. A gate of a few registers drives them itself, from a feeder buffer
    # that stands beside the tree's buffer above their leaf; a gate of more drives a leaf
    # buffer of its own and takes its clock from the net above the tree's buffer. Either
    # way the registers keep the number of cells between them and the net above, and so
    # about their place in the tree's balance.
    gate_cells = []
    feeders = defaultdict(list)
    trunk_loads = defaultdict(list)
    for gate, registers_behind in sorted(gates.items()):
        master, pins = new.instances[gate]
        if gate in layout.instances:
            fail(f"clock gate {gate} is already in the layout")
        near = centre(registers_behind)
        leaves = Counter(driver_of(layout.instances[name][1]["CLK"][0])[2] for name in registers_behind)
        upper_net = leaves.most_common(1)[0][0]
        upper_name, upper_master, feed_net = driver_of(upper_net)
        output = f"eco_gclk_{len(gate_cells)}"
        new_nets[output] = True
        if len(registers_behind) <= GATE_DRIVES:
            new_cells[gate] = (re.sub(r"^ICGx\d+", "ICGx5", master), near)
            connections.append((gate, "GCLK", output))
            feeders[(upper_net, feed_net, upper_master)].append(gate)
        else:
            leaf_master = layout.instances[driver_of(layout.instances[registers_behind[0]][1]["CLK"][0])[0]][0]
            gated = f"eco_gclk_{len(gate_cells)}_gate"
            new_nets[gated] = True
            new_cells[gate] = (re.sub(r"^ICGx\d+", "ICGx2", master), near)
            connections.append((gate, "GCLK", gated))
            trunk_loads[feed_net].append((gate, "CLK"))
            leaf = f"eco_clkbuf_leaf_{len(gate_cells)}"
            new_cells[leaf] = (re.sub(r"^BUFx\d+f?", "BUFx12f", leaf_master), near)
            connections.append((leaf, "A", gated))
            connections.append((leaf, "Y", output))
        connections.append((gate, "ENA", layout_net(pins["ENA"][0], near)))
        connections.append((gate, "SE", layout_net(pins["SE"][0], near)))
        for register in registers_behind:
            rewired.append((register, "CLK", output))
        gate_cells.append((gate, registers_behind))

    for (upper_net, feed_net, upper_master), fed in sorted(feeders.items()):
        count = -(-len(fed) // FEEDER_DRIVES)
        for cluster in split_gates(fed, count, {gate: new_cells[gate][1] for gate in fed}):
            feeder = f"eco_clkbuf_feed_{len([name for name in new_cells if name.startswith('eco_clkbuf_feed')])}"
            net = f"{feeder}_net"
            new_nets[net] = True
            points = [new_cells[gate][1] for gate in cluster]
            new_cells[feeder] = (upper_master, (sum(point[0] for point in points) // len(points),
                                                sum(point[1] for point in points) // len(points)))
            trunk_loads[feed_net].append((feeder, "A"))
            connections.append((feeder, "Y", net))
            for gate in cluster:
                connections.append((gate, "CLK", net))

    # The new feeders and the large gates would crowd the one net that feeds them, so they
    # hang in groups on new trunk buffers that stand beside that net's own buffer and are
    # fed from the net above it, which keeps their depth in the tree and the upper net short
    trunks = 0
    for feed_net, hung in sorted(trunk_loads.items()):
        twin, trunk_master, root_net = driver_of(feed_net)
        twin_place = places[twin.replace("\\", "")]
        where = {name: new_cells[name][1] for name, _ in hung}
        pins_of = {name: pin for name, pin in hung}
        count = -(-len(hung) // TRUNK_DRIVES)
        for cluster in split_gates(sorted(where), count, where):
            trunk = f"eco_clkbuf_trunk_{trunks}"
            net = f"{trunk}_net"
            trunks += 1
            new_nets[net] = True
            new_cells[trunk] = (trunk_master, twin_place)
            connections.append((trunk, "A", root_net))
            connections.append((trunk, "Y", net))
            for name in cluster:
                connections.append((name, pins_of[name], net))

    # Place the copied logic between its sources and its loads: each cell goes to the mean
    # of the nets it joins, a layout net counting at its driver, a new net at its pins
    anchors = {}
    members = defaultdict(list)
    for name, pin, net in connections:
        members[net].append(name)
    for register, pin, net in rewired:
        if pin == "D":
            anchors.setdefault(net, []).append(places.get(register.replace("\\", "")))
    for net in members:
        if net not in new_nets:
            anchors.setdefault(net, []).append(place_of_net(net))
    logic = [name for name, (master, near) in new_cells.items()
             if name not in gates and not name.startswith("eco_clkbuf")]
    position = {name: new_cells[name][1] for name in new_cells}
    nets_of = defaultdict(list)
    for name, pin, net in connections:
        nets_of[name].append(net)
    for _ in range(40):
        for name in logic:
            xs, ys = [], []
            for net in nets_of[name]:
                points = [point for point in anchors.get(net, []) if point] \
                    + [position[other] for other in members[net] if other != name and position.get(other)]
                if points:
                    xs.append(sum(point[0] for point in points) / len(points))
                    ys.append(sum(point[1] for point in points) / len(points))
            if xs:
                position[name] = (int(sum(xs) / len(xs)), int(sum(ys) / len(ys)))
    for name in logic:
        new_cells[name] = (new_cells[name][0], position[name])

    # Dead layout cells once the rewired pins have left their nets
    loads = defaultdict(set)
    for bit, users in old.loads.items():
        for name, pin, index in users:
            loads[bit].add((name, pin))
    port_outputs = {bit for bit, direction in layout.port_bits() if direction == "output"}
    for left, right in layout.assigns:
        port_outputs.add(right)
    for register, pin, _ in rewired:
        master, pins = layout.instances[register]
        loads[pins[pin][0]].discard((register, pin))
    for name, pin, net in connections + rewired:
        loads[net].add((name, pin))
    removed = []
    queue = list(layout.instances)
    dead = set()
    while queue:
        name = queue.pop()
        if name in dead:
            continue
        master, pins = layout.instances[name]
        base, cell = old.kind(master)
        # Clock tree buffers are swept after the new gates have taken their clocks
        if cell is None or cell["sequential"] or base.startswith(("TAP", "FILLER", "DECAP")) \
                or name.startswith("clkbuf"):
            continue
        outputs = [bits[0] for pin, bits in pins.items() if pin in cell["outputs"] and bits]
        if not outputs or any(loads[bit] or bit in port_outputs for bit in outputs):
            continue
        dead.add(name)
        removed.append(name)
        for pin in cell["inputs"]:
            if pins.get(pin):
                bit = pins[pin][0]
                loads[bit].discard((name, pin))
                if bit in old.driver:
                    queue.append(old.driver[bit][0])
    print(f"eco patch: {len(new_cells)} cells added ({len(gate_cells)} clock gates, {reused['copied']} logic), "
          f"{reused['matched']} nets taken from the layout ({reused['refused']} like ones refused), "
          f"{len(removed)} dead cells swept, "
          f"{len(rewired)} register pins rewired")

    # Check: every changed register's D is now equal in value to the new netlist's
    net_value = {}
    for register, pin, net in rewired:
        if pin != "D":
            continue
        key = register_key(register)
        expected = fresh.value(new.instances[new_registers[key]][1]["D"][0])
        if net in old.driver or net in old.values:
            actual = old.value(net)
        else:
            actual = None
        if actual is not None and actual != expected:
            fail(f"rewired D of {register} reuses {net}, whose value differs")

    def tcl(name):
        return "{" + name + "}"

    def def_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_patch.py from {args.new} and {args.layout}; do not edit\n")
        handle.write("set eco_new_cells {\n")
        for name, (master, near) in new_cells.items():
            x, y = near if near else (0, 0)
            handle.write(f"  {{{tcl(def_name(name))} {master} {x} {y}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_nets {\n")
        for net in new_nets:
            handle.write(f"  {tcl(def_name(net))}\n")
        handle.write("}\n")
        handle.write("set eco_connections {\n")
        for name, pin, net in connections:
            handle.write(f"  {{{tcl(def_name(name))} {pin} {tcl(def_name(net))}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewired {\n")
        for name, pin, net in rewired:
            handle.write(f"  {{{tcl(def_name(name))} {pin} {tcl(def_name(net))}}}\n")
        handle.write("}\n")
        handle.write("set eco_gates {\n")
        for gate, registers_behind in gate_cells:
            handle.write(f"  {{{tcl(def_name(gate))} {{{' '.join(tcl(def_name(name)) for name in registers_behind)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed {\n")
        for name in sorted(removed):
            handle.write(f"  {tcl(def_name(name))}\n")
        handle.write("}\n")
    summary = {
        "registers_changed": len(changed),
        "register_groups": dict(groups),
        "cells_added": len(new_cells),
        "clock_gates_added": len(gate_cells),
        "logic_copied": reused["copied"],
        "nets_reused": reused["matched"],
        "cells_removed": len(removed),
        "removed_masters": dict(Counter(CELL_SUFFIX.sub("", layout.instances[name][0]) for name in removed)),
        "added_masters": dict(Counter(CELL_SUFFIX.sub("", master) for master, _ in new_cells.values())),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    print(f"eco patch: PASS, edits written to {args.out}")


if __name__ == "__main__":
    main()
