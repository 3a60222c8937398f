#!/usr/bin/env python3
# ============================================================================
# pin_map.py
# Pin map of a finished layout, and planted pin faults
# ============================================================================

import argparse
import csv
import os
import re
import sys

EDGES = ("west", "east", "south", "north")

# Orientation of a pin's shapes about its placement point
ORIENTS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []
        self.edge = None
        self.placed = True

    @property
    def supply(self):
        return self.special or self.use in ("POWER", "GROUND")

    @property
    def layers(self):
        return "+".join(sorted({layer for layer, _ in self.shapes}))

    def box(self):
        rects = [rect for _, rect in self.shapes]
        return (min(r[0] for r in rects), min(r[1] for r in rects),
                max(r[2] for r in rects), max(r[3] for r in rects))


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.pins = {}
        self.order = []

    def um(self, value):
        return value / self.units

    def centre(self, pin):
        x0, y0, x1, y1 = pin.box()
        return self.um((x0 + x1) / 2), self.um((y0 + y1) / 2)

    def offset(self, pin):
        x, y = self.centre(pin)
        if pin.edge in ("south", "north"):
            return x - self.um(self.die[0])
        if pin.edge in ("west", "east"):
            return y - self.um(self.die[1])
        return None

    def straps(self, pin):
        rects = sorted({rect for _, rect in pin.shapes})
        return [r for r in rects
                if not any(o != r and o[0] <= r[0] and o[1] <= r[1] and o[2] >= r[2] and o[3] >= r[3]
                           for o in rects)]


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# header lines, then the text of each record of the PINS section
def pin_records(path):
    header = []
    records = []
    current = []
    state = "header"
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such layout")
    with open(path) as handle:
        for line in handle:
            if state == "header":
                header.append(line)
                if re.match(r"\s*PINS\s+\d+\s*;", line):
                    state = "pins"
            elif state == "pins":
                if re.match(r"\s*END\s+PINS", line):
                    state = "done"
                    break
                current.append(line)
                if line.rstrip().endswith(";"):
                    records.append("".join(current))
                    current = []
    if state == "header":
        sys.exit(f"{path}: no PINS section")
    if state != "done" or current:
        sys.exit(f"{path}: PINS section cut short")
    declared = int(re.search(r"PINS\s+(\d+)", header[-1]).group(1))
    if declared != len(records):
        sys.exit(f"{path}: {len(records)} pin records, the PINS line declares {declared}")
    return header, records


