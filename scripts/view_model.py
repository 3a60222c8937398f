#!/usr/bin/env python3
# ============================================================================
# view_model.py
# Chip stand-in of a timing view, and planted arc changes
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

from pin_map import natural

# Reset release is timed as an input of its clock. The limits name no
# budget for the resets, so the one of the reset table in the integration
# notes is used, as the block's own constraints do.
RELEASE_NS = {"rst_pix_n": (0.0, 3.30), "rst_ahb_n": (0.0, 10.0)}

# The chip holds the scan enable low in operation.
FUNCTIONAL_CASE = {"scan_en": 0}

CORNERS = ("slow", "typ", "fast")

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold",
               "setup_falling": "setup", "hold_falling": "hold",
               "recovery_rising": "setup", "removal_rising": "hold",
               "recovery_falling": "setup", "removal_falling": "hold"}
EDGE_TYPES = ("rising_edge", "falling_edge")


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.tables = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            sys.exit(f"{path}: unread text at offset {position}")
        position = match.end()
        word = match.group(0)
        if word.isspace() or word == "\\\n" or word.startswith("/*"):
            continue
        yield word, match.start(), match.end()
    if position != len(text):
        sys.exit(f"{path}: unread text at offset {position}")


def read_liberty(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such timing model")
    text = open(path).read()
    stream = list(tokens(text, path))
    root = Group("root", [])
    stack = [root]
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(stream) or stream[index][0] != word:
            where = stream[index][1] if index < len(stream) else len(text)
            sys.exit(f"{path}: expected '{word}' at offset {where}")
        index += 1

    while index < len(stream):
        word, start, _ = stream[index]
        if word == "}":
            if len(stack) == 1:
                sys.exit(f"{path}: unmatched '}}' at offset {start}")
            stack.pop()
            index += 1
            continue
        name = word
        index += 1
        if index < len(stream) and stream[index][0] == ":":
            index += 1
            value = stream[index][0]
            index += 1
            expect(";")
            stack[-1].attributes[name] = unquote(value)
            continue
        expect("(")
        args = []
        spans = []
        while index < len(stream) and stream[index][0] != ")":
            if stream[index][0] != ",":
                args.append(unquote(stream[index][0]))
                spans.append((stream[index][1], stream[index][2]))
            index += 1
        expect(")")
        if index < len(stream) and stream[index][0] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            stack[-1].tables.append((name, args, spans))
    if len(stack) != 1:
        sys.exit(f"{path}: group '{stack[-1].kind}' is not closed")
    return text, root


def model_cell(root, path):
    libraries = root.find("library")
    cells = libraries[0].find("cell") if libraries else []
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells, a timing view holds one")
    return cells[0]


# Pins of the cell, those of its bus groups included, with their direction
def model_pins(cell):
    pins = []
    for pin in cell.find("pin"):
        pins.append(pin)
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins.append(pin)
    return pins


def pin_clocks(pin):
    clocks = set()
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        if kind in CHECK_TYPES or kind in EDGE_TYPES:
            clocks.add(timing.attributes["related_pin"])
    return clocks


# ----------------------------------------------------------------------------
# Stand-in top and its constraints
# ----------------------------------------------------------------------------

def write_netlist(cell, output):
    ports = {}
    pins = model_pins(cell)
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output", "inout"):
            sys.exit(f"pin {name} has direction {direction}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction, []])
        if entry[0] != direction:
            sys.exit(f"bits of {base} differ in direction")
        if bit is not None:
            entry[1].append(bit)

    names = sorted(ports, key=natural)
    lines = ["module %s_chip (" % cell.args[0]]
    lines.append(",\n".join("  " + name for name in names))
    lines.append(");")
    for name in names:
        direction, bits = ports[name]
        width = " [%d:%d]" % (max(bits), min(bits)) if bits else ""
        lines.append("  %s%s %s;" % (direction, width, name))
    lines.append("")
    lines.append("  %s u_%s (" % (cell.args[0], cell.args[0]))
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(pins)


def budget_of(limits, name, key):
    for entry in limits["timing"]["port"]:
        if key in entry and fnmatch.fnmatchcase(name, entry["name"]):
            return entry[key]
    if key == "input_ns" and name in RELEASE_NS:
        return RELEASE_NS[name]
    return None


def load_of(limits, name):
    for entry in limits["timing"]["port"]:
        if "load_ff" in entry and fnmatch.fnmatchcase(name, entry["name"]):
            return entry["load_ff"]
    return None


def write_constraints(cell, limits, output):
    clocks = [clock for clock in limits["timing"]["clock"] if "func" in clock.get("modes", [])]
    grade = os.environ.get("PIX_PERIOD")
    for clock in clocks:
        if clock["name"] == "clk_pix" and grade is not None and float(grade) != float(clock["period_ns"]):
            sys.exit("PIX_PERIOD %s differs from the limits' pixel clock period of %s ns" % (grade, clock["period_ns"]))
    lines = ["# Clocks of the stand-in, from the limits", ""]
    for clock in clocks:
        lines.append("create_clock -name %s -period %s [get_ports %s]"
                     % (clock["name"], clock["period_ns"], clock["name"]))
    lines.append("set_propagated_clock [all_clocks]")
    for clock in clocks:
        hold, setup = clock["uncertainty_ns"]
        lines.append("set_clock_uncertainty -setup %s [get_clocks %s]" % (setup, clock["name"]))
        lines.append("set_clock_uncertainty -hold  %s [get_clocks %s]" % (hold, clock["name"]))
    lines.append("")
    for port, value in FUNCTIONAL_CASE.items():
        lines.append("set_case_analysis %d [get_ports %s]" % (value, port))

    lines += ["", "# Port budgets against the clock at the block's clock pin", ""]
    clock_names = {clock["name"] for clock in clocks}
    unbudgeted = []
    for pin in sorted(model_pins(cell), key=lambda p: natural(p.args[0])):
        name = pin.args[0]
        direction = pin.attributes["direction"]
        related = sorted(pin_clocks(pin))
        if name in clock_names or name in FUNCTIONAL_CASE:
            continue
        if direction == "output":
            load = load_of(limits, name)
            if load is not None:
                lines.append("set_load %.4f [get_ports {%s}]" % (load / 1000.0, name))
        if not related:
            continue
        key = "input_ns" if direction == "input" else "output_ns"
        budget = budget_of(limits, name, key)
        if budget is None:
            unbudgeted.append(name)
            continue
        command = "set_input_delay " if direction == "input" else "set_output_delay"
        for clock in related:
            if clock not in clock_names:
                sys.exit(f"pin {name} is timed against {clock}, which the limits do not clock")
            lines.append("%s -clock %s -max %-5s -add_delay [get_ports {%s}]" % (command, clock, budget[1], name))
            lines.append("%s -clock %s -min %-5s -add_delay [get_ports {%s}]" % (command, clock, budget[0], name))
    if unbudgeted:
        sys.exit("no budget in the limits for " + ", ".join(unbudgeted))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Planted arc change
# ----------------------------------------------------------------------------

# A case names the model's corner, a pin, an arc and a change in ns, for
# example
#   model  slow
#   pin    ln_ready[2]
#   arc    setup clk_pix
#   add    0.3
def read_case(path):
    case = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "model" and len(words) == 2 and words[1] in CORNERS:
            case["model"] = words[1]
        elif words[0] == "pin" and len(words) == 2:
            case["pin"] = words[1]
        elif words[0] == "arc" and len(words) == 3 and words[1] in ("setup", "hold", "clock_to_output"):
            case["arc"] = (words[1], words[2])
        elif words[0] == "add" and len(words) == 2:
            case["add"] = float(words[1])
        else:
            sys.exit(f"{path}: unread line: {line.strip()}")
    missing = {"model", "pin", "arc", "add"} - set(case)
    if missing:
        sys.exit(f"{path}: no {', '.join(sorted(missing))} line")
    return case


# The changed model is written to the output folder, and the models of the
# other corners are linked there unchanged.
def plant(views, case_file, output):
    case = read_case(case_file)
    model = os.path.join(views, "zsc_%s.lib" % case["model"])
    text, root = read_liberty(model)
    cell = model_cell(root, model)
    pins = [pin for pin in model_pins(cell) if pin.args[0] == case["pin"]]
    if not pins:
        sys.exit(f"{case_file}: no pin {case['pin']} in {model}")
    kind, clock = case["arc"]

    changes = []
    for timing in pins[0].find("timing"):
        timing_type = timing.attributes.get("timing_type", "")
        named = CHECK_TYPES.get(timing_type) or ("clock_to_output" if timing_type in EDGE_TYPES else None)
        if named != kind or timing.attributes.get("related_pin") != clock:
            continue
        tables = [group for group in timing.groups if group.kind.endswith("_constraint")
                  or group.kind in ("cell_rise", "cell_fall")]
        for table in tables:
            for name, args, spans in table.tables:
                if name != "values":
                    continue
                for row, (start, end) in zip(args, spans):
                    values = [float(value) for value in row.split(",")]
                    changes.append((start, end, '"%s"' % ",".join("%.5f" % (v + case["add"]) for v in values)))
    if not changes:
        sys.exit(f"{case_file}: {case['pin']} has no {kind} arc to {clock}")

    for start, end, replacement in sorted(changes, reverse=True):
        text = text[:start] + replacement + text[end:]
    os.makedirs(output, exist_ok=True)
    for corner in CORNERS:
        target = os.path.join(output, "zsc_%s.lib" % corner)
        if os.path.lexists(target):
            os.remove(target)
        if corner == case["model"]:
            with open(target, "w") as handle:
                handle.write(text)
        else:
            os.symlink(os.path.abspath(os.path.join(views, "zsc_%s.lib" % corner)), target)
    print("planted %s %s to %s %+.3f ns in %d table rows of %s" % (
        case["pin"], kind, clock, case["add"], len(changes), os.path.join(output, "zsc_%s.lib" % case["model"])))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stand_in = commands.add_parser("stand-in")
    stand_in.add_argument("model")
    stand_in.add_argument("limits")
    stand_in.add_argument("--netlist", required=True)
    stand_in.add_argument("--sdc", required=True)
    planted = commands.add_parser("plant")
    planted.add_argument("views")
    planted.add_argument("case")
    planted.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.command == "plant":
        plant(args.views, args.case, args.output)
        return 0

    _, root = read_liberty(args.model)
    cell = model_cell(root, args.model)
    if not os.path.isfile(args.limits):
        sys.exit(f"{args.limits}: no such limits file")
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    for path in (args.netlist, args.sdc):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    count = write_netlist(cell, args.netlist)
    write_constraints(cell, limits, args.sdc)
    print("%s: stand-in with %d ports, wrote %s and %s" % (args.model, count, args.netlist, args.sdc))
    return 0


if __name__ == "__main__":
    sys.exit(main())
