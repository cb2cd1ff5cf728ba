#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# SRAM MODELS
# The project's models with a count of enabled cycles, in all and per window of
# WINDOW_NS, printed at the end of the run. A write replaces the word, as in tests/models.
MACROS = {"fakeram7_256x256": 256, "fakeram_256x64": 64, "fakeram7_256x32": 32}
WINDOW_NS = 1000
WINDOWS = 400
INSTANCES = 46

MODEL = """module {name} (
  output reg  [{bits}-1:0] rd_out,
  input  wire [7:0]        addr_in,
  input  wire              we_in,
  input  wire [{bits}-1:0] wd_in,
  input  wire              clk,
  input  wire              ce_in
);
  /* verilator coverage_off */
  reg [{bits}-1:0] mem [0:255];
  longint accesses = 0;
  longint writes = 0;
  int window [0:{windows}-1];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      accesses <= accesses + 1;
      if (we_in)
        writes <= writes + 1;
      if ($time / {window_ns} < {windows})
        window[$time / {window_ns}] <= window[$time / {window_ns}] + 1;
    end
  end

  final begin
    $write("SRAM %m {name} %0d %0d %0d", accesses, writes, $time);
    for (int i = 0; i < {windows}; i++)
      $write(" %0d", window[i]);
    $write("\\n");
  end
endmodule
"""

# GROUPS
# Macros by use, from their instance paths.
SRAM_GROUPS = [
    ("transform banks", r"u_butterfly_engine\.g_bank\[\d\]"),
    ("forward spectrum", r"u_butterfly_engine\.u_spectrum_ram"),
    ("chirp banks", r"u_chirp_store\."),
    ("overlap block", r"u_overlap_buffer\."),
    ("collect RAMs", r"g_collect\[\d\]"),
    ("tree RAMs", r"g_tree\[\d\]"),
]

# Modules by level. The clock gate and synchronizer wrappers serve both levels and are
# left out, since their outputs are clocks and resets.
PARTITION_MODULES = ["dde_partition", "dde_sequencer", "dde_overlap_buffer", "dde_chirp_store",
                     "dde_butterfly_engine", "dde_p_carry_save_multiplier", "dde_twiddle_rom", "dde_detector",
                     "dde_sram_256x64", "dde_sram_256x32"]
TOP_MODULES = ["sprat_dde", "dde_reg_port", "dde_reg_file", "dde_s_link", "dde_distributor", "dde_s_input_buffer",
               "dde_chirp_gen", "dde_sine_rom", "dde_frame_ctrl", "dde_dedisperser", "dde_collector",
               "dde_t_collect_ram", "dde_t_tree_ram", "dde_sram_256x256", "dde_tree_sum", "dde_t_operand_fifo",
               "dde_t_shifter", "dde_t_lanes", "dde_t_row_stage", "dde_output"]

SHARED_MODULES = ["dde_clock_gate", "dde_sync", "dde_reset_sync"]
OTHER_FILES = ["sprat_dde_tb", "models", "ICGx2_ASAP7_75t_R"]

VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD"]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        sys.exit(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def sources(work):
    design = json.loads((ROOT / "designs/sprat_dde.json").read_text())
    models = work / "models.sv"
    models.write_text("`timescale 1ns/1ps\n" + "".join(
        MODEL.format(name=name, bits=bits, windows=WINDOWS, window_ns=WINDOW_NS) for name, bits in MACROS.items()))
    files = [str(models)]
    files += sorted(str(path) for pattern in design["files"] for path in ROOT.glob(pattern))
    files += [str(ROOT / "tests/models/ICGx2_ASAP7_75t_R.v")]
    files += [str(ROOT / name) for name in design["bench"]["files"]]
    return design["bench"]["top"], files


def simulate(work, test, jobs):
    top, files = sources(work)
    run(["verilator", "--binary", *VERILATOR_FLAGS, "--coverage-toggle", "--x-initial", "unique", "--x-assign",
         "unique", "--Mdir", str(work / "obj"), "--top-module", top, "-o", "bench", "-j", str(jobs),
         "--build-jobs", str(jobs), *files], work / "build.log")

    coverage = work / "coverage.dat"
    coverage.unlink(missing_ok=True)
    log = work / "run.log"
    run([str(work / "obj/bench"), "+verilator+seed+1", f"+test={test}", "+period_ns=1",
         f"+verilator+coverage+file+{coverage}"], log)
    text = log.read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        sys.exit(f"the {test} run did not pass, see {log}")
    if not coverage.is_file():
        sys.exit(f"the {test} run wrote no toggle counts")
    return text, coverage


# Verilator sums a module's toggle counts over its instances, so each module's count of
# instances is taken from the elaborated tree.
def instance_counts(work):
    top, files = sources(work)
    run(["verilator", "--json-only", *VERILATOR_FLAGS, "--Mdir", str(work / "tree"), "--top-module", top, *files],
        work / "tree.log")
    tree = json.loads((work / "tree" / f"V{top}.tree.json").read_text())
    modules = {module["addr"]: module for module in tree["modulesp"]}
    counts = Counter()

    def cells(node, found):
        if isinstance(node, dict):
            if node.get("type") == "CELL":
                found.append(node["modp"])
                return
            for value in node.values():
                cells(value, found)
        elif isinstance(node, list):
            for value in node:
                cells(value, found)

    def walk(module):
        found = []
        cells(module, found)
        for address in found:
            counts[modules[address]["origName"]] += 1
            walk(modules[address])

    walk(next(module for module in tree["modulesp"] if module["origName"] == top))
    return counts


