#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# LEF abstract against the pin map, obstructions and supply
# ============================================================================

import argparse
import csv
import os
import re
import sys

from pin_map import natural

COVERED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
POSITION_UM = 0.0015


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []

    def box(self):
        return (min(r[0] for _, r in self.shapes), min(r[1] for _, r in self.shapes),
                max(r[2] for _, r in self.shapes), max(r[3] for _, r in self.shapes))

    @property
    def layers(self):
        return "+".join(sorted({layer for layer, _ in self.shapes}))


class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}
        self.obstructions = []


def read_lef(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such abstract")
    abstract = Abstract()
    pin = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if abstract.name is not None:
                sys.exit(f"{path}:{number}: a second macro, the abstract holds one")
            abstract.name = words[1]
            section = "macro"
        elif section is None:
            continue
        elif key == "SIZE" and section == "macro":
            abstract.size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            sys.exit(f"{path}:{number}: origin {words[1]} {words[2]} is not read")
        elif key == "PIN":
            pin = Pin(words[1])
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin.direction = words[1].lower()
        elif key == "USE" and section == "pin":
            pin.use = words[1]
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if words[1] == "MASK" or len(values) != 4:
                sys.exit(f"{path}:{number}: unread rectangle: {line.strip()}")
            rect = (min(values[0], values[2]), min(values[1], values[3]),
                    max(values[0], values[2]), max(values[1], values[3]))
            if section == "pin":
                pin.shapes.append((layer, rect))
            else:
                abstract.obstructions.append((layer, rect))
        elif key in ("POLYGON", "VIA"):
            sys.exit(f"{path}:{number}: {key} shapes are not read")
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin.name:
            if pin.name in abstract.pins:
                sys.exit(f"{path}:{number}: pin {pin.name} is listed twice")
            abstract.pins[pin.name] = pin
            section = "macro"
        elif key == "END" and len(words) == 1 and section == "obs":
            section = "macro"
        elif key == "END" and len(words) > 1 and words[1] == abstract.name:
            section = "done"
    if section != "done":
        sys.exit(f"{path}: macro {abstract.name} is not closed")
    if abstract.size is None:
        sys.exit(f"{path}: macro {abstract.name} has no size")
    return abstract


def read_pin_map(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such pin map")
    rows = []
    with open(path, newline="") as handle:
        table = csv.DictReader(handle)
        if table.fieldnames != ["pin", "direction", "layer", "edge", "x", "y"]:
            sys.exit(f"{path}: unexpected columns {table.fieldnames}")
        for row in table:
            try:
                row["x"], row["y"] = float(row["x"]), float(row["y"])
            except ValueError:
                sys.exit(f"{path}: unread row {row}")
            rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


# The outline is cut into cells along every edge of every shape of the
# layer. Each cell is then either wholly inside some shape or wholly outside
# all of them, so testing its centre decides it exactly.
def uncovered(outline, rects):
    xs = sorted({outline[0], outline[2]} | {v for r in rects for v in (r[0], r[2])
                                            if outline[0] < v < outline[2]})
    ys = sorted({outline[1], outline[3]} | {v for r in rects for v in (r[1], r[3])
                                            if outline[1] < v < outline[3]})
    gaps = []
    for x0, x1 in zip(xs, xs[1:]):
        column = [r for r in rects if r[0] <= x0 and r[2] >= x1]
        for y0, y1 in zip(ys, ys[1:]):
            if not any(r[1] <= y0 and r[3] >= y1 for r in column):
                gaps.append((x0, y0, x1, y1))
    return gaps


def straps(rects):
    unique = sorted(set(rects))
    return [r for r in unique
            if not any(o != r and o[0] <= r[0] and o[1] <= r[1] and o[2] >= r[2] and o[3] >= r[3]
                       for o in unique)]


def edge_of(rect, size):
    touched = [edge for edge, hit in zip(("west", "east", "south", "north"),
                                         (rect[0] == 0, rect[2] == size[0], rect[1] == 0, rect[3] == size[1]))
               if hit]
    return touched[0] if len(touched) == 1 else ("corner" if touched else "inside")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(abstract, rows):
    failures = []
    notes = []

    def fail(kind, name, text):
        failures.append((kind, name, text))

    outline = (0.0, 0.0) + abstract.size
    signals = {name: pin for name, pin in abstract.pins.items() if pin.use not in ("POWER", "GROUND")}
    mapped = {}
    supply_rows = {}
    for row in rows:
        if row["edge"] == "top":
            supply_rows.setdefault(row["pin"], []).append(row)
        elif row["pin"] in mapped:
            fail("pin", row["pin"], "listed twice in the pin map")
        else:
            mapped[row["pin"]] = row

    # Signal pins
    for name in sorted(set(signals) | set(mapped), key=natural):
        if name not in mapped:
            fail("pin", name, "in the abstract, not in the pin map")
            continue
        if name not in signals:
            fail("pin", name, "in the pin map, not in the abstract")
            continue
        pin, row = signals[name], mapped[name]
        if pin.direction != row["direction"]:
            fail("pin", name, "direction %s, pin map %s" % (pin.direction, row["direction"]))
        if pin.layers != row["layer"]:
            fail("pin", name, "layer %s, pin map %s" % (pin.layers, row["layer"]))
        box = pin.box()
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if abs(x - row["x"]) > POSITION_UM or abs(y - row["y"]) > POSITION_UM:
            fail("pin", name, "centre %.3f, %.3f, pin map %.3f, %.3f" % (x, y, row["x"], row["y"]))
        if any(not (outline[0] <= r[0] and outline[1] <= r[1] and r[2] <= outline[2] and r[3] <= outline[3])
               for _, r in pin.shapes):
            fail("pin", name, "shape outside the outline")
        edges = {edge_of(r, abstract.size) for _, r in pin.shapes} - {"inside"}
        if edges != {row["edge"]}:
            fail("pin", name, "reaches edge %s, pin map %s" % ("+".join(sorted(edges)) or "none", row["edge"]))
    notes.append("%d signal pins, %d in the pin map" % (len(signals), len(mapped)))

    # Supply pins
    for name, use in SUPPLY_USE.items():
        pin = abstract.pins.get(name)
        if pin is None:
            fail("supply", name, "no pin in the abstract")
            continue
        if pin.use != use:
            fail("supply", name, "USE %s, not %s" % (pin.use, use))
        layers = {layer for layer, _ in pin.shapes}
        if layers != {SUPPLY_LAYER}:
            fail("supply", name, "shapes on %s, not on %s alone" % ("+".join(sorted(layers)), SUPPLY_LAYER))
        centres = sorted((round((r[0] + r[2]) / 2, 3), round((r[1] + r[3]) / 2, 3))
                         for r in straps([r for _, r in pin.shapes]))
        listed = sorted((row["x"], row["y"]) for row in supply_rows.get(name, []))
        if centres != listed:
            fail("supply", name, "%d straps in the abstract, %d in the pin map, or placed apart"
                 % (len(centres), len(listed)))
        for layer, rect in abstract.obstructions:
            if layer in (SUPPLY_LAYER, CHIP_LAYER) and any(overlap(rect, r) for _, r in pin.shapes):
                fail("supply", name, "%s obstruction over its %s straps, which %s can't reach"
                     % (layer, SUPPLY_LAYER, CHIP_LAYER))
                break
        notes.append("%s: %d straps on %s" % (name, len(centres), SUPPLY_LAYER))
    for name in set(supply_rows) - set(SUPPLY_USE):
        fail("supply", name, "supply rows in the pin map for an unknown net")

    # The chip's own layer is left free
    if any(layer == CHIP_LAYER for layer, _ in abstract.obstructions):
        fail("chip", CHIP_LAYER, "obstructed, the layer belongs to the chip")

    # Obstructions
    for layer in COVERED_LAYERS:
        rects = [r for l, r in abstract.obstructions if l == layer]
        rects += [r for pin in abstract.pins.values() for l, r in pin.shapes if l == layer]
        gaps = uncovered(outline, rects)
        if gaps:
            area = sum((g[2] - g[0]) * (g[3] - g[1]) for g in gaps)
            first = gaps[0]
            fail("cover", layer, "%.1f um2 of the outline in no obstruction or pin, first at %.3f %.3f %.3f %.3f"
                 % (area, *first))
        else:
            notes.append("%s covered by %d shapes" % (layer, len(rects)))
    return failures, notes


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# A case lists faults, one a line: 'remove_obs LAYER' drops the layer's
# obstructions, 'move_pin NAME DX DY' moves a pin by um.
def plant(source, case, output):
    lines = open(source).read().splitlines(keepends=True)
    planted = 0
    for text in open(case):
        words = text.split("#")[0].split()
        if not words:
            continue
        if words[0] == "remove_obs" and len(words) == 2:
            kept = []
            in_obs = False
            dropping = False
            removed = 0
            for line in lines:
                key = line.split()[0] if line.split() else ""
                if key == "OBS":
                    in_obs = True
                elif in_obs and key == "END":
                    in_obs = False
                    dropping = False
                elif in_obs and key == "LAYER":
                    dropping = line.split()[1] == words[1]
                if in_obs and dropping:
                    removed += 1
                    continue
                kept.append(line)
            if removed == 0:
                sys.exit(f"{case}: no {words[1]} obstruction in {source}")
            lines = kept
        elif words[0] == "move_pin" and len(words) == 4:
            dx, dy = float(words[2]), float(words[3])
            inside = False
            moved = 0
            for index, line in enumerate(lines):
                parts = line.split()
                if parts[:2] == ["PIN", words[1]]:
                    inside = True
                elif parts[:2] == ["END", words[1]]:
                    inside = False
                elif inside and parts and parts[0] == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in parts[1:5])
                    lines[index] = "%sRECT  %g %g %g %g ;\n" % (
                        line[:len(line) - len(line.lstrip())], x0 + dx, y0 + dy, x1 + dx, y1 + dy)
                    moved += 1
            if moved == 0:
                sys.exit(f"{case}: no pin {words[1]} in {source}")
        else:
            sys.exit(f"{case}: unread line: {text.strip()}")
        planted += 1
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"planted {planted} abstract faults from {case} in {output}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def failure_keys(path):
    keys = set()
    for line in open(path):
        match = re.match(r"FAIL (\S+) (\S+):", line)
        if match:
            keys.add(match.groups())
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pin_map")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--plant", metavar="CASE", help="check a copy of the abstract with these faults")
    parser.add_argument("--expect-fail", metavar="KEYS",
                        help="check:object pairs, comma-separated, that the planted copy must add")
    parser.add_argument("--baseline", metavar="REPORT", help="report of the unplanted abstract")
    args = parser.parse_args()

    lef = args.lef
    if args.plant:
        lef = os.path.splitext(args.output)[0] + ".lef"
        plant(args.lef, args.plant, lef)

    abstract = read_lef(lef)
    rows = read_pin_map(args.pin_map)
    failures, notes = check(abstract, rows)

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as out:
        out.write("abstract  %s (%s, %.2f x %.2f um)\n" % (lef, abstract.name, *abstract.size))
        out.write("pin map   %s\n" % args.pin_map)
        for note in notes:
            out.write("  %s\n" % note)
        for kind, name, text in failures:
            out.write("FAIL %s %s: %s\n" % (kind, name, text))
        out.write("abstract check %s\n" % ("failed" if failures else "passed"))

    for kind, name, text in failures[:12]:
        print("FAIL %s %s: %s" % (kind, name, text))
    if len(failures) > 12:
        print("... %d failures in all, listed in %s" % (len(failures), args.output))

    if args.expect_fail is None:
        print("abstract check %s: %s" % ("failed" if failures else "passed", args.output))
        return 1 if failures else 0

    # A planted copy must fail for exactly the planted reasons beyond those
    # of the unplanted abstract.
    expected = {tuple(key.split(":", 1)) for key in args.expect_fail.split(",")}
    known = failure_keys(args.baseline) if args.baseline else set()
    found = {(kind, name) for kind, name, _ in failures} - known
    if found == expected:
        print("abstract check rejects the planted faults, and for them alone")
        return 0
    for kind, name in sorted(expected - found):
        print("planted fault not found: %s %s" % (kind, name))
    for kind, name in sorted(found - expected):
        print("failure beyond the planted faults: %s %s" % (kind, name))
    return 1


if __name__ == "__main__":
    sys.exit(main())
