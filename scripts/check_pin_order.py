# Pin order check

import argparse
import csv
import re
import sys
import tempfile
from pathlib import Path

HEADER = ["name", "direction", "edge", "layer", "x_um", "y_um", "order"]
DIE_LINE = re.compile(r"# block (\w+) die_um (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)")
PIN_NAME = re.compile(r"[A-Za-z_]\w*(\[\d+\])?")
LAYER_NAME = re.compile(r"[A-Za-z]\w*")
NUMBER = re.compile(r"-?\d+(\.\d+)?")
EDGES = ("north", "south", "east", "west", "inside", "area")
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}

PORT_TABLE = "Whitchurch-HDR interface, section Ports"
PIN_ORDER = "Whitchurch-HDR interface, section Ports, Pin order"
BUDGETS = "Integration notes, section Ports and budgets"
POWER = "Integration notes, section Power"

# Port table
# Name, direction and width of every port, from Whitchurch-HDR interface, section Ports.
PORTS = [
    ("clk", "in", 1), ("lite_clk", "in", 1), ("rst_n", "in", 1), ("lite_rst_n", "in", 1),
    ("s_axis_tdata", "in", 24), ("s_axis_tuser", "in", 2), ("s_axis_tlast", "in", 1),
    ("s_axis_tvalid", "in", 1), ("s_axis_tready", "out", 1),
    ("m_axis_tdata", "out", 96), ("m_axis_tuser", "out", 1), ("m_axis_tlast", "out", 1),
    ("m_axis_tvalid", "out", 1), ("m_axis_tready", "in", 1),
    ("s_axil_awaddr", "in", 8), ("s_axil_awvalid", "in", 1), ("s_axil_awready", "out", 1),
    ("s_axil_wdata", "in", 32), ("s_axil_wstrb", "in", 4), ("s_axil_wvalid", "in", 1),
    ("s_axil_wready", "out", 1),
    ("s_axil_bresp", "out", 2), ("s_axil_bvalid", "out", 1), ("s_axil_bready", "in", 1),
    ("s_axil_araddr", "in", 8), ("s_axil_arvalid", "in", 1), ("s_axil_arready", "out", 1),
    ("s_axil_rdata", "out", 32), ("s_axil_rresp", "out", 2), ("s_axil_rvalid", "out", 1),
    ("s_axil_rready", "in", 1),
    ("scan_en", "in", 1), ("scan_in", "in", 16), ("scan_out", "out", 16),
]
WIDTHS = {name: width for name, _, width in PORTS}

