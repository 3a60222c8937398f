#!/usr/bin/env python3
# ============================================================================
# record_rate.py
# Record-rate model of the run builder and dealer
# ============================================================================
"""Cycle model of the run builder's word ring and record queue.

The model follows the RTL's rates and registers: one judged word per cycle,
records split at 32 values, a two-word header reserved at open, admission in
column order within a word (the first record that finds no room is dropped
with every later record of that word), three queue slots kept back from run
records for the end-of-row mark, frame start and trailer items, a record
queue whose count is a register (an item pushed in one cycle is taken in the
next at the earliest, and counts against the queue until then), a dealer
that takes one item per cycle behind a two-stage pipeline and stalls a run
record, frame start or trailer while three dealt items wait, and a copy
engine that moves at most eight words of one record per cycle, four cycles
for a frame start and one for a trailer. The frame start item is pushed with
row 0's first word and the trailer with row 191's last. The lanes are
assumed to keep up, so the dealer accepts every record; region drops are a
separate limit.

Run it without arguments to print the sizing table. With --envelope SIZE
it gives, for seeds of clustered, scattered and blob frames at the link
budget, the records dropped and the queue's highest occupancy. With
--trace FIRST-LAST it runs one frame whose pixels of rows FIRST to LAST are
all hits (the review harness's px_frame pattern), and with --trace MAP one
whose hits come from a file of 192 x 24 hex bytes, one a word, bit k for
pixel k. The hits are kept by the 3 x 3 neighborhood, and one line is
printed per cycle of the run builder's stage B: ring words and queue items
as the cycle starts, segments admitted, records pushed, records dropped,
words that the copy engine takes, dealt items waiting and queue pops. The
lines have the format of the RTL probe that prints the same from the run
builder and the dealer, so the two can be compared line by line.

A size is RING/QUEUE for a queue that counts its head (release 3.0),
RING/QUEUE/head for the count behind the head (release 3.1) and
RING/QUEUE/rooms for the queue of releases 3.2 and 3.3. Its admission
reads a level, the higher of the run records and end-of-row marks held
(head included) above the record room less 5, capped at 5, and of the items
held above the queue's items less 8, as release 3.1 read its count: a run
record is admitted while the level, the frame start of the cycle, the
records admitted before it in the cycle and itself stay within 5, and a
frame start while the level is at most 5. The record room is the queue's
items less 11, so that a frame's last word, three frames aborted in row 0
and the next frame's start always find slots: 9 of 20 items in release 3.2
and 21 of 32 in release 3.3. --release 3.2 and 3.3 trace that queue, of 20
or 32 items unless --queue says otherwise, and their trace lines also give
the records and marks held as the cycle starts.
"""

import argparse
import random
import sys

COLUMNS = 192
ROWS = 192
WORDS_PER_ROW = 24
LINK_BUDGET = 16000
TRAILER_WORDS = 386
DEALT_STALL = 3
QUEUE_RESERVE = 3
INFO_DEPTH = 4
LEVEL_LIMIT = 5
ROOM_SPARE = 11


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


def clustered_hits(seed, clusters, radius):
    rng = random.Random(seed)
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    for _ in range(clusters):
        r0, c0 = rng.randrange(ROWS), rng.randrange(COLUMNS)
        for r in range(r0 - radius, r0 + radius + 1):
            for c in range(c0 - radius, c0 + radius + 1):
                if 0 <= r < ROWS and 0 <= c < COLUMNS and rng.random() < 0.5:
                    hits[r][c] = True
    return hits


def clustered(seed, clusters, radius):
    return dilate(clustered_hits(seed, clusters, radius))


def blob_hits(seed, budget):
    """Solid rectangles of 3 to 6 rows and 6 to 23 columns, added four at a
    time while the volume stays under the budget."""
    rng = random.Random(seed)
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    best = [row[:] for row in hits]
    while True:
        for _ in range(4):
            r0, c0 = rng.randrange(ROWS), rng.randrange(COLUMNS)
            height, width = rng.randrange(3, 7), rng.randrange(6, 24)
            for r in range(r0, min(r0 + height, ROWS)):
                for c in range(c0, min(c0 + width, COLUMNS)):
                    hits[r][c] = True
        if volume(dilate(hits)) > budget:
            return best
        best = [row[:] for row in hits]


