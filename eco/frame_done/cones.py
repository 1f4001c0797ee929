"""Next-state cones of the frame_done patch."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


def progress(message):
    print(f"cones: {message}", flush=True)


def fail(message):
    sys.exit(f"cones: ERROR {message}")


def database_name(escaped):
    """An escaped Verilog name as OpenDB spells it: brackets inside the name carry a backslash."""
    return escaped[1:].replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def base_name(name):
    return SUFFIX.sub("", name)


# Read the master table that the layout session wrote
class Library:
    def __init__(self, path):
        self.kind = {}
        self.pins = defaultdict(dict)
        self.output_pins = {}
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "master":
                    _, master, master_class = fields
                    self.kind[master] = self.classify(master, master_class)
                elif fields[0] == "pin":
                    _, master, pin, direction, signal = fields
                    if signal not in ("POWER", "GROUND"):
                        self.pins[master][pin] = direction

    @staticmethod
    def classify(master, master_class):
        if master_class.startswith("BLOCK"):
            return "macro"
        if re.match(r"(SDF|DFF|ASYNC_DFF)", master):
            return "flop"
        if re.match(r"(DHL|DLL)", master):
            return "latch"
        if master.startswith("ICG"):
            return "clock_gate"
        return "gate"

    def outputs(self, master):
        if master not in self.output_pins:
            self.output_pins[master] = {pin for pin, direction in self.pins[master].items() if direction == "OUTPUT"}
        return self.output_pins[master]

    def bus(self, master, pin):
        """Member pins of a bus pin, most significant first, or None for a scalar pin."""
        if pin in self.pins[master]:
            return None
        members = []
        for name in self.pins[master]:
            match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
            if match:
                members.append((int(match.group(1)), name))
        if not members:
            fail(f"{master} has no pin {pin}")
        return [name for _, name in sorted(members, reverse=True)]


# Read a flat structural netlist as Yosys writes it
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.buses = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.read()

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        found = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                fail(f"{self.path}: cannot read '{text[position:position + 40]}'")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                found.append((kind, match.group(kind)))
        if position != len(text):
            fail(f"{self.path}: cannot read '{text[position:position + 40]}'")
        return found

    def statements(self, tokens):
        current = []
        for token in tokens:
            if token == ("symbol", ";"):
                yield current
                current = []
            elif token[1] in ("endmodule",) and token[0] == "name":
                continue
            else:
                current.append(token)

    def scalar(self, token):
        kind, text = token
        return database_name(text) if kind == "escaped" else text

    def identifier(self, token):
        kind, text = token
        return text[1:] if kind == "escaped" else text

    def expression(self, tokens, index):
        """The bits of the expression at tokens[index], most significant first, and the index after it."""
        kind, text = tokens[index]
        if (kind, text) == ("symbol", "{"):
            if tokens[index + 1][0] == "number" and tokens[index + 2] == ("symbol", "{"):
                count = int(tokens[index + 1][1])
                inner, index = self.expression(tokens, index + 2)
                if tokens[index] != ("symbol", "}"):
                    fail(f"{self.path}: unclosed replication")
                return inner * count, index + 1
            bits = []
            index += 1
            while True:
                part, index = self.expression(tokens, index)
                bits += part
                if tokens[index] == ("symbol", ","):
                    index += 1
                elif tokens[index] == ("symbol", "}"):
                    return bits, index + 1
                else:
                    fail(f"{self.path}: bad concatenation near {tokens[index][1]}")
        if kind == "constant":
            return self.constant(text), index + 1
        if kind not in ("name", "escaped"):
            fail(f"{self.path}: unexpected '{text}' in an expression")
        base = self.identifier(tokens[index])
        index += 1
        if index < len(tokens) and tokens[index] == ("symbol", "["):
            first = int(tokens[index + 1][1])
            if tokens[index + 2] == ("symbol", ":"):
                last = int(tokens[index + 3][1])
                index += 5
                step = -1 if first >= last else 1
                return [f"{base}[{bit}]" for bit in range(first, last + step, step)], index
            return [f"{base}[{first}]"], index + 3
        if base in self.buses:
            first, last = self.buses[base]
            step = -1 if first >= last else 1
            return [f"{base}[{bit}]" for bit in range(first, last + step, step)], index
        return [self.scalar(tokens[index - 1])], index

    @staticmethod
    def constant(text):
        text = text.replace(" ", "").replace("_", "")
        width, value = text.split("'")
        radix, digits = value[0].lower(), value[1:]
        if radix == "s":
            radix, digits = digits[0].lower(), digits[1:]
        bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(radix)
        if bits_per_digit is None:
            number = int(digits)
            bits = bin(number)[2:]
        else:
            bits = "".join(
                digit.lower() * bits_per_digit if digit.lower() in "xz?" else
                bin(int(digit, 16 if radix == "h" else 8 if radix == "o" else 2))[2:].zfill(bits_per_digit)
                for digit in digits)
        width = int(width) if width else len(bits)
        bits = bits.rjust(width, "0")[-width:]
        return [f"<{bit if bit in '01' else 'x'}>" for bit in bits]

    def read(self):
        with open(self.path) as source:
            tokens = self.tokens(source.read())
        instances = []
        assigns = []
        for statement in self.statements(tokens):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                continue
            if head in DECLARATIONS:
                self.declare(head, statement)
            elif head == "assign":
                assigns.append(statement)
            else:
                instances.append(statement)
        for statement in assigns:
            equals = statement.index(("symbol", "="))
            left, _ = self.expression(statement, 1)
            right, _ = self.expression(statement, equals + 1)
            if len(left) != len(right):
                fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.alias[target] = source
        for port in self.inputs:
            self.drivers[self.resolve(port)] = ("port", port)
        for port in self.outputs:
            self.loads[self.resolve(port)].append(("port", port))
        for statement in instances:
            self.instance(statement)

    def declare(self, head, statement):
        index = 1
        span = None
        if statement[index] == ("symbol", "["):
            span = (int(statement[index + 1][1]), int(statement[index + 3][1]))
            index += 5
        for token in statement[index:]:
            if token == ("symbol", ","):
                continue
            name = self.identifier(token)
            if span:
                self.buses[name] = span
                first, last = span
                step = -1 if first >= last else 1
                bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            else:
                bits = [self.scalar(token)]
            if head == "input":
                self.inputs += bits
            elif head == "output":
                self.outputs += bits
            elif head == "inout":
                fail(f"{self.path}: inout port {name} is not handled")

    def instance(self, statement):
        cell = statement[0][1]
        index = 1
        if statement[index] == ("symbol", "#"):
            depth = 0
            while True:
                index += 1
                if statement[index] == ("symbol", "("):
                    depth += 1
                elif statement[index] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = self.scalar(statement[index])
        if cell not in self.library.kind:
            fail(f"{self.path}: {name} is a {cell}, which the database's libraries lack")
        index += 2
        pins = {}
        outputs = self.library.outputs(cell)
        while statement[index] != ("symbol", ")"):
            if statement[index] == ("symbol", ","):
                index += 1
                continue
            if statement[index] != ("symbol", "."):
                fail(f"{self.path}: {name} has a connection by position")
            pin = statement[index + 1][1]
            index += 3
            bits = []
            if statement[index] != ("symbol", ")"):
                bits, index = self.expression(statement, index)
            index += 1
            members = self.library.bus(cell, pin)
            if members is None:
                if len(bits) > 1:
                    fail(f"{self.path}: {name}/{pin} takes one bit, not {len(bits)}")
                members = [pin]
            elif bits and len(bits) != len(members):
                fail(f"{self.path}: {name}/{pin} has {len(members)} bits, connected to {len(bits)}")
            for member, bit in zip(members, bits):
                bit = self.resolve(bit)
                pins[member] = bit
                if member in outputs:
                    if bit in self.drivers:
                        fail(f"{self.path}: {bit} has two drivers")
                    self.drivers[bit] = (name, member)
                else:
                    self.loads[bit].append((name, member))
        self.instances[name] = (cell, pins)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assign loop at {bit}")
        return bit

    def kind(self, name):
        return self.library.kind[self.instances[name][0]]

    def registers(self):
        return [name for name, (cell, _) in self.instances.items() if self.library.kind[cell] in ("flop", "latch")]


# Structural numbers of nets, so that equal logic of equal leaves reads equal
class Structure:
    def __init__(self, netlist, register_name):
        self.netlist = netlist
        self.register_name = register_name
        self.numbers = {}

    def leaf(self, bit):
        if bit.startswith("<"):
            return ("constant", bit)
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            return ("undriven",)
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind in ("flop", "latch"):
            return ("register", self.register_name(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        return None

    def number(self, start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.numbers:
                stack.pop()
                continue
            leaf = self.leaf(bit)
            if leaf is not None:
                self.numbers[bit] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.drivers[bit]
            cell, pins = self.netlist.instances[name]
            inputs = sorted((member, net) for member, net in pins.items()
                            if member not in self.netlist.library.outputs(cell))
            waiting = [net for _, net in inputs if net not in self.numbers]
            if waiting:
                stack += waiting
                if len(stack) > 2_000_000:
                    fail(f"combinational loop near {bit}")
                continue
            key = (cell, pin, tuple((member, self.numbers[net]) for member, net in inputs))
            self.numbers[bit] = hashlib.sha1(repr(key).encode()).hexdigest()
            stack.pop()
        return self.numbers[start]


def data_pin(netlist, name):
    cell, pins = netlist.instances[name]
    if "D" not in netlist.library.pins[cell]:
        fail(f"{name} ({cell}) has no D pin")
    return pins.get("D")


# Read the register list
def listed_registers(path, patched):
    by_plain = {}
    by_base = defaultdict(list)
    for name in patched.registers():
        by_plain[plain(name)] = name
        by_base[plain(base_name(name))].append(name)
    chosen = []
    with open(path) as listing:
        lines = [line.split("#", 1)[0].strip() for line in listing]
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        found = []
        for token in line.replace(",", " ").split():
            token = plain(token.lstrip("\\"))
            if token in by_plain:
                found.append(by_plain[token])
            elif token in by_base:
                found += by_base[token]
            else:
                found += [name for key, names in by_base.items() if key.startswith(token + "[") for name in names]
        if not found and number > 1:
            fail(f"{path}:{number}: '{line}' names no register of the patched netlist")
        chosen += found
    return list(dict.fromkeys(chosen))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--comparison", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.masters)
    frozen = Netlist(arguments.frozen, library)
    progress(f"frozen netlist: {len(frozen.instances)} cells, {len(frozen.registers())} registers")
    patched = Netlist(arguments.patched, library)
    progress(f"patched netlist: {len(patched.instances)} cells, {len(patched.registers())} registers")

    # Match the registers by name, then by name without the Yosys type suffix
    frozen_registers = set(frozen.registers())
    frozen_by_base = defaultdict(list)
    for name in frozen_registers:
        frozen_by_base[base_name(name)].append(name)
    counterpart = {}
    for name in patched.registers():
        if name in frozen_registers:
            counterpart[name] = name
        elif len(frozen_by_base.get(base_name(name), [])) == 1:
            counterpart[name] = frozen_by_base[base_name(name)][0]
            progress(f"register {name} is {counterpart[name]} in the frozen netlist")
    gone = frozen_registers - set(counterpart.values())
    if gone:
        fail(f"{len(gone)} registers of the frozen netlist are missing from the patched one: "
             + " ".join(sorted(gone)[:10]))
    for name in set(frozen.instances) & set(patched.instances):
        if frozen.kind(name) == "macro" and patched.kind(name) != "macro":
            fail(f"macro {name} is a {patched.instances[name][0]} in the patched netlist")

    # Compare every cone by structure
    frozen_structure = Structure(frozen, lambda name: name)
    patched_structure = Structure(patched, lambda name: counterpart.get(name, name))
    listed = listed_registers(arguments.registers, patched)
    progress(f"{len(listed)} registers in {arguments.registers}")
    listed_set = set(listed)
    rows = []
    differs = []
    for name in sorted(patched.registers()):
        d_bit = data_pin(patched, name)
        if name not in counterpart:
            state = "new"
        else:
            old = data_pin(frozen, counterpart[name])
            same = (old is None and d_bit is None) or (
                old is not None and d_bit is not None
                and frozen_structure.number(old) == patched_structure.number(d_bit))
            state = "same" if same else "differs"
        if state != "same":
            differs.append(name)
        rows.append((name, state, "listed" if name in listed_set else "-"))
    ends = []
    for port in patched.outputs:
        if port in frozen.outputs:
            ends.append((f"port {port}", frozen.resolve(port), patched.resolve(port)))
    for name, (cell, pins) in patched.instances.items():
        kind = patched.kind(name)
        if kind not in ("macro", "clock_gate") or name not in frozen.instances:
            continue
        old_pins = frozen.instances[name][1]
        for pin, bit in pins.items():
            if pin not in library.outputs(cell) and pin in old_pins:
                ends.append((f"{kind} {name}/{pin}", old_pins[pin], bit))
    unpatched = [label for label, old, new in ends
                 if frozen_structure.number(old) != patched_structure.number(new)]
    with open(arguments.comparison, "w") as table:
        table.write("register\tcone\tlist\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
        for label in unpatched:
            table.write(f"{label}\tdiffers\tnot patched\n")
    new_registers = [name for name in patched.registers() if name not in counterpart]
    progress(f"by structure: {len(new_registers)} new registers, "
             f"{len(differs) - len(new_registers)} existing registers with another cone, "
             f"{len(unpatched)} other cone ends that differ")
    # Synthesis maps unchanged logic differently after a change elsewhere, so a difference of structure
    # alone is no change: the register list, from the functional comparison, decides what is patched.
    unlisted = [name for name in differs if name not in listed_set and name in counterpart]
    if unlisted or unpatched:
        progress(f"note: {len(unlisted)} unlisted registers and {len(unpatched)} ports, clock-gate enables and "
                 f"macro inputs differ by structure only and keep their logic ({arguments.comparison})")
    missing = [name for name in new_registers if name not in listed_set]
    if missing:
        fail(f"new registers missing from the list: {' '.join(missing)}")
    targets = []
    for name in listed:
        if name in counterpart and name not in differs:
            progress(f"{name} is listed, but its cone is unchanged by structure, so it is left as it is")
        else:
            targets.append(name)

    # Copy the cones
    net_ids = {}
    net_records = []
    gates = {}

    def net_id(bit):
        if bit not in net_ids:
            net_ids[bit] = f"n{len(net_ids) + 1}"
            queue.append(bit)
        return net_ids[bit]

    queue = []
    registers = []
    for name in targets:
        cell, pins = patched.instances[name]
        if "D" not in pins:
            fail(f"{name} has no D connection")
        clock_kind, clock_source, inversions = trace_clock(patched, pins.get("CLK"), name)
        registers.append([
            "new" if name not in counterpart else "changed", counterpart.get(name, name), cell,
            clock_kind, clock_source, str(inversions), net_id(pins["D"])])
    while queue:
        bit = queue.pop()
        identifier = net_ids[bit]
        if bit.startswith("<"):
            fail(f"a cone reaches the constant {bit} through an assign; tie cells are not added for it")
        driver = patched.drivers.get(bit)
        if driver is None:
            fail(f"net {bit} of a patched cone has no driver")
        if driver[0] == "port":
            if driver[1] not in frozen.inputs:
                fail(f"input {driver[1]} is not a port of the frozen netlist")
            net_records.append(("net", identifier, "port", driver[1]))
            continue
        name, pin = driver
        kind = patched.kind(name)
        if kind in ("flop", "latch"):
            register = counterpart.get(name)
            if register is None and name not in targets:
                fail(f"register {name} feeds a patched cone, but is neither in the database nor listed")
            net_records.append(("net", identifier, "register", register or name, pin))
        elif kind == "macro":
            if name not in frozen.instances:
                fail(f"macro {name} is not in the frozen netlist")
            net_records.append(("net", identifier, "macro", name, pin))
        elif kind == "clock_gate":
            fail(f"the clock gate {name} drives a next-state cone")
        else:
            net_records.append(("net", identifier, "new"))
            if name not in gates:
                cell, pins = patched.instances[name]
                gates[name] = (cell, {member: net_id(net) for member, net in sorted(pins.items())})

    # Each new register may feed only what is copied
    copied = set(gates)
    for name in targets:
        if name in counterpart:
            continue
        cell, pins = patched.instances[name]
        for pin in library.outputs(cell):
            for load, load_pin in patched.loads.get(pins.get(pin), []):
                if load == "port":
                    fail(f"new register {name} drives the port {load_pin}")
                if load not in copied and not (load in targets and load_pin == "D"):
                    fail(f"new register {name} drives {load}/{load_pin}, outside the patched cones")

    with open(arguments.patch, "w") as patch:
        for register in registers:
            patch.write("\t".join(["register"] + register) + "\n")
        for record in net_records:
            patch.write("\t".join(record) + "\n")
        for name, (cell, pins) in gates.items():
            patch.write("\t".join(["gate", name, cell] + [f"{pin}={net}" for pin, net in pins.items()]) + "\n")
    progress(f"patch: {len(registers)} registers ({sum(r[0] == 'new' for r in registers)} new), "
             f"{len(gates)} gates, {len(net_records)} nets, written to {arguments.patch}")


def trace_clock(netlist, bit, register):
    """(port or gate, its name, inversions on the way) for a register's clock in the patched netlist."""
    inversions = 0
    for _ in range(100):
        if bit is None:
            fail(f"{register} has no clock")
        driver = netlist.drivers.get(bit)
        if driver is None:
            fail(f"the clock of {register} has no driver")
        if driver[0] == "port":
            return "port", driver[1], inversions
        name, pin = driver
        cell, pins = netlist.instances[name]
        kind = netlist.kind(name)
        if kind == "clock_gate":
            return "gate", name, inversions
        inputs = [net for member, net in pins.items() if member not in netlist.library.outputs(cell)]
        if kind != "gate" or len(inputs) != 1 or not re.match(r"(BUF|HB|INV|CKINV)", cell):
            fail(f"the clock of {register} comes from {name} ({cell}), which is no buffer, inverter or clock gate")
        if re.match(r"(INV|CKINV)", cell):
            inversions += 1
        bit = inputs[0]
    fail(f"the clock of {register} passes over 100 cells")


if __name__ == "__main__":
    main()
