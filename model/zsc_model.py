# ============================================================================
# zsc_model.py
# Frame-level reference model of the zsc block
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

ROWS = 192
COLS = 192
WORDS_PER_ROW = 24
PIXELS_PER_WORD = 8
MAX_VALUES = 32
TRAILER_WORDS = 2 + 2 * ROWS
INVALID_ENTRY = 0xFFFFFFFF

RUN = 0
CONTINUATION = 3


# ----------------------------------------------------------------------------
# Register bank
# ----------------------------------------------------------------------------

BLOCK_ID = 0x5A5C0001

# address: (mask, reset value)
CONFIG_REGISTERS = {
    0x004: (0x0001, 0x0000),
    0x008: (0xFFFF, 0x0200),
    0x00C: (0xFFFF, 0x0010),
    0x010: (0xFFFF, 0x0040),
    0x014: (0xFFFF, 0x4000),
    0x018: (0xFFFF, 0x3E80),
    0x01C: (0xFFFF, 0x1F40),
}
for region in range(WORDS_PER_ROW):
    CONFIG_REGISTERS[0x040 + 4 * region] = (0xFFFF, 0x0000)

STATUS_REGISTERS = {
    0x100: "frames",
    0x104: "volume",
    0x108: "threshold",
    0x10C: "dropped",
    0x110: "abandoned",
    0x114: "framing",
    0x118: "omitted",
    0x11C: "pulse",
    0x120: "announced",
}


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass
class Config:
    loop_en: bool
    thr_global: int
    thr_step: int
    thr_min: int
    thr_max: int
    link_budget: int
    low_water: int
    offsets: list


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {a: reset for a, (_, reset) in CONFIG_REGISTERS.items()}
        self.status = {a: 0 for a in STATUS_REGISTERS}

    def write(self, addr, data, size=2):
        addr &= 0xFFC
        if size == 2 and addr in CONFIG_REGISTERS:
            self.values[addr] = data & CONFIG_REGISTERS[addr][0]

    def read(self, addr):
        addr &= 0xFFC
        if addr == 0x000:
            return BLOCK_ID
        if addr in CONFIG_REGISTERS:
            return self.values[addr]
        return self.status.get(addr, 0)

    def snapshot(self):
        v = self.values
        return Config(
            loop_en=bool(v[0x004] & 1),
            thr_global=signed16(v[0x008]),
            thr_step=v[0x00C],
            thr_min=signed16(v[0x010]),
            thr_max=signed16(v[0x014]),
            link_budget=v[0x018],
            low_water=v[0x01C],
            offsets=[signed16(v[0x040 + 4 * k]) for k in range(WORDS_PER_ROW)],
        )


# ----------------------------------------------------------------------------
# Threshold, keep mask and records
# ----------------------------------------------------------------------------

def hit_map(pixels, threshold, offsets):
    limit = threshold + np.repeat(np.asarray(offsets, dtype=np.int64), PIXELS_PER_WORD)
    return pixels.astype(np.int64) > limit[None, :]


def keep_map(hits):
    padded = np.pad(hits, 1)
    kept = np.zeros_like(hits)
    for dr in range(3):
        for dc in range(3):
            kept |= padded[dr:dr + ROWS, dc:dc + COLS]
    return kept


@dataclass(frozen=True)
class Record:
    kind: int
    row: int
    col: int
    length: int

    @property
    def words(self):
        return 2 + self.length

    def header(self, frame):
        return ((self.kind << 30) | (self.row << 22) | (self.col << 14)
                | (self.length << 8) | (frame & 0xFF))


def row_records(kept_row, row):
    records = []
    col = 0
    while col < COLS:
        if not kept_row[col]:
            col += 1
            continue
        end = col
        while end < COLS and kept_row[end]:
            end += 1
        for start in range(col, end, MAX_VALUES):
            kind = RUN if start == col else CONTINUATION
            records.append(Record(kind, row, start, min(MAX_VALUES, end - start)))
        col = end
    return records


