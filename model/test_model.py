"""Tests of the reference model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import aragats_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def level_index(a):
    return (a + 31) // 2


def worked_lambdas():
    return [-21, -23] + [-100] * 14


# Worked example

def test_worked_example_metrics():
    m = model.metrics(16, 1, worked_lambdas())
    assert model.scaled_estimate(1, 16) == 16
    assert model.prior_terms(1, worked_lambdas())[:3] == [25, 59, 200]
    assert [m[level_index(a)] for a in (1, 3, -1, 5, -3)] == [9, 11, 41, 120, 107]
    assert min(m) == 9
    assert sorted(m)[5] > 120


def test_worked_example_raw():
    m = model.metrics(16, 1, worked_lambdas())
    assert model.raw_llrs(m) == [32, 975, 271, 111, 2]


@pytest.mark.parametrize("shift, expected", [
    (0, [31, 31, 31, 31, 2]),
    (3, [4, 31, 31, 14, 0]),
])
def test_worked_example_llrs(shift, expected):
    assert model.demap_axis(16, 1, worked_lambdas(), shift) == expected


def test_worked_example_prior_sign():
    assert model.demap_axis(16, 1, [-50] * 16, 0)[4] == 0

    # Only the two deciding entries take the wrong sign. Flipping the -100 entries as
    # well moves the minimum to level +5 and gives raw_4 = -47.
    wrong_sign = [21, 23] + [-100] * 14
    assert model.demap_axis(16, 1, wrong_sign, 0)[4] == -2
    assert model.raw_llrs(model.metrics(16, 1, [21, 23] + [100] * 14))[4] == -47


# Labels

def test_labels():
    gray = ["0000", "0001", "0011", "0010", "0110", "0111", "0101", "0100",
            "1100", "1101", "1111", "1110", "1010", "1011", "1001", "1000"]
    for i in range(model.LEVELS):
        a = model.level(i)
        bits = "".join(str(b) for b in model.LABELS[i])
        assert bits[0] == ("1" if a < 0 else "0")
        assert bits[1:] == gray[(abs(a) - 1) // 2]

    for i in range(model.LEVELS - 1):
        difference = sum(x != y for x, y in zip(model.LABELS[i], model.LABELS[i + 1]))
        assert difference == 1


# Brute-force identities

def brute_force_raw(z, rho, lambdas):
    # Metric worked the long way, scaled by 16 so it stays an integer.
    scores = []
    for i in range(model.LEVELS):
        a = 2 * i - 31
        scores.append(rho * (z - 8 * a) ** 2 - 16 * lambdas[(abs(a) - 1) // 2])

    raws = []
    for k in range(model.LABEL_BITS):
        ones = [scores[i] for i in range(model.LEVELS) if model.LABELS[i][k]]
        zeros = [scores[i] for i in range(model.LEVELS) if not model.LABELS[i][k]]
        raws.append(min(ones) - min(zeros))
    return scores, raws


def test_metric_matches_long_form():
    rng = random.Random(7)
    for _ in range(300):
        z = rng.randint(-512, 511)
        rho = rng.choice([0, 1, 1023, rng.randint(0, 1023)])
        lambdas = [rng.choice([0, -32768, rng.randint(-32768, 0)]) for _ in range(16)]

        m = model.metrics(z, rho, lambdas)
        scores, raws = brute_force_raw(z, rho, lambdas)
        assert [16 * value + rho * z * z for value in m] == scores
        assert [16 * raw for raw in model.raw_llrs(m)] == raws


def test_extreme_widths():
    for z in (-512, 511):
        for lambdas in ([0] * 16, [-32768] * 16):
            model.metrics(z, 1023, lambdas)


# Rounding and saturation

@pytest.mark.parametrize("acc, z", [
    (15, 0), (16, 1), (47, 1), (48, 2), (-16, 0), (-17, -1), (-48, -1), (-49, -2),
    (16335, 510), (16336, 511), (16368, 511), (8386560, 511),
    (-16400, -512), (-16401, -512), (-8386560, -512),
])
def test_round_z(acc, z):
    assert model.round_z(acc) == z


def test_accumulator_limit():
    with pytest.raises(OverflowError):
        model.round_z(1 << 24)


@pytest.mark.parametrize("raw, shift, llr", [
    (31, 0, 31), (32, 0, 31), (-31, 0, -31), (-32, 0, -31), (0, 0, 0),
    (1, 1, 1), (-1, 1, 0), (-2, 1, -1),
    (3, 3, 0), (4, 3, 1), (-4, 3, 0), (-5, 3, -1), (243, 3, 30), (244, 3, 31), (-260, 3, -31),
    (1 << 26, 31, 0), (-(1 << 26), 31, 0), (-(1 << 30), 31, 0), (-(1 << 30) - 1, 31, -1),
])
def test_scale_llr(raw, shift, llr):
    assert model.scale_llr(raw, shift) == llr


def test_full_scale_weight_apply():
    record = model.Record([[-512] * 4 for _ in range(4)], [[-512] * 4 for _ in range(4)],
                          [0] * 4, [0] * 4)
    acc_i, acc_q = model.weight_sums(record, [-2048] * 4, [2047] * 4, 0)
    assert acc_i == 4 * (1048576 + 1048064)
    assert acc_q == 4 * (-1048064 + 1048576)
    assert model.apply_weights(record, [-2048] * 4, [2047] * 4)[0] == (511, 64)


def test_unit_weight_apply():
    unit = [[256 if a == s else 0 for a in range(4)] for s in range(4)]
    record = model.Record(unit, [[0] * 4 for _ in range(4)], [1] * 4, [0] * 4)
    estimates = model.apply_weights(record, [1, -2, 31, -31], [3, 0, -5, 7])
    assert estimates == [(8, 24), (-16, 0), (248, -40), (-248, 56)]


# Layouts

def test_record_layout():
    zero = [[0] * 4 for _ in range(4)]
    weight_re = [row[:] for row in zero]
    weight_re[1][2] = -1
    words = model.pack_record(model.Record(weight_re, zero, [0] * 4, [0] * 4))
    assert words == [0, 0xFF00_0000_0000_0000, 0x3, 0, 0, 0]

    words = model.pack_record(model.Record(zero, zero, [0, 0, 0, 1023], [0, 0, 0, 63]))
    assert words == [0, 0, 0, 0, 0, 0xFFFF_0000_0000_0000]

    rng = random.Random(3)
    words = [rng.getrandbits(64) for _ in range(6)]
    assert model.pack_record(model.unpack_record(words)) == words


def test_tone_layout():
    samples_i, samples_q = model.unpack_tone(0x800_000 << 72 | 0xFFF)
    assert samples_i == [-1, 0, 0, 0]
    assert samples_q == [0, 0, 0, -2048]


def test_beat_layout():
    llrs = [0] * 20
    llrs[13] = -1
    llrs[19] = 31
    assert model.pack_beat(llrs) == (0x3F << 78) | (31 << 114)
    assert model.unpack_beat(model.pack_beat(llrs)) == llrs


def test_cfg_fields():
    assert model.decode_cfg(model.CFG_RESET) == (3, 1023, 8)
    assert model.encode_cfg(255, 4095, 31) == 0x1F0F_FFFF


# Block behaviour

def record_words(rho):
    unit = [[256 if a == s else 0 for a in range(4)] for s in range(4)]
    zero = [[0] * 4 for _ in range(4)]
    return model.pack_record(model.Record(unit, zero, [rho] * 4, [0] * 4))


def block_with(group_m1, symbol_m1, shift=0):
    block = model.Block()
    block.write_cfg(model.encode_cfg(group_m1, symbol_m1, shift))
    for pair in range(model.PRIOR_PAIRS):
        for profile in range(model.PROFILES):
            block.write_prior(profile, pair, 0)
    block.enable()
    return block


def test_group_restarts_at_symbol_boundary():
    block = block_with(group_m1=1, symbol_m1=4)
    seen = [block.advance(sof=(n == 0)) for n in range(12)]
    assert seen == [(0, 0), (1, 0), (2, 1), (3, 1), (4, 2),
                    (0, 0), (1, 0), (2, 1), (3, 1), (4, 2), (0, 0), (1, 0)]


def test_group_restarts_at_frame_cfg_and_reset():
    block = block_with(group_m1=0, symbol_m1=9)
    assert [block.advance(False)[1] for _ in range(3)] == [0, 1, 2]
    assert block.advance(True) == (0, 0)
    assert block.advance(False) == (1, 1)
    block.enable()
    assert block.advance(False) == (2, 2)
    block.write_cfg(model.encode_cfg(0, 9, 0))
    assert block.advance(False) == (0, 0)
    block.advance(False)
    block.reset()
    assert block.advance(False) == (0, 0)


def test_group_held_at_255():
    block = block_with(group_m1=0, symbol_m1=299)
    groups = [block.advance(n == 0)[1] for n in range(302)]
    assert groups[254:258] == [254, 255, 255, 255]
    assert groups[299] == 255
    assert groups[300:] == [0, 1]


def test_symbol_of_one_tone():
    block = block_with(group_m1=255, symbol_m1=0)
    assert {block.advance(n == 0) for n in range(5)} == {(0, 0)}


def test_banks_swap_at_frame_start():
    block = block_with(group_m1=0, symbol_m1=9, shift=4)
    for k, word in enumerate(record_words(rho=5)):
        block.write_weight(k, word)
    first = block.take_tone(model.pack_tone([1] * 4, [1] * 4), sof=True)
    assert first[0][0] and not first[1][0]

    for k, word in enumerate(record_words(rho=9)):
        block.write_weight(k, word)
    assert block.take_tone(model.pack_tone([1] * 4, [1] * 4), sof=True) != first
    with pytest.raises(model.UnknownDataError):
        block.take_tone(model.pack_tone([1] * 4, [1] * 4))
    assert block.take_tone(model.pack_tone([1] * 4, [1] * 4), sof=True) == first


def test_words_6_and_7_have_no_effect():
    block = block_with(group_m1=0, symbol_m1=9)
    for k, word in enumerate(record_words(rho=5)):
        block.write_weight(k, word)
    block.write_weight(6, model.WORD_MASK)
    block.write_weight(7, model.WORD_MASK)
    assert block.banks[1][0] == record_words(rho=5)
    assert block.banks[1][1] == [None] * 6


def test_split_record():
    block = block_with(group_m1=0, symbol_m1=9)
    words = record_words(rho=5)
    for k in range(6):
        block.write_weight(8 + k, words[k])
    block.advance(sof=True)
    assert not block.split

    # Word 0 at the swap edge itself comes after the tone.
    for k in range(6):
        block.write_weight(k, words[k])
    block.advance(sof=True)
    assert not block.split

    for k in range(5):
        block.write_weight(k, words[k])
    block.advance(sof=True)
    block.write_weight(5, words[5])
    assert block.split


def test_incomplete_record():
    block = block_with(group_m1=0, symbol_m1=9)
    words = record_words(rho=5)
    for k in range(6):
        block.write_weight(8 + k, words[k])
    block.write_weight(6, words[0])
    for k in range(6):
        block.write_weight(k, words[k])
    assert not block.incomplete

    # A word 5 of another group closes the record, so the word 0 after it is clean.
    for k in range(5):
        block.write_weight(8 + k, words[k])
    block.write_weight(16 + 5, words[5])
    block.write_weight(0, words[0])
    assert not block.incomplete

    # Abandoned after word 2; the new word 0 is written and opens its own record.
    block.write_weight(1, words[1])
    block.write_weight(2, words[2])
    block.write_weight(8, words[3])
    assert block.incomplete and not block.split
    assert block.banks[1][1][0] == words[3]
    assert block.record_open


def test_incomplete_at_swap_edge():
    block = block_with(group_m1=0, symbol_m1=9)
    words = record_words(rho=5)
    for k in range(3):
        block.write_weight(k, words[k])
    # The tone of the swap edge comes first, so word 0 goes to the new shadow.
    block.advance(sof=True)
    block.write_weight(8, words[0])
    assert block.split and block.incomplete
    assert block.banks[0][1][0] == words[0]


def test_reset_clears_incomplete_and_open_record():
    block = block_with(group_m1=0, symbol_m1=9)
    words = record_words(rho=5)
    block.write_weight(0, words[0])
    block.write_weight(8, words[0])
    assert block.incomplete
    block.reset()
    assert not block.incomplete
    block.write_weight(16, words[0])
    assert not block.incomplete


def test_event_api():
    events = [("cfg", model.encode_cfg(0, 9, 0))]
    events += [("prior", p, q, 0) for p in range(64) for q in range(8)]
    events += [("enable",)]
    events += [("write", k, word) for k, word in enumerate(record_words(rho=2))]
    events += [("tone", 1, model.pack_tone([0] * 4, [0] * 4))]
    beats = model.run(events)
    assert [sof for sof, _ in beats] == [True, False]

    # With z = 0 and flat priors the sign bits tie and every amplitude bit favours 0.
    assert model.unpack_beat(beats[0][1]) == [0, 31, 31, 31, 31] * 4


def test_event_file(tmp_path, capsys):
    lines = [f"cfg {model.encode_cfg(0, 9, 0):x}", "enable"]
    lines += [f"prior {p:x} {q:x} 0" for p in range(64) for q in range(8)]
    lines += [f"write {k:x} {word:x}" for k, word in enumerate(record_words(rho=2))]
    lines += ["tone 1 0"]
    path = tmp_path / "events.txt"
    path.write_text("\n".join(lines) + "\n")

    assert model.main(["run", str(path)]) == 0
    printed = capsys.readouterr().out.split()
    assert printed[0] == "1" and printed[2] == "0"
    assert int(printed[1], 16) == model.pack_beat([0, 31, 31, 31, 31] * 4)


# Committed cases

@pytest.mark.parametrize("folder", sorted(p for p in CASES.glob("*") if p.is_dir()),
                         ids=lambda p: p.name)
def test_committed_case(folder):
    assert model.check_case(folder) is None
