#!/usr/bin/env python3
"""Times the top and its four partitions flat in OpenSTA, both netlists with their parasitics.

Each mode and corner is one sta session of scripts/flat_timing.tcl, and the partition
alone is timed beside it for the hold comparison. Run from the project root.
"""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

SESSION = "scripts/flat_timing.tcl"

# Physical cells without a Liberty view, which sta keeps as empty boxes.
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")


def pairs(values, what):
    found = {}
    for value in values or []:
        key, separator, path = value.partition("=")
        if not separator:
            sys.exit(f"flat_timing: {what} {value!r} is not KEY=PATH")
        found[key] = path
    return found


# PORTS
# The top netlist names the partition's pins by its own idea of the interface, so every
# pin of every copy must be a port of the partition netlist, and every port must be wired.

def module_ports(path, module):
    """(direction, range, name) of each port of the module, or None where it is missing."""
    text = open(path).read()
    body = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        return None
    ports = []
    for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                             body.group(1), re.M):
        ports += [(direction, bits, name.strip()) for name in names.split(",")]
    return ports


def partition_ports(path):
    ports = module_ports(path, "dde_partition")
    return None if ports is None else {name for _, _, name in ports}


def instance_pins(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^\s*dde_partition\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        found[name] = re.findall(r"\.(\w+)\s*\(", body)
    return found


def check_ports(top_netlist, partition_netlist):
    ports = partition_ports(partition_netlist)
    if ports is None:
        return False, f"{partition_netlist} has no module dde_partition"
    instances = instance_pins(top_netlist)
    if not instances:
        return False, f"{top_netlist} has no instance of dde_partition"
    problems = []
    for instance, pins in sorted(instances.items()):
        unknown = sorted(set(pins) - ports)
        open_ports = sorted(ports - set(pins))
        if unknown:
            problems.append(f"{instance} connects {', '.join(unknown)}, which the partition lacks")
        if open_ports:
            problems.append(f"{instance} leaves {', '.join(open_ports)} unconnected")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(instances)} copies, each with all {len(ports)} ports of the partition netlist"


# LIBERTY
# OpenSTA passes no clock edge through the kit's clock gate while scan_en holds it open,
# because of the condition on its CLK to GCLK arc, so gated registers lose their clock in
# shift mode. Sign-off reads the kit with that condition removed, and so does this run,
# from copies of the sequential Liberty.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def liberty_copies(corners, folder):
    os.makedirs(folder, exist_ok=True)
    notes = []
    for corner in corners:
        libs = sorted(glob.glob(f"build/kit/asap7sc7p5t_SEQ_*_{corner}_nldm_*.lib"))
        if not libs:
            notes.append(f"no sequential Liberty for {corner} in build/kit (run make kit)")
        for lib in libs:
            text = open(lib).read()
            count = text.count(GATE_CONDITION)
            if not count:
                notes.append(f"{lib} has no clock gate condition to remove")
            with open(os.path.join(folder, os.path.basename(lib)), "w") as handle:
                handle.write(text.replace(GATE_CONDITION, ""))
    return notes


# SESSIONS

def run_session(level, mode, corner, sdc, files, out, script=SESSION):
    """One sta session; every entry of files reaches it as FLAT_KEY."""
    folder = os.path.join(out, f"{level}_{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    env = dict(os.environ, FLAT_LEVEL=level, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=sdc, FLAT_OUT=folder,
               FLAT_LIBERTY=os.path.join(out, "liberty"), FLAT_TOP_NETLIST="", FLAT_TOP_SPEF="")
    env.update({f"FLAT_{key.upper()}": value for key, value in files.items()})
    started = time.time()
    log = os.path.join(folder, "session.log")
    with open(log, "w") as handle:
        code = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                              stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    return {"level": level, "mode": mode, "corner": corner, "code": code, "log": log,
            "seconds": time.time() - started, "files": files}


