#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

TOP = "sprat_dde"
PARTITION = "dde_partition"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
GDS_HEADER = b"\x00\x06\x00\x02"


# PIECES
# Each file with text that must stand in its first megabyte, or bytes that must start
# it. The LEF is read whole, since its supply pins follow the signal pins.
def pieces(level):
    found = {
        f"{level}.gds": ("start", GDS_HEADER),
        f"{level}.lef": ("text", f"MACRO {level}"),
        f"{level}.v": ("text", f"module {level}"),
    }
    for corner in CORNERS:
        found[f"{level}_{corner}.lib"] = ("text", f'cell ("{level}")')
        found[f"{level}_{corner}_early.lib"] = ("text", f'library ({level}_{corner}_early)')
        found[f"{level}_{corner}.spef"] = ("text", f'*DESIGN "{level}"')
    for mode in MODES:
        found[f"{level}.{mode}.sdc"] = ("text", "create_clock")
    return found


def expected():
    found = pieces(TOP)
    found[f"{TOP}.lef"] = ("whole", ("MACRO sprat_dde", "PIN VDD", "PIN VSS", "LAYER M9", "LAYER M7"))
    for name, probe in pieces(PARTITION).items():
        found[f"{PARTITION}/{name}"] = probe
    found[f"{PARTITION}/{PARTITION}.odb"] = ("start", b"")
    found[f"{PARTITION}/{PARTITION}.def"] = ("text", f"DESIGN {PARTITION}")
    return found


# The parasitics are those of the sign-off runs, so each level's netlist must be the one
# that its sign-off run exported, or they name other nets.
def check(folder, signoff):
    faults = []
    for level, netlist in ((TOP, f"{TOP}.v"), (PARTITION, f"{PARTITION}/{PARTITION}.v")):
        exported = signoff / level / "layout" / "final.v"
        if not exported.is_file():
            faults.append(f"{netlist}: no netlist of the sign-off run at {exported}")
        elif (folder / netlist).is_file() and (folder / netlist).read_bytes() != exported.read_bytes():
            faults.append(f"{netlist}: not the netlist of the sign-off run, whose parasitics are handed off")
    for name, (kind, wanted) in expected().items():
        path = folder / name
        if not path.is_file():
            faults.append(f"{name}: missing")
            continue
        if path.stat().st_size == 0:
            faults.append(f"{name}: empty")
            continue
        if kind == "whole":
            text = path.read_text(errors="replace")
            faults += [f"{name}: no '{item}'" for item in wanted if item not in text]
            continue
        with open(path, "rb") as handle:
            head = handle.read(1 << 20)
        if kind == "start" and not head.startswith(wanted):
            faults.append(f"{name}: does not start as a {path.suffix[1:].upper()} file")
        if kind == "text" and wanted.encode() not in head:
            faults.append(f"{name}: no '{wanted}' in its first megabyte")
    return faults


# A copy of the hand-off with the top's LEF emptied, one of the partition's parasitics
# files taken away and the partition's netlist in place of the top's must give exactly
# the faults that these make.
def selftest(folder, scratch, signoff):
    shutil.rmtree(scratch, ignore_errors=True)
    for name in expected():
        target = scratch / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (folder / name).is_file():
            target.symlink_to((folder / name).resolve())
    (scratch / f"{TOP}.lef").unlink()
    (scratch / f"{TOP}.lef").write_text("")
    (scratch / f"{PARTITION}/{PARTITION}_FF.spef").unlink()
    (scratch / f"{TOP}.v").unlink()
    (scratch / f"{TOP}.v").symlink_to((folder / f"{PARTITION}/{PARTITION}.v").resolve())
    faults = check(scratch, signoff)
    wanted = [f"{TOP}.lef: empty", f"{PARTITION}/{PARTITION}_FF.spef: missing",
              f"{TOP}.v: not the netlist of the sign-off run, whose parasitics are handed off",
              f"{TOP}.v: no 'module {TOP}' in its first megabyte"]
    for fault in faults:
        print(f"broken copy: {fault}")
    return sorted(faults) == sorted(wanted)


def main():
    parser = argparse.ArgumentParser(description="Every piece of the hand-off is there and has content.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="the sign-off runs' folder")
    parser.add_argument("--selftest", type=Path, metavar="SCRATCH",
                        help="check a broken copy, made in SCRATCH, which must fail")
    args = parser.parse_args()
    if args.selftest:
        if not selftest(args.folder, args.selftest, args.signoff):
            sys.exit("the broken copy did not give exactly its faults")
        print("the broken copy fails as it should")
        return
    faults = check(args.folder, args.signoff)
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"hand-off in {args.folder}: {len(faults)} of {len(expected())} pieces missing or wrong")
    print(f"hand-off in {args.folder}: {len(expected())} pieces present")


if __name__ == "__main__":
    main()
