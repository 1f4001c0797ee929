#!/usr/bin/env python3
# Hold slack shift table

import argparse
import math
import sys
from fractions import Fraction

CLASSES = ["functional", "scan", "sram", "output"]
COLUMNS = ["endpoint", "class", "hold_slack_ps", "leaf", "clock_parts_nets_up"]
LEAVES = ["same", "cross", "port"]
HEADER_KEYS = ["database", "corner", "parasitics", "constraints", "worst_hold_slack_ps", "endpoints", "leaf_class_ps"]
THIN_ESTIMATE_PS = 20.0
REPAIRED_ESTIMATE_PS = 25.0
NEAR_ZERO_PS = 30.0
COVERAGES = ["99", "99.9", "100"]


class TableError(Exception):
    pass


def progress(message):
    print(f"hold shift table: {message}", file=sys.stderr, flush=True)


def read_slacks(path):
    header = {}
    slacks = {}
    classes = {}
    leaves = {}
    columns_read = False
    try:
        table = open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    with table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("# ") and not columns_read:
                key, _, value = line[2:].partition(" ")
                header[key] = value
                continue
            fields = line.split("\t")
            if not columns_read:
                if fields != COLUMNS:
                    raise TableError(f"{where}: expected the column names {' '.join(COLUMNS)}")
                columns_read = True
                continue
            if (len(fields) != 5 or fields[1] not in CLASSES or fields[3] not in LEAVES + ["-"]
                    or not (fields[4] == "-" or fields[4].isdigit())):
                raise TableError(f"{where}: cannot parse '{line}'")
            try:
                slack = float(fields[2])
            except ValueError:
                raise TableError(f"{where}: slack '{fields[2]}' is no number")
            if not math.isfinite(slack):
                raise TableError(f"{where}: slack '{fields[2]}' is not finite")
            if fields[0] in slacks:
                raise TableError(f"{where}: endpoint {fields[0]} listed twice")
            slacks[fields[0]] = slack
            classes[fields[0]] = fields[1]
            leaves[fields[0]] = (fields[3], fields[4])

    # Check the header and the worst row
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise TableError(f"{path}: header lacks {', '.join(missing)}")
    if not slacks:
        raise TableError(f"{path}: no endpoints")
    if len(slacks) != int(header["endpoints"]):
        raise TableError(f"{path}: {len(slacks)} rows, header {header['endpoints']}")
    worst = float(header["worst_hold_slack_ps"])
    if abs(min(slacks.values()) - worst) > 0.0015:
        raise TableError(f"{path}: worst row {min(slacks.values()):.3f} ps, header {worst:.3f} ps")
    progress(f"{path}: {len(slacks)} endpoints, worst {worst:.3f} ps")
    return header, slacks, classes, leaves


def read_instances(path):
    masters = {}
    try:
        listing = open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    with listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 2:
                raise TableError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            masters[fields[0]] = fields[1]
    if not masters:
        raise TableError(f"{path}: no instances")
    return masters


def compare_instances(estimate_path, route_path):
    estimate = read_instances(estimate_path)
    route = read_instances(route_path)
    only_estimate = sorted(set(estimate) - set(route))
    only_route = sorted(set(route) - set(estimate))
    remastered = sorted(name for name in set(estimate) & set(route) if estimate[name] != route[name])
    if not only_estimate and not only_route and not remastered:
        return [f"instances: {len(estimate)} in each database, the same names and masters"]
    lines = [f"instances DIFFER: {len(estimate)} before detailed routing, {len(route)} after"]
    for label, names in (("only before", only_estimate), ("only after", only_route),
                         ("with another master", remastered)):
        if names:
            lines.append(f"  {len(names)} {label}, first {' '.join(names[:5])}")
    return lines


def nearest_rank(values, percent):
    ordered = sorted(values)
    rank = max(1, math.ceil(Fraction(percent) * len(ordered) / 100))
    return ordered[rank - 1]


def mean(values):
    return sum(values) / len(values)


