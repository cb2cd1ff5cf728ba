#!/usr/bin/env python3
"""Rewrite a timing view's checks and clock-to-output tables from the block's own paths.

Run as python3 scripts/view_tables.py VIEW TABLES --early EARLY_VIEW. VIEW is the
Liberty file of write_timing_model, rewritten in place with the late tables; EARLY_VIEW
is the same view with the early ones. TABLES is the listing of flow/view_tables.tcl.
Every setup and hold value and every clock-to-output table of the view must be found in
the listing, or nothing is written.
"""

import argparse
import csv
import re
import sys

TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall|rise_constraint|fall_constraint)\(')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;')
LIBRARY = re.compile(r'^library \(([^)]+)\) \{')
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def read_tables(path):
    checks = {}
    outputs = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["kind", "port", "clock", "side", "edge", "values"]:
            raise ValueError(f"{path}: columns {rows.fieldnames}")
        for row in rows:
            key = (row["port"], row["clock"], row["side"], row["edge"])
            if row["kind"] == "check":
                checks[key] = float(row["values"])
            elif row["kind"] == "output":
                load, value = row["values"].split("=")
                outputs.setdefault(key, {})[float(load)] = float(value)
            else:
                raise ValueError(f"{path}: unknown kind {row['kind']!r}")
    return checks, outputs


def rewrite(lines, checks, outputs, side, used, changes):
    """The view's lines with the tables of one side put in."""
    result = []
    pin = related = timing_type = table = None
    index = None
    misses = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin, related, timing_type = match.group(1), None, None
        match = ATTRIBUTE.match(line)
        if match:
            if match.group(1) == "related_pin":
                related = match.group(2)
            else:
                timing_type = match.group(2)
        match = TABLE.match(line)
        if match:
            table, index = match.group(2), None
        match = INDEX.match(line)
        if match:
            index = [float(value) for value in match.group(1).split(",")]
        match = VALUES.match(line)
        if match and table:
            indent, old = match.groups()
            edge = "rise" if "rise" in table else "fall"
            if table.endswith("constraint") and timing_type in CHECKS:
                key = (pin, related, CHECKS[timing_type], edge)
                if key in checks:
                    change = checks[key] - float(old)
                    if abs(change) > abs(changes.get(CHECKS[timing_type], (0, None))[0]):
                        changes[CHECKS[timing_type]] = (change, key)
                    line = f'{indent}values("{checks[key]:.5f}");\n'
                    used.add(("check",) + key)
                else:
                    misses.append(key)
            elif table.startswith("cell") and timing_type == "rising_edge":
                key = (pin, related, side, edge)
                found = outputs.get(key, {})
                if index and all(load in found for load in index):
                    for load, value in zip(index, old.split(",")):
                        change = found[load] - float(value)
                        if abs(change) > abs(changes.get(side, (0, None))[0]):
                            changes[side] = (change, key)
                    line = f'{indent}values("{",".join(f"{found[load]:.5f}" for load in index)}");\n'
                    used.add(("output",) + key)
                else:
                    misses.append(key)
            table = None
        result.append(line)
    return result, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("tables")
    parser.add_argument("--early", required=True)
    args = parser.parse_args()

    checks, outputs = read_tables(args.tables)
    with open(args.view) as handle:
        lines = handle.readlines()
    used = set()
    changes = {}
    late, late_misses = rewrite(lines, checks, outputs, "late", used, changes)
    early, early_misses = rewrite(lines, checks, outputs, "early", used, changes)
    misses = sorted(set(late_misses + early_misses))
    for key in misses:
        print(f"FAIL view_tables: no {key[2]} {key[3]} value for {key[0]} against {key[1]}")
    if misses:
        return 1

    # The early view is a library of its own, with the same cell.
    for number, line in enumerate(early):
        match = LIBRARY.match(line)
        if match:
            early[number] = f"library ({match.group(1)}_early) {{\n"
            break
    else:
        print(f"FAIL view_tables: {args.view} has no library line")
        return 1

    unused = 0
    for key in checks:
        unused += ("check",) + key not in used
    for key in outputs:
        unused += ("output",) + key not in used
    with open(args.view, "w") as handle:
        handle.writelines(late)
    with open(args.early, "w") as handle:
        handle.writelines(early)
    print(f"view_tables: {len(used)} tables written, {unused} listed paths without an arc in the view")
    for name, (change, key) in sorted(changes.items()):
        print(f"view_tables: largest change to a {name} value {change:+.2f} ps, {key[0]} against {key[1]} ({key[3]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