# Port groups and their edges
# From Whitchurch-HDR interface, section Ports, Pin order, and Integration notes, section Ports and budgets.
GROUPS = [
    ("input stream", "north", ["s_axis_tdata", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready"]),
    ("output stream", "north", ["m_axis_tdata", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]),
    ("AXI4-Lite slave", "west", [name for name, _, _ in PORTS if name.startswith("s_axil_")]),
    ("clocks", "west", ["clk", "lite_clk"]),
    ("resets", "west", ["rst_n", "lite_rst_n"]),
    ("scan ports", "west", ["scan_en", "scan_in", "scan_out"]),
]

# Clock window on the west edge
# Take "near its middle" as a clock pin centre within a twentieth of the edge length of the middle.
CLOCK_WINDOW = 0.05

# Supply pins
# From Integration notes, section Power: the M8 and M9 straps of VDD and VSS.
SUPPLY_NETS = ["VDD", "VSS"]
SUPPLY_LAYERS = ["M8", "M9"]


def bits(name):
    width = WIDTHS[name]
    return [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]


# Stream order along the north edge, west to east
# From Whitchurch-HDR interface, section Ports, Pin order.
NORTH_ORDER = (bits("s_axis_tdata") + bits("s_axis_tuser") + ["s_axis_tlast", "s_axis_tvalid", "s_axis_tready"]
               + bits("m_axis_tdata") + ["m_axis_tuser", "m_axis_tlast", "m_axis_tvalid", "m_axis_tready"])

EXPECTED_PINS = [pin for name, _, _ in PORTS for pin in bits(name)]
PORT_OF_PIN = {pin: name for name, _, _ in PORTS for pin in bits(name)}
DIRECTION_OF_PORT = {name: direction for name, direction, _ in PORTS}
EDGE_OF_PORT = {name: edge for _, edge, names in GROUPS for name in names}
GROUP_OF_PORT = {name: group for group, _, names in GROUPS for name in names}

# Guard the tables against each other
assert sorted(EDGE_OF_PORT) == sorted(WIDTHS), "every port needs exactly one group"
assert sorted(NORTH_ORDER) == sorted(pin for pin in EXPECTED_PINS if EDGE_OF_PORT[PORT_OF_PIN[pin]] == "north")


class ParseError(Exception):
    pass


def canonical(name):
    """The port-table name of a pin, with a one-bit bus written as name[0] taken as the port itself."""
    # The pin order writes m_axis_tuser[0], while the port table gives it width 1 and a netlist can
    # keep either name, so both are accepted as the same pin.
    match = re.fullmatch(r"(\w+)\[0\]", name)
    if match and WIDTHS.get(match.group(1)) == 1:
        return match.group(1)
    return name


def read_pins(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ParseError(f"{path}: empty file")
    die_match = DIE_LINE.fullmatch(lines[0])
    if not die_match:
        raise ParseError(f"line 1: cannot parse die line: {lines[0]!r}")
    die = [float(value) for value in die_match.groups()[1:]]
    if len(lines) < 2 or lines[1] != ",".join(HEADER):
        raise ParseError(f"line 2: header is not {','.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = next(csv.reader([line])) if line else []
        if (len(fields) != len(HEADER) or not PIN_NAME.fullmatch(fields[0]) or fields[1] not in DIRECTIONS
                or fields[2] not in EDGES or not LAYER_NAME.fullmatch(fields[3])
                or not NUMBER.fullmatch(fields[4]) or not NUMBER.fullmatch(fields[5])
                or not fields[6].isdigit() or int(fields[6]) < 1):
            raise ParseError(f"line {number}: cannot parse: {line!r}")
        rows.append({"name": fields[0], "direction": fields[1], "edge": fields[2], "layer": fields[3],
                     "x": float(fields[4]), "y": float(fields[5]), "order": int(fields[6]), "line": number})
    if not rows:
        raise ParseError(f"{path}: no pin rows")
    return die, rows


class Check:
    def __init__(self, die, rows):
        self.die = die
        self.rows = rows
        self.supply = [row for row in rows if row["name"] in SUPPLY_NETS or row["edge"] == "area"]
        self.signal = [row for row in rows if row not in self.supply]
        self.failed = []
        self.count = 0

    def report(self, rule, citation, problems):
        self.count += 1
        status = "FAIL" if problems else "PASS"
        print(f"  {status}  {rule} ({citation})")
        for problem in problems[:5]:
            print(f"          {problem}")
        if len(problems) > 5:
            print(f"          and {len(problems) - 5} more")
        if problems:
            self.failed.append(rule)

    def group_of(self, row):
        return GROUP_OF_PORT.get(PORT_OF_PIN.get(canonical(row["name"])))

    def pins_on(self, edge):
        return sorted((row for row in self.signal if row["edge"] == edge), key=lambda row: row["order"])

    def check_numbering(self):
        problems = []
        for edge in EDGES:
            if edge == "area":
                continue
            along = "x" if edge in ("north", "south", "inside") else "y"
            pins = self.pins_on(edge)
            if [row["order"] for row in pins] != list(range(1, len(pins) + 1)):
                problems.append(f"{edge} edge: order does not run from 1 to {len(pins)}")
            for before, after in zip(pins, pins[1:]):
                if after[along] <= before[along]:
                    problems.append(f"{edge} edge: {after['name']} (order {after['order']}) is not past "
                                    f"{before['name']} at {along} = {before[along]:.4f}")
        for layer in sorted({row["layer"] for row in self.supply}):
            orders = sorted(row["order"] for row in self.supply if row["layer"] == layer)
            if orders != list(range(1, len(orders) + 1)):
                problems.append(f"supply on {layer}: order does not run from 1 to {len(orders)}")
        self.report("order column runs from 1 along each edge and follows the positions", "pin-order file",
                    problems)

    def check_presence(self):
        seen = {}
        problems = []
        for row in self.signal:
            pin = canonical(row["name"])
            if pin not in PORT_OF_PIN:
                problems.append(f"{row['name']} (line {row['line']}) is not in the port table")
            seen.setdefault(pin, []).append(row)
        for pin in EXPECTED_PINS:
            found = seen.get(pin, [])
            if not found:
                problems.append(f"{pin} is missing")
            elif len(found) > 1:
                problems.append(f"{pin} appears {len(found)} times (lines "
                                f"{', '.join(str(row['line']) for row in found)})")
        self.report(f"every port bit present exactly once ({len(EXPECTED_PINS)} signal pins), no other signal pin",
                    PORT_TABLE, problems)

    def check_directions(self):
        problems = []
        for row in self.signal:
            port = PORT_OF_PIN.get(canonical(row["name"]))
            if port and DIRECTIONS[row["direction"]] != DIRECTION_OF_PORT[port]:
                problems.append(f"{row['name']} is {row['direction']}, the port table gives {DIRECTION_OF_PORT[port]}")
        self.report("pin directions match the port table", PORT_TABLE, problems)

    def check_edges(self):
        for group, edge, ports in GROUPS:
            rows = [row for row in self.signal if PORT_OF_PIN.get(canonical(row["name"])) in ports]
            problems = [f"{row['name']} is on the {row['edge']} edge" for row in rows if row["edge"] != edge]
            self.report(f"{group} on the {edge} edge ({len(rows)} pins)", f"{PIN_ORDER}; {BUDGETS}", problems)

    def check_north_order(self):
        found = [canonical(row["name"]) for row in self.pins_on("north")]
        problems = []
        if found != NORTH_ORDER:
            for index in range(max(len(found), len(NORTH_ORDER))):
                expected = NORTH_ORDER[index] if index < len(NORTH_ORDER) else "nothing"
                placed = found[index] if index < len(found) else "nothing"
                if expected != placed:
                    problems.append(f"north pin {index + 1} is {placed}, expected {expected}")
                    break
            if len(found) != len(NORTH_ORDER):
                problems.append(f"{len(found)} pins on the north edge, {len(NORTH_ORDER)} expected")
        self.report("stream bits along the north edge in the spine's order, west to east", PIN_ORDER, problems)

    def check_input_west_of_output(self):
        north = self.pins_on("north")
        inputs = [row for row in north if self.group_of(row) == "input stream"]
        outputs = [row for row in north if self.group_of(row) == "output stream"]
        problems = []
        if not inputs or not outputs:
            problems.append("an input or output stream pin is missing from the north edge")
        else:
            east_input = max(inputs, key=lambda row: row["x"])
            west_output = min(outputs, key=lambda row: row["x"])
            if east_input["x"] >= west_output["x"]:
                problems.append(f"{east_input['name']} at x = {east_input['x']:.4f} is not west of "
                                f"{west_output['name']} at x = {west_output['x']:.4f}")
        self.report("input stream bus west of output stream bus", BUDGETS, problems)

    def check_halves(self):
        middle = (self.die[0] + self.die[2]) / 2
        problems = []
        for row in self.pins_on("north"):
            group = self.group_of(row)
            if group == "input stream" and row["x"] >= middle:
                problems.append(f"{row['name']} at x = {row['x']:.4f} is not in the west half (middle {middle:.4f})")
            if group == "output stream" and row["x"] <= middle:
                problems.append(f"{row['name']} at x = {row['x']:.4f} is not in the east half (middle {middle:.4f})")
        self.report("input stream in the west half of the north edge, output stream in the east half", PIN_ORDER,
                    problems)

    def check_clocks(self):
        middle = (self.die[1] + self.die[3]) / 2
        window = CLOCK_WINDOW * (self.die[3] - self.die[1])
        problems = []
        for clock in ("clk", "lite_clk"):
            rows = [row for row in self.signal if canonical(row["name"]) == clock]
            if not rows:
                problems.append(f"{clock} is missing")
            for row in rows:
                if row["edge"] != "west" or abs(row["y"] - middle) > window:
                    problems.append(f"{clock} on the {row['edge']} edge at y = {row['y']:.4f}, "
                                    f"outside {middle:.4f} +/- {window:.4f}")
        self.report(f"clocks within {CLOCK_WINDOW * 100:.0f}% of the edge length of the west edge's middle",
                    PIN_ORDER, problems)

    def check_supply(self):
        problems = []
        for row in self.supply:
            if row["name"] not in SUPPLY_NETS:
                problems.append(f"{row['name']} (line {row['line']}) is an area pin but not a supply")
            elif row["edge"] != "area":
                problems.append(f"{row['name']} shape (line {row['line']}) is on the {row['edge']} edge")
            elif row["layer"] not in SUPPLY_LAYERS:
                problems.append(f"{row['name']} shape (line {row['line']}) is on {row['layer']}")
        for net in SUPPLY_NETS:
            for layer in SUPPLY_LAYERS:
                if not any(row["name"] == net and row["layer"] == layer for row in self.supply):
                    problems.append(f"{net} has no pin on {layer}")
        counts = ", ".join(f"{net} {sum(1 for row in self.supply if row['name'] == net)}" for net in SUPPLY_NETS)
        self.report(f"supply pins are {' and '.join(SUPPLY_LAYERS)} straps of {' and '.join(SUPPLY_NETS)} "
                    f"({counts} shapes)", POWER, problems)

    def run(self):
        self.check_numbering()
        self.check_presence()
        self.check_directions()
        self.check_edges()
        self.check_north_order()
        self.check_input_west_of_output()
        self.check_halves()
        self.check_clocks()
        self.check_supply()
        return self.failed


def check_file(path):
    """Run every rule on one file: 0 when all pass, 1 on a failed rule, 2 on a file that cannot be read."""
    print(f"Pin order check: {path}")
    try:
        die, rows = read_pins(path)
    except (OSError, ValueError, csv.Error, ParseError) as error:
        print(f"  FAIL  cannot read the pin-order file: {error}")
        return 2, ["parse"]
    check = Check(die, rows)
    print(f"  {len(check.signal)} signal pins, {len(check.supply)} supply shapes, die "
          f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    failed = check.run()
    if failed:
        print(f"Pin order check FAILED: {len(failed)} of {check.count} rules")
        return 1, failed
    print(f"Pin order check passed: {check.count} rules")
    return 0, []


def write_copy(source, target, change):
    lines = Path(source).read_text().splitlines()
    rows = [next(csv.reader([line])) for line in lines[2:]]
    change(rows)
    with open(target, "w", newline="") as copy:
        copy.write(lines[0] + "\n" + lines[1] + "\n")
        csv.writer(copy, lineterminator="\n").writerows(rows)


def renumber(rows, edge):
    along = 4 if edge in ("north", "south") else 5
    pins = sorted((row for row in rows if row[2] == edge), key=lambda row: float(row[along]))
    for order, row in enumerate(pins, start=1):
        row[6] = str(order)


def swap_stream_bits(rows):
    names = {row[0]: row for row in rows}
    first, second = names["m_axis_tdata[47]"], names["m_axis_tdata[48]"]
    first[0], second[0] = second[0], first[0]


def move_west_pin_north(rows):
    names = {row[0]: row for row in rows}
    moved, west_of, east_of = names["s_axil_wdata[0]"], names["s_axis_tready"], names["m_axis_tdata[0]"]
    moved[2], moved[3] = "north", west_of[3]
    moved[4] = f"{(float(west_of[4]) + float(east_of[4])) / 2:.4f}"
    moved[5] = west_of[5]
    renumber(rows, "north")
    renumber(rows, "west")


def break_line(rows):
    rows.append(["s_axis_tdata[0]", "input", "north", "M5", "71.1960"])


def selftest(path):
    # Check the file as written first, since a fault is only seen to be caught on a file that passes
    print("Selftest: file as written")
    code, _ = check_file(path)
    if code != 0:
        print("Selftest: FAILED, the file as written does not pass")
        return 1

    faults = [
        ("m_axis_tdata[47] and m_axis_tdata[48] swapped", swap_stream_bits, 1,
         "stream bits along the north edge in the spine's order, west to east"),
        ("s_axil_wdata[0] moved from the west edge to the north edge", move_west_pin_north, 1,
         "AXI4-Lite slave on the west edge"),
        ("a row cut short", break_line, 2, "parse"),
    ]
    caught = 0
    with tempfile.TemporaryDirectory() as work:
        for index, (fault, change, expected_code, expected_rule) in enumerate(faults, start=1):
            print(f"Selftest: {fault}")
            copy = Path(work) / f"fault_{index}.csv"
            write_copy(path, copy, change)
            code, failed = check_file(copy)
            if code == expected_code and any(rule.startswith(expected_rule) for rule in failed):
                print(f"Selftest: caught ({expected_rule}, exit {code})")
                caught += 1
            else:
                print(f"Selftest: MISSED, exit {code}, failed rules {failed}")
    print(f"Selftest: {caught} of {len(faults)} faults caught")
    return 0 if caught == len(faults) else 1


def main():
    parser = argparse.ArgumentParser(description="Check a whitchurch_hdr pin-order file against the interface")
    parser.add_argument("csv", help="pin-order file written by scripts/pin_order_report.tcl")
    parser.add_argument("--selftest", action="store_true", help="check that moved pins in a copy are caught")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.csv)
    code, _ = check_file(arguments.csv)
    return code


if __name__ == "__main__":
    sys.exit(main())
