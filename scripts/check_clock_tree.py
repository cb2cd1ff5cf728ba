#!/usr/bin/env python3
"""Skew and insertion delay of the partition's clock tree, from the clock arrivals that
flow/report.tcl writes for one stage, mode and corner.

Run as python3 scripts/check_clock_tree.py TSV [TSV ...]. A pin's arrival is the mean of
its early and late rising arrival. Skew is the spread of the register arrivals of each
clock, and each SRAM is held to the mean of the clk registers. A hardened block's clock
pin is listed apart, since its registers lie behind its own tree. The check fails on a limit, and on a file that has
no register or a value that does not parse.
"""

import argparse
import csv
import statistics
import sys


def arrivals(path):
    found = {"register": {}, "sram": {}, "gate": {}, "block": {}}
    clocks = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        wanted = {"pin", "kind", "clock", "early_ps", "late_ps"}
        if not rows.fieldnames or not wanted <= set(rows.fieldnames):
            raise ValueError(f"{path}: columns {rows.fieldnames}, expected {sorted(wanted)}")
        for row in rows:
            if row["kind"] not in found:
                raise ValueError(f"{path}: unknown kind {row['kind']!r} at {row['pin']}")
            early, late = float(row["early_ps"]), float(row["late_ps"])
            if not (0.0 <= early <= late < 1e5):
                raise ValueError(f"{path}: arrival {early} / {late} at {row['pin']} is not a propagated clock")
            found[row["kind"]][row["pin"]] = (early + late) / 2
            clocks[row["pin"]] = row["clock"]
    if not found["register"]:
        raise ValueError(f"{path}: no register clock pin")
    return found, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--max-skew", type=float, default=60.0, help="ps, spread of register arrivals")
    parser.add_argument("--max-sram-offset", type=float, default=30.0, help="ps, an SRAM against the register mean")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            found, clocks = arrivals(path)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        # Each clock's registers are a group of their own, and the SRAMs sit on clk.
        means = {}
        for clock in sorted({clocks[pin] for pin in found["register"]}):
            registers = {pin: time for pin, time in found["register"].items() if clocks[pin] == clock}
            mean = statistics.fmean(registers.values())
            means[clock] = mean
            early = min(registers, key=registers.get)
            late = max(registers, key=registers.get)
            skew = registers[late] - registers[early]
            print(f"{path}: {clock or 'no clock'}: {len(registers)} registers, insertion mean {mean:.1f} ps, "
                  f"min {registers[early]:.1f} ({early}), max {registers[late]:.1f} ({late}), skew {skew:.1f} ps")
            if not clock:
                print("FAIL registers without a clock")
                failed = True
            if skew > args.max_skew:
                print(f"FAIL skew {skew:.1f} ps over {args.max_skew:.1f}")
                failed = True
        mean = means.get("clk", statistics.fmean(means.values()))
        for pin, time in sorted(found["sram"].items()):
            offset = time - mean
            verdict = "FAIL" if abs(offset) > args.max_sram_offset else "ok"
            print(f"  {verdict} sram {pin} {time:.1f} ps, {offset:+.1f} against the mean")
            failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
