#!/usr/bin/env python3
# ============================================================================
# grade_design.py
# Design description of a speed grade
# ============================================================================
"""Writes design.json again with another pixel clock period.

The sign-off command runs the testbench at the first clock's period, so the
130 MHz grade needs a design description of its own. With --rtl-dir the RTL
files are taken from a patched copy in that folder, as an ECO's sign-off
needs. Every other entry is taken unchanged from design.json.
"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--rtl-dir", help="folder of a patched copy of rtl/")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.source) as source:
    design = json.load(source)

pixel_clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_pix"]
if len(pixel_clocks) != 1:
    raise SystemExit(f"{args.source}: expected one clk_pix entry, found {len(pixel_clocks)}")
pixel_clocks[0]["period_ns"] = args.period
pixel_clocks[0]["target_ns"] = args.period

if args.rtl_dir:
    for index, name in enumerate(design["files"]):
        if not name.startswith("rtl/"):
            raise SystemExit(f"{args.source}: {name} is not in rtl/")
        design["files"][index] = f"{args.rtl_dir.rstrip('/')}/{name[4:]}"

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