def index_entries(rows, valid_rows):
    entries = []
    offset = 0
    for row in range(ROWS):
        if row >= valid_rows:
            entries.append(INVALID_ENTRY)
            continue
        records = rows[row]
        runs = sum(1 for r in records if r.kind == RUN)
        entries.append(((offset & 0xFFFF) << 16) | (len(records) << 8) | runs)
        offset += sum(r.words for r in records)
    return entries


def frame_records(pixels, threshold, offsets):
    kept = keep_map(hit_map(pixels, threshold, offsets))
    return [row_records(kept[row], row) for row in range(ROWS)]


def volume(rows):
    return sum(r.words for records in rows for r in records) + TRAILER_WORDS


def next_threshold(previous, config):
    if previous is None or not previous.config.loop_en or not config.loop_en:
        return config.thr_global
    if previous.aborted:
        return previous.threshold
    value = previous.threshold
    if previous.volume > config.link_budget:
        value += config.thr_step
    elif previous.volume < config.low_water:
        value -= config.thr_step
    value = max(value, config.thr_min)
    return min(value, config.thr_max)


# ----------------------------------------------------------------------------
# Input stage
# ----------------------------------------------------------------------------

@dataclass
class Frame:
    number: int
    pulse: int
    config: Config
    threshold: int
    pixels: object = None
    complete_rows: int = 0
    aborted: bool = False
    cut: bool = False
    rows: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    volume: int = 0

    @property
    def judged_rows(self):
        """Rows whose records and entries stand. The next row may send a leading part."""
        if not self.aborted and not self.cut:
            return ROWS
        return max(self.complete_rows - 1, 0)


class Zsc:
    """Pixel domain and register bank, driven one accepted word at a time."""

    def __init__(self):
        self.registers = Registers()
        self.frames = []
        self.current = None
        self.reset_pixel()

    def reset_pixel(self):
        frame = self.current
        if frame is not None:
            frame.complete_rows = self.rows_done()
            frame.cut = True
            self.close(frame)
        self.current = None
        self.row = 0
        self.word = 0
        self.frame_count = 0
        self.framing_errors = 0
        self.previous = None
        self.status = dict(frames=0, volume=0, threshold=0, framing=0, pulse=0)
        self.pending_config = None

    def release_pixel(self):
        self.pending_config = self.registers.snapshot()

    def reset_fabric(self):
        self.registers.reset()

    def count_error(self):
        self.framing_errors = min(self.framing_errors + 1, 0xFFFF)

    def rows_done(self):
        return self.row + (1 if self.word == WORDS_PER_ROW else 0)

    def word_in(self, sof, sor, pulse=0, pixels=None):
        frame = self.current
        if sof:
            if frame is not None:
                self.count_error()
                self.abort()
            self.start(pulse, pixels)
            return
        if frame is None:
            if sor:
                self.count_error()
            return
        if self.word == WORDS_PER_ROW:
            if sor:
                self.row += 1
                self.word = 1
            else:
                self.count_error()
                self.abort()
            return
        if sor:
            self.count_error()
            self.abort()
            return
        self.word += 1
        if self.row == ROWS - 1 and self.word == WORDS_PER_ROW:
            frame.complete_rows = ROWS
            self.end()

    def start(self, pulse, pixels):
        config = self.pending_config
        threshold = next_threshold(self.previous, config)
        frame = Frame(self.frame_count & 0xFFFF, pulse & 0xFFFF, config, threshold, pixels)
        self.frame_count += 1
        self.frames.append(frame)
        self.current = frame
        self.row = 0
        self.word = 1

    def abort(self):
        frame = self.current
        frame.complete_rows = self.rows_done()
        frame.aborted = True
        self.end()

    def end(self):
        frame = self.current
        self.close(frame)
        self.current = None
        self.previous = frame
        self.pending_config = self.registers.snapshot()
        self.status.update(
            frames=(self.status["frames"] + 1) & 0xFFFF,
            volume=None if frame.aborted else frame.volume,
            threshold=frame.threshold & 0xFFFF,
            framing=self.framing_errors,
            pulse=frame.pulse,
        )

    def close(self, frame):
        config = frame.config
        frame.rows = frame_records(frame.pixels, frame.threshold, config.offsets)
        frame.volume = volume(frame.rows)
        frame.entries = index_entries(frame.rows, frame.judged_rows)
