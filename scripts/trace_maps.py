#!/usr/bin/env python3
# ============================================================================
# trace_maps.py
# Hit maps of the record-rate model's trace frames
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import record_rate as model

BAND_FIRST = 91
BAND_LAST = 98


def band_hits(columns):
    hits = [[False] * model.COLUMNS for _ in range(model.ROWS)]
    for row in range(BAND_FIRST, BAND_LAST + 1):
        for column in range(1, columns - 1):
            hits[row][column] = True
    return hits


def frame(name):
    """Hits and kept pixels of a frame named scattered_SEED or band_COLUMNS."""
    match = re.fullmatch(r"(scattered|band)_(\d+)", name)
    if not match:
        raise SystemExit(f"{name}: expected scattered_SEED or band_COLUMNS")
    number = int(match.group(2))
    if match.group(1) == "scattered":
        return (model.scattered_hits_at(model.LINK_BUDGET, number),
                model.scattered_at(model.LINK_BUDGET, number))
    return band_hits(number), model.band(BAND_FIRST, BAND_LAST, number)


def write_map(path, hits):
    with open(path, "w") as out:
        for row in hits:
            values = []
            for word in range(model.WORDS_PER_ROW):
                pixels = row[8 * word:8 * word + 8]
                values.append(f"{sum(1 << k for k, hit in enumerate(pixels) if hit):02x}")
            out.write(" ".join(values) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hit maps of the model's trace frames")
    parser.add_argument("folder", type=Path)
    parser.add_argument("frames", nargs="+", metavar="FRAME", help="scattered_SEED or band_COLUMNS")
    args = parser.parse_args()

    args.folder.mkdir(parents=True, exist_ok=True)
    for name in args.frames:
        hits, keep = frame(name)
        path = args.folder / f"{name}.hex"
        write_map(path, hits)

        # The map is read back as the trace reads it, to catch a bit order slip
        if model.hit_map(str(path)) != keep:
            raise SystemExit(f"{path}: kept pixels differ from the model's {name} frame")
        print(f"{path}: {sum(map(sum, hits))} hits, {sum(map(sum, keep))} kept pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
