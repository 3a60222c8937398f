#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Picture of a changed layout with the change's cells marked
# ============================================================================
"""Draws a layout with the cells that its start layout lacks marked.

Macros are drawn blue, standard cells grey, and every cell that the start
layout does not hold (the change's gates, flip-flops, buffers and ties) in
red, a pixel wider so that single cells show at this scale.
"""

import argparse
import sys

from spare_picture import write_png
from spares import MACROS, Layout, kit_sizes

WHITE = (255, 255, 255)
CELLS = (200, 200, 200)
MACRO = (90, 110, 150)
ADDED = (220, 30, 30)
OUTLINE = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="DEF of the changed layout")
    parser.add_argument("start_def", help="DEF of the layout that the change started from")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = kit_sizes()
    layout = Layout(args.def_file, sizes)
    start = {name for name, *_ in Layout(args.start_def, sizes).cells}
    x0, y0, x1, y1 = layout.die
    scale = args.width / (x1 - x0)
    width, height = args.width, int(round((y1 - y0) * scale))
    pixels = [WHITE] * (width * height)

    def fill(left, bottom, right, top, colour, grow=0):
        a = max(0, int((left - x0) * scale) - grow)
        b = min(width - 1, int((right - x0) * scale) + grow)
        c = max(0, int((y1 - top) * scale) - grow)
        d = min(height - 1, int((y1 - bottom) * scale) + grow)
        for y in range(c, d + 1):
            pixels[y * width + a:y * width + b + 1] = [colour] * (b - a + 1)

    added = []
    for name, master, x, y, w, h in layout.cells:
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master in MACROS:
            fill(x, y, x + w, y + h, MACRO)
        elif name not in start:
            added.append((x, y, w, h))
        else:
            fill(x, y, x + w, y + h, CELLS)
    for x, y, w, h in added:
        fill(x, y, x + w, y + h, ADDED, grow=1)
    for y in range(height):
        pixels[y * width] = OUTLINE
        pixels[y * width + width - 1] = OUTLINE
    pixels[0:width] = [OUTLINE] * width
    pixels[(height - 1) * width:height * width] = [OUTLINE] * width

    write_png(args.output, pixels, width, height)
    print(f"{args.output}: {len(added)} cells of the change marked, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
