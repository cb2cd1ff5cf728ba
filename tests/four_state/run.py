#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

# No bytecode caches in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan_shift"))
import simulation  # noqa: E402
from cell_models import evaluate  # noqa: E402
from netlist import Connectivity, NetlistError, read_netlists  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]

# LEVELS
# Times are in ps. Both resets are held low from time zero for their minimum length in the
# Sprat-DDE specification (Clocks, resets and modes), 50 ns for rst_n and 30 ns for
# reg_rst_n. The partition's rst_n comes through the top's pipeline at the length of the pin.
#
# Every output is listed once. A control output must be 0 or 1 at every sample after the
# last reset ends: the handshake, valid, busy, full and held outputs, and the last-beat and
# marker bits that travel with a valid beat. A qualified output may be unknown while its
# qualifier is 0, which the Sprat-DDE interface allows for m_axis_tdata outside a beat,
# reg_rdata outside an acknowledged read and a power lane's fields while the lane is not
# valid. scan_out is not judged, since its last flop can be a data register without reset.
LEVELS = {
    "sprat_dde": {
        "clocks": {"clk": 1000, "reg_clk": 10000},
        "resets": {"rst_n": 50000, "reg_rst_n": 30000},
        "idle": {"m_axis_tready": "1'b1"},
        "control": {
            "s_axis_tready": "clk",
            "m_axis_tvalid": "clk",
            "m_axis_tlast": "clk",
            "m_axis_tuser": "clk",
            "reg_ack": "reg_clk",
        },
        "qualified": [
            ("m_axis_tdata", "m_axis_tvalid", "clk"),
            ("reg_rdata", "reg_ack", "reg_clk"),
        ],
        "free": ["scan_out"],
        # ID reads as 5D0E0100 (Sprat-DDE interface, Register map).
        "read": {"address": "16'h0000", "expected": "32'h5D0E0100"},
    },
    "dde_partition": {
        "clocks": {"clk": 1000},
        "resets": {"rst_n": 50000},
        "idle": {},
        "control": {
            "smp_ready": "clk",
            "chirp_full": "clk",
            "pwr_valid": "clk",
            "pwr_last": "clk",
            "frame_busy": "clk",
            "frame_held": "clk",
        },
        "qualified": [
            ("pwr_data[7:0]", "pwr_valid[0]", "clk"),
            ("pwr_data[15:8]", "pwr_valid[1]", "clk"),
            ("pwr_position[5:0]", "pwr_valid[0]", "clk"),
            ("pwr_position[11:6]", "pwr_valid[1]", "clk"),
            ("pwr_block", "|pwr_valid", "clk"),
            ("pwr_channel", "|pwr_valid", "clk"),
        ],
        "free": ["scan_out"],
        "read": None,
    },
}
# Idle cycles of clk after the last reset ends, before the register read.
IDLE_CYCLES = 500
READ_TIMEOUT = 40


def arguments():
    parser = argparse.ArgumentParser(description="Four-state Icarus run: no control output unknown after reset.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--build", help="work folder (default build/four_state/TOP)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--selftest", action="store_true",
                        help="take the reset away from the register of a control output, in a copy of the netlist, "
                             "and require the check to fail")
    parser.add_argument("--output", help="the control output whose register --selftest breaks (default the first registered one)")
    return parser.parse_args()


