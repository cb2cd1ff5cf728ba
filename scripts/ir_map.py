#!/usr/bin/env python3
"""Draws the static IR drop of each supply rail from a sign-off run as a PNG, with a text summary.

Run as python3 scripts/ir_map.py RESULTS NAME OUTDIR, where RESULTS is the folder that
`signoff run signoff/NAME.toml` wrote, or as python3 scripts/ir_map.py --selftest. With
--block MASTER=RESULTS for each hardened block, it also adds the levels' drops and fails
when their sum at 1.25 times the virus power is over 3% of the supply on a rail.
"""

import argparse
import glob
import os
import re
import struct
import subprocess
import sys
import tempfile
import tomllib
import zlib

# One thread for numpy, since the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
MAP_WIDTH = 720
HIERARCHY_PCT = 3.0                  # both levels together, per rail
POWER_SCALE = 1.25                   # on the virus power
BIN_PIXELS = 3
MARGIN = 20


class InputError(Exception):
    pass


# INPUTS

def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise InputError(f"{path}: empty")
    return text


def tcl_value(text, path, name):
    match = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
    if not match:
        raise InputError(f"{path}: no 'set ::so::{name}' line")
    return match.group(1)


def log_value(text, path, label):
    match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
    if not match:
        raise InputError(f"{path}: no '{label}' line")
    try:
        return float(match.group(1).split()[0])
    except ValueError:
        raise InputError(f"{path}: '{label}' reads {match.group(1)!r}")


def read_voltages(path):
    """Instance, layer, x, y and voltage of every pin in NET.voltage.csv."""
    lines = read_text(path).splitlines()
    if lines[0].strip() != VOLTAGE_HEADER:
        raise InputError(f"{path}:1: header {lines[0]!r}, expected {VOLTAGE_HEADER!r}")
    instances, layers, values = [], [], []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.rsplit(",", 5)
        try:
            if len(fields) != 6 or not fields[0] or not fields[2]:
                raise ValueError
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            if not all(np.isfinite([x, y, volts])):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: can't parse {line!r}")
        instances.append(fields[0])
        layers.append(fields[2])
        values.append((x, y, volts))
    if not values:
        raise InputError(f"{path}: no pins below the header")
    return instances, layers, np.array(values)


