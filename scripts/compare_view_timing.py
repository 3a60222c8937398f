#!/usr/bin/env python3
# ============================================================================
# compare_view_timing.py
# Port timing of the timing views against flat timing
# ============================================================================

import argparse
import csv
import fnmatch
import os
import re
import sys

from pin_map import natural

CORNERS = ("slow", "typ", "fast")
GRADES = {"130": 7.69, "120": 8.33}

# A port's figure from the model may differ from the flat one by this much.
# The model's arcs were computed in the views' own session, which gives the
# long port wires of the trim bus a few ps more or less than this timer, and
# the stand-in reads each arc from its tables with the port wire lumped into
# the pin's load. Release 2.0's views differ by 7.5 ps at most. A model
# timed without the block's derate is 34 ps off or more on every output.
TOLERANCE_PS = 15.0

FIGURES = {"input": ("setup", "hold"), "output": ("max", "min")}

# Interfaces of the integration notes' port table
INTERFACES = (
    ("Pixel stream", ("px_*",)),
    ("Pulse timing", ("pt_*",)),
    ("Pixel reset", ("rst_pix_n",)),
    ("Fabric reset", ("rst_ahb_n",)),
    ("AHB-Lite", ("ahb_*",)),
    ("Trim bus entry", ("trim_in*",)),
    ("Trim bus exit", ("trim_out*",)),
    ("Lanes, data", ("ln_data*", "ln_valid*")),
    ("Lanes, ready", ("ln_ready*",)),
    ("Scan chain 7", ("scan_*[[]7]",)),
    ("Scan chains 0 to 6", ("scan_*",)),
)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, path):
        self.path = path
        self.fields = {}
        self.clocks = {}
        self.ports = {}
        self.insertion = {}
        self.min_period = {}
        self.failures = []


def number(text):
    return None if text == "-" else float(text)


def read_report(path):
    report = Report(path)
    if not os.path.isfile(path):
        report.failures.append("no report %s" % path)
        return report
    ended = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind in ("side", "corner", "period") and len(words) == 2:
                report.fields[kind] = words[1]
            elif kind == "clock" and len(words) == 3:
                report.clocks[words[1]] = float(words[2])
            elif kind == "clock_port" and len(words) == 2:
                report.ports[words[1]] = ("clock", None, ())
            elif kind == "untimed" and len(words) == 3:
                report.ports[words[1]] = ("untimed", words[2], ())
            elif kind in FIGURES and len(words) == 7:
                report.ports[words[1]] = (kind, words[2], tuple(number(word) for word in words[3:]))
            elif kind == "insertion" and len(words) == 4:
                report.insertion[words[1]] = (float(words[2]), float(words[3]))
            elif kind == "min_period" and len(words) == 3:
                report.min_period[words[1]] = float(words[2])
            elif kind == "fail":
                report.failures.append(line[5:].strip())
            elif kind == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            report.failures.append("unread line in %s: %s" % (path, line.strip()))
    if not ended:
        report.failures.append("%s ends before its last line" % path)
    return report


def read_pin_map(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such pin map")
    with open(path, newline="") as handle:
        return [row["pin"] for row in csv.DictReader(handle) if row["edge"] != "top"]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(chip, flat, pins, corner, grade, tolerance):
    failures = []
    rows = []
    worst = {}

    def fail(port, figure, text):
        failures.append((port, figure, corner, grade, text))

    for report, side in ((chip, "chip"), (flat, "flat")):
        if report.fields.get("side") != side or report.fields.get("corner") != corner:
            fail("-", "report", "%s is not the %s report of the %s corner" % (report.path, side, corner))
        if report.fields.get("period") != "%.2f" % GRADES[grade]:
            fail("-", "report", "%s is not timed at %.2f ns" % (report.path, GRADES[grade]))
        for text in report.failures:
            fail("-", "report", text)
    if set(chip.clocks) != set(flat.clocks):
        fail("-", "clocks", "model %s, flat %s" % (sorted(chip.clocks), sorted(flat.clocks)))

    for port in sorted(set(pins) | set(chip.ports) | set(flat.ports), key=natural):
        missing = []
        if port not in pins:
            missing.append("pin map")
        if port not in chip.ports:
            missing.append("model")
        if port not in flat.ports:
            missing.append("flat netlist")
        if missing:
            fail(port, "port", "missing from the " + " and the ".join(missing))
            continue
        model_kind, model_clock, model_values = chip.ports[port]
        flat_kind, flat_clock, flat_values = flat.ports[port]
        if model_kind != flat_kind:
            fail(port, "port", "%s in the model, %s in the flat timing" % (model_kind, flat_kind))
            continue
        if model_kind not in FIGURES:
            continue
        if model_clock != flat_clock:
            fail(port, "clock", "model %s, flat %s" % (model_clock, flat_clock))
        for index, figure in enumerate(FIGURES[model_kind]):
            model, flat_value = model_values[2 * index], flat_values[2 * index]
            if (model is None) != (flat_value is None):
                fail(port, figure, "timed on one side only")
                continue
            if model is None:
                continue
            difference = (model - flat_value) * 1000.0
            key = (model_kind, figure)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port)
            if abs(difference) > tolerance:
                fail(port, figure, "model %.4f ns, flat %.4f ns, difference %+.1f ps"
                     % (model, flat_value, difference))
            rows.append((port, model_kind, model_clock, figure, model, flat_value,
                         model_values[2 * index + 1], flat_values[2 * index + 1]))
    return failures, rows, worst


