# Unit tests of the reference model and the case generator
import copy
import pathlib
import shutil
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bfp_model  # noqa: E402
import h3  # noqa: E402
from bfp_model import (  # noqa: E402
    OP_WRITE_WORD, OP_SET_SEED, OP_SET_FILTER, OP_PUSH, OP_CLEAR, OP_SET_WINDOW, OP_SET_THRESHOLD,
    Prober, UnwrittenWord, config_beat, row_beat)

MODEL = pathlib.Path(__file__).resolve().parent
ALL_ONES = (1 << 64) - 1


# helpers
def word_beats(word, data):
    return [config_beat(OP_WRITE_WORD, bank=bank, word=word, data=data) for bank in range(8)]


def prober(filters=4, slots=8):
    """Filter f is one word a bank at word 16f, so its result is set by writing that word."""
    model = Prober(slots=slots)
    for slot in range(filters):
        model.beat(config_beat(OP_SET_FILTER, slot=slot, data=16 * slot))
        model.run(word_beats(16 * slot, ALL_ONES))
    return model


def set_results(model, passing):
    for slot in range(model.slots):
        model.run(word_beats(16 * slot, ALL_ONES if slot in passing else 0))


def samples(model, passing_list):
    """One sampled row and 63 ordinary rows for each entry, with the given filters passing."""
    for passing in passing_list:
        assert model.rows % 64 == 0
        set_results(model, passing)
        for _ in range(32):
            model.beat(row_beat([(0, 0), (0, 0)]))


def window_of(model, count, passing):
    samples(model, [passing] * count)


def rows(model, count):
    for _ in range(count):
        model.beat(row_beat([(0, 0)]))


# hash and probe arithmetic
def test_h3_by_hand():
    assert h3.h3(0) == 0
    assert h3.h3(1) == 0x077962F0
    assert h3.h3(2) == 0x99C51950
    assert h3.h3(3) == 0x077962F0 ^ 0x99C51950 == 0x9EBC7BA0


def test_probe_address_by_hand():
    model = Prober(slots=8)

    # h = 0x077962f0: bank 0, h[10:3] = 0x5e masked to 2, bits 0x2c, 0x3c, 0x0e
    model.beat(config_beat(OP_SET_FILTER, slot=0, data=5 | 2 << 8))
    assert model.probe_address(0, (1, 0)) == (0, 7, (44, 60, 14))

    # h = 0x9ebc7ba0: h[10:3] = 0x74 masked to 4, so 250 + 4
    model.beat(config_beat(OP_SET_FILTER, slot=0, data=250 | 3 << 8))
    assert model.probe_address(0, (3, 0)) == (0, 254, (15, 30, 61))

    # size code 12 acts as 8: 250 + 116 wraps to 110
    model.beat(config_beat(OP_SET_FILTER, slot=0, data=250 | 12 << 8))
    assert model.probe_address(0, (3, 0)) == (0, 110, (15, 30, 61))

    # column 1 hashes key column 1
    model.beat(config_beat(OP_SET_FILTER, slot=0, data=5 | 2 << 8 | 1 << 12))
    assert model.probe_address(0, (0, 1)) == (0, 7, (44, 60, 14))


def test_seed_is_stored_as_its_hash():
    model = Prober(slots=8)
    model.beat(config_beat(OP_SET_SEED, slot=2, data=1))
    model.beat(config_beat(OP_SET_FILTER, slot=2, data=9))
    assert model.filters[2].seed_hash == 0x077962F0

    # key 1 XOR seed 1 is 0, so all three positions are bit 0 of word 9 in bank 0
    assert model.probe_address(2, (1, 0)) == (0, 9, (0, 0, 0))
    model.beat(config_beat(OP_WRITE_WORD, bank=0, word=9, data=1))
    assert model.passes(2, (1, 0))
    model.beat(config_beat(OP_WRITE_WORD, bank=0, word=9, data=ALL_ONES - 1))
    assert not model.passes(2, (1, 0))


