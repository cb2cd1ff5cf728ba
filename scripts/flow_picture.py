#!/usr/bin/env python3
"""Draws a placed level as a small PNG: cells coloured by unit, macros, pins and M7 blockages.

Run as python3 scripts/flow_picture.py ODB PNG. The database is read under OpenROAD's
Python, and the picture is drawn here with numpy.
"""

import json
import os
import struct
import subprocess
import sys
import tempfile
import zlib

WIDTH = 1000
COLOURS = [(228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163), (255, 127, 0), (166, 86, 40),
           (247, 129, 191), (0, 170, 170), (170, 170, 0), (90, 90, 200), (200, 90, 90), (90, 160, 90)]
MACRO = (60, 60, 60)
OTHER = (185, 185, 185)
PIN = (255, 200, 0)
BLOCKAGE = (210, 230, 255)


def dump(odb_path, out):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    box = lambda rect: [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]
    # Synthesis keeps the unit in the names of registers only, so every other cell takes
    # the unit of the nearest register through its nets.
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
    cells, macros = [], []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        if inst.getMaster().isBlock():
            macros.append([inst.getName()] + box(inst.getBBox()))
        else:
            cells.append([units.get(inst.getName(), "")] + box(inst.getBBox()))
    pins = [box(pin.getBBox()) for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins()]
    blockages = [box(obstruction.getBBox()) for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer() is not None and obstruction.getBBox().getTechLayer().getName() == "M7"]
    json.dump({"die": box(block.getDieArea()), "cells": cells, "macros": macros, "pins": pins, "blockages": blockages}, open(out, "w"))


def draw(facts, png):
    import numpy as np

    low_x, low_y, high_x, high_y = facts["die"]
    scale = WIDTH / (high_x - low_x)
    height = int(round((high_y - low_y) * scale))
    image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)

    def fill(rect, colour, outline=False):
        left = int((rect[0] - low_x) * scale)
        right = max(left + 1, int((rect[2] - low_x) * scale))
        top = height - max(1, int((rect[3] - low_y) * scale))
        bottom = height - int((rect[1] - low_y) * scale)
        top, bottom = max(0, top), min(height, max(top + 1, bottom))
        left, right = max(0, left), min(WIDTH, right)
        if outline:
            image[top:bottom, left:left + 1] = colour
            image[top:bottom, right - 1:right] = colour
            image[top:top + 1, left:right] = colour
            image[bottom - 1:bottom, left:right] = colour
        else:
            image[top:bottom, left:right] = colour

    for rect in facts["blockages"]:
        fill(rect, BLOCKAGE)
    units = sorted({cell[0] for cell in facts["cells"] if cell[0].startswith("u_")})
    palette = {unit: COLOURS[index % len(COLOURS)] for index, unit in enumerate(units)}
    for unit, *rect in facts["cells"]:
        fill(rect, palette.get(unit, OTHER))
    for name, *rect in facts["macros"]:
        fill(rect, MACRO)
        fill(rect, (0, 0, 0), outline=True)
    for rect in facts["pins"]:
        grown = [rect[0] - 0.4, rect[1] - 0.4, rect[2] + 0.4, rect[3] + 0.4]
        fill(grown, PIN)
    fill(facts["die"], (0, 0, 0), outline=True)

    # Legend: one swatch a unit along the bottom.
    legend = np.full((18 * ((len(units) + 3) // 4) + 6, WIDTH, 3), 255, dtype=np.uint8)
    for index, unit in enumerate(units):
        row, column = divmod(index, 4)
        x, y = 6 + column * (WIDTH // 4), 6 + row * 18
        legend[y:y + 12, x:x + 12] = palette[unit]
        stamp_text(legend, x + 18, y + 2, unit)
    write_png(png, np.vstack([image, legend]))
    print(f"{png}: {len(units)} units, " + ", ".join(f"{unit} {palette[unit]}" for unit in units))


# A 5 by 7 pixel font for the legend: letters, digits and the underscore.
GLYPHS = {
    "a": "01110000010111110001011110", "b": "10000100001111010001111110", "c": "01110100001000010000011110",
    "d": "00001000010111110001011111", "e": "01110100011111110000011110", "f": "00110010000111000100001000",
    "g": "01111100010111100001011100", "h": "10000100001111010001100010", "i": "00100000000010000100001000",
    "j": "00010000000001000010110000", "k": "10000100101110010010100010", "l": "01000010000100001000000110",
    "m": "00000110101010110101101010", "n": "00000111101000110001100010", "o": "01110100011000110001011100",
    "p": "11110100011111010000100000", "q": "01111100010111100001000010", "r": "00000101101100010000100000",
    "s": "01111100000111000001111100", "t": "01000111000100001000000110", "u": "00000100011000110001011110",
    "v": "00000100011000101010001000", "w": "00000100011010110101010100", "x": "00000100010101000100010101",
    "y": "10001100010111100001011100", "z": "00000111110001000100011111", "_": "00000000000000000000011111",
    "0": "01110100111010111001011100", "1": "00100011000010000100011100", "2": "01110100010001000100011111",
    "3": "11110000010111000001111110", "4": "10010100101111100010000100", "5": "11111100001111000001111110",
    "6": "01110100001111010001011100", "7": "11111000010001000100001000", "8": "01110100010111010001011100",
    "9": "01110100010111100001011100",
}


def stamp_text(image, x, y, text):
    for index, letter in enumerate(text.lower()):
        glyph = GLYPHS.get(letter)
        if glyph is None:
            continue
        for bit, value in enumerate(glyph[:25]):
            if value == "1":
                row, column = divmod(bit, 5)
                if y + row < image.shape[0] and x + index * 6 + column < image.shape[1]:
                    image[y + row * 2:y + row * 2 + 2, x + index * 6 + column] = 0


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return
    odb_path, png = sys.argv[1:3]
    with tempfile.NamedTemporaryFile(suffix=".json", delete=False) as handle:
        facts_path = handle.name
    subprocess.run(["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), "--dump", odb_path, facts_path],
                   check=True, stdout=subprocess.DEVNULL)
    draw(json.load(open(facts_path)), png)
    os.unlink(facts_path)


if __name__ == "__main__":
    main()