# ----------------------------------------------------------------------------
# Tables for the integration notes
# ----------------------------------------------------------------------------

def read_figures(path):
    figures = []
    clocks = []
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such comparison report")
    for line in open(path):
        words = line.split()
        if words and words[0] == "figure" and len(words) == 11:
            figures.append(words[1:])
        elif words and words[0] == "insertion" and len(words) == 8:
            clocks.append(words[1:])
    if not figures:
        sys.exit(f"{path}: no figures")
    return figures, clocks


def interface_of(port):
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}


def rst_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return [".. table:: " + caption, ""] + ["   " + line for line in lines]


def read_revisions(reports):
    revisions = []
    for path in reports:
        figures, clocks = read_figures(path)
        revision = os.path.basename(os.path.dirname(os.path.abspath(path)))
        revisions.append((revision, figures, clocks))
    return revisions


def difference_table(reports):
    header = ["Revision", "Corner", "Setup, ps", "Hold, ps", "Output max, ps", "Output min, ps", "Largest at"]
    rows = []
    for revision, figures, _ in read_revisions(reports):
        for corner in CORNERS:
            worst = {}
            for row_corner, _, port, _, _, figure, model, flat, _, _ in figures:
                if row_corner != corner:
                    continue
                difference = (float(model) - float(flat)) * 1000.0
                if figure not in worst or abs(difference) > abs(worst[figure][0]):
                    worst[figure] = (difference, port)
            if not worst:
                continue
            largest = max(worst.values(), key=lambda item: abs(item[0]))
            rows.append([revision.capitalize(), CORNER_NAMES[corner]]
                        + ["%+.1f" % worst[f][0] if f in worst else "" for f in ("setup", "hold", "max", "min")]
                        + ["``%s``" % largest[1]])
    return rst_table("Largest differences of the models from flat timing", header, rows)


