#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Endpoints sorted into path classes
# ============================================================================
"""Sorts the endpoints that scripts/path_classes.tcl lists into the path
classes of the specification's timing budget, and prints for each class its
count below a slack limit and its worst path. An endpoint that no rule
claims is listed under its unit, so that no path is left out."""

import argparse
import csv
import re
import sys

PORT = r"^(px_|pt_|ln_|trim_|ahb_|rst_|clk_)"

# Rules in order: the first whose test holds names the class
RULES = [
    ("reset recovery and removal",
     lambda check, start, end: check in ("recovery", "removal")),
    ("scan ports in functional mode",
     lambda check, start, end: start.startswith("scan_") or end.startswith("scan_out")),
    ("run buffer reads",
     lambda check, start, end: re.match(r"u_packer/u_rb_\d/u_mem/", start)),
    ("index table reads",
     lambda check, start, end: re.match(r"u_index_builder/u_idx_\d/u_mem/", start)),
    ("line buffer reads",
     lambda check, start, end: re.match(r"u_threshold/u_lb\d_\d/u_mem/", start)),
    ("paths into the macros",
     lambda check, start, end: re.search(r"/u_mem/", end)),
    ("run builder admission to the word ring",
     lambda check, start, end: end.startswith("u_run_builder.ring")),
    ("packer lane choice",
     lambda check, start, end: re.match(r"u_packer/(backlog|deal_|dealt|pre_|resync)", end)),
    ("ports",
     lambda check, start, end: re.match(PORT, start) or re.match(PORT, end)),
    ("clock crossings",
     lambda check, start, end: end.startswith("u_config_cdc.") or start.startswith("u_config_cdc.hold")),
]


def unit(name):
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else name


def classify(check, start, end):
    for name, test in RULES:
        if test(check, start, end):
            return name
    return f"other logic, {unit(end)}"


parser = argparse.ArgumentParser()
parser.add_argument("paths", help="endpoint list of scripts/path_classes.tcl")
parser.add_argument("--below", type=float, default=0.0, help="slack limit in ns for the count")
parser.add_argument("--check", default="setup", help="setup, hold, recovery or removal")
args = parser.parse_args()

classes = {}
with open(args.paths) as paths:
    rows = list(csv.DictReader(paths, delimiter="\t"))
if not rows:
    sys.exit(f"{args.paths}: no endpoints")
for row in rows:
    check = row["check"]
    wanted = args.check in ("recovery", "removal") and check == args.check
    wanted = wanted or (args.check == "setup" and check in ("setup", "recovery"))
    wanted = wanted or (args.check == "hold" and check in ("hold", "removal"))
    if not wanted:
        continue
    name = classify(check, row["startpoint"], row["endpoint"])
    slack = float(row["slack_ns"])
    entry = classes.setdefault(name, {"count": 0, "listed": 0, "worst": None})
    entry["listed"] += 1
    if slack < args.below:
        entry["count"] += 1
    if entry["worst"] is None or slack < entry["worst"][0]:
        entry["worst"] = (slack, row["startpoint"], row["endpoint"])

print(f"{'class':42} {'listed':>7} {'below':>7} {'worst':>8}  worst path")
for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
    slack, start, end = entry["worst"]
    print(f"{name:42} {entry['listed']:7d} {entry['count']:7d} {slack:8.3f}  {start} -> {end}")
