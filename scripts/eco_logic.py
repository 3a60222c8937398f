#!/usr/bin/env python3
# ============================================================================
# eco_logic.py
# Logic patch between two synthesized netlists
# ============================================================================
"""Writes the gates that turn a released layout into a changed design.

The released netlist and the changed one come from the same synthesis
script, the first from the frozen RTL and the second from the patched copy.
Synthesis numbers its gates afresh in every run, and layout has buffered,
resized and rebuilt the released logic, so nets are matched by function and
not by name. The two netlists, with their kept modules laid open, and the
netlist written from the released layout are simulated on the same random
values of the input ports and of every register, clock gate and macro
output. The released netlist must then equal the layout at every such
cell's inputs.

A register, clock gate or macro of the changed netlist whose input differs
from the layout's is a changed target. A layout gate that serves such an
input alone and has the new gate's function is mended in place, pin by
pin. Other new logic is built back from the target until it meets a layout
net of the same function that lies no deeper than the slack allows, and
only that logic is written as new gates. The equivalence proof of the
changed layout against the changed netlist decides whether the
simulation's pairing holds.

The patch has one line a step, read by the layout's ECO stage:

    register NAME MASTER              a scan flip-flop that the change adds
    gate NAME MASTER                  a new gate
    connect INSTANCE PIN NET          a pin of a new cell
    rewire INSTANCE PIN NET           a pin of a layout cell, moved to NET
    near INSTANCE NEIGHBOR            a layout register beside a new one

NET is net:NAME (a net of the layout), new:NAME (a net that a new cell
drives) or const:0 and const:1.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dll|dlh|slgcp|lgcp|sdl)")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
BLOCK = 256
BLOCKS = 64
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1


def telling(value):
    """Whether values say enough to pair two nets: at least this many
    samples set and as many clear. A net that a rare event alone sets or
    clears is never paired, but built again from the changed netlist."""
    ones = bin(value).count("1")
    return TELLING <= ones <= WIDTH - TELLING


TELLING = 64


def drawn_value():
    """Random values of one free variable. Each block of bits is drawn
    with another density, from one half down to 1 in 16 and up to 15 in
    16, so that conjunctions of several signals are true in some samples."""
    value = 0
    for block in range(BLOCKS):
        bits = random.getrandbits(BLOCK)
        for _ in range(block % 5):
            if block % 2:
                bits |= random.getrandbits(BLOCK)
            else:
                bits &= random.getrandbits(BLOCK)
        value |= bits << (BLOCK * block)
    return value


# ----------------------------------------------------------------------------
# Netlist and library
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Output functions of every cell, as Python expressions on pin names."""
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = text
    return functions


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module (\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        ports = {}
        ranges = {}
        for port in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\S+?)\s*;", body, re.M):
            base = port.group(4).strip()
            if port.group(2):
                high, low = int(port.group(2)), int(port.group(3))
                ranges[base] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{base}[{bit}]"] = port.group(1)
            else:
                ports[base] = port.group(1)
        cells = []
        for cell in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", body, re.S | re.M):
            master, instance, connections = cell.group(1), cell.group(2).strip(), cell.group(3)
            if master in ("input", "output", "inout", "wire"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\\\S+ |\w+)\s*\(\s*(\\\S+ |[^()]*?)\s*\)", connections):
                pins[pin.group(1).strip().lstrip("\\")] = pin.group(2).strip()
            cells.append((master, instance, pins))
        modules[name] = (ports, cells, ranges)

    # A module's bus pin is joined to a concatenation of bits, highest first,
    # and so is a macro's, whose bits are counted from 0.
    for name, (ports, cells, ranges) in modules.items():
        for master, instance, pins in cells:
            if master not in modules:
                for pin in [p for p, n in pins.items() if n.startswith("{")]:
                    bits = [b.strip() for b in pins.pop(pin).strip("{} ").split(",")]
                    for bit, net in zip(range(len(bits) - 1, -1, -1), bits):
                        pins[f"{pin}[{bit}]"] = net
                continue
            for pin in [p for p, n in pins.items() if n.startswith("{")]:
                bits = [b.strip() for b in pins.pop(pin).strip("{} ").split(",")]
                high, low = modules[master][2][pin]
                order = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                if len(bits) != len(order):
                    raise SystemExit(f"{instance}: {len(bits)} bits on pin {pin} of {len(order)}")
                for bit, net in zip(order, bits):
                    pins[f"{pin}[{bit}]"] = net
            for pin, net in pins.items():
                if pin in modules[master][2]:
                    raise SystemExit(f"{instance}: bus pin {pin} is joined to {net} whole")
    return {name: (ports, cells) for name, (ports, cells, ranges) in modules.items()}


