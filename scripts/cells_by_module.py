"""Cells and area by module instance from a hierarchical Yosys statistics report.

Reads each module's section of synth_stat.txt (its own cells and its chip area, submodules excluded)
and prints a reStructuredText table with one row per instance: its own cells, and its cells and area
with everything below it. Exits non-zero when a section lacks its cell count or area, or when the
top module's section is missing.

    python3 scripts/cells_by_module.py build/.../synth_stat.txt [--top whitchurch_hdr]
"""

import argparse
import re
import sys


def parse(path, top):
    sections = {}
    current = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line)
            if header:
                name = header.group(1)
                current = None if name == "design hierarchy" else name
                if current is not None:
                    sections[current] = {}
                continue
            if current is None:
                continue
            cells = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
            if cells:
                sections[current]["cells"] = int(cells.group(1))
            area = re.match(r"^\s+Chip area for module '\\?(\S+)': ([0-9.]+)$", line)
            if area:
                sections[current]["area"] = float(area.group(2))
    if top not in sections:
        raise SystemExit(f"{path}: no section for the top module {top}")
    instances = {}
    for name, values in sections.items():
        if "cells" not in values or "area" not in values:
            raise SystemExit(f"{path}: section {name} has no cell count or no chip area")
        if name == top:
            instances[""] = (top, values)
        else:
            module, instance_path = name.split("$", 1)
            instances[instance_path.split(".", 1)[1]] = (module, values)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--top", default="whitchurch_hdr")
    args = parser.parse_args()
    instances = parse(args.report, args.top)
    rows = []
    for path in sorted(instances, key=lambda p: p.split(".")):
        module, values = instances[path]
        below = [v for p, (_, v) in instances.items() if path == "" or p == path or p.startswith(path + ".")]
        total_cells = sum(v["cells"] for v in below)
        total_area = sum(v["area"] for v in below)
        label = path if path else "(top)"
        rows.append((label, module, values["cells"], total_cells, total_area))
    widths = [max(len(str(row[i])) for row in rows + [("instance", "module", "own", "total", "")]) for i in range(2)]
    rule = f"{'=' * widths[0]} {'=' * widths[1]} {'=' * 8} {'=' * 8} {'=' * 10}"
    print(rule)
    print(f"{'instance':<{widths[0]}} {'module':<{widths[1]}} {'own':>8} {'total':>8} {'area um2':>10}")
    print(rule)
    for label, module, own, total, area in rows:
        print(f"{label:<{widths[0]}} {module:<{widths[1]}} {own:>8} {total:>8} {area:>10.1f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
