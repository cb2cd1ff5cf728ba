#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

Run as python3 scripts/check_floorplan.py LEVEL. The settings are read here with Tcl, and
the database is then read by this same script under OpenROAD's Python.
"""

import argparse
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import tempfile

# TARGETS
# Utilization of cells, taps and macros over the core, as the specification plans it. The
# floorplan sizes the partition's height to 52% from the netlist, and placement has moved
# it by 0.2 to 0.3 points (rows come in 0.27 um steps, repair adds and removes buffers).
# 1.5 points either way is about 9% of the standard-cell area, so the check fails where
# repair grows the cells that much, which is when the outline should be sized again.
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
LONGEST_CHAIN = 700
SLVT_SHARE = 0.25
M7_RESERVED = 1.0 / 3.0
LEVEL_LAYERS = {"dde_partition": ("M2", "M6"), "sprat_dde": ("M2", "M7")}
GROUP_ORDER = ["smp_", "chirp_", "pwr_", "frame_", "cfg_", "scan_"]
SETTINGS = ["die_width", "target_utilization", "macro_row", "macro_y", "macro_halo", "pin_layer", "pin_spans",
            "west_pins", "east_pins", "partitions", "pin_channel", "widest_channel", "aspect_ratio",
            "signal_layers", "scan_chains", "m7_reserved_width", "m7_reserved_pitch", "sram_macros"]


# SETTINGS SIDE (system Python)

def read_settings(level):
    """{name: [elements]} of the level's flow settings, as Tcl reads them."""
    script = f"source flow/{level}/settings.tcl\n" + "".join(
        f"if {{[info exists {name}]}} {{ puts [join [concat {name} ${name}] \\t] }}\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, check=True)
    found = {}
    for line in result.stdout.splitlines():
        name, *elements = line.split("\t")
        found[name] = elements
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--odb", help="database to check; default build/LEVEL/4_place.odb")
    parser.add_argument("--spoil", metavar="OUT", help="write a copy of the database with a macro turned and a pin one layer up")
    parser.add_argument("--expect-failure", action="store_true",
                        help="spoil the database, check the copy and pass only if the check fails on what was spoiled")
    args = parser.parse_args()
    odb_path = args.odb or f"build/{args.level}/4_place.odb"
    if not os.path.isfile(odb_path):
        sys.exit(f"FAIL database: {odb_path} does not exist\n0 passed, 1 failed")

    if args.expect_failure:
        spoiled = f"build/{args.level}/spoiled_4_place.odb"
        run_openroad(["--spoil-from", odb_path, "--spoil-to", spoiled], None)
        result = run_openroad(["--level", args.level, "--odb", spoiled], read_settings(args.level), capture=True)
        print(result.stdout, end="")
        wanted = ["FAIL macros/orientation", "FAIL pins/layer"]
        missing = [line for line in wanted if line not in result.stdout]
        if result.returncode == 0 or missing:
            sys.exit(f"the check passed a spoiled database, or missed {', '.join(missing)}")
        print("The spoiled database failed as expected.")
        return
    if args.spoil:
        run_openroad(["--spoil-from", odb_path, "--spoil-to", args.spoil], None)
        return
    result = run_openroad(["--level", args.level, "--odb", odb_path], read_settings(args.level))
    sys.exit(result.returncode)


def run_openroad(arguments, settings, capture=False):
    with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
        json.dump(settings or {}, handle)
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), "--inside",
               "--settings", handle.name, *arguments]
    result = subprocess.run(command, text=True, capture_output=capture)
    os.unlink(handle.name)
    if not capture and result.returncode not in (0, 1):
        sys.exit(f"openroad stopped with exit code {result.returncode}")
    return result


# DATABASE SIDE (OpenROAD's Python)

