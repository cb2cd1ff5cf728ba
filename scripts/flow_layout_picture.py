#!/usr/bin/env python3
"""Draws the routing metal (M2 to M6) of a GDS as a small PNG in the platform's colours.

Run as $PYTHON_EXE scripts/flow_layout_picture.py GDS LYP PNG [WIDTH].
"""

import sys

import klayout.lay as lay


def main():
    gds, lyp, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 900
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    # Routing metal only, so that cell layers and fill do not hide the wires.
    shown = {20, 30, 40, 50, 60}
    for layer in view.each_layer():
        layer.visible = layer.source_layer in shown and layer.source_datatype == 0
    view.max_hier()
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height}")


if __name__ == "__main__":
    main()