def plain(name):
    """Net or instance name without the escape of the netlist."""
    return name[1:] if name.startswith("\\") else name


class Design:
    """One module of a netlist, with drivers and simulated values."""

    def __init__(self, modules, top, functions):
        self.modules = modules
        self.ports, self.cells = modules[top]
        self.functions = functions
        self.drivers = {}
        self.loads = defaultdict(list)
        for index, (master, instance, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                if not net:
                    continue
                if self.is_output(master, pin):
                    self.drivers[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master][0].get(pin) == "output"
        if master.startswith("RM_"):
            return bool(re.match(r"[AB]_DOUT\[", pin))
        return pin in OUTPUT_PINS

    def is_boundary(self, master):
        return master in self.modules or bool(SEQUENTIAL.match(master)) or master not in self.functions

    def free_name(self, net):
        """Name of a free variable: a port, or a boundary cell's output."""
        if net in self.ports and (self.ports[net] == "input" or net not in self.drivers):
            return "port:" + plain(net)
        index, pin = self.drivers[net]
        master, instance, _ = self.cells[index]
        return f"pin:{plain(instance)}/{pin}"

    def simulate(self, values):
        """Values of every net, from the given values of the free variables."""
        self.value = {}
        sys.setrecursionlimit(1000000)
        for net in list(self.drivers) + [n for n in self.ports if self.ports[n] == "input"]:
            self.evaluate(net, values)

    def evaluate(self, net, values):
        if net in self.value:
            return self.value[net]
        stack = [net]
        expanding = set()
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            result = self.constant(current)
            if result is None:
                if current in self.ports and self.ports[current] == "input" or current not in self.drivers:
                    result = self.free_value(current, values)
                else:
                    index, pin = self.drivers[current]
                    master, _, pins = self.cells[index]
                    if self.is_boundary(master) or TIE.match(master):
                        result = self.boundary_value(current, master, values)
                    else:
                        missing = [n for p, n in pins.items() if n and p != pin and n not in self.value
                                   and not self.is_output(master, p)]
                        if missing:
                            looped = [n for n in missing if n in expanding]
                            if looped:
                                ring = stack[stack.index(looped[0]):]
                                raise SystemExit("combinational loop through "
                                                 + " ".join(plain(n) for n in ring))
                            expanding.add(current)
                            stack.extend(missing)
                            continue
                        result = self.gate_value(master, pin, pins)
            self.value[current] = result
            expanding.discard(current)
            stack.pop()
        return self.value[net]

    def constant(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        return None

    def boundary_value(self, net, master, values):
        if TIE.match(master):
            return MASK if master.endswith("hi") else 0
        return self.free_value(net, values)

    def free_value(self, net, values):
        key = self.free_name(net) if net in self.drivers or net in self.ports else "undriven:" + plain(net)
        if key not in values:
            values[key] = drawn_value()
        return values[key]

    def depth(self, net):
        """Gates between the net and the nearest register or port."""
        if not hasattr(self, "depths"):
            self.depths = {}
        if net in self.depths:
            return self.depths[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            if current not in self.drivers:
                self.depths[current] = 0
                stack.pop()
                continue
            index, pin = self.drivers[current]
            master, _, pins = self.cells[index]
            if self.is_boundary(master) or TIE.match(master):
                self.depths[current] = 0
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if n and not self.is_output(master, p)
                      and self.constant(n) is None]
            missing = [n for n in inputs if n not in self.depths]
            if missing:
                stack.extend(missing)
                continue
            self.depths[current] = 1 + max((self.depths[n] for n in inputs), default=0)
            stack.pop()
        return self.depths[net]

    def gate_value(self, master, pin, pins):
        function = self.functions[master][pin]
        names = {p: self.value[n] if n in self.value else self.constant(n) for p, n in pins.items() if n}
        result = eval(function, {"__builtins__": {}}, names)
        return result & MASK


# ----------------------------------------------------------------------------
# Flat views
# ----------------------------------------------------------------------------

def flatten(modules, top):
    """The top with its kept modules laid open, named as the layout names
    their cells: instance path, a slash, and the cell's own name."""
    ports, cells = modules[top]
    flat = []

    def net_name(net, prefix, outer):
        name = plain(net)
        if name.startswith("1'b") or not name:
            return name
        if name in outer:
            return outer[name]
        return prefix + name

    def expand(members, prefix, outer):
        for master, instance, pins in members:
            name = prefix + plain(instance)
            if master in modules:
                inner = {pin: net_name(net, prefix, outer) for pin, net in pins.items() if net}
                expand(modules[master][1], name + "/", inner)
            else:
                flat.append((master, name, {pin: net_name(net, prefix, outer) for pin, net in pins.items()}))

    expand(cells, "", {})
    return {top: ({plain(port): kind for port, kind in ports.items()}, flat)}


def layout_netlist(path, top):
    """The flat netlist written from the layout, with plain names."""
    modules = read_netlist(path)
    if top not in modules:
        raise SystemExit(f"{path}: no module {top}")
    ports, cells = modules[top]
    flat = [(master, plain(instance), {pin: plain(net) for pin, net in pins.items()})
            for master, instance, pins in cells]
    return {top: ({plain(port): kind for port, kind in ports.items()}, flat)}


def family(master):
    """A cell's function, its drive strength aside."""
    return re.sub(r"_\d+$", "", master)


SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="netlist of the frozen RTL")
    parser.add_argument("changed", help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True,
                        help="netlist written from the released layout, which the patch changes")
    parser.add_argument("--top", default="zsc")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth-slack", type=int, default=1,
                        help="gates by which a reused net may lie deeper than the new one")
    parser.add_argument("--rebuild", default=None,
                        help="file of registers, one a line, whose inputs are built again in full")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    rebuild = set()
    if args.rebuild:
        rebuild = {line.split("#")[0].strip() for line in open(args.rebuild) if line.split("#")[0].strip()}

    random.seed(args.seed)
    functions = read_liberty(args.liberty)
    new = Design(flatten(read_netlist(args.changed), args.top), args.top, functions)
    layout = Design(layout_netlist(args.layout, args.top), args.top, functions)
    released = Design(flatten(read_netlist(args.released), args.top), args.top, functions)
    values = {}
    layout.simulate(values)
    released.simulate(values)
    new.simulate(values)

    # The layout must compute what the released netlist computes, at every
    # register, macro and output, before it is changed.
    layout_boundary = {instance: (master, pins) for master, instance, pins in layout.cells
                       if layout.is_boundary(master)}
    for master, instance, pins in released.cells:
        if not released.is_boundary(master) or TIE.match(master):
            continue
        if instance not in layout_boundary:
            raise SystemExit(f"{instance} of the released netlist is not in the layout")
        for pin, net in pins.items():
            if not net or released.is_output(master, pin):
                continue
            twin = layout_boundary[instance][1].get(pin)
            if twin is None or released.evaluate(net, values) != layout.evaluate(twin, values):
                raise SystemExit(f"{instance}/{pin} differs between the released netlist and the layout")

    # Of the layout's nets with one function, the shallowest is reused.
    # A net that no sample sets, or none clears, tells nothing by its
    # values, so it is never matched.
    layout_by_value = {}
    for net in list(layout.drivers) + [n for n, kind in layout.ports.items() if kind == "input"]:
        value = layout.evaluate(net, values)
        if not telling(value):
            continue
        if value not in layout_by_value or layout.depth(net) < layout.depth(layout_by_value[value]):
            layout_by_value[value] = net

    new_registers = [(instance, master, pins) for master, instance, pins in new.cells
                     if new.is_boundary(master) and instance not in layout_boundary]
    new_names = {instance for instance, _, _ in new_registers}
    for instance, master, _ in new_registers:
        if master not in SCAN_TWIN:
            raise SystemExit(f"{instance} ({master}) is new and is no register with a scan twin")

    def same(new_net, layout_net):
        """A new net and a layout net agree, on values that tell enough, or
        are the same constant."""
        new_value = new.evaluate(new_net, values)
        layout_value = layout.evaluate(layout_net, values)
        if new_value != layout_value:
            return False
        if telling(new_value):
            return True
        return new.constant(new_net) is not None or (
            new_net in new.drivers and TIE.match(new.cells[new.drivers[new_net][0]][0]))

    def register_net(net):
        """Name of a new register's output net. Synthesis may name it as
        the layout names one of its own nets, so it takes the prefix."""
        return f"{args.prefix}{plain(net)}"

    def generate(rebuild):
        """The patch, with the inputs of the registers in rebuild built again
        in full from the changed netlist."""
        # A released gate that serves a changed target alone, and has the new
        # gate's function, is mended in place: its pins whose nets differ are
        # mended in turn or rewired. The plan is made first, so that no mended
        # net is reused for another reader.
        mended = set()
        rewires = []
        kept = []

        def plan(layout_net, new_net):
            if layout_net not in layout.drivers or new_net not in new.drivers:
                return False
            layout_index, layout_pin = layout.drivers[layout_net]
            new_index, new_pin = new.drivers[new_net]
            layout_master, layout_instance, layout_pins = layout.cells[layout_index]
            new_master, _, new_pins = new.cells[new_index]
            if layout.is_boundary(layout_master) or new.is_boundary(new_master) or TIE.match(layout_master):
                return False
            if family(layout_master) != family(new_master) or layout_pin != new_pin:
                return False
            if len(layout.loads[layout_net]) != 1 or layout_net in mended:
                return False
            if layout_instance.startswith("spare_"):
                return False
            mended.add(layout_net)
            for pin, net in sorted(new_pins.items()):
                if not net or new.is_output(new_master, pin):
                    continue
                current = layout_pins.get(pin)
                if current and same(net, current):
                    kept.append((layout_instance, pin, net, current))
                    continue
                if not (current and plan(current, net)):
                    rewires.append((layout_instance, pin, net))
            return True

        changed_targets = 0
        for master, instance, pins in new.cells:
            if not new.is_boundary(master) or instance in new_names:
                continue
            layout_master, layout_pins = layout_boundary[instance]
            for pin, net in sorted(pins.items()):
                if not net or new.is_output(master, pin):
                    continue
                current = layout_pins.get(pin)
                if current is None:
                    raise SystemExit(f"{instance} has no pin {pin} in the layout")
                if new.evaluate(net, values) == layout.evaluate(current, values) and instance not in rebuild:
                    continue
                changed_targets += 1
                if instance in rebuild or not plan(current, net):
                    rewires.append((instance, pin, net))

        for port, kind in new.ports.items():
            if kind == "output" and new.evaluate(port, values) != released.evaluate(port, values):
                raise SystemExit(f"output port {port} changes function, which the stage does not patch")

        # A mended gate changes its function, and so do the gates that it
        # feeds, up to the next register, so no net of that cone is reused.
        # A reused net there could close a loop through the mended gate.
        changed_cone = set(mended)
        frontier = list(mended)
        while frontier:
            net = frontier.pop()
            for index, _ in layout.loads.get(net, ()):
                load_master, _, load_pins = layout.cells[index]
                if layout.is_boundary(load_master):
                    continue
                for load_pin, load_net in load_pins.items():
                    if load_net and layout.is_output(load_master, load_pin) and load_net not in changed_cone:
                        changed_cone.add(load_net)
                        frontier.append(load_net)
        for net in changed_cone:
            value = layout.evaluate(net, values)
            if layout_by_value.get(value) == net:
                del layout_by_value[value]

        # A pin of a mended gate that kept its net because the values agreed
        # is rewired when that net lies in the cone, whose values change.
        for layout_instance, pin, net, current in kept:
            if current in changed_cone and current not in mended:
                rewires.append((layout_instance, pin, net))

        patch = []
        made = {}
        counter = [0]

        def realize(net, reuse=True):
            """A reference to a net of the changed layout equal to this new net.
            Without reuse, only ports and the outputs of registers, clock
            gates and macros are taken from the layout."""
            constant = new.constant(net)
            if constant is not None:
                return f"const:{1 if constant else 0}"
            if net in new.drivers and TIE.match(new.cells[new.drivers[net][0]][0]):
                return f"const:{1 if new.cells[new.drivers[net][0]][0].endswith('hi') else 0}"
            value = new.evaluate(net, values)
            if not reuse:
                if net in new.ports and new.ports[net] == "input":
                    return "net:" + net
                if net in new.drivers:
                    driver_index, driver_pin = new.drivers[net]
                    driver_master, driver_instance, _ = new.cells[driver_index]
                    if new.is_boundary(driver_master) and driver_instance in layout_boundary:
                        return "net:" + layout_boundary[driver_instance][1][driver_pin]
            if reuse and value in layout_by_value and (net not in new.drivers
                                             or layout.depth(layout_by_value[value])
                                             <= new.depth(net) + args.depth_slack):
                return "net:" + layout_by_value[value]
            if (net, reuse) in made:
                return made[(net, reuse)]
            if net not in new.drivers:
                raise SystemExit(f"net {net} of the changed netlist has no driver and no match")
            index, pin = new.drivers[net]
            master, instance, pins = new.cells[index]
            if instance in new_names:
                return f"new:{register_net(net)}"
            if new.is_boundary(master):
                raise SystemExit(f"{instance} ({master}) of the changed netlist has no match in the layout")
            counter[0] += 1
            name = f"{args.prefix}{counter[0]}"
            reference = f"new:{name}_{pin}"
            made[(net, reuse)] = reference
            lines = [f"gate {name} {master}"]
            for input_pin, input_net in sorted(pins.items()):
                if input_net and not new.is_output(master, input_pin):
                    lines.append(f"connect {name} {input_pin} {realize(input_net, reuse)}  # {input_net}")
            lines.append(f"connect {name} {pin} {reference}")
            patch.extend(lines)
            return reference

        for instance, pin, net in rewires:
            patch.append(f"rewire {instance} {pin} {realize(net, instance not in rebuild)}  # {net}")

        for instance, master, pins in new_registers:
            patch.append(f"register {instance} {SCAN_TWIN[master]}")
            for pin, net in sorted(pins.items()):
                if net and not new.is_output(master, pin) and pin not in ("CLK", "RESET_B"):
                    patch.append(f"connect {instance} {pin} {realize(net)}")
            for pin, net in sorted(pins.items()):
                if net and new.is_output(master, pin):
                    patch.append(f"connect {instance} {pin} new:{register_net(net)}")
            alike = [other for other, (other_master, other_pins) in layout_boundary.items()
                     if SEQUENTIAL.match(other_master) and not other.startswith("spare_") and all(
                         other_pins.get(pin) and pins.get(pin)
                         and layout.evaluate(other_pins[pin], values) == new.evaluate(pins[pin], values)
                         for pin in ("CLK", "RESET_B"))]
            if not alike:
                raise SystemExit(f"no released register shares the clock and reset of {instance}")
            patch.append(f"near {instance} {nearest_register(instance, alike)}")


        return patch, changed_targets, mended, rewires

    # The patch is applied to a model of the layout and simulated again on
    # other random values. A register, clock gate or macro whose inputs then
    # differ from the changed netlist's rests on a pairing that the first
    # values did not tell apart, and its inputs are built again in full.
    def mismatches(patch, seed):
        cells = {instance: [master, dict(pins)] for master, instance, pins in layout.cells}
        near = {}
        for line in patch:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] in ("gate", "register"):
                cells[words[1]] = [words[2], {}]
            elif words[0] in ("connect", "rewire"):
                reference = words[3]
                if reference.startswith("const:"):
                    net = "1'b1" if reference.endswith("1") else "1'b0"
                else:
                    net = reference.split(":", 1)[1]
                cells[words[1]][1][words[2]] = net
            elif words[0] == "near":
                near[words[1]] = words[2]
        for instance, neighbor in near.items():
            for pin in ("CLK", "RESET_B"):
                cells[instance][1][pin] = cells[neighbor][1][pin]
        model = Design({args.top: (layout.ports, [(m, i, p) for i, (m, p) in cells.items()])},
                       args.top, functions)
        random.seed(seed)
        fresh = {}
        model.simulate(fresh)
        new.value = {}
        new.simulate(fresh)
        differing = set()
        for master, instance, pins in new.cells:
            if not new.is_boundary(master) or instance not in cells:
                continue
            model_pins = cells[instance][1]
            for pin, net in pins.items():
                if not net or new.is_output(master, pin) or pin not in model_pins:
                    continue
                if new.evaluate(net, fresh) != model.evaluate(model_pins[pin], fresh):
                    differing.add(instance)
        new.value = {}
        new.simulate(values)
        return differing

    rebuild = set(rebuild)
    for attempt in range(6):
        patch, changed_targets, mended, rewires = generate(rebuild)
        differing = set()
        for seed in (args.seed + 101, args.seed + 202):
            differing |= mismatches(patch, seed)
        print(f"pass {attempt + 1}: {len(differing)} registers, clock gates or macros differ on other values")
        if not differing:
            break
        rebuild |= differing
    else:
        raise SystemExit(f"the patch still differs from the changed netlist at {sorted(differing)[:5]}")

    with open(args.output, "w") as output:
        output.write(f"# generated by scripts/eco_logic.py from {args.released}, {args.changed} "
                     f"and {args.layout}\n")
        for line in patch:
            output.write(line + "\n")
    gates = sum(1 for line in patch if line.startswith("gate "))
    print(f"changed targets {changed_targets}, gates mended {len(mended)}, new gates {gates}, "
          f"new registers {len(new_registers)}, rewired pins {len(rewires)}")
    return 0


def nearest_register(name, candidates):
    """The released register whose name shares the longest start with this one."""
    best, best_length = None, -1
    for candidate in candidates:
        length = 0
        for first, second in zip(name, candidate):
            if first != second:
                break
            length += 1
        if length > best_length:
            best, best_length = candidate, length
    return best


if __name__ == "__main__":
    sys.exit(main())