def tables(reports, grade):
    revisions = read_revisions(reports)
    lines = []
    header = ["Interface", "Clock", "Revision", "Setup, ns", "Hold, ns", "Output max, ns", "Output min, ns"]
    rows = []
    for interface, _ in INTERFACES:
        first = True
        for revision, figures, _ in revisions:
            worst = {}
            clocks = set()
            for corner, row_grade, port, kind, clock, figure, model, _, _, _ in figures:
                if row_grade != grade or interface_of(port) != interface:
                    continue
                clocks.add(clock)
                value = float(model)
                pick = min if figure == "min" else max
                worst[figure] = pick(worst.get(figure, value), value)
            if not clocks:
                continue
            cells = ["%.3f" % worst[figure] if figure in worst else "" for figure in ("setup", "hold", "max", "min")]
            rows.append([interface if first else "", ", ".join(sorted(clocks)) if first else "",
                         revision.capitalize()] + cells)
            first = False
    lines += rst_table("Port timing at the %s MHz grade" % grade, header, rows)

    lines.append("")
    header = ["Clock", "Revision", "Period, ns"] + ["%s, ns" % CORNER_NAMES[corner].capitalize() for corner in CORNERS] \
        + ["Minimum period, ns", "Margin, ns"]
    rows = []
    for revision, _, clocks in revisions:
        names = sorted({name for _, row_grade, name, *_ in clocks if row_grade == grade})
        for name in names:
            found = {corner: (early, late, period, minimum)
                     for corner, row_grade, clock, early, late, period, minimum in clocks
                     if row_grade == grade and clock == name}
            cells = ["%.2f to %.2f" % (float(found[c][0]), float(found[c][1])) if c in found else ""
                     for c in CORNERS]
            period = float(found["slow"][2])
            minimum = found["slow"][3]
            margin = "" if minimum == "-" else "%+.2f" % (period - float(minimum))
            rows.append(["``%s``" % name, revision.capitalize(), "%.2f" % period]
                        + cells + ["" if minimum == "-" else "%.2f" % float(minimum), margin])
    lines += rst_table("Clocks at the %s MHz grade" % grade, header, rows)
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def failure_keys(path):
    keys = set()
    if path and os.path.isfile(path):
        for line in open(path):
            match = re.match(r"FAIL (\S+) (\S+) (\S+) (\S+):", line)
            if match:
                keys.add((match.group(1), match.group(2), match.group(3)))
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir", nargs="?", help="folder of the chip and flat reports")
    parser.add_argument("--pins", help="pin map of the views")
    parser.add_argument("--chip-dir", help="folder of the chip reports, if not the timing folder")
    parser.add_argument("-o", "--output", help="comparison report")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--expect-fail", metavar="KEYS",
                        help="port:figure:corner triples, comma-separated, that a planted model must add")
    parser.add_argument("--baseline", metavar="REPORT", help="comparison report of the unplanted views")
    parser.add_argument("--table", nargs="+", metavar="REPORT",
                        help="print the notes' table of differences, or with --grade those of a grade")
    parser.add_argument("--grade", choices=sorted(GRADES))
    args = parser.parse_args()

    if args.table:
        lines = tables(args.table, args.grade) if args.grade else difference_table(args.table)
        print("\n".join(lines))
        return 0
    if not (args.timing_dir and args.pins and args.output):
        sys.exit("a timing folder, --pins and --output are needed")

    pins = read_pin_map(args.pins)
    chip_dir = args.chip_dir or args.timing_dir
    failures = []
    summary = []
    figures = []
    clocks = []
    for grade in sorted(GRADES):
        for corner in CORNERS:
            run = "%s_%s.txt" % (corner, grade)
            chip = read_report(os.path.join(chip_dir, "chip_" + run))
            flat = read_report(os.path.join(args.timing_dir, "flat_" + run))
            found, rows, worst = compare(chip, flat, pins, corner, grade, args.tolerance_ps)
            failures += found
            figures += [(corner, grade) + row for row in rows]
            summary.append((grade, corner, len(rows), worst, len(found)))
            for name, (early, late) in sorted(chip.insertion.items()):
                clocks.append((corner, grade, name, early, late, chip.clocks.get(name, 0.0),
                               chip.min_period.get(name)))

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as out:
        out.write("views    %s\n" % chip_dir)
        out.write("flat     %s\n" % args.timing_dir)
        out.write("pin map  %s, %d signal pins\n" % (args.pins, len(pins)))
        out.write("tolerance %.1f ps\n\n" % args.tolerance_ps)
        out.write("%-5s %-5s %8s %13s %13s %13s %13s %9s\n" % (
            "grade", "corner", "figures", "setup ps", "hold ps", "out max ps", "out min ps", "failures"))
        for grade, corner, count, worst, failed in summary:
            cells = []
            for key in (("input", "setup"), ("input", "hold"), ("output", "max"), ("output", "min")):
                cells.append("%+13.1f" % worst[key][0] if key in worst else "%13s" % "-")
            out.write("%-5s %-6s %7d %s %9d\n" % (grade, corner, count, " ".join(cells), failed))
        out.write("\nworst difference of each figure, model less flat\n")
        for grade, corner, _, worst, _ in summary:
            for key, (difference, port) in sorted(worst.items()):
                out.write("  %s %-4s %-6s %-5s %+7.1f ps  %s\n" % (grade, corner, key[0], key[1], difference, port))
        out.write("\n")
        for corner, grade, name, early, late, period, minimum in clocks:
            out.write("insertion %s %s %s %.4f %.4f %.2f %s\n" % (
                corner, grade, name, early, late, period, "-" if minimum is None else "%.4f" % minimum))
        for row in figures:
            corner, grade, port, kind, clock, figure, model, flat, model_slack, flat_slack = row
            out.write("figure %s %s %s %s %s %s %.4f %.4f %s %s\n" % (
                corner, grade, port, kind, clock, figure, model, flat,
                "-" if model_slack is None else "%.4f" % model_slack,
                "-" if flat_slack is None else "%.4f" % flat_slack))
        for port, figure, corner, grade, text in failures:
            out.write("FAIL %s %s %s %s: %s\n" % (port, figure, corner, grade, text))
        out.write("view timing check %s\n" % ("failed" if failures else "passed"))

    for grade, corner, count, worst, failed in summary:
        largest = max(worst.values(), key=lambda item: abs(item[0])) if worst else (0.0, "-")
        print("%s MHz %-4s  %4d figures, worst difference %+6.1f ps (%s), %d failures"
              % (grade, corner, count, largest[0], largest[1], failed))
    for port, figure, corner, grade, text in failures[:12]:
        print("FAIL %s %s %s %s: %s" % (port, figure, corner, grade, text))
    if len(failures) > 12:
        print("... %d failures in all, listed in %s" % (len(failures), args.output))

    if args.expect_fail is None:
        print("view timing check %s: %s" % ("failed" if failures else "passed", args.output))
        return 1 if failures else 0

    # A planted model must fail for exactly the planted arc beyond the
    # failures of the unplanted views, at every grade.
    expected = {tuple(key.rsplit(":", 2)) for key in args.expect_fail.split(",")}
    known = failure_keys(args.baseline)
    found = {(port, figure, corner) for port, figure, corner, _, _ in failures} - known
    missed = [(port, figure, corner, grade) for port, figure, corner in expected for grade in GRADES
              if not any(f[:4] == (port, figure, corner, grade) for f in failures)]
    if found == expected and not missed:
        print("view timing check rejects the planted arc, and for it alone")
        return 0
    for item in sorted(missed):
        print("planted arc not found: %s" % " ".join(item))
    for item in sorted(found - expected):
        print("failure beyond the planted arc: %s" % " ".join(item))
    return 1


if __name__ == "__main__":
    sys.exit(main())
