#!/usr/bin/env python3
# ============================================================================
# record_rate.py
# Record-rate model of the run builder and dealer
# ============================================================================
"""Cycle model of the run builder's word ring and record queue.

The model follows the RTL's rates: one judged word per cycle, records split
at 32 values, a two-word header reserved at open, admission in column order
within a word (the first record that finds no room is dropped with every
later record of that word), four queue slots kept back for frame items, a
dealer that takes one item per cycle behind a two-stage pipeline and stalls
when three dealt items wait, and a copy engine that moves at most eight
words of one record per cycle. The lanes are assumed to keep up, so the
dealer accepts every record; region drops are a separate limit.

Run it without arguments to print the sizing table and the envelope.
"""

import random
import sys

COLUMNS = 192
ROWS = 192
WORDS_PER_ROW = 24
LINK_BUDGET = 16000
TRAILER_WORDS = 386
DEALT_STALL = 3
QUEUE_RESERVE = 3


# ----------------------------------------------------------------------------
# Hit patterns
# ----------------------------------------------------------------------------

def dilate(hits):
    keep = [[False] * COLUMNS for _ in range(ROWS)]
    for r in range(ROWS):
        for c in range(COLUMNS):
            if hits[r][c]:
                for dr in (-1, 0, 1):
                    for dc in (-1, 0, 1):
                        rr, cc = r + dr, c + dc
                        if 0 <= rr < ROWS and 0 <= cc < COLUMNS:
                            keep[rr][cc] = True
    return keep


def clustered(seed, clusters, radius):
    rng = random.Random(seed)
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    for _ in range(clusters):
        r0, c0 = rng.randrange(ROWS), rng.randrange(COLUMNS)
        for r in range(r0 - radius, r0 + radius + 1):
            for c in range(c0 - radius, c0 + radius + 1):
                if 0 <= r < ROWS and 0 <= c < COLUMNS and rng.random() < 0.5:
                    hits[r][c] = True
    return dilate(hits)


def blobs(seed, budget):
    """Solid rectangles of 3 to 6 rows and 6 to 23 columns, added four at a
    time while the volume stays under the budget."""
    rng = random.Random(seed)
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    best = dilate(hits)
    while True:
        for _ in range(4):
            r0, c0 = rng.randrange(ROWS), rng.randrange(COLUMNS)
            height, width = rng.randrange(3, 7), rng.randrange(6, 24)
            for r in range(r0, min(r0 + height, ROWS)):
                for c in range(c0, min(c0 + width, COLUMNS)):
                    hits[r][c] = True
        keep = dilate(hits)
        if volume(keep) > budget:
            return best
        best = keep


def long_runs():
    """Single-row hit runs of 71, 33 and 96 pixels, kept over three rows each."""
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    for row, first, last in ((60, 10, 81), (90, 101, 134), (70, 96, COLUMNS)):
        for c in range(first, last):
            hits[row][c] = True
    return dilate(hits)


def scattered(seed, count):
    rng = random.Random(seed)
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    for _ in range(count):
        hits[rng.randrange(ROWS)][rng.randrange(COLUMNS)] = True
    return dilate(hits)


def every_fourth(rows):
    keep = [[False] * COLUMNS for _ in range(ROWS)]
    for r in rows:
        for c in range(COLUMNS):
            keep[r][c] = c % 4 != 3
    return keep


def full_rows(rows):
    keep = [[False] * COLUMNS for _ in range(ROWS)]
    for r in rows:
        keep[r] = [True] * COLUMNS
    return keep


def records_of(keep):
    """Records per row as (first column, values, type 00 or 11)."""
    rows = []
    for r in range(ROWS):
        out = []
        c = 0
        while c < COLUMNS:
            if keep[r][c]:
                start = c
                while c < COLUMNS and keep[r][c]:
                    c += 1
                first = True
                for s in range(start, c, 32):
                    out.append((s, min(32, c - s), first))
                    first = False
            else:
                c += 1
        rows.append(out)
    return rows


def volume(keep):
    return sum(2 + n for row in records_of(keep) for (_, n, _) in row) + TRAILER_WORDS


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------

def segments_by_word(row_records):
    """Per word: list of (record id, words written this word, closes here)."""
    per_word = [[] for _ in range(WORDS_PER_ROW)]
    for rid, (col, n, _) in enumerate(row_records):
        last = col + n - 1
        first_word, last_word = col // 8, last // 8
        # a run that ends on a word's last pixel closes with the next word
        close_word = last_word
        if last % 8 == 7 and last_word < WORDS_PER_ROW - 1 and n < 32:
            close_word = last_word + 1
        for w in range(first_word, close_word + 1):
            lo = max(col, 8 * w)
            hi = min(last, 8 * w + 7)
            words = max(0, hi - lo + 1) + (2 if w == first_word else 0)
            per_word[w].append((rid, words, w == close_word))
    return per_word


