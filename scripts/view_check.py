#!/usr/bin/env python3
"""Compares a hardened level's timing views with its netlist at every port group."""

import argparse
import concurrent.futures
import fnmatch
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402

SESSION = "scripts/view_check.tcl"

# PORT GROUPS
# The first pattern that matches names a port's group. A port in no group fails the
# check, so that a new port is never left out.
GROUPS = {
    "dde_partition": [("rst_n", ["rst_n"]), ("smp_", ["smp_*"]), ("chirp_", ["chirp_*"]), ("pwr_", ["pwr_*"]),
                      ("frame_", ["frame_*"]), ("cfg_", ["cfg_*"]), ("scan", ["scan_*"])],
    "sprat_dde": [("resets", ["rst_n", "reg_rst_n"]), ("s_axis_", ["s_axis_*"]), ("m_axis_", ["m_axis_*"]),
                  ("reg_", ["reg_*"]), ("scan_", ["scan_*"])],
}

# An input gives its setup and hold requirement, an output its late and early
# clock-to-output. The view is optimistic where its setup, hold or late figure is below
# the netlist's, or its early one above.
QUANTITIES = {"input": ("setup", "hold"), "output": ("late clock-to-output", "early clock-to-output")}


def group_of(level, port):
    base = port.split("[")[0]
    for name, patterns in GROUPS[level]:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def write_wrapper(level, ports, path):
    """A module with the level's ports around one instance of its view."""
    lines = [f"module {level}_view ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append(f"  {level} u_view ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def value(text):
    return None if text == "-" else float(text)


# SESSION CHECKS
# A session counts only if it read every file without a warning and ran to its end,
# and the netlist's wires were all annotated.

def session_items(session, port_check):
    found = session["found"]
    if session["level"] == "view":
        problems, _ = flat_timing.read_problems(found)
        missing = [path for path in (session["files"]["view_lib"], session["sdc"]) if not os.path.isfile(path)]
        ended = found["done"] and session["code"] == 0
        return [("inputs", not missing, "missing " + ", ".join(missing) if missing else "all read"),
                ("session", ended, f"ran to the end in {session['seconds']:.0f} s" if ended else
                 f"sta exit {session['code']}, stopped in stage {found.get('last_stage', 'start')}"),
                ("read", not problems, f"{len(problems)} messages, first: {problems[0]}" if problems else "no warning")]
    _, items = flat_timing.judge(session, found, port_check)
    return [item for item in items if item[0] in ("inputs", "ports", "session", "read", "parasitics")]


# COMPARISON

def compare(level, flat, view):
    """Rows of (group, quantity, difference or None, port, text) for every timed port."""
    rows = []
    for port in sorted(set(flat) | set(view)):
        group = group_of(level, port)
        flat_fields, view_fields = flat.get(port), view.get(port)
        if flat_fields is None or view_fields is None:
            side = "view" if flat_fields is None else "netlist"
            rows.append((group, "ports", None, port, f"{port} is missing at the {side}'s side"))
            continue
        netlist_kind, view_kind = flat_fields[0], view_fields[0]
        if netlist_kind == view_kind == "clock":
            continue
        if group is None:
            rows.append((group, "ports", None, port, f"{port} is in no port group"))
            continue
        # A port held by case analysis, or a clock, has nothing to compare at either side.
        if netlist_kind not in QUANTITIES and view_kind not in QUANTITIES:
            continue
        direction = netlist_kind if netlist_kind in QUANTITIES else view_kind
        flat_values = [value(text) for text in flat_fields[1:3]] if netlist_kind in QUANTITIES else [None, None]
        view_values = [value(text) for text in view_fields[1:3]] if view_kind in QUANTITIES else [None, None]
        for quantity, netlist_value, view_value in zip(QUANTITIES[direction], flat_values, view_values):
            if netlist_value is None and view_value is None:
                continue
            if netlist_value is None or view_value is None:
                where = "view" if view_value is None else "netlist"
                rows.append((group, quantity, None, port, f"{port}: no {quantity} in the {where}"))
                continue
            rows.append((group, quantity, view_value - netlist_value, port,
                         f"{port}: view {view_value:.2f}, netlist {netlist_value:.2f}"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--spef", action="append", metavar="CORNER=PATH", required=True)
    parser.add_argument("--partition-netlist", help="for the top: the partition's netlist, timed in each copy")
    parser.add_argument("--partition-spef", action="append", metavar="CORNER=PATH")
    parser.add_argument("--view", action="append", metavar="CORNER=PATH", required=True, help="the level's Liberty view")
    parser.add_argument("--early-view", action="append", metavar="CORNER=PATH",
                        help="the view of the earliest paths, read for min delays")
    parser.add_argument("--sdc", action="append", metavar="MODE=PATH",
                        help="the level's constraints (default constraints/LEVEL.MODE.sdc for func and shift)")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and the report")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at once, one thread each (at most 4)")
    args = parser.parse_args()

    top = args.level == "sprat_dde"
    spefs = flat_timing.pairs(args.spef, "--spef")
    partition_spefs = flat_timing.pairs(args.partition_spef, "--partition-spef")
    views = flat_timing.pairs(args.view, "--view")
    early_views = flat_timing.pairs(args.early_view, "--early-view")
    modes = flat_timing.pairs(args.sdc, "--sdc") or {mode: f"constraints/{args.level}.{mode}.sdc"
                                                     for mode in ("func", "shift")}
    os.makedirs(args.out, exist_ok=True)

    # INPUTS
    failures = []
    netlists = [args.netlist] + ([args.partition_netlist or ""] if top else [])
    failures += [f"netlist {path or '(none)'} is missing" for path in netlists if not os.path.isfile(path)]
    for corner in args.corners:
        tables = [("SPEF", spefs), ("view", views)] + ([("early view", early_views)] if early_views else [])
        for what, table in tables + ([("partition SPEF", partition_spefs)] if top else []):
            if not os.path.isfile(table.get(corner, "")):
                failures.append(f"{what} for {corner} is missing: {table.get(corner, '(none)')}")
    failures += flat_timing.liberty_copies(args.corners, os.path.join(args.out, "liberty"))
    ports = declared = None
    if os.path.isfile(args.netlist):
        declared = flat_timing.module_ports(args.netlist, args.level)
        if declared is None:
            failures.append(f"{args.netlist} has no module {args.level}")
    wrapper = os.path.join(args.out, f"{args.level}_view.v")
    if declared:
        write_wrapper(args.level, declared, wrapper)
        ports = set()
        for _, bits, name in declared:
            if not bits:
                ports.add(name)
                continue
            low, high = sorted(int(bound) for bound in bits.strip("[]").split(":"))
            ports.update(f"{name}[{index}]" for index in range(low, high + 1))
    port_check = (True, "the partition is timed alone")
    if top and not failures:
        port_check = flat_timing.check_ports(args.netlist, args.partition_netlist)

    jobs = []
    if not failures:
        for corner in args.corners:
            if top:
                netlist_files = {"top_netlist": args.netlist, "top_spef": spefs[corner],
                                 "partition_netlist": args.partition_netlist, "partition_spef": partition_spefs[corner]}
            else:
                netlist_files = {"top_netlist": "", "top_spef": "",
                                 "partition_netlist": args.netlist, "partition_spef": spefs[corner]}
            view_files = {"view_lib": views[corner], "view_early_lib": early_views.get(corner, ""),
                          "view_netlist": wrapper, "view_top": f"{args.level}_view", "port_clock": "source"}
            netlist_files["port_clock"] = "source"
            for mode, sdc in modes.items():
                jobs.append(("flat" if top else "partition", mode, corner, sdc, netlist_files))
                jobs.append(("view", mode, corner, sdc, view_files))

    # SESSIONS
    # Each mode and corner is timed twice from the same constraints: as the level's netlist
    # with its parasitics (the partitions' netlists in each copy at the top), and as its
    # view alone in a wrapper with the same ports.
    started = time.time()
    sessions = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = [pool.submit(flat_timing.run_session, *job, args.out, SESSION) for job in jobs]
        for future, job in zip(futures, jobs):
            session = future.result()
            session["sdc"] = job[3]
            session["found"] = flat_timing.read_session(session)
            sessions.append(session)

    # REPORT
    lines = [f"FAIL inputs: {failure}" for failure in failures]
    passed = not failures
    for session in sessions:
        items = session_items(session, port_check)
        ok = all(good for _, good, _ in items)
        passed = passed and ok
        side = "view" if session["level"] == "view" else "netlist"
        lines.append(f"{side}, mode {session['mode']}, corner {session['corner']}: {'pass' if ok else 'FAIL'} "
                     f"({os.path.dirname(session['log'])})")
        lines += [f"  {'pass' if good else 'FAIL'} {name}: {text}" for name, good, text in items]

    by_key = {(session["level"] == "view", session["mode"], session["corner"]): session["found"].get("ports", {})
              for session in sessions}
    table = []
    details = []
    for corner in args.corners:
        for mode in modes:
            flat_ports, view_ports = by_key.get((False, mode, corner), {}), by_key.get((True, mode, corner), {})
            if not flat_ports or not view_ports:
                if jobs:
                    lines.append(f"FAIL {mode} {corner}: a session gave no port figures")
                    passed = False
                continue
            if ports is not None and set(flat_ports) != ports:
                lines.append(f"FAIL {mode} {corner}: the netlist session timed {len(flat_ports)} ports of {len(ports)}")
                passed = False
            rows = compare(args.level, flat_ports, view_ports)
            for group, quantity, difference, port, text in rows:
                details.append(f"{mode}\t{corner}\t{group}\t{quantity}\t"
                               f"{'-' if difference is None else f'{difference:.2f}'}\t{text}")
                if difference is None:
                    lines.append(f"FAIL {mode} {corner}: {text}")
                    passed = False
            worst = {}
            for group, quantity, difference, port, text in rows:
                if difference is None:
                    continue
                key = (group, quantity)
                count, best = worst.get(key, (0, None))
                if best is None or abs(difference) > abs(best[0]):
                    best = (difference, port)
                worst[key] = (count + 1, best)
            for group, _ in GROUPS[args.level]:
                for direction in ("input", "output"):
                    for quantity in QUANTITIES[direction]:
                        if (group, quantity) in worst:
                            count, (difference, port) = worst[(group, quantity)]
                            table.append((mode, corner, group, quantity, count, difference, port))

    lines.append("")
    lines.append(f"worst difference per port group, view minus netlist, ps (tolerance {args.tolerance_ps:g} ps)")
    lines.append(f"  {'mode':6} {'corner':6} {'group':8} {'quantity':22} {'ports':>5} {'worst':>8}  port")
    for mode, corner, group, quantity, count, difference, port in table:
        over = abs(difference) > args.tolerance_ps
        passed = passed and not over
        lines.append(f"  {mode:6} {corner:6} {group:8} {quantity:22} {count:5d} {difference:8.2f}  {port}"
                     f"{'  OVER' if over else ''}")
    lines.append("")
    lines.append(f"view check {args.level}: {'PASS' if passed else 'FAIL'} "
                 f"({len(sessions)} sessions in {time.time() - started:.0f} s)")

    with open(os.path.join(args.out, "ports.tsv"), "w") as handle:
        handle.write("mode\tcorner\tgroup\tquantity\tdifference_ps\tfigures\n" + "\n".join(details) + "\n")
    with open(os.path.join(args.out, "view_check.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
