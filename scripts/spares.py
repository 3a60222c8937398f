#!/usr/bin/env python3
# ============================================================================
# spares.py
# Spare cell mix, cluster sites, spare map and coverage
# ============================================================================

import argparse
import collections
import csv
import heapq
import math
import os
import re
import sys

from check_floorplan import cell_sizes

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------

# Every register has a spare of each type of every cluster within
# GATE_REACH_UM. Dense clusters add flops and a second set of the most used
# gates: every register of the units where late fixes are most likely
# (HOT_UNITS) has one within HOT_DENSE_REACH_UM, and every other register
# within DENSE_REACH_UM. Sites are chosen for reaches shorter by SPREAD_UM,
# the farthest that a cluster's cells lie from its site once legalized.
GATE_REACH_UM = 100.0
HOT_DENSE_REACH_UM = 150.0
DENSE_REACH_UM = 250.0
SPREAD_UM = 15.0
HOT_UNITS = ("u_packer", "u_run_builder", "u_regs", "u_config_cdc")
SITE_STEP_UM = 10.0
SITE_MARGIN_UM = 12.0
SITE_DENSITY = 0.75
CLUSTER_WIDTH_UM = 26.0
CLUSTER_HEIGHT_UM = 20.0
DENSITY_BIN_UM = 20.0
HALO_UM = 10.0
PREFIX = "spare_"

REGISTER = re.compile(r"^sg13g2_s?dfrbp")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")


def kit_sizes():
    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, "sg13g2_sram", "lef", macro + ".lef") for macro in MACROS]
    return cell_sizes(lefs)


def unit(name):
    return name.split("/")[0].split(".")[0]


def reach_of(register, kind):
    if kind == "dense":
        return HOT_DENSE_REACH_UM if unit(register) in HOT_UNITS else DENSE_REACH_UM
    return GATE_REACH_UM