def blobs(seed, budget):
    return dilate(blob_hits(seed, budget))


def long_runs():
    """Single-row hit runs of 71, 33 and 96 pixels, kept over three rows each."""
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    for row, first, last in ((60, 10, 81), (90, 101, 134), (70, 96, COLUMNS)):
        for c in range(first, last):
            hits[row][c] = True
    return dilate(hits)


def scattered_hits(seed, count):
    rng = random.Random(seed)
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    for _ in range(count):
        hits[rng.randrange(ROWS)][rng.randrange(COLUMNS)] = True
    return hits


def scattered(seed, count):
    return dilate(scattered_hits(seed, count))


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


def hit_rows(first, last):
    """Every pixel of rows first to last is a hit, kept by the neighborhood."""
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    for r in range(first, last + 1):
        hits[r] = [True] * COLUMNS
    return dilate(hits)


def band(first, last, columns):
    """Rows first to last hit in columns 1 to columns - 2, kept in columns 0
    to columns - 1 of rows first - 1 to last + 1."""
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    for r in range(first, last + 1):
        for c in range(1, columns - 1):
            hits[r][c] = True
    return dilate(hits)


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


def simulate(keep, ring_words, queue_depth, trace=None, head_apart=False, occupancy=None,
             record_room=None, held=None):
    """Return (records, dropped) for one frame followed by its drain. With
    trace, a list, one line per cycle is appended to it.

    Each cycle reads the state as it stands at the cycle's start, as the
    RTL's registers do, and the updates take effect at its end. With
    head_apart, the queue's count register holds the items behind its head,
    as from release 3.1: admission and the frame start read that count, and
    keep one slot more free, so a nonempty queue admits as a queue of
    queue_depth items with three slots kept back. With occupancy, a list,
    the queue's items at the start of each cycle are appended to it. Stage B
    pushes the frame start item with row 0's first word and the trailer with
    row 191's last word. The record queue's count is a register, so an item
    reaches the dealer's first stage in the cycle after its push at the
    earliest, and it counts against the queue until that stage takes it.
    With record_room, the rule of releases 3.2 and 3.3 applies in place of
    head_apart, and held, a list, takes the run records and end-of-row marks
    queued at the start of each cycle.
    """
    rows = records_of(keep)
    queue = []          # items: [kind, words], kind 'run', 'mark', 'start' or 'trailer'
    pre = None          # dealer's first stage
    deal = None         # dealer's second stage, which deals
    dealt = []          # items dealt and not yet copied: [kind, words left]
    start_lane = 0      # lane of the frame start record being copied
    info_count = 0      # frame start queue
    info_full = False
    ring_used = 0
    dropped = 0
    pushed = 0
    open_rec = None     # (record id, words so far, kept)
    cycle_items = []
    for r in range(ROWS):
        per_word = segments_by_word(rows[r])
        for w in range(WORDS_PER_ROW):
            sof = r == 0 and w == 0
            eof = r == ROWS - 1 and w == WORDS_PER_ROW - 1
            cycle_items.append((r, w, per_word[w], sof, eof))
    index = 0
    idle = 0
    while index < len(cycle_items) or queue or pre or deal or dealt:
        queue_count = len(queue)
        dealt_count = len(dealt)
        counted = max(queue_count - 1, 0) if head_apart and record_room is None else queue_count
        reserve = QUEUE_RESERVE + int(head_apart)
        records_held = sum(1 for kind, _ in queue if kind in ('run', 'mark'))
        record_base = (record_room or 0) - LEVEL_LIMIT
        item_base = queue_depth - QUEUE_RESERVE - LEVEL_LIMIT
        level = max(min(max(records_held - record_base, 0), LEVEL_LIMIT), max(queue_count - item_base, 0))
        if occupancy is not None:
            occupancy.append(queue_count)
        if held is not None:
            held.append(records_held)
        t_ring = ring_used
        t_item, t_adm, t_push, t_drop, t_copy = None, 0, 0, 0, 0
        pushes = []
        start_push = False
        # run builder, stage B
        if index < len(cycle_items):
            item = cycle_items[index]
            index += 1
            t_item = item
            r, w, segs, sof, eof = item
            if sof:
                if record_room is None:
                    start_push = counted + 1 <= queue_depth - reserve + 1 and not info_full
                else:
                    start_push = level <= LEVEL_LIMIT and not info_full
                if not start_push:
                    raise RuntimeError("frame omitted: no room for its start")
                pushes.append(['start', 4])
            free = ring_words - ring_used
            used_q = counted + int(start_push)
            if record_room is not None:
                used_q = level + int(start_push)
            alive = True
            offset = 0
            for rid, words, closes in segs:
                cont = open_rec is not None and open_rec[0] == rid
                if cont and not open_rec[2]:
                    if closes:
                        open_rec = None
                    continue
                fit = offset + words <= free
                if closes and record_room is None:
                    fit = fit and used_q + 1 <= queue_depth - reserve
                elif closes:
                    fit = fit and used_q + 1 <= LEVEL_LIMIT
                ok = alive and fit
                alive = ok
                so_far = (open_rec[1] if cont else 0) + words
                if ok:
                    t_adm += 1
                    offset += words
                    if closes:
                        t_push += 1
                        used_q += 1
                        pushes.append(['run', so_far])
                        open_rec = None
                    else:
                        open_rec = (rid, so_far, True)
                else:
                    t_drop += 1
                    if cont:
                        offset = 0
                        ring_used -= open_rec[1]
                    open_rec = None if closes else (rid, 0, False)
            ring_used += offset
            if w == WORDS_PER_ROW - 1:
                pushes.append(['mark', 0])
            if eof:
                pushes.append(['trailer', 2])
        dropped += t_drop
        pushed += t_push
        # copy engine, head of the dealt items
        dealt_pop = False
        fs_pop = False
        if dealt:
            kind, left = dealt[0]
            if kind == 'run':
                t_copy = min(8, left)
                dealt[0][1] -= t_copy
                dealt_pop = left <= 8
            elif kind == 'start':
                dealt_pop = start_lane == 3
                fs_pop = dealt_pop
                start_lane = (start_lane + 1) % 4
            else:
                dealt_pop = True
        # dealer: it stalls a run record, frame start or trailer while three
        # dealt items wait, counted at the cycle's start
        stall = deal is not None and deal[0] != 'mark' and dealt_count >= DEALT_STALL
        deal_go = deal is not None and not stall
        deal_load = deal is None or not stall
        pre_load = pre is None or deal_load
        pop = queue_count != 0 and pre_load
        # end of the cycle
        if dealt_pop:
            dealt.pop(0)
        if deal_go and deal[0] != 'mark':
            dealt.append([deal[0], deal[1]])
        if deal_load:
            deal = pre
        if pre_load:
            pre = queue.pop(0) if pop else None
        queue.extend(pushes)
        ring_used -= t_copy
        info_count += int(start_push) - int(fs_pop)
        info_full = info_count == INFO_DEPTH
        if trace is not None and (t_item is not None or t_ring or queue_count or dealt_count):
            if t_item is None:
                where = "row   - word  -"
            else:
                where = f"row {t_item[0]:3d} word {t_item[1]:2d}"
            eor = " eor" if t_item is not None and t_item[1] == WORDS_PER_ROW - 1 else ""
            eof = " eof" if t_item is not None and t_item[4] else ""
            records = "" if record_room is None else f" records {records_held}"
            trace.append(f"TRACE {where} ring {t_ring:3d} queue {queue_count}{records} adm {t_adm} "
                         f"push {t_push} drop {t_drop} copy {t_copy} dealt {dealt_count} "
                         f"pop {int(pop)}{eor}{eof}")
        if index >= len(cycle_items):
            idle += 1
            if idle > 10000:
                break
    return pushed + dropped, dropped


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def clustered_hits_at(budget, seed):
    """Hits of the clustered pattern scaled to a volume just under the budget."""
    best = None
    for clusters in range(4, 400, 4):
        hits = clustered_hits(seed, clusters, 3)
        if volume(dilate(hits)) > budget:
            break
        best = hits
    return best


