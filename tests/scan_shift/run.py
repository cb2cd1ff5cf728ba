#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

# No bytecode caches in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation  # noqa: E402
from netlist import NetlistError, read_netlists  # noqa: E402
from chain_trace import Tracer  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
# Clock periods in simulation time units, one a clock, so that no two domains shift in step.
PERIODS = (10, 14, 22, 26, 34, 38)
# At least this many bits of every chain are compared after the chain has filled.
MARGIN = 64


def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", help="work folder (default build/scan_shift/TOP)")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="value of an input in shift; scan_en is 1, ports ending in rst_n are 1, others 0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--full", action="store_true",
                        help="simulate every cell; by default the logic that feeds only data inputs of flops is left out")
    parser.add_argument("--selftest", action="store_true",
                        help="break chains in copies of the top's netlist and require the check to fail on each")
    parser.add_argument("--jobs", type=int, default=2, help="parallel runs of --selftest")
    return parser.parse_args()


def main():
    args = arguments()
    build = Path(args.build or ROOT / "build" / "scan_shift" / args.top).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        passed = selftest(args, build) if args.selftest else check(args, build)
    except (NetlistError, OSError, RuntimeError) as error:
        print(f"error: {error}")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print(f"took {time.time() - started:.0f} s")
    if args.selftest:
        print(f"SCAN SHIFT SELFTEST {'PASS' if passed else 'FAIL'}")
    else:
        print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def load(args, build):
    modules = read_netlists(args.netlists)
    library = simulation.library(build)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
    missing = sorted(cell for cell in simulation.used_cells(modules) if library.port_bits(cell) is None)
    if missing:
        raise NetlistError(f"no Liberty cell or model for {', '.join(missing[:8])}")
    return library, modules


# CHECK
def check(args, build):
    started = time.time()
    library, modules = load(args, build)
    tracer = Tracer(modules, library)
    top = tracer.module_trace(args.top)
    module = modules[args.top]
    print(f"read and traced in {time.time() - started:.0f} s")
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        print(f"{args.top} has no scan_in and scan_out ports")
        return False

    problems = []
    chains = []
    for start in sorted(module.port_bit_names("scan_in"), key=lambda name: bit_index(name) or 0):
        index = bit_index(start)
        segment = top.segments[start]
        errors = list(segment.errors)
        expected_end = f"scan_out[{index}]" if index is not None else "scan_out"
        if segment.end is not None and segment.end != expected_end:
            errors.append(f"ends at {segment.end}")
        if not segment.flops:
            errors.append("holds no scan flop")
        domain = None
        if len(segment.clocks) == 1:
            root, edge = next(iter(segment.clocks))
            if root.startswith("port:"):
                domain = (root[5:], edge)
            else:
                errors.append(f"clocked from {root}")
        elif segment.clocks:
            errors.append("clocked from " + ", ".join(f"{root} ({'falling' if edge else 'rising'})" for root, edge in sorted(segment.clocks)))
        chains.append({"index": index, "start": start, "end": expected_end, "segment": segment,
                       "domain": domain, "errors": errors})

    if top.loose_flops:
        problems.append(f"{len(top.loose_flops)} scan flops on no chain, such as {', '.join(top.loose_flops[:3])}")

    domains = sorted({chain["domain"] for chain in chains if chain["domain"]})
    if not domains:
        print("no chain has a clock that comes from a port")
        return False
    for chain in chains:
        if chain["domain"] is None:
            chain["domain"] = domains[0]

    observed, periods, reason = simulate(args, build, library, modules, tracer, chains, domains)
    if observed is None:
        print(f"simulation: {reason}")
        problems.append("the simulation did not run")

    passed = not problems
    for chain in chains:
        if observed is not None:
            judge(chain, observed)
        passed &= not chain["errors"]
        print(chain_line(chain))

    lengths = [len(chain["segment"].flops) for chain in chains]
    by_domain = {}
    for chain in chains:
        by_domain.setdefault(chain["domain"][0], []).append(len(chain["segment"].flops))
    summary = ", ".join(f"{port}: {len(found)} chains of {min(found)} to {max(found)}" for port, found in sorted(by_domain.items()))
    print(f"{args.top}: {len(chains)} chains, {sum(lengths)} scan flops on them ({summary}); "
          f"{len(top.all_scan_flops)} scan flops in the netlist, {len(top.loose_flops)} on no chain, "
          f"{len(top.all_plain_flops)} flops without scan")
    for problem in problems:
        print(problem)
    return passed


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# SIMULATION
def hold_values(args, module, clocks):
    values = {}
    for port, (direction, _) in module.ports.items():
        if direction != "input" or port in clocks or port == "scan_in":
            continue
        values[port] = "1" if port == "scan_en" or port.endswith("rst_n") else "0"
    for item in args.hold:
        port, _, value = item.partition("=")
        if port not in module.ports:
            raise ValueError(f"--hold names no input of {module.name}: {port}")
        values[port] = value
    return values


