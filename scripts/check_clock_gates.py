#!/usr/bin/env python3
"""Holds every clock gate of a level to the RTL rule: its enable and its reset come straight from registers.

The kit's ICG samples its enable against the early clock at the gate, so an enable with logic in front of it costs
setup at the gate, and in simulation the latch then pulls that logic into every clock event.
"""
import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import tempfile

FLOPS = {"$dff", "$sdff", "$dffe", "$sdffe", "$sdffce", "$adff", "$aldff", "$dffsr"}
INVERTERS = {"$not", "$logic_not"}
ORS = {"$or", "$logic_or", "$reduce_or"}
STUB = "(* blackbox *)\nmodule ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);\nendmodule\n"


def elaborate(top, files, folder):
    stub = folder / "icg_stub.v"
    stub.write_text(STUB)
    netlist = folder / f"{top}.json"
    script = "\n".join([
        f"read_verilog -lib {stub}",
        f"read_slang {' '.join(files)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    done = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin:" + __import__("os").environ.get("PATH", "")})
    if done.returncode != 0:
        sys.exit(f"check_clock_gates: yosys failed\n{done.stderr[-2000:]}")
    return json.loads(netlist.read_text())["modules"][top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-gates", type=int, required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        module = elaborate(arguments.top, arguments.files, pathlib.Path(scratch))

    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = (name, cell["type"])

    def from_register(bit):
        source = driver.get(bit)
        if source and source[1] in INVERTERS:
            source = driver.get(cells[source[0]]["connections"]["A"][0])
        return bool(source and source[1] in FLOPS)

    gates = [name for name, cell in cells.items() if cell["type"] == "ICGx2_ASAP7_75t_R"]
    faults = collections.Counter()
    for name in gates:
        enable = cells[name]["connections"]["ENA"][0]
        source = driver.get(enable)
        if source and source[1] in ORS:
            legs = [bit for port in ("A", "B") for bit in cells[source[0]]["connections"][port] if isinstance(bit, int)]
            good = all(from_register(bit) for bit in legs)
        else:
            good = from_register(enable)
        if not good:
            faults[re.sub(r"\[\d+\]", "[*]", name.rsplit(".", 2)[0])] += 1

    print(f"{arguments.top}: {len(gates)} clock gates, limit {arguments.max_gates}; {sum(faults.values())} with logic ahead of the enable or reset")
    for place, count in faults.most_common():
        print(f"  {count:4d}  {place}")
    if faults or len(gates) > arguments.max_gates or not gates:
        print("check_clock_gates: FAIL")
        return 1
    print("check_clock_gates: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
