#!/usr/bin/env python3
"""Writes the shared test cases in tests/cases from seeded streams and the reference model.

Case file format, read by the testbench with $fopen and $fscanf:
  NAME.in     one input beat a line as exactly 72 hex digits (288 bits, most
              significant first). Lines starting with '#' are comments and may
              appear only at the top of the file.
  NAME.out    one expected verdict beat a line as one hex digit (0 to 3), in order.
  NAME.stats  one line a closed window:
              window W_INDEX last_row R due_row D counts C0 C1 ... order S0 S1 ... enable HEX
"""
import argparse
import filecmp
import pathlib
import random
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bfp_model  # noqa: E402
from bfp_model import (  # noqa: E402
    OP_NOP, OP_WRITE_WORD, OP_SET_SEED, OP_SET_FILTER, OP_PUSH, OP_CLEAR, OP_SET_WINDOW,
    OP_SET_THRESHOLD, BANKS, SAMPLE_INTERVAL, config_beat, row_beat)

CASES = bfp_model.ROOT / "tests" / "cases"
SEARCH_TRIES = 200000


class Stream:

    def __init__(self, name, seed, slots, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.random = random.Random(seed)
        self.model = bfp_model.Prober(slots)
        self.beats = []

    def add(self, beat):
        self.model.beat(beat)
        self.beats.append(beat)

    def config(self, opcode, **fields):
        self.add(config_beat(opcode, **fields))

    def bits(self, count):
        return self.random.getrandbits(count)

    # filters
    def random_word(self, density):
        return sum(1 << bit for bit in range(64) if self.random.random() < density)

    def write_span(self, base, size_code, density):
        for offset in range(1 << min(size_code, 8)):
            for bank in range(BANKS):
                word = (base + offset) % 256
                self.config(OP_WRITE_WORD, bank=bank, word=word, data=self.random_word(density))

    def define(self, slot, base, size_code, column, density):
        self.write_span(base, size_code, density)
        self.config(OP_SET_SEED, slot=slot, data=self.bits(64))
        self.config(OP_SET_FILTER, slot=slot, data=base | size_code << 8 | column << 12)

    # keys
    def keys(self, pattern=None):
        for _ in range(SEARCH_TRIES):
            keys = (self.bits(64), self.bits(64))
            if pattern is None:
                return keys
            results = self.model.results(keys, self.model.pushed)
            if sum(1 << slot for slot, passed in results.items() if passed) == pattern:
                return keys
        raise RuntimeError(f"{self.name}: no keys found for pattern {pattern:x}")

    def empty_beat(self):
        junk = self.bits(256) | self.random.choice((0, 1 << 257))
        return junk | self.bits(5) << 259

    # rows
    def rows_until(self, last, patterns=None, empty=0.05, single=0.3):
        """Adds row beats until row `last` has gone in; patterns(sample) gives a sampled row's results."""
        while self.model.rows <= last:
            draw = self.random.random()
            if draw < empty:
                self.add(self.empty_beat())
                continue
            size = 1 if draw < empty + single or self.model.rows == last else 2
            rows = []
            for index in range(size):
                number = self.model.rows + index
                pattern = None
                if patterns is not None and number % SAMPLE_INTERVAL == 0:
                    pattern = patterns(self.model.samples)
                rows.append(self.keys(pattern))
            extra = 0
            if size == 1:
                extra = self.bits(128) << 128
            self.add(row_beat(rows, extra))


def counted_patterns(stream, counts, window):
    """Turns per-window pass counts of each slot into one pass mask a sample."""
    masks = []
    for window_counts in counts:
        sample_masks = [0] * window
        for slot, count in enumerate(window_counts):
            for sample in stream.random.sample(range(window), count):
                sample_masks[sample] |= 1 << slot
        masks += sample_masks
    return lambda sample: masks[sample] if sample < len(masks) else None


def clear_of_samples(stream, count, patterns):
    while any((stream.model.rows + index) % SAMPLE_INTERVAL == 0 for index in range(count)):
        stream.rows_until(stream.model.rows, patterns, empty=0)


def require(condition, message):
    if not condition:
        raise SystemExit(f"make_cases: {message}")


def case_basic(slots):
    stream = Stream("basic", 1, slots, "two filters, random one- and two-row beats, empty beats")
    stream.define(0, 0, 2, 0, 0.9)
    stream.define(1, 4, 3, 1, 0.85)
    stream.config(OP_PUSH, slot=0)
    stream.config(OP_PUSH, slot=1)
    stream.rows_until(599)

    row_beats = [beat for beat in stream.beats if not (beat >> 258) & 1]
    sizes = {bin((beat >> 256) & 3).count("1") if (beat >> 256) & 1 else 0 for beat in row_beats}
    require(sizes == {0, 1, 2}, "basic lacks an empty, one-row or two-row beat")
    require(set(stream.model.verdicts) == {0, 1, 2, 3}, "basic lacks a verdict value")
    return stream


def case_windows(slots):
    stream = Stream("windows", 2, slots, "W = 8 and T = 4 with four filters, filters disabled and re-enabled")
    stream.define(0, 0, 2, 0, 0.95)
    stream.define(1, 4, 2, 1, 0.88)
    stream.define(2, 8, 3, 0, 0.84)
    stream.define(3, 16, 2, 1, 0.8)
    for slot in range(4):
        stream.config(OP_PUSH, slot=slot)
    stream.config(OP_SET_WINDOW, data=8)
    stream.config(OP_SET_THRESHOLD, data=4)

    # Count 4 equals T and must stay enabled. Equal counts check the slot tie order.
    counts = [
        [7, 2, 4, 1],
        [6, 6, 5, 1],
        [7, 3, 3, 0],
        [8, 5, 4, 2],
        [5, 1, 2, 2],
    ]
    stream.rows_until(3100, counted_patterns(stream, counts, 8))

    vectors = [window.enable for window in stream.model.windows]
    require(vectors[:5] == [0xE, 0x8, 0xE, 0xC, 0xE], f"windows gave vectors {vectors}")
    enables = stream.model.row_enables
    require(enables[959] == 0xF and enables[960] == 0xE and enables[3008] == 0xE, "windows due rows")
    return stream


def case_restart(slots):
    stream = Stream("restart", 3, slots, "clear and push before a due row, threshold and window changes mid-window")
    stream.define(0, 0, 2, 0, 0.9)
    stream.define(1, 4, 2, 1, 0.88)
    stream.define(2, 8, 2, 0, 0.9)
    stream.define(3, 12, 3, 1, 0.85)
    stream.config(OP_SET_WINDOW, data=8)
    stream.config(OP_SET_THRESHOLD, data=4)
    for slot in range(3):
        stream.config(OP_PUSH, slot=slot)

    # window 0 closes at row 448, and its vector (due at 960) is cancelled by the clear
    stream.rows_until(699, counted_patterns(stream, [[3, 8, 2, 0]], 8))
    stream.config(OP_CLEAR)
    stream.config(OP_PUSH, slot=1)
    stream.config(OP_PUSH, slot=3)

    # threshold change after seven samples restarts the window
    stream.rows_until(1099)
    stream.config(OP_SET_THRESHOLD, data=2)

    # a window of 5 is ignored, so this window still closes after eight samples
    patterns = counted_patterns(stream, [[0, 1, 0, 5]], 8)
    stream.rows_until(1299, patterns)
    stream.config(OP_SET_WINDOW, data=5)
    stream.rows_until(1749, patterns)

    # W = 9 cancels the vector due at 2112
    stream.config(OP_SET_WINDOW, data=9)
    stream.rows_until(2949, counted_patterns(stream, [[0, 9, 0, 1], [0, 0, 0, 6]], 9))

    # threshold change cancels the vector due at 3392 and keeps the enable vector
    stream.config(OP_SET_THRESHOLD, data=0xFFFF)
    stream.rows_until(3449)

    windows = [(window.last_row, window.enable) for window in stream.model.windows]
    require(windows == [(448, 0x5), (1600, 0x2), (2304, 0x8), (2880, 0x2)], f"restart gave windows {windows}")
    enables = stream.model.row_enables
    require(enables[960] == 0xA and enables[2112] == 0xA and enables[2815] == 0xA and enables[2816] == 0x8
            and enables[3449] == 0x8, "restart enable vectors")
    return stream


def case_config_mid(slots):
    stream = Stream("config_mid", 4, slots, "word rewrites, seed and descriptor changes between row runs")
    stream.define(0, 0, 2, 0, 0.9)
    stream.define(1, 4, 3, 1, 0.88)
    stream.define(2, 12, 2, 0, 0.9)
    for slot in range(3):
        stream.config(OP_PUSH, slot=slot)
    stream.rows_until(199)

    # rewrite filter 0 with sparse words
    stream.write_span(0, 2, 0.75)
    stream.rows_until(399)

    stream.config(OP_SET_SEED, slot=1, data=stream.bits(64))
    stream.rows_until(599)

    # move filter 2 to a new span of another size and column
    stream.write_span(40, 3, 0.85)
    stream.config(OP_SET_FILTER, slot=2, data=40 | 3 << 8 | 1 << 12)
    stream.rows_until(799)

    # filter 0 moves to key column 1
    stream.config(OP_SET_FILTER, slot=0, data=2 << 8 | 1 << 12)
    stream.rows_until(999)

    # one configuration beat after every row beat
    seeds = [stream.bits(64), stream.bits(64)]
    for index in range(60):
        stream.rows_until(stream.model.rows, empty=0)
        choice = index % 3
        if choice == 0:
            stream.config(OP_SET_SEED, slot=1, data=seeds[index % 2])
        elif choice == 1:
            stream.config(OP_WRITE_WORD, bank=stream.random.randrange(8), word=stream.random.randrange(4),
                          data=stream.random_word(0.7))
        else:
            stream.config(OP_SET_FILTER, slot=2, data=(12 if index % 2 else 40) | 2 << 8 | (index % 4 // 2) << 12)
    stream.rows_until(stream.model.rows + 200)
    return stream


def equal_position_keys(stream, slot, passing):
    model = stream.model
    for _ in range(SEARCH_TRIES):
        keys = (stream.bits(64), stream.bits(64))
        positions = model.probe_address(slot, keys)[2]
        if len(set(positions)) == 1 and model.passes(slot, keys) == passing:
            return keys
    raise RuntimeError(f"edges: no keys with equal bit positions for filter {slot}")


def case_edges(slots):
    stream = Stream("edges", 5, slots, "bad slots, reserved opcodes and bits, large size codes, wrap, equal bits")
    model = stream.model

    # every word, because size codes above 8 reach the whole bank
    stream.write_span(0, 8, 0.9)
    stream.config(OP_WRITE_WORD, bank=0, word=0, data=stream.random_word(0.9))

    # filter 0 keeps its reset seed and descriptor
    stream.config(OP_SET_SEED, slot=1, data=stream.bits(64))
    stream.config(OP_SET_FILTER, slot=1, data=254 | 2 << 8 | 1 << 12)
    stream.config(OP_SET_SEED, slot=2, data=stream.bits(64))
    stream.config(OP_SET_FILTER, slot=2, data=17 | 9 << 8)
    stream.config(OP_SET_SEED, slot=3, data=stream.bits(64))
    stream.config(OP_SET_FILTER, slot=3, data=stream.bits(48) << 16 | 0xE000 | 200 | 15 << 8 | 1 << 12)
    stream.config(OP_SET_SEED, slot=4, data=stream.bits(64))
    stream.config(OP_SET_FILTER, slot=4, data=100 | 8 << 8)

    # slots of F or more, some aliasing a live slot in their low bits
    for slot in sorted({slots, slots + 1, 15} & set(range(16))):
        stream.config(OP_SET_SEED, slot=slot, data=stream.bits(64))
        stream.config(OP_SET_FILTER, slot=slot, data=stream.bits(13))

    for slot in range(5):
        stream.config(OP_PUSH, slot=slot)
    stream.config(OP_SET_WINDOW, data=0x10005)
    stream.config(OP_SET_WINDOW, data=0)
    stream.config(OP_SET_WINDOW, data=7)
    stream.config(OP_SET_WINDOW, data=0xFFFF0008)
    stream.config(OP_SET_THRESHOLD, data=0x12340003)
    require(model.window == 8 and model.threshold == 3, "edges window and threshold")

    # window 0 closes at row 448 with filters 0 and 2 disabled from row 960
    patterns = counted_patterns(stream, [[8, 2, 4, 3, 0]], 8)
    stream.rows_until(299, patterns)

    # ordinary rows with all three bit positions equal, passing and failing
    special = [(0, 0), (0, stream.bits(64))]
    for slot in range(5):
        for passing in (True, False):
            special.append(equal_position_keys(stream, slot, passing))
    for keys in special:
        clear_of_samples(stream, 3, patterns)
        stream.add(row_beat([keys]))
        stream.add(row_beat([stream.keys(), keys]))
    stream.rows_until(499, patterns)

    # none of these may restart the statistics or cancel the vector
    stream.config(OP_PUSH, slot=slots)
    stream.config(OP_PUSH, slot=15)
    stream.config(OP_SET_WINDOW, data=5)
    reserved = {
        9: dict(bank=0, word=0, data=0),
        12: dict(slot=5),
        13: {},
        14: dict(data=9),
        15: dict(data=0),
        20: dict(slot=6),
    }
    for opcode in range(8, 32):
        fields = reserved.get(opcode, dict(data=stream.bits(64), word=stream.bits(8), slot=stream.bits(4)))
        stream.config(opcode, **fields)
    for _ in range(4):
        stream.add(config_beat(OP_NOP, data=stream.bits(64), word=stream.bits(8), bank=stream.bits(3),
                               slot=stream.bits(4), extra=stream.bits(44) << 84))

    # a live write with every ignored payload bit set
    stream.add(config_beat(OP_WRITE_WORD, bank=3, word=5, data=stream.random_word(0.8),
                           extra=stream.bits(5) << 75 | stream.bits(44) << 84 | 3 << 256))
    stream.rows_until(699, patterns)

    # reserved and ignored bits on row beats
    for index in range(40):
        rows = [stream.keys() for _ in range(1 + index % 2)]
        extra = stream.bits(24) << 264 | stream.bits(5) << 259
        if index % 2 == 0:
            extra |= stream.bits(128) << 128
        clear_of_samples(stream, 2, patterns)
        stream.add(row_beat(rows, extra))
        stream.add(stream.empty_beat() | stream.bits(24) << 264)
    stream.rows_until(1099, patterns)

    windows = [(window.last_row, window.enable) for window in model.windows]
    require(windows[0] == (448, 0x1A), f"edges gave windows {windows}")
    require(model.row_enables[959] == 0x1F and model.row_enables[960] == 0x1A, "edges due row")
    return stream


def case_threshold_reset(slots):
    stream = Stream("threshold_reset", 6, slots, "T at its reset value and the default window, no threshold write")
    stream.define(0, 0, 2, 0, 0.8)
    stream.define(1, 4, 2, 1, 0.95)
    stream.define(2, 8, 3, 0, 0.8)
    stream.define(3, 16, 2, 1, 0.95)
    for slot in range(4):
        stream.config(OP_PUSH, slot=slot)

    # Counts above T (49 and 64) disable slots 0 and 2, and 48 and 20 keep slots 1 and 3.
    stream.rows_until(4899, counted_patterns(stream, [[49, 48, 64, 20]], 64))

    windows = [(window.last_row, window.counts[:4], window.enable) for window in stream.model.windows]
    require(windows == [(4032, [49, 48, 64, 20], 0xA)], f"threshold_reset gave windows {windows}")
    enables = stream.model.row_enables
    require(enables[4543] == 0xF and enables[4544] == 0xA, "threshold_reset due row")

    # The rows kept from the due row on only because slots 0 and 2 are disabled tell the two reset values apart.
    before = bfp_model.Prober(slots)
    before.threshold = 0xFFFF
    before.run(stream.beats)
    moved = sum(new != old for new, old in zip(stream.model.verdicts, before.verdicts))
    require(moved >= 50, f"threshold_reset moves only {moved} verdict beats against a reset value of 0xFFFF")
    return stream


CASE_BUILDERS = [case_basic, case_windows, case_restart, case_config_mid, case_edges,
                 case_threshold_reset]


def case_files(stream):
    slots = stream.model.slots
    header = [
        "# Generated by model/make_cases.py; do not edit.",
        f"# case {stream.name}, seed {stream.seed}, FILTER_SLOTS {slots}: {stream.summary}",
    ]
    beats = [bfp_model.format_beat(beat) for beat in stream.beats]
    verdicts = [f"{verdict:x}" for verdict in stream.model.verdicts]
    windows = [window.format(slots) for window in stream.model.windows]
    return {
        f"{stream.name}.in": header + beats,
        f"{stream.name}.out": verdicts,
        f"{stream.name}.stats": windows,
    }


def write_cases(folder, slots):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for builder in CASE_BUILDERS:
        for name, lines in case_files(builder(slots)).items():
            (folder / name).write_text("".join(line + "\n" for line in lines))


def check_cases(folder, slots):
    folder = pathlib.Path(folder)
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(scratch, slots)
        expected = sorted(path.name for path in pathlib.Path(scratch).iterdir())
        present = sorted(path.name for path in folder.glob("*") if path.suffix in (".in", ".out", ".stats"))
        problems = [f"missing {name}" for name in expected if name not in present]
        problems += [f"not generated {name}" for name in present if name not in expected]
        for name in expected:
            if name in present and not filecmp.cmp(pathlib.Path(scratch) / name, folder / name, shallow=False):
                problems.append(f"differs {name}")
    for problem in problems:
        print(f"make_cases: {problem}")
    print(f"make_cases: {len(expected)} files checked, {len(problems)} problems")
    return 1 if problems else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases, or check the committed ones.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--cases", default=str(CASES), help="case folder")
    args = parser.parse_args(argv)

    slots = bfp_model.filter_slots()
    if args.check:
        return check_cases(args.cases, slots)
    write_cases(args.cases, slots)
    return 0


if __name__ == "__main__":
    sys.exit(main())
