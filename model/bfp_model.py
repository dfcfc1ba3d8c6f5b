#!/usr/bin/env python3
"""Untimed reference model of Ditchling-BFP.

It takes the row stream beat by beat and gives every verdict beat, every closed
statistics window and the enable vector of every row. Configuration beats drain
the design, so a window can only close ahead of a later configuration beat when
all its samples come earlier in the stream, and no timing is needed.
"""
import argparse
import dataclasses
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import h3  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "bfp_pkg.sv"

# beat fields
BEAT_BITS = 288
BEAT_DIGITS = BEAT_BITS // 4
BEAT_ROW0_PRESENT = 256
BEAT_ROW1_PRESENT = 257
BEAT_CONFIG = 258
BEAT_OPCODE_LSB = 259
OPCODE_MASK = 0x1F
KEY_MASK = (1 << 64) - 1

# opcodes
OP_NOP = 0
OP_WRITE_WORD = 1
OP_SET_SEED = 2
OP_SET_FILTER = 3
OP_PUSH = 4
OP_CLEAR = 5
OP_SET_WINDOW = 6
OP_SET_THRESHOLD = 7

# payload fields
CFG_WORD_LSB = 64
CFG_BANK_LSB = 72
CFG_SLOT_LSB = 80

# banks and hash fields
BANKS = 8
BANK_WORDS = 256
HASH_WORD_LSB = 3
HASH_BIT_LSBS = (11, 17, 23)
SIZE_CODE_LIMIT = 8

# statistics
SAMPLE_INTERVAL = 64
DUE_DISTANCE = 512
WINDOW_DEFAULT = 64
WINDOW_MIN = 8
THRESHOLD_DEFAULT = 48


class UnwrittenWord(Exception):
    pass


class CaseFormatError(ValueError):
    pass


def filter_slots(package=PACKAGE):
    text = pathlib.Path(package).read_text()
    match = re.search(r"localparam\s+int\s+FILTER_SLOTS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{package}: no FILTER_SLOTS localparam")
    return int(match.group(1))


# beat builders
def row_beat(rows, extra=0):
    beat = extra
    for index, (key0, key1) in enumerate(rows):
        beat |= (key0 & KEY_MASK) << (128 * index)
        beat |= (key1 & KEY_MASK) << (128 * index + 64)
    if len(rows) >= 1:
        beat |= 1 << BEAT_ROW0_PRESENT
    if len(rows) == 2:
        beat |= 1 << BEAT_ROW1_PRESENT
    return beat


def config_beat(opcode, data=0, word=0, bank=0, slot=0, extra=0):
    beat = extra | (1 << BEAT_CONFIG) | (opcode << BEAT_OPCODE_LSB)
    beat |= data & KEY_MASK
    beat |= (word & 0xFF) << CFG_WORD_LSB
    beat |= (bank & 0x7) << CFG_BANK_LSB
    beat |= (slot & 0xF) << CFG_SLOT_LSB
    return beat


@dataclasses.dataclass
class Filter:
    seed_hash: int = 0
    base: int = 0
    size_code: int = 0
    column: int = 0


@dataclasses.dataclass
class Window:
    index: int
    last_row: int
    due_row: int
    counts: list
    order: list
    enable: int

    def format(self, slots):
        digits = (slots + 3) // 4
        counts = " ".join(str(count) for count in self.counts)
        order = " ".join(str(slot) for slot in self.order)
        return (f"window {self.index} last_row {self.last_row} due_row {self.due_row} "
                f"counts {counts} order {order} enable {self.enable:0{digits}x}")


