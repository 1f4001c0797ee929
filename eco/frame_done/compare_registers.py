#!/usr/bin/env python3
# Register cones of two netlists

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef"]
LIBERTY_FILES = [f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib{zipped}"
                 for group, date, zipped in [("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                                             ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", "")]
                 for flavour in ("LVT", "SLVT")]
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}:;,.=#]")

# Cells whose inputs may be swapped without a change of function, and cells that pass their input on
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4", "NAND5",
             "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI"}
GROUPED = {"AO22": [("A1", "A2"), ("B1", "B2")], "AOI22": [("A1", "A2"), ("B1", "B2")],
           "OA22": [("A1", "A2"), ("B1", "B2")], "OAI22": [("A1", "A2"), ("B1", "B2")],
           "AO21": [("A1", "A2")], "AOI21": [("A1", "A2")], "OA21": [("A1", "A2")], "OAI21": [("A1", "A2")]}


def progress(message):
    print(f"compare: {message}", flush=True)


# Read the pin directions of the kit's cells and the SRAM
def read_directions():
    directions = defaultdict(dict)
    for name in LEF_FILES:
        master = pin = None
        with open(os.path.join(FLOW_HOME, "platforms/asap7/lef", name)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    return directions


def function_of(master):
    """AND2x2_ASAP7_75t_SL -> AND2, the cell without its drive and flavour."""
    return re.sub(r"x\d+\w*_ASAP7_75t_\w+$|_ASAP7_75t_\w+$", "", master)


def base_name(name):
    return SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.buses = {}
        self.inputs = set()
        self.outputs = set()
        self.parent = {}
        self.instances = {}
        self.read(path)

    # Net bits, with assign statements joining their two sides
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # A constant or a port stays the name of the joined net
            if right.startswith("'") or right in self.inputs:
                self.parent[left] = right
            else:
                self.parent[right] = left

    def bits(self, tokens):
        """Bits of an expression, most significant first."""
        if tokens[0] == "{":
            found, depth, part = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    found += self.bits(part)
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            return found + self.bits(part)
        constant = re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)", tokens[0])
        if constant:
            width, base, digits = int(constant[1]), constant[2].lower(), constant[3].replace("_", "")
            value = int(digits.replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10}[base])
            return [f"'{(value >> index) & 1}" for index in reversed(range(width))]
        name = tokens[0].lstrip("\\")
        if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read(self, path):
        text = re.sub(r"\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        statements = []
        statement = []
        for token in TOKEN.findall(text):
            statement.append(token)
            if token == ";":
                statements.append(statement)
                statement = []
        for statement in statements:
            keyword = statement[0]
            if keyword == "module":
                continue
            if keyword in ("input", "output", "wire", "inout"):
                names, width = statement[1:-1], None
                if names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (token.lstrip("\\") for token in names if token != ","):
                    if width:
                        self.buses[name] = width
                    if keyword != "wire":
                        target = self.inputs if keyword == "input" else self.outputs
                        target.update(self.bits([name]))
                continue
            if keyword == "assign":
                equal = statement.index("=")
                for left, right in zip(self.bits(statement[1:equal]), self.bits(statement[equal + 1:-1])):
                    self.join(left, right)
                continue
            if keyword == "endmodule" or len(statement) < 3:
                continue
            master, instance = keyword, statement[1].lstrip("\\")
            pins = {}
            position = 3
            while position < len(statement) - 2:
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth, start = 0, position + 2
                    end = start
                    while True:
                        depth += statement[end] == "("
                        depth -= statement[end] == ")"
                        if depth == 0:
                            break
                        end += 1
                    expression = statement[start + 1:end]
                    if expression:
                        pins[pin] = self.bits(expression)
                    position = end + 1
                else:
                    position += 1
            self.instances[instance] = (master, pins)

    def finish(self):
        """Drivers of every net, and the cell's bit pin names."""
        self.driver = {}
        self.inputs_of = {}
        for instance, (master, pins) in self.instances.items():
            directions = self.directions.get(master)
            if directions is None:
                sys.exit(f"compare: ERROR no pin directions for {master}")
            ins = []
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 and pin in directions else \
                    [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for name, bit in zip(names, bits):
                    direction = directions.get(name)
                    if direction is None:
                        sys.exit(f"compare: ERROR {master} has no pin {name}")
                    if direction == "OUTPUT":
                        self.driver[self.find(bit)] = (instance, name)
                    else:
                        ins.append((name, self.find(bit)))
            self.inputs_of[instance] = ins

    def registers(self):
        return {instance: master for instance, (master, _) in self.instances.items() if REGISTER.match(master)}

    def macros(self):
        return {instance for instance, (master, _) in self.instances.items() if master.startswith("fakeram")}


class Cones:
    """Structural signatures of nets, with registers, macros, ports and constants as leaves."""

    def __init__(self, netlist, logic):
        self.netlist = netlist
        self.logic = logic
        self.signature = {}

    def leaf(self, net):
        if net.startswith("'"):
            return f"constant {net[1:]}"
        if net in self.netlist.inputs:
            return f"port {net}"
        if net not in self.netlist.driver:
            return "undriven"
        instance, pin = self.netlist.driver[net]
        master = self.netlist.instances[instance][0]
        if REGISTER.match(master) or master.startswith("fakeram"):
            return f"register {base_name(instance)} {pin}"
        return None

    def inputs(self, instance):
        master = self.netlist.instances[instance][0]
        pins = self.netlist.inputs_of[instance]
        if not self.logic:
            return master, pins
        function = function_of(master)
        if function in SYMMETRIC:
            return function, [(None, net) for _, net in pins]
        return function, pins

    def of(self, net):
        # Walk the fan-in without recursion, since some cones are hundreds of gates deep
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.signature[top] = leaf
                stack.pop()
                continue
            instance, pin = self.netlist.driver[top]
            function, pins = self.inputs(instance)
            waiting = [input_net for _, input_net in pins if input_net not in self.signature]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if self.logic and function.startswith("BUF") or self.logic and function.startswith("HB"):
                self.signature[top] = self.signature[pins[0][1]]
                continue
            parts = [(name, self.signature[input_net]) for name, input_net in pins]
            if self.logic:
                parts = self.grouped(function, parts)
            text = repr((function, pin, parts))
            self.signature[top] = hashlib.sha1(text.encode()).hexdigest()
        return self.signature[net]

    @staticmethod
    def grouped(function, parts):
        if function in SYMMETRIC:
            return sorted(signature for _, signature in parts)
        named = dict(parts)
        result = []
        used = set()
        for group in GROUPED.get(function, []):
            result.append(sorted(named[pin] for pin in group if pin in named))
            used.update(group)
        result += sorted((name, signature) for name, signature in parts if name not in used)
        return result

    def register(self, instance):
        return {pin: self.of(net) for pin, net in self.netlist.inputs_of[instance]}


# Read the output functions of the kit's cells
def read_functions():
    functions = {}
    for name in LIBERTY_FILES:
        path = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM", name)
        opener = gzip.open if name.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if found:
                    cell, pin = found[1], None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if found:
                    pin = found[1]
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found[1]
    return functions


def parse_function(text):
    """A Liberty function as a nested tuple: ('and', a, b), ('or', a, b), ('not', a) or a pin name."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "^"):
            operator = "or" if take() == "+" else "xor"
            node = (operator, node, both())
        return node

    def both():
        node = single()
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            node = ("and", node, single())
        return node

    def single():
        token = take()
        if token == "!":
            return ("not", single())
        if token == "(":
            node = either()
            take()
            return node
        return token

    return either()


def evaluate(node, values, mask):
    if isinstance(node, str):
        return values[node]
    if node[0] == "not":
        return ~evaluate(node[1], values, mask) & mask
    left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
    return left & right if node[0] == "and" else left | right if node[0] == "or" else left ^ right


class Logic:
    """Each cell output as a function of the cell's input pins; registers, macros and ports are leaves."""

    def __init__(self, functions):
        self.functions = functions
        self.parsed = {}

    def of(self, master, pin):
        key = (master, pin)
        if key not in self.parsed:
            if master.startswith("TIEHI"):
                self.parsed[key] = "1"
            elif master.startswith("TIELO"):
                self.parsed[key] = "0"
            elif master.startswith("ICG"):
                # Taken as the gated clock's function, so that the enable is compared with the data
                self.parsed[key] = ("and", "CLK", ("or", "ENA", "SE"))
            elif key in self.functions:
                self.parsed[key] = parse_function(self.functions[key])
            else:
                sys.exit(f"compare: ERROR no function for {master} {pin}")
        return self.parsed[key]


def leaf_name(netlist, net):
    """The variable that a leaf net stands for, with the inversion of a register's QN output."""
    if net.startswith("'"):
        return None, net[1:] == "1"
    if net in netlist.inputs or net not in netlist.driver:
        return f"port {net}", False
    instance, pin = netlist.driver[net]
    master = netlist.instances[instance][0]
    if REGISTER.match(master):
        return f"register {base_name(instance)}", pin == "QN"
    if master.startswith("fakeram"):
        return f"macro {instance} {pin}", False
    return "", False


def order(netlist):
    """Gate outputs in an order in which every gate follows its inputs."""
    done = set()
    result = []
    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in done:
                stack.pop()
                continue
            name, _ = leaf_name(netlist, net)
            if name != "":
                done.add(net)
                stack.pop()
                continue
            instance, _ = netlist.driver[net]
            waiting = [input_net for _, input_net in netlist.inputs_of[instance] if input_net not in done]
            if waiting:
                stack.extend(waiting)
                continue
            done.add(net)
            result.append(net)
            stack.pop()
    return result


def all_nets(netlist):
    nets = set(netlist.driver) | {netlist.find(bit) for bit in netlist.outputs | netlist.inputs}
    return nets | {net for pins in netlist.inputs_of.values() for _, net in pins}


def compared_points(netlist):
    """Register and macro inputs and output ports by name, each with its net."""
    points = {}
    for instance, master in netlist.registers().items():
        for pin, net in netlist.inputs_of[instance]:
            points[f"{base_name(instance)}/{pin}"] = net
    for instance in netlist.macros():
        for pin, net in netlist.inputs_of[instance]:
            points[f"{instance}/{pin}"] = net
    for bit in netlist.outputs:
        points[f"output {bit}"] = netlist.find(bit)
    return points


def simulate(netlist, logic, gates, leaves, mask):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        name, inverted = leaf_name(netlist, net)
        if name is None:
            result = mask if inverted else 0
        else:
            result = leaves.setdefault(name, random.getrandbits(mask.bit_length()))
            result = ~result & mask if inverted else result
        values[net] = result
        return result

    for net in gates:
        instance, pin = netlist.driver[net]
        master = netlist.instances[instance][0]
        inputs = {name: value(input_net) for name, input_net in netlist.inputs_of[instance]}
        function = logic.of(master, pin)
        values[net] = mask if function == "1" else 0 if function == "0" else evaluate(function, inputs, mask)
    return value


def write_blif(path, netlist, logic, gates, points, leaves):
    """The netlist's logic from the leaves to the compared points, one .names table a gate."""
    names = {}

    def name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    with open(path, "w") as blif:
        blif.write(".model logic\n.inputs " + " ".join(f"i{index}" for index in range(len(leaves))) + "\n")
        blif.write(".outputs " + " ".join(f"o{index}" for index in range(len(points))) + "\n")
        leaf_index = {leaf: index for index, leaf in enumerate(leaves)}
        for net in sorted(all_nets(netlist)):
            leaf, inverted = leaf_name(netlist, net)
            if leaf == "" or net in names:
                continue
            if leaf is None:
                blif.write(f".names {name(net)}\n" + ("1\n" if inverted else ""))
            else:
                blif.write(f".names i{leaf_index[leaf]} {name(net)}\n{'0' if inverted else '1'} 1\n")
        for net in gates:
            instance, pin = netlist.driver[net]
            master = netlist.instances[instance][0]
            pins = netlist.inputs_of[instance]
            function = logic.of(master, pin)
            if function in ("0", "1"):
                blif.write(f".names {name(net)}\n" + ("1\n" if function == "1" else ""))
                continue
            rows = []
            for pattern in range(1 << len(pins)):
                values = {pin_name: (pattern >> (len(pins) - 1 - index)) & 1 for index, (pin_name, _) in enumerate(pins)}
                if evaluate(function, values, 1):
                    rows.append("".join(str(values[pin_name]) for pin_name, _ in pins) + " 1")
            blif.write(f".names {' '.join(name(input_net) for _, input_net in pins)} {name(net)}\n")
            blif.write("".join(row + "\n" for row in rows))
        for index, (_, net) in enumerate(points):
            blif.write(f".names {name(net)} o{index}\n1 1\n")
        blif.write(".end\n")


def functional_changes(frozen, patched, rounds, width):
    """Compared points whose function differs, found by random simulation; the rest is proved by ABC."""
    logic = Logic(read_functions())
    frozen_gates, patched_gates = order(frozen), order(patched)
    frozen_points, patched_points = compared_points(frozen), compared_points(patched)
    common = sorted(set(frozen_points) & set(patched_points))
    mask = (1 << width) - 1
    differ = set()
    random.seed(1)
    for round_number in range(rounds):
        leaves = {}
        frozen_value = simulate(frozen, logic, frozen_gates, leaves, mask)
        patched_value = simulate(patched, logic, patched_gates, leaves, mask)
        found = {label for label in common if frozen_value(frozen_points[label]) != patched_value(patched_points[label])}
        progress(f"simulation round {round_number + 1}: {len(found - differ)} more points differ, {len(differ | found)} in all")
        differ |= found

    # Prove that every other compared point keeps its function
    same = [label for label in common if label not in differ]
    leaves = sorted({leaf_name(netlist, net)[0] for netlist in (frozen, patched) for net in all_nets(netlist)} - {"", None})
    with tempfile.TemporaryDirectory() as folder:
        frozen_blif, patched_blif = os.path.join(folder, "frozen.blif"), os.path.join(folder, "patched.blif")
        write_blif(frozen_blif, frozen, logic, frozen_gates, [(label, frozen_points[label]) for label in same], leaves)
        write_blif(patched_blif, patched, logic, patched_gates, [(label, patched_points[label]) for label in same], leaves)
        progress(f"proving {len(same)} points equal with ABC")
        done = subprocess.run(["yosys-abc", "-c", f"cec {frozen_blif} {patched_blif}"], capture_output=True, text=True)
    verdict = [line for line in done.stdout.splitlines() if "equivalent" in line.lower()]
    progress(f"ABC: {verdict[-1].strip() if verdict else done.stdout.strip()[-300:]}")
    proved = bool(verdict) and "NOT" not in verdict[-1] and "are equivalent" in verdict[-1]
    return differ, proved


def main():
    parser = argparse.ArgumentParser(description="Compare the register cones of two netlists")
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--list", help="file for the new and changed registers, one a line with its tag")
    parser.add_argument("--exact", action="store_true", help="compare cell sizes, flavours and pin order too")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of random simulation")
    parser.add_argument("--width", type=int, default=4096, help="random patterns a round")
    arguments = parser.parse_args()

    directions = read_directions()
    netlists = []
    for path in (arguments.frozen, arguments.patched):
        progress(f"reading {path}")
        netlist = Netlist(path, directions)
        netlist.finish()
        netlists.append(netlist)
        progress(f"{len(netlist.instances)} cells, {len(netlist.registers())} registers, "
                 f"{len(netlist.macros())} macros")
    frozen, patched = netlists

    # Match the registers by name without the Yosys type suffix
    old = {base_name(name): name for name in frozen.registers()}
    new = {base_name(name): name for name in patched.registers()}
    added = sorted(set(new) - set(old))
    missing = sorted(set(old) - set(new))
    renamed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    progress(f"{len(added)} new registers, {len(missing)} missing, {len(renamed)} with another type suffix")
    for name in added:
        progress(f"new {new[name]} {patched.registers()[new[name]]}")
    for name in missing:
        progress(f"missing {old[name]} {frozen.registers()[old[name]]}")
    for name in renamed:
        progress(f"suffix {old[name]} -> {new[name]}")

    # Compare the cones by structure
    logic = not arguments.exact
    frozen_cones, patched_cones = Cones(frozen, logic), Cones(patched, logic)
    by_structure = []
    for name in sorted(set(old) & set(new)):
        if frozen_cones.register(old[name]) != patched_cones.register(new[name]):
            by_structure.append(name)
    progress(f"by structure ({'exact cells' if arguments.exact else 'logic, buffers passed through'}): "
             f"{len(by_structure)} registers with another cone")

    # Compare the cones by function
    differ, proved = functional_changes(frozen, patched, arguments.rounds, arguments.width)
    changed = sorted({label.rsplit("/", 1)[0] for label in differ if label.rsplit("/", 1)[0] in old})
    macro_pins = sorted(label for label in differ if label.rsplit("/", 1)[0] not in old and not label.startswith("output "))
    outputs = sorted(label for label in differ if label.startswith("output "))
    for name in changed:
        pins = sorted(label.rsplit("/", 1)[1] for label in differ if label.rsplit("/", 1)[0] == name)
        progress(f"changed {new[name]} {patched.registers()[new[name]]} ({', '.join(pins)})")
    progress(f"by function: {len(changed)} registers, {len(macro_pins)} macro inputs and {len(outputs)} outputs "
             f"with another next-state function; the rest {'proved equal' if proved else 'NOT proved equal'}")
    for label in macro_pins + outputs:
        progress(f"changed {label}")
    unexplained = sorted(set(changed) - set(by_structure))
    if unexplained:
        progress(f"ERROR registers that differ by function but not by structure: {' '.join(unexplained)}")

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for name in added:
                listing.write(f"{new[name]} new\n")
            for name in changed:
                listing.write(f"{new[name]} changed\n")
        progress(f"wrote {len(added) + len(changed)} registers to {arguments.list}")
    return 0 if not missing and proved and not unexplained else 1

if __name__ == "__main__":
    sys.exit(main())