def read_die(path):
    """Die outline in um from the DEF header."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    units = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                return [float(value) / units for value in match.groups()], units
            if line.startswith("DIEAREA") or number > 100000:
                break
    raise InputError(f"{path}: no UNITS and rectangular DIEAREA in its header")


def read_config(path):
    """Corner, IR limit and SRAM power from NAME.toml and the files it includes."""
    found = {"corner": None, "limit": None, "macro_mw": {}}
    pending = [path]
    while pending:
        name = pending.pop()
        try:
            with open(name, "rb") as handle:
                table = tomllib.load(handle)
        except FileNotFoundError:
            raise InputError(f"{name}: missing")
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{name}: {error}")
        include = table.get("include", [])
        pending += [include] if isinstance(include, str) else include
        limit = table.get("limits", {}).get("ir_drop_pct")
        if limit is not None:
            found["limit"] = limit if found["limit"] is None else min(found["limit"], limit)
        power = table.get("power", {})
        found["corner"] = power.get("corner", found["corner"])
        found["macro_mw"].update(power.get("macro_mw", {}))
    return found


def read_rail(results, stem):
    """One supply net of the run, with its supply and pin voltages."""
    script = os.path.join(results, "ir", f"{stem}.tcl")
    log = os.path.join(results, "ir", f"{stem}.log")
    voltages = os.path.join(results, "ir", f"{stem}.voltage.csv")
    text = read_text(script)
    net = tcl_value(text, script, "net")
    volts = tcl_value(text, script, "volts")
    try:
        supply = float(volts)
    except ValueError:
        raise InputError(f"{script}: supply {volts!r}")

    # The solver's own report sets the rail's kind and its worst point.
    report = read_text(log)
    if "SCRIPT FINISHED" not in report:
        raise InputError(f"{log}: the analysis did not finish")
    net_line = re.search(r"^Net\s*:\s*(\S+)", report, re.M)
    if not net_line or net_line.group(1) != net:
        raise InputError(f"{log}: reports net {net_line and net_line.group(1)!r}, {script} names {net!r}")
    level = log_value(report, log, "Supply voltage")
    worst_logged = log_value(report, log, "Worstcase IR drop")
    if level == 0.0:
        kind = "ground"
    elif abs(level - supply) <= 0.005 * supply:
        kind = "power"
    else:
        raise InputError(f"{log}: supply {level} V, but {script} sets {supply} V")

    instances, layers, pins = read_voltages(voltages)
    drop = supply - pins[:, 2] if kind == "power" else pins[:, 2]
    worst = int(np.argmax(drop))

    # The log keeps three digits, so a larger difference means that the CSV is not the run's.
    if abs(drop[worst] - worst_logged) > 0.006 * worst_logged + 2e-6:
        raise InputError(f"{voltages}: worst drop {drop[worst] * 1e3:.3f} mV, but {log} reports {worst_logged * 1e3:.3f} mV")
    return {
        "net": net, "kind": kind, "supply": supply, "pins": pins, "drop": drop, "worst": worst,
        "instance": instances[worst], "instances": instances, "layer": layers[worst], "layers": sorted(set(layers)),
        "sources": sources(text), "script": text, "script_path": script,
    }


def sources(text):
    """Feed points of the net, as DBU rectangles."""
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not line:
        return []
    return [[int(value) for value in box] for box in re.findall(r'"(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"', line.group(1))]


def sram_power(rail, results):
    """{master: (instances, watts in the solver's list)} of the kit's SRAMs."""
    table = os.path.join(results, "power", "instances.tsv")
    masters = {}
    for number, line in enumerate(read_text(table).splitlines()[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{table}:{number}: can't parse {line!r}")
        if fields[1].startswith("fakeram"):
            masters[fields[0]] = fields[1]
    watts_line = re.search(r"^set ::so::watts (.*)$", rail["script"], re.M)
    listed = dict(re.findall(r'"([^"]+)" "([^"]+)"', watts_line.group(1))) if watts_line else {}
    found = {}
    for instance, master in masters.items():
        escaped = instance.replace("[", "\\[").replace("]", "\\]")
        watts = float(listed.get(escaped, listed.get(instance, 0.0)))
        count, total = found.get(master, (0, 0.0))
        found[master] = (count + 1, total + watts)
    return found


# HIERARCHY

def block_instances(results, master):
    """Names of the instances of a hardened block in the top's run."""
    table = os.path.join(results, "power", "instances.tsv")
    names = set()
    for number, line in enumerate(read_text(table).splitlines()[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{table}:{number}: can't parse {line!r}")
        if fields[1] == master:
            names.add(fields[0])
    if not names:
        raise InputError(f"{table}: no instance of {master}")
    return names


def hierarchy(rails, results, blocks):
    """Lines of the levels' sum on each rail, and whether a rail is over."""
    # The command draws a block's current at one node tied to the centres of its supply
    # pins, which are the block's landings, so that node stands for the top's grid at the
    # landings. The block's cells see that drop and their own; the top's cells see their
    # own. Both are taken at their worst and the block's own drop is added to the larger.
    skipped = {}
    for master, block_results in blocks:
        for instance in block_instances(results, master):
            skipped[instance] = master
    lines = [
        "",
        f"levels at {POWER_SCALE:g} times the virus power, against {HIERARCHY_PCT:g}% per rail",
        f"{'rail':5} {'top mV':>8} {'blocks mV':>9} {'sum mV':>8} {'scaled %':>8} {'limit %':>7} result",
    ]
    over = False
    for rail in rails:
        names = [instance.replace("\\", "") for instance in rail["instances"]]
        own = np.array([name not in skipped for name in names])
        if not own.any():
            raise InputError(f"{results}/ir: no pin of the top's own cells on {rail['net']}")
        top = float(rail["drop"][own].max())
        blocks_drop = 0.0
        landings = 0.0
        notes = []
        for master, block_results in blocks:
            stem = os.path.basename(rail["script_path"])[:-4]
            block_rail = read_rail(block_results, stem)
            if block_rail["net"] != rail["net"] or block_rail["kind"] != rail["kind"]:
                raise InputError(f"{block_results}/ir/{stem}: rail {block_rail['net']}, the top's is {rail['net']}")
            blocks_drop = max(blocks_drop, float(block_rail["drop"][block_rail["worst"]]))
            one_node = [float(rail["drop"][index]) for index, name in enumerate(names) if skipped.get(name) == master]
            if not one_node:
                raise InputError(f"{results}/ir: no pin of {master} on {rail['net']}")
            landings = max(landings, max(one_node))
            notes.append(f"{master} at its landings, as the command draws it: up to {max(one_node) * 1e3:.3f} mV; "
                         f"top's own cells up to {top * 1e3:.3f} mV")
        top = max(top, landings)
        total = top + blocks_drop
        percent = total * POWER_SCALE / rail["supply"] * 100
        failed = percent > HIERARCHY_PCT
        over = over or failed
        lines.append(f"{rail['net']:5} {top * 1e3:8.3f} {blocks_drop * 1e3:9.3f} {total * 1e3:8.3f} {percent:8.3f} "
                     f"{HIERARCHY_PCT:7g} {'over' if failed else 'pass'}")
        lines += [f"{'':5} {note}" for note in notes]
    return lines, over


# PICTURE

FONT = """
20 00000000000000|21 04040404040004|22 0A0A0000000000|23 0A0A1F0A1F0A0A|24 040F140E051E04
25 18190204081303|26 0C121408151209|27 04040000000000|28 02040808080402|29 08040202020408
2A 0004150E150400|2B 0004041F040400|2C 000000000C0408|2D 0000001F000000|2E 00000000000C0C
2F 00010204081000|30 0E11131519110E|31 040C040404040E|32 0E11010204081F|33 1F02040201110E
34 02060A121F0202|35 1F101E0101110E|36 0608101E11110E|37 1F010204080808|38 0E11110E11110E
39 0E11110F01020C|3A 000C0C000C0C00|3B 000C0C000C0408|3C 02040810080402|3D 00001F001F0000
3E 08040201020408|3F 0E110102040004|40 0E11010D15150E|41 0E1111111F1111|42 1E11111E11111E
43 0E11101010110E|44 1C12111111121C|45 1F10101E10101F|46 1F10101E101010|47 0E11101711110F
48 1111111F111111|49 0E04040404040E|4A 0702020202120C|4B 11121418141211|4C 1010101010101F
4D 111B1515111111|4E 11111915131111|4F 0E11111111110E|50 1E11111E101010|51 0E11111115120D
52 1E11111E141211|53 0F10100E01011E|54 1F040404040404|55 1111111111110E|56 11111111110A04
57 1111111515150A|58 11110A040A1111|59 1111110A040404|5A 1F01020408101F|5B 0E08080808080E
5C 00100804020100|5D 0E02020202020E|5E 040A1100000000|5F 0000000000001F|60 08040200000000
61 00000E010F110F|62 1010161911111E|63 00000E1010110E|64 01010D1311110F|65 00000E111F100E
66 0609081C080808|67 000F11110F010E|68 10101619111111|69 04000C0404040E|6A 0200060202120C
6B 10101214181412|6C 0C04040404040E|6D 00001A15151111|6E 00001619111111|6F 00000E1111110E
70 00001E111E1010|71 00000D130F0101|72 00001619101010|73 00000E100E011E|74 08081C08080906
75 0000111111130D|76 00001111110A04|77 0000111115150A|78 0000110A040A11|79 000011110F010E
7A 00001F0204081F|7B 02040408040402|7C 04040404040404|7D 08040402040408|7E 00000815020000
"""

# 5x7 glyphs, one hex byte a row from the top, bit 4 the left column
GLYPHS = {}
for entry in FONT.replace("\n", "|").split("|"):
    if entry.strip():
        code, rows = entry.split(" ")
        GLYPHS[chr(int(code, 16))] = [int(rows[i:i + 2], 16) for i in range(0, 14, 2)]

# palette: 0 to 199 the colour scale, then fixed colours
SCALE_STEPS = 200
WHITE, BLACK, GREY, RED = 200, 201, 202, 203
ANCHORS = np.array([
    (0.267, 0.005, 0.329), (0.229, 0.322, 0.546), (0.128, 0.567, 0.551),
    (0.369, 0.789, 0.383), (0.993, 0.906, 0.144),
])


def palette():
    steps = np.linspace(0.0, 1.0, SCALE_STEPS)
    places = np.linspace(0.0, 1.0, len(ANCHORS))
    colours = np.stack([np.interp(steps, places, ANCHORS[:, channel]) for channel in range(3)], axis=1)
    table = np.zeros((256, 3), dtype=np.uint8)
    table[:SCALE_STEPS] = np.round(colours * 255)
    table[WHITE] = (255, 255, 255)
    table[GREY] = (200, 200, 200)
    table[RED] = (230, 30, 30)
    return table


def draw_text(image, text, left, top, scale=1, colour=BLACK):
    for position, character in enumerate(text):
        rows = GLYPHS.get(character, GLYPHS["?"])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * scale
                    x = left + (position * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = colour


def wrap(text, width, scale):
    per_line = max(1, width // (6 * scale))
    lines, current = [], ""
    for word in text.split(" "):
        if current and len(current) + 1 + len(word) > per_line:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return lines


def write_png(path, image, table):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", table.tobytes()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(rail, die, units, title, notes):
    x0, y0, x1, y1 = die
    columns_count = MAP_WIDTH // BIN_PIXELS
    step = (x1 - x0) / columns_count
    rows_count = max(1, int(round((y1 - y0) / step)))
    pins, drop = rail["pins"], rail["drop"]

    # Worst drop over layers in each bin; bins without a pin stay grey.
    columns = np.clip(((pins[:, 0] - x0) / step).astype(int), 0, columns_count - 1)
    rows = np.clip(((y1 - pins[:, 1]) / step).astype(int), 0, rows_count - 1)
    worst_bin = np.full((rows_count, columns_count), -np.inf)
    np.maximum.at(worst_bin, (rows, columns), drop)
    top = max(float(drop.max()), 1e-9)

    # A square-root scale, because a few SRAM pin nodes carry most of the drop.
    shade = np.sqrt(np.clip(worst_bin, 0.0, top) / top) * (SCALE_STEPS - 1)
    shade = np.nan_to_num(shade, nan=0.0).astype(np.uint8)
    shade[np.isneginf(worst_bin)] = GREY
    shade = np.kron(shade, np.ones((BIN_PIXELS, BIN_PIXELS), dtype=np.uint8))
    map_height, map_width = shade.shape

    width = map_width + 2 * MARGIN
    heading = wrap(title, map_width, 2)
    text = [line for note in notes for line in wrap(note, map_width, 1)]
    map_top = MARGIN + len(heading) * 18 + 6
    bar_top = map_top + map_height + 12
    notes_top = bar_top + 30
    height = notes_top + len(text) * 10 + MARGIN
    image = np.full((height, width), WHITE, dtype=np.uint8)

    for number, line in enumerate(heading):
        draw_text(image, line, MARGIN, MARGIN + number * 18, scale=2)
    image[map_top - 1:map_top + map_height + 1, MARGIN - 1:MARGIN + map_width + 1] = BLACK
    image[map_top:map_top + map_height, MARGIN:MARGIN + map_width] = shade
    scale = BIN_PIXELS / step

    # FEED POINTS
    for box in rail["sources"]:
        column = MARGIN + int(((box[0] + box[2]) / 2 / units - x0) * scale)
        row = map_top + int((y1 - (box[1] + box[3]) / 2 / units) * scale)
        rows_span = slice(max(row - 1, map_top), min(row + 2, map_top + map_height))
        columns_span = slice(max(column - 1, MARGIN), min(column + 2, MARGIN + map_width))
        image[rows_span, columns_span] = BLACK

    # WORST POINT
    x, y = pins[rail["worst"], :2]
    column = MARGIN + min(int((x - x0) * scale), map_width - 1)
    row = map_top + min(int((y1 - y) * scale), map_height - 1)
    angles = np.linspace(0, 2 * np.pi, 160)
    for radius, colour in ((9, BLACK), (8, RED), (7, RED)):
        ring_rows = np.clip(np.round(row + radius * np.sin(angles)).astype(int), map_top, map_top + map_height - 1)
        ring_columns = np.clip(np.round(column + radius * np.cos(angles)).astype(int), MARGIN, MARGIN + map_width - 1)
        image[ring_rows, ring_columns] = colour
    image[max(row - 14, map_top):min(row + 15, map_top + map_height), column] = RED
    image[row, max(column - 14, MARGIN):min(column + 15, MARGIN + map_width)] = RED

    # COLOUR BAR
    bar_width = map_width // 2
    bar = np.linspace(0, SCALE_STEPS - 1, bar_width).astype(np.uint8)
    image[bar_top:bar_top + 10, MARGIN:MARGIN + bar_width] = bar
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        tick = MARGIN + int(fraction * (bar_width - 1))
        image[bar_top + 10:bar_top + 13, tick] = BLACK
        label = f"{top * fraction ** 2 * 1e3:.2f}"
        left = min(max(tick - 3 * len(label), MARGIN), MARGIN + bar_width - 6 * len(label))
        draw_text(image, label, left, bar_top + 15)
    legend = MARGIN + bar_width + 20
    draw_text(image, "mV", legend, bar_top + 15)
    image[bar_top + 3:bar_top + 6, legend + 24:legend + 27] = BLACK
    draw_text(image, "feed point", legend + 32, bar_top + 1)
    image[bar_top + 13:bar_top + 22, legend + 25] = RED
    image[bar_top + 17, legend + 21:legend + 30] = RED
    draw_text(image, "worst pin", legend + 32, bar_top + 15)
    draw_text(image, "grey: no pin", legend + 110, bar_top + 1)
    draw_text(image, "square-root scale", legend + 110, bar_top + 15)

    for number, line in enumerate(text):
        draw_text(image, line, MARGIN, notes_top + number * 10)
    return image


# SUMMARY

def run(results, name, outdir, config_path, blocks=()):
    config = read_config(config_path)
    die, units = read_die(os.path.join(results, "layout", "final.def"))
    scripts = sorted(glob.glob(os.path.join(results, "ir", "*.tcl")))
    if not scripts:
        raise InputError(f"{results}/ir: no NET.tcl, so the run analysed no rail")
    rails = [read_rail(results, os.path.basename(script)[:-4]) for script in scripts]
    kinds = sorted(rail["kind"] for rail in rails)
    if "power" not in kinds or "ground" not in kinds:
        raise InputError(f"{results}/ir: rails {[rail['net'] for rail in rails]} lack a power or a ground net")
    supplies = {rail["supply"] for rail in rails}
    if len(supplies) != 1:
        raise InputError(f"{results}/ir: the rails were analysed at different supplies {sorted(supplies)}")
    supply = supplies.pop()
    corner = config["corner"] or "typical"

    # The solver's power list shows whether the SRAMs drew current in this run.
    srams = sram_power(rails[0], results)
    if srams and all(watts > 0 for _, watts in srams.values()):
        counted = "; ".join(
            f"{master} {watts / count * 1e3:.2f} mW, {config['macro_mw'].get(master, 0)} mW of it configured"
            for master, (count, watts) in sorted(srams.items()))
        caption = ("estimate: the SRAM macros have no power model, so each is counted at its kit Liberty power "
                   f"plus the configured figure, drawn at one node tied to the centre of each of its supply pins ({counted})")
    else:
        caption = "estimate: the SRAM macros have no power model, so their current is not in the map"

    os.makedirs(outdir, exist_ok=True)
    lines = [
        f"{name}: static IR drop under the power virus, corner {corner}, supply {supply:g} V as set by the sign-off run",
        caption,
        "",
        f"{'rail':5} {'kind':6} {'worst mV':>8} {'% supply':>8} {'limit %':>7} {'x um':>8} {'y um':>8} layer  pin of",
    ]
    for rail in rails:
        worst = rail["worst"]
        drop = rail["drop"][worst]
        percent = drop / supply * 100
        x, y = rail["pins"][worst, :2]
        instance = rail["instance"].replace("\\", "")
        limit = f"{config['limit']:g}" if config["limit"] is not None else "none"
        lines.append(f"{rail['net']:5} {rail['kind']:6} {drop * 1e3:8.3f} {percent:8.3f} {limit:>7} "
                     f"{x:8.2f} {y:8.2f} {rail['layer']:6} {instance}")
        what = "drop" if rail["kind"] == "power" else "rise"
        title = f"{name} {rail['net']}: worst {what} {drop * 1e3:.2f} mV, {percent:.2f}% of {supply:g} V"
        notes = [
            f"Static IR {what} under the power virus at corner {corner}. Worst pin {instance} "
            f"at x {x:.2f} um, y {y:.2f} um on {rail['layer']}.",
            f"Each {(die[2] - die[0]) / (MAP_WIDTH // BIN_PIXELS):.2f} um bin shows its worst pin over "
            f"layers {', '.join(rail['layers'])}. The rail is fed at {len(rail['sources'])} points.",
            caption + ".",
        ]
        picture = os.path.join(outdir, f"{name}_ir_{rail['net']}.png")
        write_png(picture, draw_map(rail, die, units, title, notes), palette())
        lines.append(f"{'':5} picture {picture}, {os.path.getsize(picture) / 1024:.0f} kB")

    over = False
    if blocks:
        added, over = hierarchy(rails, results, blocks)
        lines += added

    summary = os.path.join(outdir, f"{name}_ir.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return over


# SELF-TEST

def write_case(root, name, damage=None, block=None, peak=0.004, block_drop=0.002):
    """A small run of two rails; damage names what is broken in it, and block an instance
    of a hardened block, whose one pin node drops block_drop volts."""
    for folder in ("ir", "layout", "power", "signoff"):
        os.makedirs(os.path.join(root, folder), exist_ok=True)
    with open(os.path.join(root, "signoff", f"{name}.toml"), "w") as handle:
        handle.write('[limits]\nir_drop_pct = 0.9\n[power]\ncorner = "SS"\nmacro_mw.fakeram_256x64 = 1.2\n')
    with open(os.path.join(root, "layout", "final.def"), "w") as handle:
        header = "VERSION 5.8 ;\nDESIGN test ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 40000 20000 ) ;\n"
        handle.write("" if damage == "layout" else header)
    with open(os.path.join(root, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        handle.write("u_ram\tfakeram_256x64\t1e-3\t0\t1e-4\t1.1e-3\n")
        if block:
            handle.write(f"u_block\t{block}\t0.0\t0.0\t0.0\t0.0\n")
    generator = np.random.default_rng(7)
    for net, level in (("VDD", 0.63), ("VSS", 0.0)):
        rows = [VOLTAGE_HEADER]
        worst = 0.0
        for index in range(400):
            x, y = generator.uniform(1, 39), generator.uniform(1, 19)
            drop = peak * np.exp(-((x - 25) ** 2 + (y - 8) ** 2) / 60)
            worst = max(worst, round(drop, 6))
            volts = level - drop if level else drop
            rows.append(f"cell_{index},{net},M1,{x:.4f},{y:.4f},{volts:.6f}")
        if block:
            worst = max(worst, block_drop)
            rows.append(f"u_block,{net},M1,20.0,10.0,{level - block_drop if level else block_drop:.6f}")
        if damage == "unparsed" and net == "VDD":
            rows.insert(200, "cell_x,VDD,M1,12.0,not-a-number,0.62")
        text = "\n".join(rows) + "\n"
        if damage == "empty" and net == "VDD":
            text = ""
        if damage == "header" and net == "VSS":
            text = VOLTAGE_HEADER + "\n"
        if damage != "missing" or net != "VSS":
            with open(os.path.join(root, "ir", f"{net}.voltage.csv"), "w") as handle:
                handle.write(text)
        with open(os.path.join(root, "ir", f"{net}.tcl"), "w") as handle:
            handle.write(f'set ::so::net "{net}"\nset ::so::volts "0.63"\n'
                         f'set ::so::watts [list "u_ram" "0.0023"]\n'
                         f'set ::so::sources [list [list "M6" [list "4000" "4000" "4300" "4300"]]]\n')
        with open(os.path.join(root, "ir", f"{net}.log"), "w") as handle:
            handle.write(f"Net              : {net}\nSupply voltage   : {level:.2e} V\n"
                         f"Worstcase IR drop: {worst:.2e} V\nSCRIPT FINISHED\n")


def selftest(work):
    cases = [
        (None, "", True),
        ("missing", "VSS.voltage.csv: missing", False),
        ("empty", "VDD.voltage.csv: empty", False),
        ("header", "VSS.voltage.csv: no pins below the header", False),
        ("unparsed", "VDD.voltage.csv:201: can't parse", False),
        ("layout", "no UNITS and rectangular DIEAREA", False),
    ]
    # The levels' sum: 4 mV at the top and 4 mV in the block pass, 4 mV and 12 mV do not
    # (20 mV at 1.25 times, 3.2%), a block whose landings drop 12 mV at the top with 4 mV
    # of its own does not either, and a block without its run fails.
    cases += [
        ("levels", "VDD      3.984     3.984    7.968    1.581       3 pass", True),
        ("levels over", "over 3% on a rail", False),
        ("levels landings over", "over 3% on a rail", False),
        ("levels without the block's run", "missing", False),
    ]
    failed = 0
    for damage, message, passes in cases:
        root = tempfile.mkdtemp(prefix=f"ir_{(damage or 'good').replace(' ', '_')}_", dir=work)
        levels = damage is not None and damage.startswith("levels")
        write_case(root, "test", None if levels else damage, block="blk" if levels else None,
                   block_drop=0.012 if damage == "levels landings over" else 0.002)
        command = [sys.executable, os.path.abspath(__file__), root, "test", os.path.join(root, "out"),
                   "--config", os.path.join(root, "signoff", "test.toml")]
        if levels:
            block_root = os.path.join(root, "block")
            if damage != "levels without the block's run":
                write_case(block_root, "blk", peak=0.012 if damage == "levels over" else 0.004)
            command += ["--block", f"blk={block_root}"]
        result = subprocess.run(command, capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip()
        right = (result.returncode == 0) == passes and message in output
        if passes:
            pictures = [os.path.join(root, "out", f"test_ir_{net}.png") for net in ("VDD", "VSS")]
            right = right and all(os.path.isfile(path) and open(path, "rb").read(8) == b"\x89PNG\r\n\x1a\n" for path in pictures)
        failed += not right
        last = output.splitlines()[-1] if output else ""
        print(f"{'ok  ' if right else 'FAIL'} {damage or 'good input'}: exit {result.returncode}, {last}")
    print(f"ir_map self-test: {len(cases) - failed} of {len(cases)} as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("results", nargs="?", help="output folder of a signoff run")
    parser.add_argument("name", nargs="?", help="the level, as in signoff/NAME.toml")
    parser.add_argument("outdir", nargs="?", help="folder for the pictures and the summary")
    parser.add_argument("--config", help="sign-off configuration (default signoff/NAME.toml)")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=RESULTS",
                        help="a hardened block and the folder of its own sign-off run")
    parser.add_argument("--selftest", action="store_true", help="run on generated good and broken inputs")
    parser.add_argument("--work", default=os.environ.get("TMPDIR", "/tmp"), help="folder for the self-test's inputs")
    args = parser.parse_args()

    if args.selftest:
        os.makedirs(args.work, exist_ok=True)
        return selftest(args.work)
    if not (args.results and args.name and args.outdir):
        parser.error("RESULTS, NAME and OUTDIR are needed")
    blocks = []
    for entry in args.block:
        master, _, folder = entry.partition("=")
        if not master or not folder:
            parser.error(f"--block {entry!r}: MASTER=RESULTS expected")
        blocks.append((master, folder))
    try:
        over = run(args.results, args.name, args.outdir, args.config or f"signoff/{args.name}.toml", blocks)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"ir_map: FAIL {error}", file=sys.stderr)
        return 1
    if over:
        print(f"ir_map: FAIL the levels' drop is over {HIERARCHY_PCT:g}% on a rail", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
