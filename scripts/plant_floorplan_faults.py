#!/usr/bin/env python3
# ============================================================================
# plant_floorplan_faults.py
# Writes a layout with the listed floorplan faults
# ============================================================================

import os
import re
import sys


def main():
    good, faults, bad = sys.argv[1:4]
    text = open(good).read()
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    planted = 0

    for line in open(faults):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind, target, value = words
        before = text

        # hierarchy separators differ between netlists, so either matches
        name = "[./]".join(re.escape(part) for part in re.split(r"[./]", target))

        if kind == "macro_orient":
            pattern = r"(- %s \S+ \+ \w+ \( -?\d+ -?\d+ \) )\S+ ;" % name
            text = re.sub(pattern, r"\g<1>%s ;" % value, text, count=1)
        elif kind == "pin_move":
            x = die[2] - 10000
            y = die[3]
            pattern = r"(- %s \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\S+" % name
            text = re.sub(pattern, r"\g<1>%d %d\g<2>S" % (x, y), text, count=1, flags=re.S)
        elif kind == "pin_layer":
            pattern = r"(- %s \+ NET .*?\+ LAYER )\S+" % name
            text = re.sub(pattern, r"\g<1>%s" % value, text, count=1, flags=re.S)
        elif kind == "cell_master":
            text = re.sub(r"(- \S+ )sg13g2_sdf\S+", r"\g<1>%s" % value, text, count=1)
        else:
            sys.exit("unknown fault kind: " + kind)

        if text == before:
            sys.exit("fault not planted: " + line.strip())
        planted += 1

    os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
    open(bad, "w").write(text)
    print("planted %d faults in %s" % (planted, bad))


if __name__ == "__main__":
    main()