def declaration(kind, name, bits):
    if bits is None:
        return f"  {kind} {name}"
    return f"  {kind} [{bits[0]}:{bits[-1]}] {name}"


def simulate(args, build, library, modules, tracer, chains, domains):
    module = modules[args.top]
    clocks = sorted({port for port, _ in domains})
    periods = {port: PERIODS[number % len(PERIODS)] for number, port in enumerate(clocks)}
    rng = random.Random(args.seed)
    plans = []
    for number, domain in enumerate(domains):
        members = [chain for chain in chains if chain["domain"] == domain]
        shifts = max(len(chain["segment"].flops) for chain in members) + MARGIN
        for chain in members:
            chain["pattern"] = numpy.array([rng.randint(0, 1) for _ in range(shifts + 1)], dtype=numpy.int8)
        pattern_file = build / f"pattern_{number}.mem"
        rows = []
        for cycle in range(shifts + 1):
            rows.append("".join(str(chain["pattern"][cycle]) for chain in members))
        pattern_file.write_text("\n".join(rows) + "\n")
        plans.append({"number": number, "domain": domain, "members": members, "shifts": shifts, "file": pattern_file})

    lines = ["module scan_shift_tb;"]
    for port, (direction, bits) in module.ports.items():
        lines.append(declaration("reg" if direction == "input" else "wire", port, bits) + ";")
    for port, value in hold_values(args, module, clocks).items():
        width = len(module.ports[port][1] or [0])
        lines.append(f"  initial {port} = {{{width}{{1'b{value}}}}};" if value in "01" else f"  initial {port} = {value};")
    for port in clocks:
        lines.append(f"  initial {port} = 1'b0;")
        lines.append(f"  always #{periods[port] // 2} {port} = ~{port};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.port_order))
    lines.append("  );")

    end_time = 0
    for plan in plans:
        number = plan["number"]
        port, edge = plan["domain"]
        width = len(plan["members"])
        inputs = "{" + ", ".join(chain["start"] for chain in plan["members"]) + "}"
        outputs = "{" + ", ".join(chain["end"] for chain in plan["members"]) + "}"
        active, idle = ("negedge", "posedge") if edge else ("posedge", "negedge")
        lines += [
            "",
            f"  reg [{width - 1}:0] pattern_{number} [0:{plan['shifts']}];",
            f"  integer shifts_{number} = 0;",
            f"  integer log_{number};",
            "  initial begin",
            f"    $readmemb(\"{plan['file'].name}\", pattern_{number});",
            f"    log_{number} = $fopen(\"shift_{number}.txt\", \"w\");",
            f"    {inputs} = pattern_{number}[0];",
            "  end",
            f"  always @({active} {port}) shifts_{number} <= shifts_{number} + 1;",
            f"  always @({idle} {port})",
            f"    if (shifts_{number} >= 1 && shifts_{number} <= {plan['shifts']}) begin",
            f"      $fdisplay(log_{number}, \"%0d %b\", shifts_{number}, {outputs});",
            f"      {inputs} <= pattern_{number}[shifts_{number}];",
            "    end",
        ]
        end_time = max(end_time, (plan["shifts"] + 3) * periods[port])
    lines += ["", f"  initial #{end_time} $finish;", "endmodule", ""]
    bench = build / "scan_shift_tb.v"
    bench.write_text("\n".join(lines))

    models = library.write_models(build / "cells.v", simulation.used_cells(modules))
    if args.full:
        copies = [simulation.simulation_copy(path, build, number) for number, path in enumerate(args.netlists)]
    else:
        kept = simulation.shift_cone(tracer, args.top)
        copies = [simulation.reduced_copy(path, modules, kept, build, number) for number, path in enumerate(args.netlists)]
    for plan in plans:
        (build / f"shift_{plan['number']}.txt").unlink(missing_ok=True)
    started = time.time()
    ok, output = simulation.compile_and_run([bench] + models + copies, "scan_shift_tb", build, "scan_shift", args.timeout)
    print(f"simulated {', '.join(str(plan['shifts']) + ' shifts of ' + plan['domain'][0] for plan in plans)} in {time.time() - started:.0f} s")
    if not ok:
        return None, periods, output

    observed = {}
    for plan in plans:
        log = build / f"shift_{plan['number']}.txt"
        if not log.exists():
            return None, periods, f"{log} was not written"
        records = {}
        for line in log.read_text().split("\n"):
            if line.strip():
                cycle, bits = line.split()
                records[int(cycle)] = bits
        if sorted(records) != list(range(1, plan["shifts"] + 1)):
            return None, periods, f"{log} holds {len(records)} of {plan['shifts']} shifts"
        for position, chain in enumerate(plan["members"]):
            observed[chain["start"]] = "?" + "".join(records[cycle][position] for cycle in range(1, plan["shifts"] + 1))
    return observed, periods, None


def judge(chain, observed):
    """Compares a chain's output with its input delayed by the traced length, and finds the delay that fits."""
    text = observed[chain["start"]]
    pattern = chain["pattern"]
    shifts = len(text) - 1
    values = numpy.array([int(c) if c in "01" else -1 for c in text], dtype=numpy.int8)
    length = len(chain["segment"].flops)
    parity = chain["segment"].parity
    cycles = numpy.arange(length, shifts + 1)
    chain["unknown"] = int(numpy.count_nonzero(values[cycles] < 0)) if len(cycles) else 0
    chain["compared"] = len(cycles)
    if len(cycles):
        expected = pattern[cycles - length] ^ parity
        chain["wrong"] = int(numpy.count_nonzero(values[cycles] != expected))
    else:
        chain["wrong"] = 0
    chain["measured"] = None
    for delay in range(1, shifts - MARGIN // 2 + 1):
        seen = values[delay:]
        if numpy.any(seen < 0):
            continue
        sent = pattern[: shifts + 1 - delay]
        for inversion in (0, 1):
            if numpy.array_equal(seen, sent ^ inversion):
                chain["measured"] = (delay, inversion)
                break
        if chain["measured"]:
            break
    if chain["unknown"]:
        chain["errors"].append(f"{chain['unknown']} unknown output bits after the chain filled")
    if chain["wrong"]:
        chain["errors"].append(f"{chain['wrong']} of {chain['compared']} output bits differ from the traced chain")
    if chain["measured"] is None:
        chain["errors"].append("no delay of the input pattern matches the output")
    elif chain["measured"] != (length, parity):
        delay, inversion = chain["measured"]
        chain["errors"].append(f"shifts as {delay} flops{', inverting' if inversion else ''}")


def chain_line(chain):
    segment = chain["segment"]
    port, edge = chain["domain"]
    clock = f"{port}{' falling' if edge else ''}"
    parity = "inverting" if segment.parity else "non-inverting"
    measured = chain.get("measured")
    simulated = f"simulated {measured[0]}{' inverting' if measured[1] else ''}" if measured else "simulated -"
    verdict = "FAIL " + "; ".join(chain["errors"]) if chain["errors"] else "PASS"
    return f"chain {chain['index']:>2}  {clock:<8} {len(segment.flops):>4} flops  {parity:<13}  {simulated:<25} {verdict}"


# SELFTEST
def selftest(args, build):
    library, modules = load(args, build)
    tracer = Tracer(modules, library)
    top = tracer.module_trace(args.top)
    own = []
    for start, segment in top.segments.items():
        flops = [flop for flop in segment.flops if "/" not in flop]
        if len(flops) >= 3 and not segment.errors:
            own.append((start, flops))
    if len(own) < 2:
        print(f"{args.top} has fewer than two chains with scan flops of its own to break")
        return False

    netlist = modules[args.top].origin
    text = Path(netlist).read_text()
    instances = {instance.name: instance for instance in modules[args.top].instances}
    (first_chain, first_flops), (second_chain, second_flops) = own[0], own[1]
    first = instances[first_flops[len(first_flops) // 2]]
    second = instances[second_flops[len(second_flops) // 3]]
    third = instances[first_flops[len(first_flops) // 4]]

    mutants = {
        "swapped": (f"scan inputs of {first.name} ({first_chain}) and {second.name} ({second_chain}) swapped",
                    swap_pins(text, first, second, "SI")),
        "scan_enable": (f"scan enable of {third.name} ({first_chain}) tied low",
                        tie_pin(text, third, "SE", "1'b0")),
    }
    others = [path for path in args.netlists if path != netlist]

    def run(name):
        folder = build / f"selftest_{name}"
        folder.mkdir(exist_ok=True)
        copy = folder / Path(netlist).name
        copy.write_text(mutants[name][1])
        command = [sys.executable, __file__, str(copy)] + others + ["--top", args.top, "--build", str(folder),
                                                                  "--seed", str(args.seed), "--timeout", str(args.timeout)]
        command += ["--full"] if args.full else []
        command += [item for hold in args.hold for item in ("--hold", hold)]
        result = subprocess.run(command, capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        return name, result

    passed = True
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, result in pool.map(run, mutants):
            lines = result.stdout.splitlines()
            failed_lines = [line for line in lines if "FAIL" in line and line.startswith("chain")]
            simulated = "simulation:" not in result.stdout
            caught = result.returncode != 0 and "SCAN SHIFT FAIL" in result.stdout and bool(failed_lines) and simulated
            print(f"mutant {name}: {mutants[name][0]}")
            for line in failed_lines[:4]:
                print(f"  {line}")
            print(f"  {'caught' if caught else 'NOT CAUGHT'} (exit {result.returncode}, log {build / f'selftest_{name}' / 'check.log'})")
            passed &= caught
    return passed


def statement(text, instance):
    return text[instance.start:instance.end]


def pin_expression(source, pin):
    match = re.search(r"\.\s*" + pin + r"\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", source)
    if not match:
        raise ValueError(f"no pin {pin} in {source[:80]!r}")
    return match


def replace_pin(source, pin, expression):
    match = pin_expression(source, pin)
    return source[:match.start(1)] + expression + source[match.end(1):]


def swap_pins(text, first, second, pin):
    first_text, second_text = statement(text, first), statement(text, second)
    first_net = pin_expression(first_text, pin).group(1).strip()
    second_net = pin_expression(second_text, pin).group(1).strip()
    edits = sorted([(first, replace_pin(first_text, pin, second_net + " ")), (second, replace_pin(second_text, pin, first_net + " "))],
                   key=lambda item: item[0].start, reverse=True)
    for instance, new in edits:
        text = text[:instance.start] + new + text[instance.end:]
    return text


def tie_pin(text, instance, pin, value):
    source = statement(text, instance)
    return text[:instance.start] + replace_pin(source, pin, value) + text[instance.end:]


if __name__ == "__main__":
    sys.exit(main())
