import hashlib
import os
import pickle
import re
import subprocess
from pathlib import Path

import cell_models

PHYSICAL_ONLY = re.compile(r"^[ \t]*(?!module\b)\S+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)


def library(build):
    """The kit's cells, read once and kept in the build folder until a Liberty file or the reader changes."""
    files = cell_models.liberty_files()
    sources = files + [cell_models.__file__] + [str(path) for path in cell_models.PROJECT_MODELS]
    stamp = hashlib.sha1("\n".join(f"{path} {os.path.getmtime(path)} {os.path.getsize(path)}" for path in sources).encode()).hexdigest()
    cache = Path(build) / "cells.pickle"
    if cache.exists():
        try:
            with cache.open("rb") as handle:
                saved_stamp, saved = pickle.load(handle)
            if saved_stamp == stamp:
                return saved
        except (OSError, pickle.UnpicklingError, EOFError, AttributeError):
            pass
    loaded = cell_models.Library()
    # Written aside and renamed, because a selftest and a check may share the folder.
    partial = cache.with_suffix(f".{os.getpid()}")
    with partial.open("wb") as handle:
        pickle.dump((stamp, loaded), handle)
    partial.replace(cache)
    return loaded


def simulation_copy(netlist, folder, number):
    """A copy of a netlist without fill, tap and other instances that connect nothing."""
    text = Path(netlist).read_text()
    copy = Path(folder) / f"netlist_{number}.sim.v"
    copy.write_text(PHYSICAL_ONLY.sub("", text))
    return str(copy)


def shift_cone(tracer, top):
    """Instances that can reach a scan input, scan enable or clock pin, or a scan output, per module.

    Data inputs of flip-flops are not followed: in shift they are never selected, and a flop
    whose scan enable is not at 1 then loads an undriven net and shows as unknown.
    """
    library = tracer.library
    kept = {}
    needed_ports = {}

    def visit(name):
        if name in kept:
            return
        trace = tracer.module_trace(name)
        conn = trace.conn
        keep = set()
        kept[name] = keep
        queue = [conn.port_nets[bit] for bit in conn.port_nets if bit.split("[")[0] == tracer.scan_out]
        for flop in trace.scan_flops:
            cell = library.cells[flop.cell]
            keep.add(flop.name)
            for pin in ["SI", "SE"] + sorted(cell.clock_pins):
                net = conn.pin_net.get((flop.name, pin))
                if net is not None:
                    queue.append(net)
        ports = set()
        seen = set()

        def enter(instance):
            keep.add(instance.name)
            if instance.cell in tracer.modules:
                visit(instance.cell)
                pins = needed_ports[instance.cell]
            else:
                cell = library.cells.get(instance.cell)
                if cell is not None and cell.sequential and cell.storage[0] == "ff":
                    pins = [pin for pin in cell.inputs if pin in cell.clock_pins or (cell.scan and pin in ("SI", "SE"))]
                else:
                    pins = input_pins(tracer, instance)
            for pin in pins:
                net = conn.pin_net.get((instance.name, pin))
                if net is not None:
                    queue.append(net)

        while True:
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in conn.input_port_of:
                    ports.add(conn.input_port_of[net])
                for instance, _ in conn.drivers.get(net, []):
                    if instance.name not in keep:
                        enter(instance)
            # A block whose chains feed none of ours still shifts its own flops.
            idle = [block for block in trace.blocks if block.name not in keep]
            if not idle:
                break
            for block in idle:
                enter(block)
        needed_ports[name] = ports

    visit(top)
    return kept


def input_pins(tracer, instance):
    ports = tracer.port_bits_of(instance.cell) or {}
    pins = []
    for pin in instance.pins:
        direction, bits = ports.get(pin, (None, None))
        if direction == "output":
            continue
        pins += [pin] if bits is None else [f"{pin}[{bit}]" for bit in bits]
    return pins


def reduced_copy(path, modules, kept, folder, number):
    """A copy of a netlist file with only the kept instances of each module in it."""
    text = Path(path).read_text()
    removed = []
    for module in modules.values():
        if module.origin != str(path) or module.name not in kept:
            continue
        keep = kept[module.name]
        removed += [instance for instance in module.instances if instance.name not in keep]
    pieces = []
    position = 0
    for instance in sorted(removed, key=lambda item: item.start):
        pieces.append(text[position:instance.start])
        position = instance.end
    pieces.append(text[position:])
    copy = Path(folder) / f"netlist_{number}.shift.v"
    copy.write_text("".join(pieces))
    return str(copy)


def used_cells(modules):
    return {instance.cell for module in modules.values() for instance in module.instances
            if instance.pins and instance.cell not in modules}


def compile_and_run(files, top, folder, log_name, timeout):
    """Icarus build and run; returns (passed, text of the run log or the reason)."""
    folder = Path(folder)
    image = folder / f"{log_name}.vvp"
    build_log = folder / f"{log_name}.build.log"
    run_log = folder / f"{log_name}.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top] + [str(path) for path in files]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, f"iverilog did not run: {error}"
    build_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        return False, f"iverilog failed, see {build_log}:\n" + "\n".join((result.stdout + result.stderr).splitlines()[:20])
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, f"vvp did not finish: {error}"
    run_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return False, f"vvp failed (exit {result.returncode}), see {run_log}"
    return True, result.stdout