def main():
    args = arguments()
    build = Path(args.build or ROOT / "build" / "four_state" / args.top).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        passed = selftest(args, build) if args.selftest else check(args, build, args.netlists)
    except (NetlistError, OSError, RuntimeError) as error:
        print(f"error: {error}")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print(f"took {time.time() - started:.0f} s")
    print(f"FOUR STATE {'SELFTEST ' if args.selftest else ''}{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def load(build, netlists, top):
    modules = read_netlists(netlists)
    library = simulation.library(build)
    if top not in modules:
        raise NetlistError(f"no module {top} in {' '.join(str(path) for path in netlists)}")
    missing = sorted(cell for cell in simulation.used_cells(modules) if library.port_bits(cell) is None)
    if missing:
        raise NetlistError(f"no Liberty cell or model for {', '.join(missing[:8])}")
    return library, modules


# CHECK
def check(args, build, netlists):
    level = LEVELS[args.top]
    library, modules = load(build, netlists, args.top)
    module = modules[args.top]

    listed = set(level["control"]) | {port_name(data) for data, _, _ in level["qualified"]} | set(level["free"])
    unlisted = sorted(port for port, (direction, _) in module.ports.items() if direction == "output" and port not in listed)
    absent = sorted(port for port in listed if port not in module.ports)
    if unlisted or absent:
        print(f"outputs not classified: {' '.join(unlisted) or '-'}; classified but absent: {' '.join(absent) or '-'}")
        return False

    bench = build / "four_state_tb.v"
    bench.write_text(testbench(module, level))
    models = library.write_models(build / "cells.v", simulation.used_cells(modules))
    copies = [simulation.simulation_copy(path, build, number) for number, path in enumerate(netlists)]
    ok, output = simulation.compile_and_run([bench] + models + copies, "four_state_tb", build, "four_state", args.timeout)
    if not ok:
        print(f"simulation: {output}")
        return False
    return judge(output, level)


def port_name(expression):
    return expression.split("[")[0]


def testbench(module, level):
    clocks = level["clocks"]
    resets = level["resets"]
    released = max(resets.values())
    lines = ["module four_state_tb;"]
    for port, (direction, bits) in module.ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {'' if bits is None else f'[{bits[0]}:{bits[-1]}] '}{port};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.port_order))
    lines.append("  );")
    lines.append("")

    # CLOCKS AND RESETS
    for port, period in clocks.items():
        lines.append(f"  initial {port} = 1'b0;")
        lines.append(f"  always #{period // 2} {port} = ~{port};")
    for port, length in resets.items():
        lines.append(f"  initial begin {port} = 1'b0; #{length} {port} = 1'b1; end")

    # IDLE INPUTS
    for port, (direction, bits) in module.ports.items():
        if direction != "input" or port in clocks or port in resets:
            continue
        value = level["idle"].get(port, "'0")
        lines.append(f"  initial {port} = {value};")
    lines.append("")

    # SAMPLES
    lines.append("  integer unknown = 0;")
    for number, (port, clock) in enumerate(level["control"].items()):
        lines += [
            f"  integer first_{number} = -1;",
            f"  always @(negedge {clock}) begin",
            f"    if (first_{number} < 0 && ^{port} !== 1'bx) first_{number} = $time;",
            f"    if ($time > {released} && ^{port} === 1'bx) begin",
            "      unknown = unknown + 1;",
            f"      if (unknown <= 20) $display(\"UNKNOWN {port} %b at %0t\", {port}, $time);",
            "    end",
            "  end",
        ]
    for data, qualifier, clock in level["qualified"]:
        lines += [
            f"  always @(negedge {clock})",
            f"    if ($time > {released} && ({qualifier}) === 1'b1 && ^{data} === 1'bx) begin",
            "      unknown = unknown + 1;",
            f"      if (unknown <= 20) $display(\"UNKNOWN {data} %b while {qualifier} at %0t\", {data}, $time);",
            "    end",
            f"  always @(negedge {clock})",
            f"    if ($time > {released} && ({qualifier}) !== 1'b1 && ({qualifier}) !== 1'b0) begin",
            "      unknown = unknown + 1;",
            f"      if (unknown <= 20) $display(\"UNKNOWN qualifier {qualifier} at %0t\", $time);",
            "    end",
        ]
    lines.append("")

    # RUN
    clock_period = clocks["clk"]
    lines += ["  initial begin", f"    #{released};", f"    #{IDLE_CYCLES * clock_period};"]
    read = level["read"]
    if read:
        lines += [
            "    @(negedge reg_clk);",
            f"    reg_addr = {read['address']};",
            "    reg_write = 1'b0;",
            "    reg_req = 1'b1;",
            f"    repeat ({READ_TIMEOUT}) if (reg_ack !== 1'b1) @(negedge reg_clk);",
            "    if (reg_ack !== 1'b1) $display(\"READ no acknowledge\");",
            f"    else if (reg_rdata !== {read['expected']}) $display(\"READ wrong %h\", reg_rdata);",
            "    else $display(\"READ %h\", reg_rdata);",
            "    reg_req = 1'b0;",
            f"    repeat ({READ_TIMEOUT}) if (reg_ack !== 1'b0) @(negedge reg_clk);",
            "    if (reg_ack !== 1'b0) $display(\"READ acknowledge stays high\");",
        ]
    for number, port in enumerate(level["control"]):
        lines.append(f"    $display(\"FIRST {port} %0d\", first_{number});")
    lines += ["    $display(\"END %0d %0t\", unknown, $time);", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def judge(output, level):
    lines = output.splitlines()
    unknown = [line for line in lines if line.startswith("UNKNOWN")]
    end = [line for line in lines if line.startswith("END")]
    passed = True
    clock = level["clocks"]["clk"]
    for line in lines:
        if line.startswith("FIRST"):
            _, port, first = line.split()
            first = int(first)
            seen = f"defined from {first / clock:.1f} clk cycles after the resets fell" if first >= 0 else "never defined"
            print(f"{port:<16} {seen}")
    for line in unknown[:5]:
        print(line)
    if len(unknown) > 5:
        print(f"... {len(unknown) - 5} more lines")
    if unknown:
        passed = False
    if level["read"]:
        read = [line for line in lines if line.startswith("READ")]
        for line in read:
            print(line)
        if len(read) != 1 or not re.match(r"READ [0-9a-f]{8}$", read[0]):
            passed = False
    if len(end) != 1:
        print("the run ended before its last step")
        return False
    count, finished = end[0].split()[1:]
    print(f"{count} unknown samples after reset, run ended at {int(finished) / 1000:.0f} ns")
    return passed and count == "0"


# SELFTEST
def selftest(args, build):
    level = LEVELS[args.top]
    library, modules = load(build, args.netlists, args.top)
    module = modules[args.top]
    connectivity = Connectivity(module, lambda cell: port_bits(cell, modules, library))
    candidates = [args.output] if args.output else list(level["control"])

    chosen = None
    for port in candidates:
        for bit in module.port_bit_names(port):
            register = output_register(connectivity, library, connectivity.port_nets[bit])
            if register is not None:
                chosen = (bit, register)
                break
        if chosen:
            break
    if chosen is None:
        print("no control output comes straight from a register")
        return False
    bit, (register, pin) = chosen

    cell = library.cells[register.cell]
    text = Path(module.origin).read_text()
    source = text[register.start:register.end]
    output_match = re.search(r"\.\s*" + pin + r"\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", source)
    data_match = re.search(r"\.\s*D\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", source)
    if not output_match or not data_match:
        print(f"cannot rewire {register.name}")
        return False
    # The register is made to hold its own value: D takes the stored value back, so no reset reaches it.
    inverting = cell_output_inverts(cell, pin)
    loop_net = "four_state_hold_loop"
    source = source[:data_match.start(1)] + loop_net + " " + source[data_match.end(1):]
    inverter = inverter_cell(library, modules)
    if inverting:
        extra = (f"  wire {loop_net};\n  {inverter.name} four_state_hold_inverter (.{inverter.inputs[0]}({output_match.group(1).strip()} ), "
                 f".{inverter.outputs[0]}({loop_net}));\n")
    else:
        extra = f"  wire {loop_net};\n  assign {loop_net} = {output_match.group(1).strip()} ;\n"
    mutated = text[:register.start] + extra + "  " + source + text[register.end:]

    folder = build / "selftest"
    folder.mkdir(exist_ok=True)
    copy = folder / Path(module.origin).name
    copy.write_text(mutated)
    others = [path for path in args.netlists if Path(path).resolve() != Path(module.origin).resolve()]
    command = [sys.executable, __file__, str(copy)] + others + ["--top", args.top, "--build", str(folder), "--timeout", str(args.timeout)]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "check.log").write_text(result.stdout + result.stderr)
    print(f"mutant: {register.name}, the register behind {bit}, holds its value and has no reset")
    shown = [line for line in result.stdout.splitlines() if line.startswith(("UNKNOWN", "READ")) or "never defined" in line]
    for line in shown[:4]:
        print(f"  {line}")
    named = any(line.startswith(f"UNKNOWN {port_name(bit)} ") for line in result.stdout.splitlines())
    caught = result.returncode != 0 and "FOUR STATE FAIL" in result.stdout and named
    print(f"  {'caught' if caught else 'NOT CAUGHT'} (exit {result.returncode}, log {folder / 'check.log'})")
    return caught