def test_probe_needs_all_three_bits():
    model = Prober(slots=8)
    model.beat(config_beat(OP_SET_FILTER, slot=0, data=5 | 2 << 8))
    needed = (1 << 44) | (1 << 60) | (1 << 14)
    model.beat(config_beat(OP_WRITE_WORD, bank=0, word=7, data=needed))
    assert model.passes(0, (1, 0))
    for position in (44, 60, 14):
        model.beat(config_beat(OP_WRITE_WORD, bank=0, word=7, data=needed & ~(1 << position)))
        assert not model.passes(0, (1, 0))


def test_unwritten_word_is_an_error():
    model = Prober(slots=8)
    model.beat(config_beat(OP_PUSH, slot=0))
    with pytest.raises(UnwrittenWord):
        model.beat(row_beat([(0, 0)]))


def test_disabled_filter_is_still_read_by_a_sampled_row():
    model = prober(filters=2)
    model.beat(config_beat(OP_PUSH, slot=0))
    model.beat(config_beat(OP_PUSH, slot=1))
    model.beat(config_beat(OP_SET_FILTER, slot=1, data=200))
    model.enable = 0b01
    with pytest.raises(UnwrittenWord):
        model.beat(row_beat([(0, 0)]))


# rows and verdicts
def test_row_numbering_and_sampling():
    model = prober(filters=1)
    model.beat(config_beat(OP_PUSH, slot=0))
    model.beat(config_beat(OP_SET_WINDOW, data=8))
    model.beat(row_beat([]))
    model.beat(row_beat([], extra=1 << 257))
    assert model.rows == 0 and model.verdicts == []

    model.beat(row_beat([(0, 0)]))
    assert model.samples == 1
    for _ in range(31):
        model.beat(row_beat([(0, 0), (0, 0)]))
    assert model.rows == 63 and model.samples == 1
    model.beat(row_beat([(0, 0), (0, 0)]))
    assert model.rows == 65 and model.samples == 2


def test_one_row_beat_has_bit_one_clear():
    model = prober(filters=1)
    model.beat(config_beat(OP_PUSH, slot=0))
    assert model.beat(row_beat([(0, 0)], extra=ALL_ONES << 128)) == 0b01
    assert model.beat(row_beat([(0, 0), (0, 0)])) == 0b11
    set_results(model, [])
    assert model.beat(row_beat([(0, 0)])) == 0b00


def test_keep_with_no_enabled_filter():
    model = Prober(slots=8)
    assert model.beat(row_beat([(5, 6), (7, 8)])) == 0b11


# sort, threshold and due row
def test_sort_orders_by_count_then_slot():
    model = prober(filters=4)
    for slot in (0, 1, 3):
        model.beat(config_beat(OP_PUSH, slot=slot))
    model.beat(config_beat(OP_SET_WINDOW, data=8))
    samples(model, [[0, 1, 3]] * 3 + [[0, 1, 2]] * 2 + [[3, 2]] * 3)
    window = model.windows[0]
    assert window.counts == [5, 5, 0, 6, 0, 0, 0, 0]
    assert window.order == [0, 1, 3, 2, 4, 5, 6, 7]


def test_threshold_and_due_row():
    model = prober(filters=3)
    for slot in range(3):
        model.beat(config_beat(OP_PUSH, slot=slot))
    model.beat(config_beat(OP_SET_WINDOW, data=8))
    model.beat(config_beat(OP_SET_THRESHOLD, data=4))
    samples(model, [[0, 1, 2]] * 4 + [[0, 1]] + [[0]] * 3)
    window = model.windows[0]
    assert (window.index, window.last_row, window.due_row) == (0, 448, 960)
    assert window.counts[:3] == [8, 5, 4]
    assert window.enable == 0b100

    rows(model, 960 - model.rows)
    assert model.rows == 960 and model.row_enables[-1] == 0b111
    set_results(model, [2])
    assert model.beat(row_beat([(0, 0)])) == 0b1
    assert model.row_enables[960] == 0b100