def read_srams(text):
    srams = {}
    for line in text.splitlines():
        if line.startswith("SRAM "):
            fields = line.split()
            path = fields[1].split(".dut.", 1)[-1]
            accesses, writes, end_ns = (int(value) for value in fields[3:6])
            srams[path] = {"accesses": accesses, "writes": writes, "end": end_ns,
                           "windows": [int(value) for value in fields[6:]]}
    if len(srams) != INSTANCES:
        sys.exit(f"{len(srams)} SRAM instances reported, {INSTANCES} expected")
    return srams


# Transitions and signal bits per module, the bits counted once however many instances
# share them; and the transitions of the sample input's data bits.
def read_toggles(coverage):
    transitions = Counter()
    bits = defaultdict(set)
    port = Counter()
    for line in coverage.read_text(errors="replace").splitlines():
        match = re.match(r"C '(.*)' (\d+)$", line)
        if not match:
            continue
        keys = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        if keys.get("t") != "toggle":
            continue
        module = Path(keys["f"]).stem
        signal = keys["o"].rsplit(":", 1)[0]
        transitions[module] += int(match.group(2))
        bits[module].add(signal)
        if module == "sprat_dde" and signal.startswith("s_axis_tdata["):
            port[signal] += int(match.group(2))
    if not transitions:
        sys.exit("no toggle counts in the run")
    return transitions, {module: len(names) for module, names in bits.items()}, port


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def report(srams, toggles, counts, text, test):
    cycles = max(sram["end"] for sram in srams.values())
    beats = int(re.search(r"^(\d+) input beats accepted", text, re.M).group(1))
    frame = re.search(r"^FIGURE frame_cycles (\d+)", text, re.M)

    # The busy span runs from the first to the last window in which a transform bank is
    # accessed.
    bank_windows = [sram["windows"] for path, sram in srams.items() if re.search(SRAM_GROUPS[0][1], path)]
    used = [i for i in range(WINDOWS) if any(window[i] for window in bank_windows)]
    first, last = used[0], used[-1] + 1
    span = (last - first) * WINDOW_NS

    out = [f"Run +test={test}: {cycles:,} cycles of clk at 1 ns, {beats:,} input beats"
           + (f", steady-state frame {int(frame.group(1)):,} cycles" if frame else "") + ".",
           f"Transform banks in use from {first * WINDOW_NS:,} to {last * WINDOW_NS:,} ns ({span:,} cycles).", ""]

    # SRAM access rates
    rows = []
    for name, pattern in SRAM_GROUPS:
        group = [sram for path, sram in srams.items() if re.search(pattern, path)]
        rates = [sram["accesses"] / cycles for sram in group]
        busy = [sum(sram["windows"][first:last]) / span for sram in group]
        writes = sum(sram["writes"] for sram in group) / max(1, sum(sram["accesses"] for sram in group))
        rows.append([name, len(group), f"{sum(rates) / len(rates):.3f}", f"{min(rates):.3f} to {max(rates):.3f}",
                     f"{sum(busy) / len(busy):.3f}", f"{writes:.2f}"])
    out += table(["SRAMs", "macros", "whole run", "range over macros", "busy span", "write share"], rows)
    out.append("")

    # Accesses per cycle and macro through the run
    step = 8
    total = (cycles + WINDOW_NS - 1) // WINDOW_NS
    rows = []
    for start in range(0, total, step):
        stop = min(start + step, total)
        length = min(stop * WINDOW_NS, cycles) - start * WINDOW_NS
        row = [f"{start * WINDOW_NS / 1000:g} to {min(stop * WINDOW_NS, cycles) / 1000:g}"]
        for name, pattern in SRAM_GROUPS:
            group = [sram for path, sram in srams.items() if re.search(pattern, path)]
            row.append(f"{sum(sum(sram['windows'][start:stop]) for sram in group) / len(group) / length:.2f}")
        rows.append(row)
    out += table(["us"] + [name for name, _ in SRAM_GROUPS], rows)
    out.append("")

    # Toggle activity
    transitions, bits, port = toggles
    unlisted = set(bits) - set(PARTITION_MODULES + TOP_MODULES + SHARED_MODULES + OTHER_FILES)
    if unlisted:
        sys.exit(f"toggle counts of modules in no group: {' '.join(sorted(unlisted))}")
    rows = []
    for level, modules in (("partition", PARTITION_MODULES), ("top", TOP_MODULES)):
        level_transitions = level_bits = 0
        for module in modules:
            if module not in bits or not counts[module]:
                sys.exit(f"no toggle counts or no instance of {module}")
            level_transitions += transitions[module]
            level_bits += bits[module] * counts[module]
            rows.append([level, module, counts[module], f"{bits[module]:,}",
                         f"{transitions[module] / counts[module] / bits[module] / cycles:.3f}"])
        rows.append([level, "all of the above", "", f"{level_bits:,} in all",
                     f"{level_transitions / level_bits / cycles:.3f}"])
    out += table(["level", "module", "instances", "bits each", "transitions per bit and cycle"], rows)
    if len(port) != 64:
        sys.exit(f"toggle counts for {len(port)} of the 64 s_axis_tdata bits")
    out.append("")
    out.append(f"s_axis_tdata: {sum(port.values()) / len(port) / beats:.3f} transitions per bit and input beat, "
               f"{min(port.values()) / beats:.3f} to {max(port.values()) / beats:.3f}.")
    return out


def main():
    parser = argparse.ArgumentParser(
        description="SRAM access rates and toggle activity of a bench run, from an RTL simulation.")
    parser.add_argument("--work", default="build/virus_workload", help="simulation folder")
    parser.add_argument("--test", default="workload", help="the bench run to measure")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    counts = instance_counts(work)
    text, coverage = simulate(work, args.test, args.jobs)
    print("\n".join(report(read_srams(text), read_toggles(coverage), counts, text, args.test)))


if __name__ == "__main__":
    main()