class Prober:

    def __init__(self, slots=None):
        self.slots = filter_slots() if slots is None else slots
        if not 1 <= self.slots <= 16:
            raise ValueError(f"FILTER_SLOTS {self.slots} does not fit the 4-bit slot field")
        self.words = {}
        self.filters = [Filter() for _ in range(self.slots)]
        self.pushed = 0
        self.window = WINDOW_DEFAULT
        self.threshold = THRESHOLD_DEFAULT
        self.enable = 0
        self.order = list(range(self.slots))
        self.rows = 0
        self.verdicts = []
        self.windows = []
        self.row_enables = []
        self.restart()

    def restart(self):
        self.samples = 0
        self.counts = [0] * self.slots
        self.scheduled = None

    # hash and probe
    def row_hash(self, slot, keys):
        entry = self.filters[slot]
        return h3.h3(keys[entry.column]) ^ entry.seed_hash

    def probe_address(self, slot, keys):
        entry = self.filters[slot]
        value = self.row_hash(slot, keys)
        mask = (1 << min(entry.size_code, SIZE_CODE_LIMIT)) - 1
        bank = value % BANKS
        word = (entry.base + ((value >> HASH_WORD_LSB) & 0xFF & mask)) % BANK_WORDS
        positions = tuple((value >> lsb) & 0x3F for lsb in HASH_BIT_LSBS)
        return bank, word, positions

    def passes(self, slot, keys):
        bank, word, positions = self.probe_address(slot, keys)
        if (bank, word) not in self.words:
            raise UnwrittenWord(f"row {self.rows} filter {slot} reads bank {bank} word {word}, "
                                "which was never written")
        data = self.words[(bank, word)]
        return all((data >> position) & 1 for position in positions)

    def results(self, keys, mask):
        return {slot: self.passes(slot, keys) for slot in range(self.slots) if (mask >> slot) & 1}

    # rows
    def row(self, keys):
        if self.scheduled is not None and self.rows >= self.scheduled[0]:
            self.enable = self.scheduled[1]
            self.scheduled = None
        self.row_enables.append(self.enable)
        sampled = self.rows % SAMPLE_INTERVAL == 0

        # Every probe the row may make is read, so that a case never depends on
        # which filter an ordinary row happens to exit on.
        results = self.results(keys, self.pushed if sampled else self.enable)
        keep = all(results[slot] for slot in results if (self.enable >> slot) & 1)

        if sampled:
            self.sample(results)
        self.rows += 1
        return int(keep)

    def sample(self, results):
        if self.samples % self.window == 0:
            self.counts = [0] * self.slots
        for slot, passed in results.items():
            self.counts[slot] += int(passed)
        number = self.samples
        self.samples += 1
        if number % self.window == self.window - 1:
            self.close(number // self.window)

    def close(self, index):
        if self.scheduled is not None:
            raise RuntimeError(f"row {self.rows}: window {index} closes with a vector still scheduled")
        pushed = [slot for slot in range(self.slots) if (self.pushed >> slot) & 1]
        idle = [slot for slot in range(self.slots) if not (self.pushed >> slot) & 1]
        order = sorted(pushed, key=lambda slot: (self.counts[slot], slot)) + idle
        vector = self.pushed
        for slot in pushed:
            if self.counts[slot] > self.threshold:
                vector &= ~(1 << slot)
        due = self.rows + DUE_DISTANCE
        self.order = order
        self.scheduled = (due, vector)
        self.windows.append(Window(index, self.rows, due, list(self.counts), order, vector))

    # configuration
    def configure(self, beat):
        opcode = (beat >> BEAT_OPCODE_LSB) & OPCODE_MASK
        data = beat & KEY_MASK
        slot = (beat >> CFG_SLOT_LSB) & 0xF

        if opcode == OP_WRITE_WORD:
            bank = (beat >> CFG_BANK_LSB) & 0x7
            word = (beat >> CFG_WORD_LSB) & 0xFF
            self.words[(bank, word)] = data
            return

        if opcode in (OP_SET_SEED, OP_SET_FILTER, OP_PUSH) and slot >= self.slots:
            return

        if opcode == OP_SET_SEED:
            self.filters[slot].seed_hash = h3.h3(data)
        elif opcode == OP_SET_FILTER:
            self.filters[slot] = Filter(self.filters[slot].seed_hash, data & 0xFF, (data >> 8) & 0xF,
                                        (data >> 12) & 1)
        elif opcode == OP_PUSH:
            self.pushed |= 1 << slot
            self.reload()
        elif opcode == OP_CLEAR:
            self.pushed = 0
            self.reload()
        elif opcode == OP_SET_WINDOW:
            length = data & 0xFFFF
            if length >= WINDOW_MIN:
                self.window = length
                self.restart()
        elif opcode == OP_SET_THRESHOLD:
            self.threshold = data & 0xFFFF
            self.restart()

    def reload(self):
        self.enable = self.pushed
        self.order = list(range(self.slots))
        self.restart()

    # stream
    def beat(self, beat):
        if beat < 0 or beat >> BEAT_BITS:
            raise ValueError("beat is wider than 288 bits")
        if (beat >> BEAT_CONFIG) & 1:
            self.configure(beat)
            return None
        if not (beat >> BEAT_ROW0_PRESENT) & 1:
            return None

        verdict = self.row((beat & KEY_MASK, (beat >> 64) & KEY_MASK))
        if (beat >> BEAT_ROW1_PRESENT) & 1:
            verdict |= self.row(((beat >> 128) & KEY_MASK, (beat >> 192) & KEY_MASK)) << 1
        self.verdicts.append(verdict)
        return verdict

    def run(self, beats):
        for beat in beats:
            self.beat(beat)
        return self


def read_beats(path):
    beats = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            if beats:
                raise CaseFormatError(f"{path}:{number}: comment after the first beat")
            continue
        if len(line) != BEAT_DIGITS or not re.fullmatch(r"[0-9a-fA-F]+", line):
            raise CaseFormatError(f"{path}:{number}: not a beat of {BEAT_DIGITS} hex digits")
        beats.append(int(line, 16))
    return beats


def format_beat(beat):
    return f"{beat:0{BEAT_DIGITS}x}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the verdict beats of a case.")
    parser.add_argument("case")
    parser.add_argument("--stats", action="store_true", help="print the closed windows instead")
    parser.add_argument("--enables", action="store_true", help="print the enable vector of every row instead")
    parser.add_argument("--slots", type=int, help="FILTER_SLOTS, if not the package value")
    args = parser.parse_args(argv)

    try:
        model = Prober(args.slots).run(read_beats(args.case))
    except (UnwrittenWord, CaseFormatError, ValueError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    digits = (model.slots + 3) // 4
    if args.stats:
        lines = [window.format(model.slots) for window in model.windows]
    elif args.enables:
        lines = [f"row {row} enable {enable:0{digits}x}" for row, enable in enumerate(model.row_enables)]
    else:
        lines = [f"{verdict:x}" for verdict in model.verdicts]
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