def test_reset_threshold_acts_without_a_write():
    model = prober(filters=2)
    assert model.threshold == 48
    model.beat(config_beat(OP_PUSH, slot=0))
    model.beat(config_beat(OP_PUSH, slot=1))
    samples(model, [[0, 1]] * 48 + [[0]] + [[]] * 15)
    window = model.windows[0]
    assert (window.last_row, window.due_row) == (4032, 4544)
    assert window.counts[:2] == [49, 48]
    assert window.enable == 0b10

    rows(model, 4545 - model.rows)
    assert model.row_enables[4543] == 0b11 and model.row_enables[4544] == 0b10


def test_windows_restart_numbering_after_restart():
    model = prober(filters=1)
    model.beat(config_beat(OP_PUSH, slot=0))
    model.beat(config_beat(OP_SET_WINDOW, data=8))
    window_of(model, 3, [0])
    model.beat(config_beat(OP_SET_WINDOW, data=9))
    window_of(model, 9, [0])
    assert [(window.index, window.last_row) for window in model.windows] == [(0, 11 * 64)]


# restart rules
def closed_window():
    model = prober(filters=3)
    model.beat(config_beat(OP_PUSH, slot=0))
    model.beat(config_beat(OP_PUSH, slot=1))
    model.beat(config_beat(OP_SET_WINDOW, data=8))
    model.beat(config_beat(OP_SET_THRESHOLD, data=0))
    window_of(model, 8, [0])
    assert model.scheduled == (960, 0b10) and model.order == [1, 0, 2, 3, 4, 5, 6, 7]
    return model


def test_push_cancels_the_vector_and_enables_the_pushed_mask():
    model = closed_window()
    model.beat(config_beat(OP_PUSH, slot=2))
    assert model.scheduled is None and model.order == list(range(8))
    rows(model, 1000 - model.rows)
    assert set(model.row_enables[512:]) == {0b111}


def test_clear_cancels_the_vector():
    model = closed_window()
    model.beat(config_beat(OP_CLEAR))
    model.beat(config_beat(OP_PUSH, slot=1))
    rows(model, 1000 - model.rows)
    assert set(model.row_enables[512:]) == {0b10}


def test_clear_alone_disables_every_filter():
    model = closed_window()
    model.beat(config_beat(OP_CLEAR))
    rows(model, 1000 - model.rows)
    assert model.pushed == 0 and set(model.row_enables[512:]) == {0}


def test_threshold_cancels_the_vector_and_keeps_the_enable_vector():
    model = closed_window()
    rows(model, 961 - model.rows)
    assert model.row_enables[960] == 0b10 and model.scheduled == (1472, 0b10)
    model.beat(config_beat(OP_SET_THRESHOLD, data=100))
    assert model.scheduled is None and model.order == [1, 0, 2, 3, 4, 5, 6, 7] and model.samples == 0
    rows(model, 1500 - model.rows)
    assert set(model.row_enables[960:]) == {0b10}


def test_applied_window_cancels_the_vector_and_keeps_the_enable_vector():
    model = closed_window()
    rows(model, 961 - model.rows)
    model.beat(config_beat(OP_SET_WINDOW, data=8))
    assert model.scheduled is None and model.samples == 0 and model.order[0] == 1
    rows(model, 1500 - model.rows)
    assert set(model.row_enables[960:]) == {0b10}


def test_window_below_eight_is_ignored():
    model = closed_window()
    window_of(model, 3, [0, 1])
    for length in (0, 5, 7, 0x10005):
        model.beat(config_beat(OP_SET_WINDOW, data=length))
    assert model.window == 8 and model.samples == 11 and model.scheduled == (960, 0b10)
    window_of(model, 5, [0, 1])
    assert [window.last_row for window in model.windows] == [448, 960]
    assert model.row_enables[960] == 0b10


def test_bad_slots_and_reserved_opcodes_do_nothing():
    model = closed_window()
    before = copy.deepcopy((model.pushed, model.enable, model.scheduled, model.samples, model.filters, model.words))
    for slot in (8, 9, 15):
        model.beat(config_beat(OP_SET_SEED, slot=slot, data=123))
        model.beat(config_beat(OP_SET_FILTER, slot=slot, data=0x1FFF))
        model.beat(config_beat(OP_PUSH, slot=slot))
    for opcode in range(8, 32):
        model.beat(config_beat(opcode, data=9, slot=2, bank=1, word=16))
    after = (model.pushed, model.enable, model.scheduled, model.samples, model.filters, model.words)
    assert after == before


