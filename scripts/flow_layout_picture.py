#!/usr/bin/env python3
"""Draws a routed GDS as a small PNG with the platform's layer colours.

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
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height}")


if __name__ == "__main__":
    main()