def clustered_at(budget, seed):
    return dilate(clustered_hits_at(budget, seed))


def hit_map(path):
    """Hits from a file of 192 x 24 hex bytes, one per word, bit k for pixel k."""
    with open(path) as f:
        values = [int(v, 16) for v in f.read().split()]
    if len(values) != ROWS * WORDS_PER_ROW:
        raise SystemExit(f"{path}: {len(values)} words, expected {ROWS * WORDS_PER_ROW}")
    hits = [[False] * COLUMNS for _ in range(ROWS)]
    for r in range(ROWS):
        for c in range(COLUMNS):
            hits[r][c] = bool(values[WORDS_PER_ROW * r + c // 8] >> (c % 8) & 1)
    return dilate(hits)


def trace_main(spec, ring_words, queue_depth, count):
    first, _, last = spec.partition("-")
    if first.isdigit() and last.isdigit():
        keep = hit_rows(int(first), int(last))
        name = f"hits in rows {first} to {last}"
    else:
        keep = hit_map(spec)
        name = f"hits from {spec}"
    lines = []
    total, dropped = simulate(keep, ring_words, queue_depth, lines, **queue_rule(count, queue_depth))
    for line in lines:
        print(line)
    print(f"{name}, ring {ring_words} words, queue {queue_depth} items: "
          f"{total - dropped} records pushed, {dropped} dropped")
    return 0


def scattered_hits_at(budget, seed):
    """Hits of the scattered pattern with the fewest hits whose volume passes
    95% of the budget."""
    return next(hits for hits in (scattered_hits(seed, n) for n in range(100, 3000, 25))
                if volume(dilate(hits)) > budget * 0.95)


def scattered_at(budget, seed):
    return dilate(scattered_hits_at(budget, seed))


def parse_size(text):
    """RING/QUEUE, RING/QUEUE/head for release 3.1 or RING/QUEUE/rooms from 3.2."""
    parts = text.split("/")
    count = parts[2] if len(parts) > 2 else ""
    if len(parts) not in (2, 3) or count not in ("", "head", "rooms"):
        raise SystemExit(f"size {text}: expected RING/QUEUE, RING/QUEUE/head or RING/QUEUE/rooms")
    return int(parts[0]), int(parts[1]), count


def record_room(queue_depth):
    """Run records and end-of-row marks that the level admits in a queue of this depth."""
    return queue_depth - ROOM_SPARE


def queue_rule(count, queue_depth):
    """Arguments of simulate() for the queue count of a size."""
    return {"head_apart": count == "head", "record_room": record_room(queue_depth) if count == "rooms" else None}


def envelope_main(first_seed, seeds, size):
    """Drops and the queue's highest occupancy for each kind of frame at the link budget."""
    ring_words, queue_depth, count = size
    rooms = count == "rooms"
    kinds = [("clustered", lambda seed: clustered_at(LINK_BUDGET, seed)),
             ("scattered", lambda seed: scattered_at(LINK_BUDGET, seed)),
             ("blob", lambda seed: blobs(seed, LINK_BUDGET * 0.96))]
    notes = {"": "", "head": ", count behind the head",
             "rooms": f", record room of {record_room(queue_depth)} with the head counted"}
    print(f"seeds {first_seed} to {first_seed + seeds - 1}, ring {ring_words} words, "
          f"queue {queue_depth} items{notes[count]}")
    print(f"{'kind':10s} {'frames':>6s} {'records':>8s} {'dropped':>8s} {'frames with drops':>18s} "
          f"{'highest occupancy':>18s}" + (f" {'highest records and marks':>26s}" if rooms else ""))
    for kind, make in kinds:
        records = dropped = with_drops = highest = most_held = 0
        for seed in range(first_seed, first_seed + seeds):
            occupancy = []
            held = []
            total, lost = simulate(make(seed), ring_words, queue_depth, None, occupancy=occupancy,
                                   held=held, **queue_rule(count, queue_depth))
            records += total
            dropped += lost
            with_drops += int(lost > 0)
            highest = max(highest, max(occupancy))
            most_held = max(most_held, max(held))
        line = f"{kind:10s} {seeds:6d} {records:8d} {dropped:8d} {with_drops:18d} {highest:>12d} of {queue_depth}"
        if rooms:
            line += f" {most_held:>20d} of {record_room(queue_depth)}"
        print(line)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trace", metavar="FIRST-LAST|MAP",
                        help="per-cycle trace of one frame with hits in rows FIRST to LAST, "
                             "or with the hits of a map file (192 x 24 hex bytes)")
    parser.add_argument("--ring", type=int, default=128, help="ring words of the trace")
    parser.add_argument("--queue", type=int,
                        help="queue items of the trace, 20 for release 3.2, 32 for 3.3 and 9 otherwise")
    parser.add_argument("--release", choices=["3.0", "3.1", "3.2", "3.3"], default="3.1",
                        help="count of the queue in the trace: 3.0 counts the head item, 3.1 does not, "
                             "3.2 and 3.3 count every item and keep the record room")
    parser.add_argument("--sizes", default="64/8,128/4,128/8,256/8,128/9/head",
                        help="ring words / queue items of the table's columns, /head for the count "
                             "of release 3.1, /rooms for the record room from release 3.2")
    parser.add_argument("--seeds", type=int, default=3,
                        help="seeds of the clustered, scattered and blob patterns")
    parser.add_argument("--envelope", metavar="SIZE",
                        help="drops and highest queue occupancy per kind of frame at the link budget "
                             "for one size, such as 128/9/head or 128/32/rooms")
    parser.add_argument("--first-seed", type=int, default=0, help="first seed of --envelope")
    args = parser.parse_args()
    if args.trace:
        counts = {"3.0": "", "3.1": "head", "3.2": "rooms", "3.3": "rooms"}
        depths = {"3.2": 20, "3.3": 32}
        queue_depth = args.queue if args.queue is not None else depths.get(args.release, 9)
        return trace_main(args.trace, args.ring, queue_depth, counts[args.release])
    if args.envelope:
        return envelope_main(args.first_seed, args.seeds, parse_size(args.envelope))

    cases = []
    for seed in range(args.seeds):
        cases.append((f"clusters at the link budget, seed {seed}", clustered_at(LINK_BUDGET, seed)))
        cases.append((f"scattered hits at the link budget, seed {seed}", scattered_at(LINK_BUDGET, seed)))
    for seed in range(args.seeds):
        cases.append((f"blobs under the link budget, seed {seed}", blobs(seed, LINK_BUDGET * 0.96)))
    cases.append(("long runs of up to 97 kept pixels", long_runs()))
    cases.append(("runs every four columns, 11 rows 19 apart", every_fourth(range(0, 191, 19))))
    cases.append(("runs every four columns, all rows", every_fourth(range(ROWS))))
    cases.append(("fully kept rows, 11 rows 19 apart", full_rows(range(0, 191, 19))))
    cases.append(("band of 160 columns, rows 90 to 99", band(91, 98, 160)))
    cases.append(("fully kept rows 90 to 99 (hits 91 to 98)", hit_rows(91, 98)))
    cases.append(("fully kept rows 187 to 191 (hits 188 to 191)", hit_rows(188, 191)))
    cases.append(("fully kept rows, all rows", full_rows(range(ROWS))))

    sizes = [parse_size(size) for size in args.sizes.split(",")]
    labels = [f"{r}/{q}" + {"": "", "head": "h", "rooms": "r"}[count] for r, q, count in sizes]
    print(f"{'pattern':46s} {'volume':>7s} " + " ".join(f"{label:>7s}" for label in labels))
    for name, keep in cases:
        cells = []
        for ring_words, queue_depth, count in sizes:
            total, dropped = simulate(keep, ring_words, queue_depth, None, **queue_rule(count, queue_depth))
            cells.append(f"{dropped:>7d}")
        print(f"{name:46s} {volume(keep):>7d} " + " ".join(cells))
    legend = "h: count behind the head"
    if any(count == "rooms" for _, _, count in sizes):
        legend += ", r: record room of the queue's items less 11, with the head counted"
    print(f"records dropped per frame for ring words / queue items ({legend})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