class Checks:
    """Each item passes, fails, or is open: failing under a row check-floorplan:LEVEL:ITEM
    of signoff/pending, which gives the reason (the sign-off command takes rows whose
    first part names no configuration as the project's own). A row under which nothing
    fails is itself a failure, as in the sign-off command's own list."""

    def __init__(self, level=None, pending="signoff/pending"):
        self.failed = 0
        self.passed = 0
        self.open = 0
        self.rows = {}
        self.used = set()
        if level and os.path.isfile(pending):
            for line in open(pending):
                key, _, reason = line.strip().partition(" ")
                parts = key.split(":", 2)
                if len(parts) == 3 and parts[0] == "check-floorplan" and parts[1] == level:
                    self.rows[parts[2]] = reason.strip()

    def judge(self, name, problems, summary=""):
        row = next((item for item in self.rows if fnmatch.fnmatchcase(name, item)), None)
        if problems and row is not None:
            self.open += 1
            self.used.add(row)
            print(f"OPEN {name}: {'; '.join(problems[:6])} [open: {self.rows[row]}]")
        elif problems:
            self.failed += 1
            print(f"FAIL {name}: {'; '.join(problems[:6])}" + (f" (and {len(problems) - 6} more)" if len(problems) > 6 else ""))
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {summary}" if summary else ""))