def port_bits(cell, modules, library):
    if cell in modules:
        return modules[cell].ports
    return library.port_bits(cell)


def output_register(connectivity, library, net):
    """The flip-flop and output pin that drive a net through buffers and inverters, if any."""
    for _ in range(32):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        cell = library.cells.get(instance.cell)
        if cell is None:
            return None
        if cell.sequential and cell.storage[0] == "ff":
            return instance, pin
        if cell.single_input_parity() is None:
            return None
        net = connectivity.pin_net.get((instance.name, cell.inputs[0]))
    return None


def cell_output_inverts(cell, pin):
    """True where the pin gives the inverse of the value that D stores."""
    state, state_negated = cell.storage[1]["state"]
    next_state = cell.storage[1]["next_state"]
    values = {name: 0 for name in cell.inputs}
    values["D"] = 1
    stored = evaluate(next_state, values)
    values.update({state: stored, state_negated: 1 - stored})
    return evaluate(cell.functions[pin], values) == 0


def inverter_cell(library, modules):
    for module in modules.values():
        for instance in module.instances:
            cell = library.cells.get(instance.cell)
            if cell is not None and cell.single_input_parity() == 1:
                return cell
    raise RuntimeError("the netlist uses no inverter to copy")


if __name__ == "__main__":
    sys.exit(main())