def format_table(columns, rows, text_columns):
    widths = [max(len(row[index]) for row in [columns] + rows) for index in range(len(columns))]
    return ["  ".join(cell.ljust(width) if index < text_columns else cell.rjust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
            for row in [columns] + rows]


def main():
    parser = argparse.ArgumentParser(description="Hold slack shift from global route to detailed route")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "ESTIMATE_TSV", "ROUTE_TSV"))
    parser.add_argument("--instances", nargs=2, metavar=("ESTIMATE_LIST", "ROUTE_LIST"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--far-nets", type=int, default=7,
                        help="a path whose clocks part this many nets up the tree or more is on far branches")
    arguments = parser.parse_args()

    lines = []
    sources = {}
    shift_rows = []
    margin_rows = []
    leaf_rows = []
    notes = []
    try:
        for corner, estimate_path, route_path in arguments.corner:
            estimate_header, estimate, classes, leaves = read_slacks(estimate_path)
            route_header, route, route_classes, _ = read_slacks(route_path)

            # Check the corner and parasitics of both tables
            for header, path, kind in ((estimate_header, estimate_path, "global_route"),
                                       (route_header, route_path, "extract")):
                if header["corner"].split()[0] != corner:
                    raise TableError(f"{path}: corner {header['corner'].split()[0]}, expected {corner}")
                if header["parasitics"].split()[0] != kind:
                    raise TableError(f"{path}: parasitics {header['parasitics'].split()[0]}, expected {kind}")
            lines.append(f"corner {estimate_header['corner']}")
            for label, header in (("estimate", estimate_header), ("route", route_header)):
                sources.setdefault(label, {}).setdefault(
                    f"{header['database']}, {header['parasitics']}", []).append(corner)
            sources.setdefault("constraints", {}).setdefault(estimate_header["constraints"], []).append(corner)

            # Join the endpoints
            common = sorted(set(estimate) & set(route))
            for name in common:
                if classes[name] != route_classes[name]:
                    raise TableError(f"{name} is {classes[name]} before routing and {route_classes[name]} after")
            unmatched = len(estimate) + len(route) - 2 * len(common)
            if unmatched:
                notes.append(f"{corner}: {len(set(estimate) - set(route))} endpoints only before routing, "
                             f"{len(set(route) - set(estimate))} only after, left out")
            progress(f"{corner}: {len(common)} endpoints joined, {unmatched} unmatched")

            # Shift by class
            for group in CLASSES + ["all"]:
                names = [name for name in common if group in ("all", classes[name])]
                if not names:
                    shift_rows.append([corner, group, "0", "-", "-", "-", "-"])
                    continue
                shifts = [route[name] - estimate[name] for name in names]
                turned = sum(1 for name in names if estimate[name] < THIN_ESTIMATE_PS and route[name] < 0)
                shift_rows.append([corner, group, str(len(names)), f"{mean(shifts):+.2f}",
                                   f"{nearest_rank(shifts, '5'):+.2f}", f"{-min(shifts):.2f}", str(turned)])

            # Loss by leaf net of the endpoints that the repair before routing brought near its margin
            # The leaf class comes from the estimate, as the flow's repair takes it.
            limit = float(estimate_header["leaf_class_ps"])
            def branch(name):
                leaf, parts = leaves[name]
                if leaf in ("same", "port"):
                    return leaf
                return "far" if int(parts) >= arguments.far_nets else "near"
            for group in CLASSES:
                for kind in ("same", "near", "far", "port"):
                    losses = sorted(estimate[name] - route[name] for name in common
                                    if classes[name] == group and leaves[name][0] != "-"
                                    and branch(name) == kind and estimate[name] < REPAIRED_ESTIMATE_PS)
                    if losses:
                        leaf_rows.append([corner, group, kind, str(len(losses)), f"{nearest_rank(losses, '99'):.2f}",
                                          f"{nearest_rank(losses, '99.9'):.2f}", f"{losses[-1]:.2f}"])
            unclassified = sum(1 for name in common if estimate[name] < limit and classes[name] != "output"
                               and leaves[name][0] == "-")
            if unclassified:
                raise TableError(f"{estimate_path}: {unclassified} endpoints under {limit:g} ps without a leaf class")

            # Margin for the endpoints that ended near zero
            losses = [estimate[name] - route[name] for name in common if abs(route[name]) <= NEAR_ZERO_PS]
            if losses:
                margin_rows.append([corner, str(len(losses))] +
                                   [f"{nearest_rank(losses, coverage):.2f}" for coverage in COVERAGES])
            else:
                margin_rows.append([corner, "0"] + ["-"] * len(COVERAGES))

        # Name the parasitics once, or at each corner where they differ
        for label, texts in sources.items():
            for source, corners in texts.items():
                lines.append(f"{label}: {source}" if len(texts) == 1 else f"{label} at {corners[0]}: {source}")

        if arguments.instances:
            lines.extend(compare_instances(*arguments.instances))
    except TableError as error:
        progress(f"FAIL, {error}")
        return 1

    # Write the table
    text = ["# Hold slack shift from the global-route estimate to the extracted detailed route"]
    text += [f"# {line}" for line in lines + notes]
    text.append("# shift is the routed minus the estimated hold slack, and loss is its negative, in ps")
    text.append(f"# under_{THIN_ESTIMATE_PS:g}_to_negative counts the endpoints estimated under {THIN_ESTIMATE_PS:g} ps"
                " that are negative after routing")
    text.append("# percentiles and margins are by nearest rank")
    text.append("")
    shift_columns = ["corner", "class", "endpoints", "mean_shift", "p5_shift", "worst_loss",
                     f"under_{THIN_ESTIMATE_PS:g}_to_negative"]
    text += format_table(shift_columns, shift_rows, 2)
    text.append("")
    text.append(f"# margin covering the losses of endpoints whose routed hold slack is within"
                f" {NEAR_ZERO_PS:g} ps of zero")
    margin_columns = ["corner", "endpoints"] + [f"cover_{coverage}%" for coverage in COVERAGES]
    text += format_table(margin_columns, margin_rows, 1)
    text.append("")
    text.append(f"# loss of endpoints estimated under {REPAIRED_ESTIMATE_PS:g} ps, by where the clocks of their worst"
                f" hold path part (same: one leaf net; near: under {arguments.far_nets} nets up the tree;"
                f" far: {arguments.far_nets} or more; port: from an input)")
    leaf_columns = ["corner", "class", "clocks", "endpoints", "loss_p99", "loss_p99.9", "worst_loss"]
    text += format_table(leaf_columns, leaf_rows, 3)
    with open(arguments.output, "w") as table:
        table.write("\n".join(text) + "\n")
    print("\n".join(text))
    progress(f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