def inside():
    import odb

    parser = argparse.ArgumentParser()
    parser.add_argument("--inside", action="store_true")
    parser.add_argument("--settings")
    parser.add_argument("--level")
    parser.add_argument("--odb")
    parser.add_argument("--spoil-from")
    parser.add_argument("--spoil-to")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb or args.spoil_from)
    block = database.getChip().getBlock()
    if args.spoil_from:
        spoil(block)
        odb.write_db(database, args.spoil_to)
        return 0
    settings = json.load(open(args.settings))
    level = args.level
    checks = Checks(level)
    units = block.getDbUnitsPerMicron()
    um = lambda value: value / units
    die, core = block.getDieArea(), block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # OUTLINE AND UTILIZATION
    area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in insts
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    core_area = um(core.dx()) * um(core.dy())
    utilization = area / core_area
    if level == "dde_partition":
        checks.judge("utilization", [f"{utilization:.3f} against {UTILIZATION} +/- {UTILIZATION_TOLERANCE}"]
                     if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE else [],
                     f"{utilization:.3f} of a {um(core.dx()):.1f} x {um(core.dy()):.1f} um core")
        planned = float(settings["target_utilization"][0]) if "target_utilization" in settings else UTILIZATION
        checks.judge("settings/utilization", [] if planned == UTILIZATION else [f"the flow plans {planned}"])
    else:
        check_top_outline(checks, block, settings, um)
    if "die_width" in settings:
        width = float(settings["die_width"][0])
        checks.judge("outline/width", [] if abs(um(die.dx()) - width) < 1e-3 else [f"{um(die.dx())} um, planned {width}"],
                     f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um")

    # PLACEMENT
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    checks.judge("placement/placed", unplaced)

    # MACROS
    if "macro_row" in settings:
        check_macro_row(checks, block, [macro for macro in macros if macro.getMaster().getName() != "dde_partition"], settings, um)
    halo = float(settings.get("macro_halo", ["0"])[0])
    keepout = []
    for macro in macros:
        box = macro.getBBox()
        low_x, low_y = um(box.xMin()) - halo, um(box.yMin()) - halo
        high_x, high_y = um(box.xMax()) + halo, um(box.yMax()) + halo
        for inst in insts:
            if inst.getMaster().isBlock() or inst.getMaster().getName().startswith("TAPCELL"):
                continue
            cell = inst.getBBox()
            if um(cell.xMin()) < high_x - 1e-3 and um(cell.xMax()) > low_x + 1e-3 and um(cell.yMin()) < high_y - 1e-3 and um(cell.yMax()) > low_y + 1e-3:
                keepout.append(f"{inst.getName()} within {halo} um of {macro.getName()}")
    checks.judge("macros/keepout", keepout, f"no cell within {halo} um of a macro")

    # PINS
    check_pins(checks, block, settings, level, um)

    # LAYERS
    check_layers(checks, block, settings, level, um)

    # SCAN CHAINS
    check_scan(checks, block, settings)

    # THRESHOLD FLAVOURS
    flavours = {"L": 0, "R": 0, "SL": 0}
    for inst in insts:
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
        if found:
            flavours[found[1]] += 1
    share = flavours["SL"] / max(1, sum(flavours.values()))
    checks.judge("cells/slvt", [f"{share:.1%} of cells are SLVT"] if share > SLVT_SHARE else [], f"{share:.1%} SLVT")

    for row in sorted(set(checks.rows) - checks.used):
        checks.failed += 1
        print(f"FAIL pending/{row}: nothing fails under the pending row check-floorplan:{level}:{row}: remove the row")
    print(f"{checks.passed} passed, {checks.open} open, {checks.failed} failed")
    return 1 if checks.failed else 0


def check_macro_row(checks, block, macros, settings, um):
    roles = settings["macro_row"]
    pairs = list(zip(roles[0::2], roles[1::2]))
    found, problems, orientation = {}, [], []
    for position, (role, pattern) in enumerate(pairs):
        hits = [macro for macro in macros if re.search(pattern, macro.getName().replace("\\", ""))]
        if len(hits) != 1:
            problems.append(f"{role} matches {len(hits)} macros")
            continue
        found[role] = hits[0]
        wanted = "MY" if position % 2 == 0 else "R0"
        if hits[0].getOrient() != wanted:
            orientation.append(f"{role} is {hits[0].getOrient()}, planned {wanted}")
    checks.judge("macros/found", problems + ([f"{len(macros)} macros, {len(pairs)} planned"] if len(macros) != len(pairs) else []))
    checks.judge("macros/orientation", orientation, "pins face the channels, MY then R0")
    if len(found) != len(pairs):
        return
    order = [role for role, _ in sorted(found.items(), key=lambda item: item[1].getBBox().xMin())]
    checks.judge("macros/order", [] if order == [role for role, _ in pairs] else [f"west to east {' '.join(order)}"])
    channel = float(settings["pin_channel"][0])
    widths = [um(found[two].getBBox().xMin() - found[one].getBBox().xMax()) for (one, _), (two, _) in zip(pairs[0::2], pairs[1::2])]
    checks.judge("macros/channels", [f"a pin channel of {width:.3f} um" for width in widths if abs(width - channel) > 1e-3],
                 f"{len(widths)} pin channels of {channel} um")
    if "macro_y" not in settings:
        return
    bottom = float(settings["macro_y"][0])
    edge = [f"{role} at y {um(macro.getBBox().yMin()):.3f}" for role, macro in found.items()
            if abs(um(macro.getBBox().yMin()) - bottom) > 1e-3]
    checks.judge("macros/outer_edge", edge, "every macro on the south edge, away from the pins")

    # The chirp RAMs are the four macros nearest the chirp_ pins. Each bank has the
    # butterfly engine right above it: most cells in a 20 um strip over the bank, with the
    # unit read from register names and carried through nets to the other cells.
    def nearest(x, y, count):
        ranked = sorted(found, key=lambda role: math.hypot(centre(found[role])[0] - x, centre(found[role])[1] - y))
        return set(ranked[:count])

    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2

    chirp_pins = [pin_centre(bterm) for bterm in block.getBTerms() if bterm.getName().startswith("chirp_")]
    chirp = {role for role in found if role.startswith("chirp")}
    if chirp_pins and chirp:
        x = sum(point[0] for point in chirp_pins) / len(chirp_pins)
        y = sum(point[1] for point in chirp_pins) / len(chirp_pins)
        near = nearest(x, y, len(chirp))
        checks.judge("macros/chirp_near_pins", [] if near == chirp else [f"nearest the chirp_ pins: {' '.join(sorted(near))}"])
    banks = {role for role in found if role.startswith("bank")}
    if banks:
        units = cell_units(block)
        problems, shares = [], []
        strip = 20 * block.getDbUnitsPerMicron()
        for role in sorted(banks):
            box = found[role].getBBox()
            inside = [units.get(inst.getName(), "") for inst in block.getInsts() if not inst.getMaster().isBlock()
                      and box.xMin() <= centre(inst)[0] <= box.xMax() and box.yMax() <= centre(inst)[1] <= box.yMax() + strip]
            share = sum(unit == "u_butterfly_engine" for unit in inside) / max(1, len(inside))
            shares.append(f"{role} {share:.0%}")
            if share < 0.5:
                problems.append(f"{role}: {share:.0%} of the cells above it belong to the butterfly engine")
        checks.judge("macros/banks_under_engine", problems, ", ".join(shares) + " of the cells above are the engine's")


def cell_units(block):
    """{instance: unit}. Registers keep their unit in their names, and other cells take the
    unit of the nearest register through nets of up to 40 pins."""
    units, waiting = {}, []
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if "." in name and not inst.getMaster().isBlock():
            units[inst.getName()] = name.split(".")[0]
            waiting.append(inst)
    while waiting:
        following = []
        for inst in waiting:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial() or net.getITermCount() > 40:
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst()
                    if neighbour.getName() not in units and not neighbour.getMaster().isBlock():
                        units[neighbour.getName()] = units[inst.getName()]
                        following.append(neighbour)
        waiting = following
    return units


def check_top_outline(checks, block, settings, um):
    die = block.getDieArea()
    ratio = um(die.dx()) / um(die.dy())
    wanted = float(settings.get("aspect_ratio", ["1.6"])[0])
    checks.judge("outline/aspect", [f"{ratio:.3f}:1"] if abs(ratio - wanted) > 0.01 else [],
                 f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um, {ratio:.3f}:1")
    entries = settings.get("partitions", [])
    placed, problems = {}, []
    for name, row, column in zip(entries[0::3], entries[1::3], entries[2::3]):
        inst = block.findInst(name)
        if inst is None:
            problems.append(f"{name} is missing")
            continue
        box = inst.getBBox()
        wanted_orient = "R0" if row == "south" else "MX"
        if inst.getOrient() != wanted_orient:
            problems.append(f"{name} is {inst.getOrient()}, planned {wanted_orient}")
        corner_x = box.xMin() == die.xMin() if column == "west" else box.xMax() == die.xMax()
        corner_y = box.yMin() == die.yMin() if row == "south" else box.yMax() == die.yMax()
        if not (corner_x and corner_y):
            problems.append(f"{name} is not in the {row}-{column} corner")
        placed[row, column] = box
    checks.judge("partitions/corners", problems, "south R0 and north MX, in the corners")
    widest = float(settings.get("widest_channel", ["12"])[0])
    gaps = [um(placed[row, "east"].xMin() - placed[row, "west"].xMax()) for row in ("south", "north")
            if (row, "west") in placed and (row, "east") in placed]
    checks.judge("partitions/channel", [f"{gap:.3f} um between west and east" for gap in gaps if gap > widest + 1e-3 or gap < 0],
                 ", ".join(f"{gap:.3f} um" for gap in gaps))


def pin_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def check_pins(checks, block, settings, level, um):
    if "pin_layer" not in settings:
        return
    layer = settings["pin_layer"][0]
    die = block.getDieArea()
    # Each group's edge: the partition faces the spine on its north edge, and the top
    # takes its ports on the west and east edges of the spine.
    sides = {}
    for key, side in (("pin_spans", "north"), ("west_pins", "west"), ("east_pins", "east")):
        for prefix in settings.get(key, [])[0::3]:
            sides[prefix] = side
    edges = {"north": lambda box: box.yMax() == die.yMax(), "west": lambda box: box.xMin() == die.xMin(),
             "east": lambda box: box.xMax() == die.xMax()}
    wrong_layer, wrong_side, spans = [], [], {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        prefix = max((prefix for prefix in sides if name.startswith(prefix)), key=len, default=None)
        pins = list(bterm.getBPins())
        if not pins or prefix is None:
            wrong_side.append(f"{name} has no pin or no planned edge")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                if box.getTechLayer().getName() != layer:
                    wrong_layer.append(f"{name} on {box.getTechLayer().getName()}")
                if not edges[sides[prefix]](box):
                    wrong_side.append(f"{name} off the {sides[prefix]} edge")
        group = next((group for group in GROUP_ORDER if name.startswith(group)), None)
        if group and level == "dde_partition":
            x = pin_centre(bterm)[0]
            low, high = spans.get(group, (x, x))
            spans[group] = (min(low, x), max(high, x))
    checks.judge("pins/layer", wrong_layer, f"every signal pin on {layer}")
    checks.judge("pins/side", wrong_side, "every signal pin on its planned edge: " + ", ".join(sorted(set(sides.values()))))
    if level == "dde_partition":
        order = [group for group in GROUP_ORDER if group in spans]
        interleaved = [f"{one} reaches past the start of {two}" for one, two in zip(order, order[1:]) if spans[one][1] >= spans[two][0]]
        checks.judge("pins/order", interleaved + ([] if len(order) == len(GROUP_ORDER) else [f"groups found: {' '.join(order)}"]),
                     "west to east " + " ".join(order))


def check_layers(checks, block, settings, level, um):
    bottom, top = LEVEL_LAYERS[level]
    planned = settings.get("signal_layers", [])
    checks.judge("layers/signal", [] if planned == [bottom, top] else [f"the flow routes {'-'.join(planned) or 'on no stated layers'}, planned {bottom}-{top}"],
                 f"signals on {bottom} to {top}")
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(top).getRoutingLevel()
    high = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for box in wire.getGeometry():
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level:
                    high.append(f"{net.getName()} on {layer.getName()}")
                    break
    checks.judge("layers/wires", high, f"no signal wire above {top}")
    supply = {"dde_partition": {"M1", "M2", "M5", "M6"}, "sprat_dde": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}}[level]
    strays = set()
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    # Via stacks bring their own fill patches on the layers between.
                    if box.isVia() or box.getWireShapeType() not in ("STRIPE", "FOLLOWPIN", "RING"):
                        continue
                    if box.getTechLayer().getName() not in supply:
                        strays.add(box.getTechLayer().getName())
    checks.judge("layers/supply", sorted(strays), "supply straps on " + " ".join(sorted(supply)))
    if level == "sprat_dde":
        check_m7_reservation(checks, block, settings, um)


def check_m7_reservation(checks, block, settings, um):
    die = block.getDieArea()
    boxes = sorted((um(box.xMin()), um(box.xMax()), um(box.yMin()), um(box.yMax()))
                   for obstruction in block.getObstructions() for box in [obstruction.getBBox()]
                   if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7")
    problems = []
    width = sum(high - low for low, high, _, _ in boxes)
    share = width / um(die.dx())
    if share < M7_RESERVED - 0.005:
        problems.append(f"{share:.1%} of the M7 width is kept free, against a third")
    short = [f"x {low:.2f}" for low, _, bottom, top in boxes if bottom > um(die.yMin()) + 1e-3 or top < um(die.yMax()) - 1e-3]
    if short:
        problems.append(f"blockages that do not span the die height at {', '.join(short[:3])}")
    # Blockages clipped at the die edge are left out of the pitch.
    widest = max((high - low for low, high, _, _ in boxes), default=0)
    centres = [(low + high) / 2 for low, high, _, _ in boxes if high - low > widest - 1e-3]
    gaps = [two - one for one, two in zip(centres, centres[1:])]
    if gaps and max(gaps) - min(gaps) > 0.01:
        problems.append(f"blockage pitch varies from {min(gaps):.3f} to {max(gaps):.3f} um")
    checks.judge("layers/m7_reserved", problems, f"{share:.1%} of the M7 tracks kept free in {len(boxes)} even blockages")


def check_scan(checks, block, settings):
    if "scan_chains" not in settings:
        return
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQN", inst.getMaster().getName()) and not inst.getName().endswith("_reset_sync")]
    checks.judge("scan/flops", plain, "every flop but the reset synchronizers is a scan flop")
    scan = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen, problems, lengths = set(), [], []
    chains = settings["scan_chains"]
    for root, ports in zip(chains[0::2], chains[1::2]):
        for port in ports.split():
            bterm = block.findBTerm(f"scan_in[{port}]")
            net = bterm.getNet() if bterm else None
            members = []
            while net is not None:
                sinks = scan_inputs(net)
                if len(sinks) != 1:
                    break
                inst = sinks[0].getInst()
                if inst.getName() in seen:
                    problems.append(f"chain {port} loops at {inst.getName()}")
                    break
                seen.add(inst.getName())
                members.append(inst)
                net = inst.findITerm("QN").getNet()
            out = block.findBTerm(f"scan_out[{port}]")
            if not members or out is None or out.getNet() is None or out.getNet() not in reached(members[-1].findITerm("QN").getNet()):
                problems.append(f"chain {port} does not reach scan_out[{port}]")
            if len(members) > LONGEST_CHAIN:
                problems.append(f"chain {port} holds {len(members)} flops")
            if members and "first_stage" in members[-1].getName():
                problems.append(f"chain {port} ends on a synchronizer's first stage")
            roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in members}
            if roots and roots != {root}:
                problems.append(f"chain {port} is clocked from {' '.join(sorted(roots))}")
            lengths.append(len(members))
    loose = sorted(set(scan) - seen)
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    checks.judge("scan/chains", problems, f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    check_scan_ports(checks, block, chains)


def check_scan_ports(checks, block, chains):
    """Every chain port is listed once, or passes into a hardened block."""
    listed = [int(port) for ports in chains[1::2] for port in ports.split()]
    problems = [f"port {port} is listed twice" for port in sorted(set(listed)) if listed.count(port) > 1]
    ports = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", bterm.getName())
        if match:
            ports.setdefault(int(match.group(2)), {})[match.group(1)] = bterm
    for index in sorted(set(listed) - set(ports)):
        problems.append(f"chain {index} has no scan_in and scan_out ports")
    for index in sorted(set(ports) - set(listed)):
        pair = ports[index]
        net = pair["in"].getNet() if "in" in pair else None
        blocks = {iterm.getInst().getName() for one in (reached(net) if net else []) for iterm in one.getITerms()
                  if iterm.getInst().getMaster().isBlock() and iterm.isInputSignal()}
        if not blocks:
            problems.append(f"scan_in[{index}] is on no listed chain and enters no hardened block")
    checks.judge("scan/ports", problems, f"{len(ports)} chain ports, {len(listed)} on the level's own chains")


def reached(net):
    """The net and those that buffers and inverters drive from it."""
    found, waiting = [], [net]
    while waiting:
        net = waiting.pop()
        if net is None or net in found:
            continue
        found.append(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                waiting += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal()]
    return found


def scan_inputs(net):
    return [iterm for one in reached(net) for iterm in one.getITerms() if iterm.getMTerm().getName() == "SI"]


def clock_root(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def spoil(block):
    """Turns the first macro by 180 degrees and moves the first signal pin one layer up."""
    import odb

    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R180")
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND") and list(bterm.getBPins()))
    for pin in list(bterm.getBPins()):
        boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in pin.getBoxes()]
        layer = next(iter(pin.getBoxes())).getTechLayer().getUpperLayer().getUpperLayer()
        odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(bterm)
        for box in boxes:
            odb.dbBox.create(pin, layer, *box)
        pin.setPlacementStatus("PLACED")


if __name__ == "__main__":
    if "--inside" in sys.argv:
        sys.exit(inside())
    main()
