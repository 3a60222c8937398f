#!/usr/bin/env python3
# ============================================================================
# metal_picture.py
# Picture of the nets that a metal-only patch changed
# ============================================================================

import argparse
import re
import sys

from spare_picture import write_png
from spares import MACROS, PREFIX, Layout, kit_sizes

WHITE = (255, 255, 255)
CELLS = (215, 215, 215)
MACRO = (90, 110, 150)
FREE = (240, 170, 170)
USED = (200, 0, 0)
LOADS = (0, 90, 220)
LAYERS = {"Metal1": (120, 120, 120), "Metal2": (0, 150, 0), "Metal3": (230, 130, 0),
          "Metal4": (150, 0, 180), "Metal5": (0, 170, 190)}
MARGIN_UM = 40.0


def patch_nets(path):
    """Nets that the patch creates or connects, and the working cells it rewires."""
    nets, cells = set(), set()
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "net":
            nets.add(words[1].replace("\\", ""))
        elif words[0] == "connect":
            nets.add(words[3].replace("\\", ""))
            if not words[1].startswith(PREFIX):
                cells.add(words[1].replace("\\", ""))
    return nets, cells


def net_wires(text, names, units):
    """Routed segments of the named nets, as (layer, x0, y0, x1, y1) in um."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    wires = []
    for record in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.S | re.M):
        if record.group(1).replace("\\", "") not in names:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", record.group(2))[1:]:
            words = part.split()
            if not words or words[0] not in LAYERS:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None:
                    wires.append((words[0], last[0], last[1], x, y))
                last = (x, y)
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("patch")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    layout = Layout(args.def_file, kit_sizes())
    text = open(args.def_file).read()
    names, rewired = patch_nets(args.patch)
    wires = net_wires(text, names, layout.units)
    if not wires:
        sys.exit("%s: no routed wire on the patch's nets" % args.def_file)

    # Window around the changed wires
    xs = [x for wire in wires for x in (wire[1], wire[3])]
    ys = [y for wire in wires for y in (wire[2], wire[4])]
    x0, x1 = min(xs) - MARGIN_UM, max(xs) + MARGIN_UM
    y0, y1 = min(ys) - MARGIN_UM, max(ys) + MARGIN_UM
    scale = args.width / (x1 - x0)
    width, height = args.width, int(round((y1 - y0) * scale))
    pixels = [WHITE] * (width * height)

    def fill(left, bottom, right, top, colour, grow=0):
        a = max(0, int((left - x0) * scale) - grow)
        b = min(width - 1, int((right - x0) * scale) + grow)
        c = max(0, int((y1 - top) * scale) - grow)
        d = min(height - 1, int((y1 - bottom) * scale) + grow)
        for y in range(c, d + 1):
            if a <= b:
                pixels[y * width + a:y * width + b + 1] = [colour] * (b - a + 1)

    later = []
    for name, master, x, y, w, h in layout.cells:
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if master in MACROS:
            fill(x, y, x + w, y + h, MACRO)
        elif name.startswith(PREFIX):
            later.append((x, y, w, h, USED if name in layout.used else FREE))
        elif name in rewired:
            later.append((x, y, w, h, LOADS))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            fill(x, y, x + w, y + h, CELLS)
    for x, y, w, h, colour in later:
        fill(x, y, x + w, y + h, colour, grow=1)

    for layer, ax, ay, bx, by in wires:
        fill(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by), LAYERS[layer], grow=1)

    write_png(args.output, pixels, width, height)
    used = sum(1 for name in layout.used)
    print("%s: %d wire segments of %d nets, %d used spares, window (%.0f, %.0f) to (%.0f, %.0f) um"
          % (args.output, len(wires), len(names), used, x0, y0, x1, y1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
