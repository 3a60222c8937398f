#!/usr/bin/env python3
# ============================================================================
# metal_patch.py
# Maps a logic change onto free spare cells
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

from spares import KIT, PREFIX

# ----------------------------------------------------------------------------
# Change file
# ----------------------------------------------------------------------------

# gate NAME TYPE[|TYPE...] PIN=NET ...   a spare gate of one of the types
# move NET NEW_NET [except PIN ...]      every load of NET onto NEW_NET
#
# An input pin that is not named, or named with =0, stays on its cluster's
# tie. Nets of the layout are written as they are named in the netlist,
# with plain brackets, or as INSTANCE/PIN for the net on a pin, which names
# the output of a register that holds its value inverted.


class Change:
    def __init__(self, path):
        self.gates = []
        self.moves = []
        for number, line in enumerate(open(path), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) >= 4:
                pins = {}
                for word in words[3:]:
                    pin, _, net = word.partition("=")
                    if not net:
                        sys.exit("%s:%d: pin %s has no net" % (path, number, pin))
                    pins[pin] = net
                self.gates.append((words[1], words[2].split("|"), pins))
            elif words[0] == "move" and (len(words) == 3 or (len(words) > 4 and words[3] == "except")):
                self.moves.append((words[1], words[2], set(words[4:])))
            else:
                sys.exit("%s:%d: cannot read '%s'" % (path, number, line.strip()))


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def pin_directions():
    """Direction of every pin of the kit's standard cells."""
    lef = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    directions = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.S | re.M):
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            use = re.search(r"USE (\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            directions[(macro.group(1), pin.group(1))] = direction.group(1) if direction else "INPUT"
    return directions


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = open(path).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        self.cells = {}
        self.inst_names = {}
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
            self.cells[plain(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                 int(match.group(4)) / units)
            self.inst_names[plain(match.group(1))] = match.group(1)
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        self.net_pins = {}
        self.net_names = {}
        self.pin_net = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?)(?:\+|;)", section.group(1), re.S | re.M):
            net = plain(match.group(1))
            self.net_names[net] = match.group(1)
            pins = [(plain(inst), pin) for inst, pin in
                    re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)) if inst != "PIN"]
            self.net_pins[net] = pins
            for pin in pins:
                self.pin_net[pin] = net

    def place(self, inst):
        return self.cells[inst][1:]


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def spare_type(inst):
    return re.sub(r"^%sc\d+_" % PREFIX, "", inst)


def spare_cluster(inst):
    return re.match(r"^%s(c\d+)_" % PREFIX, inst).group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    change = Change(args.change)
    layout = Layout(args.def_file)

    def resolve(net):
        if net == "0" or net in layout.net_names or "/" not in net:
            return net
        inst, pin = net.rsplit("/", 1)
        if (inst, pin) not in layout.pin_net:
            sys.exit("%s is on no net" % net)
        return layout.pin_net[(inst, pin)]

    change.gates = [(name, types, {pin: resolve(net) for pin, net in pins.items()})
                    for name, types, pins in change.gates]
    directions = pin_directions()

    # Free spares: every pin on a net of its own cluster, or on none
    free = collections.defaultdict(list)
    for inst, (master, x, y) in layout.cells.items():
        if not inst.startswith(PREFIX) or re.match(r"^%sc\d+_tie" % PREFIX, inst):
            continue
        free[spare_type(inst)].append(inst)
    used = set()
    for net, pins in layout.net_pins.items():
        if net.startswith(PREFIX):
            continue
        for inst, pin in pins:
            if inst.startswith(PREFIX):
                used.add(inst)

    # Each gate takes the free spare of its types nearest to the cells that
    # it connects, counting the spares already chosen for new nets.
    new_nets = set()
    for _, _, pins in change.gates:
        for net in pins.values():
            if net != "0" and net not in layout.net_names:
                new_nets.add(net)
    for _, net, _ in change.moves:
        if net not in layout.net_names:
            new_nets.add(net)

    chosen = {}
    where = {}

    def points_of(net):
        if net in layout.net_pins:
            return [layout.place(inst) for inst, _ in layout.net_pins[net]
                    if not inst.startswith(PREFIX)]
        return [where[name] for name in where if net in chosen_nets.get(name, ())]

    chosen_nets = {}
    for name, types, pins in change.gates:
        points = []
        for net in pins.values():
            if net != "0":
                points += points_of(net)
        for source, target, _ in change.moves:
            if target in pins.values():
                points += points_of(source)
        if not points:
            sys.exit("gate %s connects no placed cell" % name)
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        best = None
        for kind in types:
            for inst in free.get(kind, ()):
                if inst in used or inst in chosen.values():
                    continue
                x, y = layout.place(inst)
                cost = sum(math.hypot(x - px, y - py) for px, py in points)
                if best is None or cost < best[0]:
                    best = (cost, inst)
        if best is None:
            sys.exit("no free spare of type %s for gate %s" % ("|".join(types), name))
        chosen[name] = best[1]
        where[name] = layout.place(best[1])
        chosen_nets[name] = set(pins.values())

    # ------------------------------------------------------------------------
    # Patch
    # ------------------------------------------------------------------------

    def net_name(net):
        return layout.net_names.get(net, net)

    lines = ["# Generated by scripts/metal_patch.py from %s and %s" % (args.change, args.def_file), ""]
    for net in sorted(new_nets):
        lines.append("net %s" % net)
    lines.append("")

    freed = collections.Counter()
    for name, types, pins in change.gates:
        inst = chosen[name]
        master, x, y = layout.cells[inst]
        lines.append("# %s: %s %s at (%.1f, %.1f) um" % (name, inst, master, x, y))
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit("%s has no pin %s" % (master, pin))
            if net == "0":
                continue
            tie = layout.pin_net.get((inst, pin))
            if tie is not None:
                lines.append("disconnect %s %s" % (inst, pin))
                freed[tie] += 1
            lines.append("connect    %s %s %s" % (inst, pin, net_name(net)))
        lines.append("")

    for source, target, kept in change.moves:
        lines.append("# loads of %s onto %s" % (source, target))
        count = 0
        for inst, pin in layout.net_pins[source]:
            master = layout.cells[inst][0]
            if directions.get((master, pin)) != "INPUT" or pin in kept:
                continue
            lines.append("disconnect %s %s" % (layout.inst_names[inst], pin))
            lines.append("connect    %s %s %s" % (layout.inst_names[inst], pin, net_name(target)))
            count += 1
        if count == 0:
            sys.exit("net %s has no load to move" % source)
        lines.append("")

    # A tie left without loads is taken off its net, so that it is free for
    # a later change.
    for tie_net, count in sorted(freed.items()):
        pins = layout.net_pins[tie_net]
        loads = [p for p in pins if not re.match(r"^%sc\d+_tie" % PREFIX, p[0])]
        if len(loads) == count:
            for inst, pin in pins:
                if re.match(r"^%sc\d+_tie" % PREFIX, inst):
                    lines.append("# %s drives nothing now" % tie_net)
                    lines.append("disconnect %s %s" % (inst, pin))
            lines.append("")

    with open(args.output, "w") as patch:
        patch.write("\n".join(lines))

    kinds = collections.Counter(spare_type(inst) for inst in chosen.values())
    clusters = sorted({spare_cluster(inst) for inst in chosen.values()})
    print("%d spare cells in %d clusters: %s" % (len(chosen), len(clusters), ", ".join(
        "%s %d" % item for item in sorted(kinds.items()))))
    for name, inst in chosen.items():
        print("%-10s %-22s (%7.1f, %7.1f)" % (name, inst, *where[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