def test_slot_override():
    model = Prober(slots=6)
    model.beat(config_beat(OP_PUSH, slot=6))
    assert model.pushed == 0
    model = Prober(slots=12)
    model.beat(config_beat(OP_PUSH, slot=11))
    assert model.pushed == 1 << 11 and len(model.order) == 12


def test_package_value(tmp_path):
    assert bfp_model.filter_slots() == Prober().slots
    package = tmp_path / "bfp_pkg.sv"
    package.write_text("package bfp_pkg;\n  localparam int FILTER_SLOTS = 10;\nendpackage\n")
    assert bfp_model.filter_slots(package) == 10
    package.write_text("package bfp_pkg;\nendpackage\n")
    with pytest.raises(ValueError):
        bfp_model.filter_slots(package)


def test_constants_match_the_package():
    text = bfp_model.PACKAGE.read_text()
    for name, value in [("SAMPLE_INTERVAL", 64), ("DUE_DISTANCE", 512), ("BEAT_BITS", 288),
                        ("BEAT_CONFIG", 258), ("BEAT_OPCODE_LSB", 259), ("CFG_SLOT_LSB", 80),
                        ("CFG_BANK_LSB", 72), ("CFG_WORD_LSB", 64), ("HASH_BIT2_LSB", 23)]:
        assert f"localparam int {name} = {value};" in text
    assert "WINDOW_DEFAULT = 16'd64;" in text and "WINDOW_MIN = 16'd8;" in text
    assert f"THRESHOLD_DEFAULT = 16'd{bfp_model.THRESHOLD_DEFAULT};" in text


# case files and the command line
def test_case_file_format(tmp_path):
    case = tmp_path / "bad.in"
    good = bfp_model.format_beat(row_beat([(1, 2)]))
    case.write_text(f"# header\n{good}\n")
    assert bfp_model.read_beats(case) == [row_beat([(1, 2)])]
    case.write_text(f"{good}\n# late comment\n")
    with pytest.raises(bfp_model.CaseFormatError):
        bfp_model.read_beats(case)
    case.write_text(f"{good}0\n")
    with pytest.raises(bfp_model.CaseFormatError):
        bfp_model.read_beats(case)


def test_command_line(tmp_path, capsys):
    case = tmp_path / "tiny.in"
    case.write_text(f"{bfp_model.format_beat(row_beat([(0, 0), (0, 0)]))}\n"
                    f"{bfp_model.format_beat(row_beat([(0, 0)]))}\n")
    assert bfp_model.main([str(case), "--slots", "8"]) == 0
    assert capsys.readouterr().out == "3\n1\n"
    assert bfp_model.main([str(case), "--slots", "8", "--stats"]) == 0
    assert capsys.readouterr().out == ""


def test_committed_cases_match_the_model():
    cases = bfp_model.ROOT / "tests" / "cases"
    names = sorted(path.stem for path in cases.glob("*.in"))
    assert names == ["basic", "config_mid", "edges", "restart", "threshold_reset", "windows"]
    for name in names:
        model = Prober().run(bfp_model.read_beats(cases / f"{name}.in"))
        assert [f"{verdict:x}" for verdict in model.verdicts] == (cases / f"{name}.out").read_text().split()


def test_regeneration_check(tmp_path):
    command = [sys.executable, str(MODEL / "make_cases.py"), "--check"]
    assert subprocess.run(command, capture_output=True, text=True).returncode == 0

    copy = tmp_path / "cases"
    shutil.copytree(bfp_model.ROOT / "tests" / "cases", copy)
    out = copy / "windows.out"
    lines = out.read_text().splitlines()
    lines[100] = "3" if lines[100] != "3" else "0"
    out.write_text("\n".join(lines) + "\n")
    result = subprocess.run(command + ["--cases", str(copy)], capture_output=True, text=True)
    assert result.returncode == 1 and "differs windows.out" in result.stdout