def read_mix(path):
    mix = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) not in (2, 3) or (len(words) == 3 and words[2] != "dense"):
            sys.exit("%s: cannot read '%s'" % (path, line.strip()))
        mix.append((words[0], words[1], words[2] if len(words) == 3 else "all"))
    if not mix:
        sys.exit("%s: no spare cells" % path)
    return mix


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [self.um(v) for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.cells = []
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit("%s: no COMPONENTS section" % path)
        for record in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", record)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
            if not place:
                sys.exit("%s: %s is not placed" % (path, name))
            if master not in sizes:
                sys.exit("%s: no size for %s" % (path, master))
            width, height = sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = self.um(place.group(2)), self.um(place.group(3))
            self.cells.append((name, master, x, y, width, height))
        self.used = self.used_spares(text)
        self.blockages = [tuple(self.um(v) for v in match.groups()) for match in re.finditer(
            r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
            x, y, count, step = (float(match.group(i)) for i in range(1, 5))
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

    def um(self, value):
        return float(value) / self.units

    @staticmethod
    def used_spares(text):
        """Spare cells with a pin on a net of the design, not of their own cluster."""
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if not section:
            sys.exit("no NETS section")
        used = set()
        for record in re.finditer(r"^\s*-\s+(\S+)(.*?)(?:\+|;)", section.group(1), re.S | re.M):
            net = record.group(1).replace("\\", "")
            if net.startswith(PREFIX):
                continue
            for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", record.group(2)):
                if inst.startswith(PREFIX):
                    used.add(inst)
        return used

    def registers(self):
        return [(name, x + w / 2, y + h / 2) for name, master, x, y, w, h in self.cells
                if REGISTER.match(master) and not name.startswith(PREFIX)]

    def spares(self, free_only=True):
        return [(name, master, x + w / 2, y + h / 2) for name, master, x, y, w, h in self.cells
                if name.startswith(PREFIX) and not (free_only and name in self.used)]

    def macro_boxes(self):
        return [(x - HALO_UM, y - HALO_UM, x + w + HALO_UM, y + h + HALO_UM)
                for name, master, x, y, w, h in self.cells if master in MACROS]


class Grid:
    """Points bucketed by square, for searches within a radius."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.buckets[(int(x // size), int(y // size))].append(index)

    def near(self, x, y, reach):
        span = int(math.ceil(reach / self.size))
        gx, gy = int(x // self.size), int(y // self.size)
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                yield from self.buckets.get((gx + dx, gy + dy), ())


# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(3)))
        cells.append((match.group(2).lstrip("\\"), match.group(1),
                      {pin: net.strip() for pin, net in pins.items()}))
    if not cells:
        sys.exit("%s: no cells" % path)
    return cells


def mix_report(netlist, units, output):
    outputs = {"Q", "Y", "X", "L_HI", "L_LO", "GCLK", "Q_N"}
    cells = read_netlist(netlist)
    loads = collections.defaultdict(list)
    for index, (name, master, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in outputs:
                loads[net].append(index)

    # Each gate belongs to the units of the registers that it feeds, found
    # forward through gates only.
    function = lambda master: re.sub(r"_\d+$", "", master[len("sg13g2_"):])
    counts = {unit: collections.Counter() for unit in units}
    for index, (name, master, pins) in enumerate(cells):
        if REGISTER.match(master) or master.startswith(("sg13g2_tie", "sg13g2_buf", "sg13g2_slgcp")):
            continue
        reached = set()
        seen = {index}
        frontier = [index]
        while frontier and len(seen) < 400:
            step = []
            for current in frontier:
                for pin, net in cells[current][2].items():
                    if pin not in outputs:
                        continue
                    for load in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if REGISTER.match(cells[load][1]):
                            reached.add(cells[load][0].split(".")[0].split("/")[0])
                        elif not cells[load][1].startswith("RM_"):
                            step.append(load)
            frontier = step
        for unit in reached & set(units):
            counts[unit][function(master)] += 1

    total = collections.Counter()
    for unit in units:
        total.update(counts[unit])
    with open(output, "w") as table:
        table.write("# Generated by scripts/spares.py mix from %s\n" % netlist)
        table.write("# Gates by function in the fan-in of each unit's registers\n")
        table.write("%-10s %8s %6s  %s\n" % ("function", "gates", "share", "  ".join("%13s" % u for u in units)))
        grand = sum(total.values())
        for name, count in total.most_common(16):
            table.write("%-10s %8d %5.1f%%  %s\n" % (name, count, 100.0 * count / grand,
                        "  ".join("%13d" % counts[u][name] for u in units)))
    print(open(output).read(), end="")


# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

def sites(layout_path, output, count=None, dense_count=None):
    sizes = kit_sizes()
    layout = Layout(layout_path, sizes)
    registers = layout.registers()
    if not registers:
        sys.exit("%s: no registers" % layout_path)
    # Candidate sites on the standard-cell rows, outside macro halos and
    # every placement blockage (channel ends, the cell-free strip, the trim
    # band), and not at the row ends.
    excluded = layout.macro_boxes() + layout.blockages
    margin = SITE_MARGIN_UM
    step_rows = max(1, int(round(SITE_STEP_UM / 3.78)))
    kept_ys = set(sorted({y for _, y, _ in layout.rows})[::step_rows])
    # A cluster takes up to three rows either side of its site, since its
    # cells are packed row by row and a dense cluster can fill six or seven.
    row_spans = collections.defaultdict(list)
    for row_x0, row_y, row_x1 in layout.rows:
        row_spans[round(row_y, 2)].append((row_x0, row_x1))
    row_height = 3.78

    def rows_around(x, y):
        return all(any(x0 <= x - margin and x + margin <= x1
                       for x0, x1 in row_spans.get(round(y + k * row_height, 2), ()))
                   for k in range(-3, 4))

    candidates = []
    for row_x0, row_y, row_x1 in layout.rows:
        if row_y not in kept_ys:
            continue
        x = row_x0 + SITE_STEP_UM / 2
        while x < row_x1 - margin:
            if x > row_x0 + margin and rows_around(x, row_y) and not any(
                    a - margin <= x <= c + margin and b - margin <= row_y <= d + margin
                    for a, b, c, d in excluded):
                candidates.append((x, row_y))
            x += SITE_STEP_UM
    # Sites where the rows are already full would push the cluster's cells
    # far apart when legalized.
    used = collections.Counter()
    for name, master, x, y, w, h in layout.cells:
        if master not in MACROS and not name.startswith(PREFIX):
            used[(int((x + w / 2) // DENSITY_BIN_UM), int((y + h / 2) // DENSITY_BIN_UM))] += w * h
    roomy = [used[(int(x // DENSITY_BIN_UM), int(y // DENSITY_BIN_UM))]
             <= SITE_DENSITY * DENSITY_BIN_UM ** 2 for x, y in candidates]
    if not candidates:
        sys.exit("no candidate sites")
    grid = Grid([(x, y) for _, x, y in registers], DENSE_REACH_UM)

    def clash(a, b):
        return abs(a[0] - b[0]) < CLUSTER_WIDTH_UM and abs(a[1] - b[1]) < CLUSTER_HEIGHT_UM

    def cover(points, reach, usable, chosen, limit=None, again=False):
        """Greedy cover: each site goes where it reaches the most registers not yet reached.

        With again, the registers that earlier sites reach count once more,
        which spreads sites added up to a given number like a second cover.
        """
        covers = []
        for cx, cy in points:
            covers.append({k for k in grid.near(cx, cy, DENSE_REACH_UM)
                           if math.hypot(cx - registers[k][1], cy - registers[k][2]) <= reach[k]})
        waiting = set(range(len(registers)))
        if not again:
            for index in chosen:
                waiting -= covers[index]
        heap = [(-len(c), index) for index, c in enumerate(covers) if usable[index] and index not in chosen]
        heapq.heapify(heap)
        while waiting and heap and (limit is None or len(chosen) < limit):
            gain, index = heapq.heappop(heap)
            fresh = len(covers[index] & waiting)
            if heap and fresh < -heap[0][0]:
                heapq.heappush(heap, (-fresh, index))
                continue
            if fresh == 0:
                break
            if any(clash(points[index], points[other]) for other in chosen):
                continue
            chosen.append(index)
            waiting -= covers[index]
        return chosen, waiting

    # Clusters first, on sites with room and then, for registers still out
    # of reach, on any site. Then the clusters among them that are dense.
    gate_reach = [GATE_REACH_UM - SPREAD_UM] * len(registers)
    chosen, waiting = cover(candidates, gate_reach, roomy, [])
    if waiting:
        chosen, waiting = cover(candidates, gate_reach, [True] * len(candidates), chosen)
    if waiting:
        sys.exit("%d registers have no cluster site within reach" % len(waiting))
    # The strip revision must site exactly the base revision's clusters. Where
    # sites with room need more, the cover takes any site, which needs fewer.
    if count is not None and len(chosen) > count:
        chosen, waiting = cover(candidates, gate_reach, [True] * len(candidates), [])
        if waiting:
            sys.exit("%d registers have no cluster site within reach" % len(waiting))
    # The greedy cover can leave clusters whose registers all lie within reach
    # of others. Where it needs more than exist, those are dropped, the ones
    # that alone reach the fewest registers first.
    if count is not None and len(chosen) > count:
        reach_sets = {}
        for index in chosen:
            cx, cy = candidates[index]
            reach_sets[index] = {k for k in range(len(registers))
                                 if math.hypot(cx - registers[k][1], cy - registers[k][2]) <= gate_reach[k]}
        for index in sorted(chosen, key=lambda k: len(reach_sets[k])):
            if len(chosen) <= count:
                break
            others = set()
            for other in chosen:
                if other != index:
                    others |= reach_sets[other]
            if reach_sets[index] <= others:
                chosen.remove(index)
    if count is not None:
        if len(chosen) > count:
            sys.exit("the cover needs %d clusters, %d exist" % (len(chosen), count))
        while len(chosen) < count:
            before = len(chosen)
            chosen, _ = cover(candidates, gate_reach, roomy, chosen, count, again=True)
            if len(chosen) == before:
                sys.exit("no site left for cluster %d of %d" % (before + 1, count))
    clusters = [candidates[k] for k in chosen]
    dense_reach = [reach_of(name, "dense") - SPREAD_UM for name, _, _ in registers]
    dense, waiting = cover(clusters, dense_reach, [True] * len(clusters), [])
    if waiting:
        sys.exit("%d registers have no dense cluster within reach" % len(waiting))
    if dense_count is not None:
        if len(dense) > dense_count:
            sys.exit("the cover needs %d dense clusters, %d exist" % (len(dense), dense_count))
        while len(dense) < dense_count:
            before = len(dense)
            dense, _ = cover(clusters, dense_reach, [True] * len(clusters), dense, dense_count, again=True)
            if len(dense) == before:
                sys.exit("no cluster left for dense cluster %d of %d" % (before + 1, dense_count))
    dense = set(dense)

    order = sorted(range(len(clusters)), key=lambda k: (round(clusters[k][0] / 100.0), clusters[k][1]))
    with open(output, "w") as table:
        for number, k in enumerate(order):
            x, y = clusters[k]
            table.write("c%03d %.2f %.2f %s\n" % (number, x, y, "dense" if k in dense else "plain"))
    print("%d clusters for %d registers, %d of them dense" % (len(clusters), len(registers), len(dense)))


# ----------------------------------------------------------------------------
# Spare map and coverage
# ----------------------------------------------------------------------------

def nearest(grid, points, x, y):
    reach = GATE_REACH_UM
    while True:
        distances = [math.hypot(x - points[k][0], y - points[k][1]) for k in grid.near(x, y, reach)]
        if distances and min(distances) <= reach:
            return min(distances)
        reach *= 2
        if reach > 100000:
            return None


def coverage(layout, mix):
    """For each spare type, the farthest register of each group from its nearest spare."""
    registers = layout.registers()
    spares = layout.spares()
    if not registers:
        sys.exit("no registers")
    results = []
    for name, master, kind in mix:
        points = [(x, y) for spare, cell, x, y in spares if spare.endswith("_" + name) and cell == master]
        row = {"name": name, "master": master, "kind": kind, "count": len(points), "groups": {}}
        if points:
            grid = Grid(points, GATE_REACH_UM)
            for register, rx, ry in registers:
                group = "hot" if unit(register) in HOT_UNITS else "rest"
                distance = nearest(grid, points, rx, ry)
                worst = row["groups"].get(group, (-1.0, None))
                if distance > worst[0]:
                    row["groups"][group] = (distance, register)
        results.append(row)
    return results


def spare_map(layout_path, mix_path, output, area_base, report_only=False):
    sizes = kit_sizes()
    layout = Layout(layout_path, sizes)
    mix = read_mix(mix_path)
    spares = layout.spares(free_only=False)

    with open(output, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["cluster", "cell", "type", "x_um", "y_um", "state"])
        for name, master, x, y in sorted(spares):
            cluster = name[len(PREFIX):].split("_")[0]
            state = "used" if name in layout.used else "free"
            writer.writerow([cluster, name, master, "%.2f" % x, "%.2f" % y, state])

    clusters = {name[len(PREFIX):].split("_")[0] for name, _, _, _ in spares}
    spare_area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _ in spares)
    logic_area = sum(w * h for name, master, x, y, w, h in layout.cells
                     if master not in MACROS and not re.match(area_base, master))
    print("%d spare cells in %d clusters, %.0f um2, %.2f%% of %.0f um2 of standard cells"
          " (fill and decap aside)" % (len(spares), len(clusters), spare_area,
                                       100.0 * spare_area / logic_area, logic_area))
    used = collections.Counter(re.sub(r"^%sc\d+_" % PREFIX, "", name) for name in layout.used)
    print("%d spare cells used: %s" % (sum(used.values()), ", ".join(
        "%s %d" % (kind, count) for kind, count in sorted(used.items())) or "none"))
    print("farthest register from the nearest free spare of each type, in um, against its reach")
    print("%-7s %-18s %6s %16s %16s  %s" % ("type", "cell", "count", "hot units", "other units", "farthest register"))
    failed = False
    for row in coverage(layout, mix):
        if not row["count"]:
            print("%-7s %-18s %6d  FAIL none placed" % (row["name"], row["master"], 0))
            failed = True
            continue
        cells = []
        worst_name, worst_excess = "", None
        for group in ("hot", "rest"):
            distance, register = row["groups"][group]
            reach = reach_of(register, row["kind"])
            cells.append("%7.1f / %-5.0f" % (distance, reach))
            if distance > reach:
                failed = True
            if worst_excess is None or distance - reach > worst_excess:
                worst_excess, worst_name = distance - reach, register
        verdict = ("  beyond reach" if report_only else "  FAIL") if worst_excess > 0 else ""
        print("%-7s %-18s %6d %16s %16s  %s%s" % (row["name"], row["master"], row["count"],
                                                  cells[0], cells[1], worst_name, verdict))
    if report_only:
        beyond = sum(1 for row in coverage(layout, mix) if not row["count"] or any(
            distance > reach_of(register, row["kind"]) for distance, register in row["groups"].values()))
        print("spare field left: %d of %d types beyond their reach somewhere, reported only" % (
            beyond, len(mix)))
        registers = layout.registers()
        spares = layout.spares()
        outside = set()
        for name, master, kind in mix:
            points = [(x, y) for spare, cell, x, y in spares if spare.endswith("_" + name) and cell == master]
            grid = Grid(points, GATE_REACH_UM)
            for register, rx, ry in registers:
                distance = nearest(grid, points, rx, ry) if points else None
                if distance is None or distance > reach_of(register, kind):
                    outside.add(register)
        units = collections.Counter(unit(register) for register in outside)
        print("registers beyond the reach of some type: %d of %d (%s)" % (
            len(outside), len(registers), ", ".join("%s %d" % item for item in units.most_common()) or "none"))
        return 0
    print("spare coverage %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Planted hole
# ----------------------------------------------------------------------------

def plant(layout_path, mix_path, output):
    """Copies the layout without the cluster whose loss leaves the widest gap."""
    sizes = kit_sizes()
    layout = Layout(layout_path, sizes)
    mix = read_mix(mix_path)
    spares = layout.spares()
    registers = layout.registers()
    centers = collections.defaultdict(list)
    for name, master, x, y in spares:
        centers[name[len(PREFIX):].split("_")[0]].append((x, y))
    if len(centers) < 2:
        sys.exit("fewer than two clusters to plant a hole in")
    points = {c: (sum(p[0] for p in v) / len(v), sum(p[1] for p in v) / len(v))
              for c, v in centers.items()}
    names = sorted(points)
    grid = Grid([points[c] for c in names], GATE_REACH_UM)

    # The cluster that is the only one in reach of the most registers
    alone = collections.Counter()
    for _, rx, ry in registers:
        near = [names[k] for k in grid.near(rx, ry, GATE_REACH_UM)
                if math.hypot(rx - points[names[k]][0], ry - points[names[k]][1]) <= GATE_REACH_UM]
        if len(near) == 1:
            alone[near[0]] += 1
    if not alone:
        sys.exit("no register has a single cluster in reach")
    victim = alone.most_common(1)[0][0]

    pattern = re.compile(r"^\s*-\s+%s%s_\S+\s" % (PREFIX, victim))
    text = open(layout_path).read()
    head, section, tail = re.split(r"(^COMPONENTS \d+ ;.*?^END COMPONENTS)", text, flags=re.S | re.M)
    records = section.split(";")
    kept = [record for record in records if not pattern.match(record)]
    with open(output, "w") as copy:
        copy.write(head + ";".join(kept) + tail)
    print("cluster %s removed (%d cells), the only one in reach of %d registers" % (
        victim, len(records) - len(kept), alone[victim]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("mix")
    command.add_argument("netlist")
    command.add_argument("-o", "--output", required=True)
    command.add_argument("--units", default="u_packer,u_run_builder,u_regs")
    command = commands.add_parser("sites")
    command.add_argument("def_file")
    command.add_argument("-o", "--output", required=True)
    command.add_argument("--clusters", type=int, help="site exactly this many clusters")
    command.add_argument("--dense-clusters", type=int, help="of which exactly this many are dense")
    command = commands.add_parser("map")
    command.add_argument("def_file")
    command.add_argument("--cells", default="flow/spare_cells.txt")
    command.add_argument("-o", "--output", required=True)
    command.add_argument("--report-only", action="store_true",
                         help="report the reach of the free spares without judging it")
    command = commands.add_parser("plant")
    command.add_argument("def_file")
    command.add_argument("--cells", default="flow/spare_cells.txt")
    command.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.command == "mix":
        mix_report(args.netlist, args.units.split(","), args.output)
    elif args.command == "sites":
        sites(args.def_file, args.output, args.clusters, args.dense_clusters)
    elif args.command == "map":
        return spare_map(args.def_file, args.cells, args.output, r"^sg13g2_(fill|decap)", args.report_only)
    else:
        plant(args.def_file, args.cells, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