def read_session(session):
    """Results and the messages of each stage."""
    found = {"messages": {}, "internal": {}, "done": False}
    stage = "start"
    for line in open(session["log"], errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("FLAT\t"):
            fields = line.split("\t")[1:]
            if fields[0] == "stage":
                stage = found["last_stage"] = fields[1]
            elif fields[0] == "internal_hold":
                found["internal"][fields[1]] = fields[2:]
            elif fields[0] == "port":
                found.setdefault("ports", {})[fields[1]] = fields[2:]
            elif fields[0] == "annotation":
                found.setdefault("annotation", {})[fields[1]] = (int(fields[2]), fields[3])
            elif fields[0] == "reference":
                found.setdefault("reference", []).append(fields[1:])
            elif fields[0] == "done":
                found["done"] = True
            else:
                found[fields[0]] = fields[1:]
        elif re.match(r"^(Warning|Error)\b", line):
            found["messages"].setdefault(stage, []).append(line)
    return found


def read_problems(found):
    """Messages that say a netlist, a SPEF or a constraint was not fully read."""
    problems, boxes = [], set()
    for stage in ("netlist", "parasitics", "sdc"):
        for line in found["messages"].get(stage, []):
            box = re.search(r"module (\S+) not found\. Creating black box", line)
            if box and PHYSICAL_CELLS.match(box.group(1)):
                boxes.add(box.group(1))
                continue
            problems.append(line)
    for stage, lines in found["messages"].items():
        problems += [line for line in lines if line.startswith("Error") and stage not in ("netlist", "parasitics", "sdc")]
    return problems, boxes


def slack(text):
    return None if text in ("-", "") else float(text)


# REPORT

def judge(session, found, port_check):
    items = []
    level_name = "flat" if session["level"] == "flat" else "partition alone"

    def item(name, passed, text):
        items.append((name, passed, text))

    files = session["files"]
    missing = [path for path in (files["partition_netlist"], files["partition_spef"], session["sdc"]) +
               ((files["top_netlist"],) if session["level"] == "flat" else ()) if not os.path.isfile(path)]
    item("inputs", not missing, "missing " + ", ".join(missing) if missing else "all read")
    if session["level"] == "flat":
        item("ports", *port_check)

    problems, boxes = read_problems(found)
    ended = found["done"] and session["code"] == 0
    text = f"sta exit {session['code']}" + ("" if found["done"] else f", stopped in stage {found.get('last_stage', 'start')}")
    item("session", ended, text if not ended else f"ran to the end in {session['seconds']:.0f} s")
    note = f" ({len(boxes)} physical-only cells kept as empty boxes)" if boxes else ""
    item("read", not problems, (f"{len(problems)} messages, first: {problems[0]}" if problems else "no warning") + note)

    annotation = found.get("annotation")
    if annotation is None:
        item("parasitics", False, "the annotation report was not reached")
    else:
        counts = {key: value[0] for key, value in annotation.items()}
        parts = [f"{counts[key]} {key.replace(',', ' ')} driver{'s' if counts[key] != 1 else ''} (e.g. {annotation[key][1]})"
                 for key in ("partition,unannotated", "partition,partial", "top,unannotated", "top,partial") if counts.get(key)]
        text = ", ".join(parts) if parts else "every loaded net annotated"
        text += f"; {counts.get('unloaded', 0)} drivers without a load left out"
        if session["level"] == "flat" and not files["top_spef"]:
            text = "the top's nets are without parasitics (no top SPEF was given); " + text
        item("parasitics", not parts and (session["level"] != "flat" or bool(files["top_spef"])), text)

    if "clocks" in found:
        propagated = found["clocks"][0] == "1"
        item("clocks", True, "propagated" if propagated else "ideal, since the top has no tree yet")
        if session["level"] == "flat" and propagated:
            # The port budgets count from a register of the top's own (scripts/flat_reference.tcl).
            chosen = found.get("reference", [])
            names = found.get("partitions", ["0", ""])[1].split()
            inside = [pin for _, pin in chosen if pin.split("/")[0] in names]
            item("reference", bool(chosen) and not inside,
                 "; ".join(f"{clock} from {pin}" for clock, pin in chosen) if chosen
                 else "no port reference register was chosen")
    for check in ("setup", "hold"):
        if check not in found:
            item(check, False, "not reported")
            continue
        worst, total, path_slack, start, end = found[check]
        if worst in ("inf", "-inf") or slack(path_slack) is None:
            item(check, False, "no constrained path")
            continue
        item(check, float(worst) >= 0.0, f"worst {float(worst):.2f} ps, TNS {float(total):.2f} ps, {start} -> {end}")
    if "unconstrained" in found:
        count, bounded, idle = (int(value) for value in found["unconstrained"])
        item("unconstrained", count == 0, f"{count} endpoints ({bounded} more bounded by set_max_delay, "
                                          f"{idle} whose check this mode's constants stop)")
    else:
        item("unconstrained", False, "not reported")
    return level_name, items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", action="append", metavar="CORNER=PATH", help="the top's own parasitics, per corner")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", action="append", metavar="CORNER=PATH", required=True)
    parser.add_argument("--sdc", action="append", metavar="MODE=PATH",
                        help="the top's constraints (default constraints/sprat_dde.MODE.sdc for func and shift)")
    parser.add_argument("--partition-sdc", action="append", metavar="MODE=PATH",
                        help="the partition's own, for the partition alone (default constraints/dde_partition.MODE.sdc)")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and reports")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at once, one thread each (at most 4)")
    args = parser.parse_args()

    top_spefs = pairs(args.top_spef, "--top-spef")
    partition_spefs = pairs(args.partition_spef, "--partition-spef")
    modes = pairs(args.sdc, "--sdc") or {mode: f"constraints/sprat_dde.{mode}.sdc" for mode in ("func", "shift")}
    partition_modes = (pairs(args.partition_sdc, "--partition-sdc")
                       or {mode: f"constraints/dde_partition.{mode}.sdc" for mode in modes})
    os.makedirs(args.out, exist_ok=True)

    # A file that is named but missing fails its item, and the rest still runs.
    failures = []
    for corner in args.corners:
        for kind, table in (("top", top_spefs), ("partition", partition_spefs)):
            path = table.get(corner, "")
            if path and not os.path.isfile(path):
                failures.append(f"{kind} SPEF {path} for {corner} is missing")
                table[corner] = ""
    netlists = [path for path in (args.top_netlist, args.partition_netlist) if os.path.isfile(path)]
    failures += [f"{path} is missing" for path in (args.top_netlist, args.partition_netlist) if path not in netlists]
    port_check = (False, "a netlist is missing")
    if len(netlists) == 2:
        port_check = check_ports(args.top_netlist, args.partition_netlist)
    failures += liberty_copies(args.corners, os.path.join(args.out, "liberty"))

    jobs = []
    for corner in args.corners:
        files = {"top_netlist": args.top_netlist, "top_spef": top_spefs.get(corner, ""),
                 "partition_netlist": args.partition_netlist, "partition_spef": partition_spefs.get(corner, "")}
        if not files["partition_spef"]:
            failures.append(f"no partition SPEF for {corner}")
            continue
        for mode in modes:
            jobs.append(("flat", mode, corner, modes[mode], files))
            if mode in partition_modes:
                jobs.append(("partition", mode, corner, partition_modes[mode], files))

    started = time.time()
    sessions = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = [pool.submit(run_session, *job, args.out) for job in jobs]
        for future, job in zip(futures, jobs):
            session = future.result()
            session["sdc"] = job[3]
            session["found"] = read_session(session)
            sessions.append(session)

    lines = []
    passed = not failures
    for failure in failures:
        lines.append(f"FAIL inputs: {failure}")
    internal = {}
    for session in sessions:
        found = session["found"]
        level_name, items = judge(session, found, port_check)
        internal[(session["level"], session["mode"], session["corner"])] = found["internal"]
        if session["level"] != "flat":
            items = [entry for entry in items if entry[0] in ("inputs", "session", "read", "hold")]
        verdict = all(ok for _, ok, _ in items)
        if session["level"] == "flat":
            heading = "PASS" if verdict else "FAIL"
        else:
            heading = "reference for the comparison below, not judged"
        lines.append("")
        lines.append(f"{level_name}, mode {session['mode']}, corner {session['corner']}: {heading} "
                     f"({session['seconds']:.0f} s, {os.path.dirname(session['log'])})")
        for name, ok, text in items:
            lines.append(f"  {'pass' if ok else 'FAIL'} {name}: {text}")
        if session["level"] == "flat":
            passed = passed and verdict

    # HOLD INSIDE THE PARTITION
    lines.append("")
    lines.append("hold between registers of one partition, ps: flat copy against the partition alone")
    roots = [session["found"].get("roots") for session in sessions if session["level"] == "flat"]
    if any(roots):
        lines.append(f"  (no tree at the top: clk is made at the partitions' {roots[0][0]} tree roots with zero slew)")
    lines.append(f"  {'mode':6} {'corner':6} {'copy':14} {'flat':>8} {'alone':>8} {'flat - alone':>12}")
    for session in sessions:
        if session["level"] != "flat":
            continue
        key = (session["mode"], session["corner"])
        alone = internal.get(("partition",) + key, {}).get("dde_partition", ["-"])
        for copy, values in sorted(internal[("flat",) + key].items()):
            flat, single = slack(values[0]), slack(alone[0])
            difference = f"{flat - single:12.2f}" if flat is not None and single is not None else f"{'-':>12}"
            flat_text = f"{flat:8.2f}" if flat is not None else f"{'-':>8}"
            single_text = f"{single:8.2f}" if single is not None else f"{'-':>8}"
            lines.append(f"  {key[0]:6} {key[1]:6} {copy:14} {flat_text} {single_text} {difference}")

    lines.append("")
    lines.append(f"flat timing: {'PASS' if passed else 'FAIL'} ({len(sessions)} sessions in {time.time() - started:.0f} s)")
    report = os.path.join(args.out, "flat_timing.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