def parse_record(text, path):
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        sys.exit(f"{path}: unread pin record: {text.strip()[:80]}")
    pin = Pin(tokens[1])
    ports = []
    shapes = []
    index = 2

    def numbers(start):
        values = []
        position = start
        while position < len(tokens) and tokens[position] == "(":
            values.append((int(tokens[position + 1]), int(tokens[position + 2])))
            position += 4
        return values, position

    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "DIRECTION":
            pin.direction = tokens[index + 2].lower()
            index += 3
        elif key == "USE":
            pin.use = tokens[index + 2]
            index += 3
        elif key == "SPECIAL":
            pin.special = True
            index += 2
        elif key == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
            index += 2
        elif key in ("LAYER", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = numbers(index)
            shapes.append((layer, points))
        elif key in ("FIXED", "PLACED", "COVER"):
            points, index = numbers(index + 2)
            orient = tokens[index]
            index += 1
            ports.append((shapes, (points[0], orient)))
            shapes = []
        else:
            index += 2
    if shapes:
        ports.append((shapes, None))

    for port_shapes, place in ports:
        if place is None:
            pin.placed = False
        origin, orient = place if place else ((0, 0), "N")
        turn = ORIENTS.get(orient)
        if turn is None:
            sys.exit(f"{path}: pin {pin.name} has unknown orientation {orient}")
        for layer, points in port_shapes:
            moved = [turn(x, y) for x, y in points]
            xs = [origin[0] + x for x, _ in moved]
            ys = [origin[1] + y for _, y in moved]
            pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pin


def read_layout(path):
    header, records = pin_records(path)
    layout = Layout(path)
    for line in header:
        words = line.split()
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout.units = float(words[3])
        elif line.startswith("DIEAREA"):
            values = [int(v) for v in re.findall(r"-?\d+", line)]
            xs, ys = values[0::2], values[1::2]
            layout.die = (min(xs), min(ys), max(xs), max(ys))
    if layout.die is None:
        sys.exit(f"{path}: no DIEAREA ahead of the pins")

    x0, y0, x1, y1 = layout.die
    for text in records:
        pin = parse_record(text, path)
        if not pin.shapes:
            sys.exit(f"{path}: pin {pin.name} has no placed shape")
        if not pin.placed:
            pin.edge = "unplaced"
        elif not pin.supply:
            bx0, by0, bx1, by1 = pin.box()
            touched = [edge for edge, hit in zip(EDGES, (bx0 == x0, bx1 == x1, by0 == y0, by1 == y1)) if hit]
            pin.edge = touched[0] if len(touched) == 1 else ("corner" if touched else "inside")
        else:
            pin.edge = "top"
        if pin.name in layout.pins:
            sys.exit(f"{path}: pin {pin.name} is listed twice")
        layout.pins[pin.name] = pin
        layout.order.append(pin.name)
    return layout


# ----------------------------------------------------------------------------
# Pin map
# ----------------------------------------------------------------------------

def write_map(layout, output):
    with open(output, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["pin", "direction", "layer", "edge", "x", "y"])
        for name in sorted(layout.order, key=lambda n: (layout.pins[n].supply, natural(n))):
            pin = layout.pins[name]
            if pin.supply:
                # one row for each strap, since the chip feeds every one
                layer = pin.shapes[0][0]
                for rect in layout.straps(pin):
                    table.writerow([name, pin.direction, layer, pin.edge,
                                    "%.3f" % layout.um((rect[0] + rect[2]) / 2),
                                    "%.3f" % layout.um((rect[1] + rect[3]) / 2)])
                continue
            x, y = layout.centre(pin)
            table.writerow([name, pin.direction, pin.layers, pin.edge, "%.3f" % x, "%.3f" % y])


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

PLACEMENT = re.compile(r"(\+\s*(?:FIXED|PLACED)\s*\(\s*)(-?\d+)\s+(-?\d+)(\s*\))")
PORT_BODY = re.compile(r"\+\s*(?:PORT|LAYER)\b.*;", re.S)


def plant(source, case, output):
    header, records = pin_records(source)
    units = 1000.0
    for line in header:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
    index = {}
    for position, text in enumerate(records):
        index[text.split()[1]] = position

    planted = 0
    for line in open(case):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        name, action = words[0], words[1]
        if name not in index:
            sys.exit(f"{case}: no pin {name} in {source}")
        text = records[index[name]]
        if action == "move" and len(words) == 4:
            dx, dy = (round(float(value) * units) for value in words[2:4])
            moved, count = PLACEMENT.subn(
                lambda m: "%s%d %d%s" % (m.group(1), int(m.group(2)) + dx, int(m.group(3)) + dy, m.group(4)),
                text)
            if count == 0:
                sys.exit(f"{case}: pin {name} has no placement to move")
            records[index[name]] = moved
        elif action == "swap" and len(words) == 3:
            other = words[2]
            if other not in index:
                sys.exit(f"{case}: no pin {other} in {source}")
            first, second = records[index[name]], records[index[other]]
            body_first, body_second = PORT_BODY.search(first), PORT_BODY.search(second)
            if not (body_first and body_second):
                sys.exit(f"{case}: {name} or {other} has no port to swap")
            records[index[name]] = first[:body_first.start()] + body_second.group(0) + first[body_first.end():]
            records[index[other]] = second[:body_second.start()] + body_first.group(0) + second[body_second.end():]
        else:
            sys.exit(f"{case}: unread line: {line.strip()}")
        planted += 1

    # the rest of the layout is copied unchanged
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(source) as handle, open(output, "w") as out:
        for line in handle:
            out.write(line)
            if re.match(r"\s*PINS\s+\d+\s*;", line):
                break
        out.write("".join(records))
        for line in handle:
            if re.match(r"\s*END\s+PINS", line):
                out.write(line)
                break
        for line in handle:
            out.write(line)
    print(f"planted {planted} pin faults from {case} in {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--plant", metavar="CASE", help="write a copy of the layout with these pin faults")
    args = parser.parse_args()

    if args.plant:
        plant(args.def_file, args.plant, args.output)
        return 0

    layout = read_layout(args.def_file)
    write_map(layout, args.output)
    counts = {}
    for pin in layout.pins.values():
        counts[pin.edge] = counts.get(pin.edge, 0) + 1
    print("%s: %d pins (%s), wrote %s" % (
        args.def_file, len(layout.pins),
        ", ".join("%s %d" % item for item in sorted(counts.items())), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