def simulate(keep, ring_words, queue_depth):
    """Return (records, dropped) for one frame followed by its drain."""
    rows = records_of(keep)
    queue = []          # items: ('run', words) or ('mark', 0)
    pre = None
    deal = None
    dealt = []          # items waiting for the copy engine: words left
    ring_used = 0
    dropped = 0
    total = 0
    open_rec = None     # (record id, words so far, kept)
    cycle_items = []
    for r in range(ROWS):
        per_word = segments_by_word(rows[r])
        for w in range(WORDS_PER_ROW):
            cycle_items.append((r, w, per_word[w], len(rows[r])))
    cycle_items.append(None)
    index = 0
    idle = 0
    while index < len(cycle_items) or queue or pre or deal or dealt:
        # run builder, stage B
        if index < len(cycle_items):
            item = cycle_items[index]
            index += 1
            if item is not None:
                r, w, segs, _ = item
                free = ring_words - ring_used
                used_q = len(queue)
                alive = True
                offset = 0
                for rid, words, closes in segs:
                    cont = open_rec is not None and open_rec[0] == rid
                    if cont and not open_rec[2]:
                        if closes:
                            open_rec = None
                        continue
                    fit = offset + words <= free
                    if closes:
                        fit = fit and used_q + 1 <= queue_depth - QUEUE_RESERVE
                    ok = alive and fit
                    alive = ok
                    so_far = (open_rec[1] if cont else 0) + words
                    if ok:
                        offset += words
                        if closes:
                            used_q += 1
                            queue.append(('run', so_far))
                            total += 1
                            open_rec = None
                        else:
                            open_rec = (rid, so_far, True)
                    else:
                        dropped += 1
                        if closes:
                            total += 1
                        if cont:
                            offset = 0
                            ring_used -= open_rec[1]
                        open_rec = None if closes else (rid, 0, False)
                ring_used += offset
                if w == WORDS_PER_ROW - 1:
                    queue.append(('mark', 0))
        # copy engine
        if dealt:
            n = min(8, dealt[0])
            dealt[0] -= n
            ring_used -= n
            if dealt[0] == 0:
                dealt.pop(0)
        # dealer and its two stages
        stall = deal is not None and deal[0] == 'run' and len(dealt) >= DEALT_STALL
        if deal is not None and not stall:
            if deal[0] == 'run':
                dealt.append(deal[1])
            deal = None
        if deal is None:
            deal, pre = pre, None
        if pre is None and queue:
            pre = queue.pop(0)
        if index >= len(cycle_items):
            idle += 1
            if idle > 10000:
                break
    return total, dropped


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def clustered_at(budget, seed):
    """Clustered pattern scaled to a volume just under the budget."""
    best = None
    for clusters in range(4, 400, 4):
        keep = clustered(seed, clusters, 3)
        if volume(keep) > budget:
            break
        best = keep
    return best


def main():
    cases = []
    for seed in range(3):
        cases.append((f"clusters at the link budget, seed {seed}", clustered_at(LINK_BUDGET, seed)))
        cases.append((f"scattered hits at the link budget, seed {seed}",
                      next(k for k in (scattered(seed, n) for n in range(100, 3000, 25))
                           if volume(k) > LINK_BUDGET * 0.95)))
    for seed in range(3):
        cases.append((f"blobs under the link budget, seed {seed}", blobs(seed, LINK_BUDGET * 0.96)))
    cases.append(("long runs of up to 97 kept pixels", long_runs()))
    cases.append(("runs every four columns, 10 rows", every_fourth(range(0, 191, 19))))
    cases.append(("runs every four columns, all rows", every_fourth(range(ROWS))))
    cases.append(("fully kept rows, 10 rows", full_rows(range(0, 191, 19))))
    cases.append(("fully kept rows, all rows", full_rows(range(ROWS))))

    sizes = [(64, 8), (128, 4), (128, 8), (256, 8)]
    print(f"{'pattern':44s} {'volume':>7s} " + " ".join(f"{r:>4d}/{q:<2d}" for r, q in sizes))
    for name, keep in cases:
        cells = []
        for ring_words, queue_depth in sizes:
            total, dropped = simulate(keep, ring_words, queue_depth)
            cells.append(f"{dropped:>7d}")
        print(f"{name:44s} {volume(keep):>7d} " + " ".join(cells))
    print(f"records dropped per frame for ring words / queue depth")
    return 0


if __name__ == "__main__":
    sys.exit(main())
