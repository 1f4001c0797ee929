"""Frozen figures of the frame_done ECO from the start's and the final DEF."""

import argparse
import re
import sys

ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")


def progress(message):
    print(f"figures: {message}", flush=True)


def physical_masters(path):
    masters = set()
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "master" and fields[2].startswith(PHYSICAL_TYPES):
                masters.add(fields[1])
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"figures: ERROR no {name} section")
    return match.group(1)


def read_def(path):
    """({cell: (master, place)}, {net: routing text}) of a DEF as OpenROAD writes it."""
    with open(path) as source:
        text = source.read()
    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[1]] = (words[2], place.groups() if place else None)
    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name).split(" ;"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            routing = ROUTING.search(statement)
            nets[words[1]] = " ".join(statement[routing.start():].split()) if routing else ""
    fills = re.search(r"^FILLS \d+ ;$(.*?)^END FILLS$", text, re.M | re.S)
    if fills:
        nets["<metal fill>"] = " ".join(fills.group(1).split())
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    physical = physical_masters(arguments.masters)
    if not physical:
        sys.exit("figures: ERROR no physical masters in the master table")
    start_cells, start_nets = read_def(arguments.start)
    progress(f"start: {len(start_cells)} components, {len(start_nets)} nets")
    final_cells, final_nets = read_def(arguments.final)
    progress(f"final: {len(final_cells)} components, {len(final_nets)} nets")

    old = {name: cell for name, cell in start_cells.items() if cell[0] not in physical}
    new = {name: cell for name, cell in final_cells.items() if cell[0] not in physical}
    added = sorted(new.keys() - old.keys())
    removed = sorted(old.keys() - new.keys())
    kept = old.keys() & new.keys()
    resized = sorted(name for name in kept if old[name][0] != new[name][0])
    moved = sorted(name for name in kept if old[name][1] != new[name][1])
    rerouted = sorted(name for name in start_nets.keys() | final_nets.keys()
                      if start_nets.get(name, "") != final_nets.get(name, ""))
    unrouted_final = sum(1 for text in final_nets.values() if not text)

    with open(arguments.out, "w") as table:
        for figure, value in (("cells_added", len(added)), ("cells_removed", len(removed)),
                              ("cells_resized", len(resized)), ("cells_moved", len(moved)),
                              ("nets_rerouted", len(rerouted)), ("nets_without_wire_final", unrouted_final)):
            table.write(f"figure\t{figure}\t{value}\n")
            progress(f"{figure} {value}")
        for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                            ("rerouted", rerouted)):
            for name in names:
                table.write(f"{kind}\t{name}\t{(new.get(name) or old.get(name) or ('-',))[0]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
