import random
import time

import pytest

from ldpc_model import (COLUMNS, CIRCULANT, MASK, CORRECTED, EARLY_ABORT, ITERATION_LIMIT, FRAMING_ERROR,
                        FRAMING_STATUS, RESET_CONFIG, Config, DecoderState, Table, decode, estimate_shift,
                        frame_stream, pack_status, run_stream, unpack_status)
from reference import decode_by_bits


@pytest.fixture(scope="module")
def table():
    from conftest import REPOSITORY
    return Table.from_file(REPOSITORY / "tests" / "cases" / "table_main.hex")


def single_error(column, bit):
    received = [0] * COLUMNS
    received[column] = 1 << bit
    return received


# shift estimator

ESTIMATES = [
    (0x40, 40, 24, 1),
    (0xFF, 1, 0, 15),
    (0xFF, 0, 1, -15),
    (0x10, 1, 3, 0),
    (0x30, 10, 20, -1),
    (0x50, 2, 5, -2),
    (0x50, 5, 2, 2),
    (0x00, 700, 3, 0),
    (0xFF, 0, 0, 0),
    (0x10, 0, 0, 0),
    (0xFF, 0xFFFF, 0, 15),
    (0xFF, 0xFFFF, 0xFFFF, 0),
]


def check_estimates(rows):
    for gain, n10, n01, expected in rows:
        assert estimate_shift(gain, n10, n01) == expected, (gain, n10, n01)


def test_estimator_examples():
    check_estimates(ESTIMATES)


def test_estimator_check_catches_a_wrong_example():
    with pytest.raises(AssertionError):
        check_estimates([(0x50, 2, 5, -3)])


def test_estimator_never_leaves_sixteen():
    for gain in (0x80, 0xFF):
        for n10, n01 in ((0xFFFF, 0), (0, 0xFFFF), (1, 0), (0, 1), (0xFFFF, 1)):
            assert -16 < estimate_shift(gain, n10, n01) < 16


# status record and registers

STATUS_EXAMPLES = [
    ((EARLY_ABORT, -2, 5, 226, 130, 97), 0x0061008200E205F9),
    ((ITERATION_LIMIT, 15, 16, 4096, 0xFFFF, 0x8000), 0x8000FFFF1000103E),
    ((CORRECTED, 0, 3, 0, 43, 39), 0x0027002B00000300),
    ((FRAMING_ERROR, 0, 0, 0, 0, 0), 0x3),
]


def check_status_examples(rows):
    for fields, word in rows:
        assert pack_status(*fields) == word, fields
        unpacked = unpack_status(word)
        assert tuple(unpacked[name] for name in ("outcome", "shift", "iterations", "weight", "n10", "n01")) == fields


def test_status_packing():
    check_status_examples(STATUS_EXAMPLES)
    assert FRAMING_STATUS == 3


def test_status_check_catches_a_wrong_word():
    with pytest.raises(AssertionError):
        check_status_examples([((EARLY_ABORT, -2, 5, 226, 130, 97), 0x0061008200E205F8)])


def test_register_fields():
    assert RESET_CONFIG.registers() == (0x33334444, 0x33333333, 0x207, 0x1001)
    assert RESET_CONFIG.thresholds[:8] == (4, 4, 4, 4, 3, 3, 3, 3)
    assert (RESET_CONFIG.max_iterations, RESET_CONFIG.abort_window) == (8, 2)
    assert (RESET_CONFIG.weight, RESET_CONFIG.gain) == (1, 0x10)
    config = Config.from_registers(0x76543210, 0xFEDCBA98, 0x30F, 0xFF03)
    assert config.thresholds == tuple(range(16))
    assert (config.max_iterations, config.abort_window, config.weight, config.gain) == (16, 3, 3, 0xFF)
    assert Config.from_word(config.word()) == config
    assert config.word() == 0x0000FF030000030FFEDCBA9876543210


# decoder examples worked by hand

def test_clean_codeword_is_copied(table):
    config = Config.from_registers(0x33333330, 0x33333333, 0x207, 0x1001)
    result = decode(table, [MASK] * COLUMNS, config)
    assert result.status() == 0
    assert result.output == [MASK] * COLUMNS


def test_single_error_is_corrected_in_one_iteration(table):
    # only the erroneous bit sees four unsatisfied checks, because the table has no 4-cycles
    result = decode(table, single_error(77, 5), RESET_CONFIG)
    assert result.weights == [4, 0]
    assert result.status() == pack_status(CORRECTED, 0, 1, 0, 1, 0)
    assert result.output == [0] * COLUMNS


def test_threshold_zero_flips_every_bit(table):
    # each row block holds 32 circulants, so flipping every bit leaves the syndrome as it was
    config = Config(thresholds=(0,) * 16, max_iterations=1, abort_window=0, weight=0, gain=0xFF)
    result = decode(table, single_error(3, 100), config)
    assert result.status() == pack_status(ITERATION_LIMIT, -15, 1, 4, 1, 32767)
    assert result.output == [MASK ^ (1 << 100) if j == 3 else MASK for j in range(COLUMNS)]


@pytest.mark.parametrize("window, limit, outcome, iterations", [
    (2, 8, EARLY_ABORT, 2),
    (1, 8, EARLY_ABORT, 1),
    (0, 5, ITERATION_LIMIT, 5),
    (3, 2, ITERATION_LIMIT, 2),
    (3, 3, EARLY_ABORT, 3),
])
def test_stop_rules_without_flips(table, window, limit, outcome, iterations):
    config = Config(thresholds=(15,) * 16, max_iterations=limit, abort_window=window, weight=3, gain=0xFF)
    received = single_error(0, 0)
    result = decode(table, received, config)
    assert result.status() == pack_status(outcome, 0, iterations, 4, 0, 0)
    assert result.output == received


# weight-change identity

def check_weight_identity(table, received, config, corrupt_column=None):
    state = DecoderState(table, received)
    for j in range(COLUMNS):
        state.syndrome_column(j)
        assert state.weight == state.recount_weight(), ("syndrome pass", j)
    for k in range(config.max_iterations):
        for j in range(COLUMNS):
            state.flip_column(j, config.thresholds[k], config.weight)
            if (k, j) == corrupt_column:
                state.weight += 2
            assert state.weight == state.recount_weight(), (k + 1, j)


def noisy(rng, errors):
    received = [0] * COLUMNS
    for position in rng.sample(range(COLUMNS * CIRCULANT), errors):
        received[position // CIRCULANT] ^= 1 << (position % CIRCULANT)
    return received


def test_weight_change_matches_recount(table):
    rng = random.Random(1)
    check_weight_identity(table, noisy(rng, 150), Config(thresholds=(3, 2) + (3,) * 14, max_iterations=4, weight=3))
    check_weight_identity(table, [rng.getrandbits(CIRCULANT) for j in range(COLUMNS)],
                          Config(thresholds=(0, 4) + (1,) * 14, max_iterations=3, weight=2))


def test_weight_check_catches_a_wrong_change(table):
    with pytest.raises(AssertionError):
        check_weight_identity(table, noisy(random.Random(2), 100), RESET_CONFIG, corrupt_column=(0, 17))


# packed model against a bit-by-bit decode

def check_against_bits(table, received, config, corrupt=False):
    result = decode(table, received, config)
    output = list(result.output)
    if corrupt:
        output[200] ^= 1 << 9
    expected = decode_by_bits(table, received, config)
    packed = (result.outcome, result.iterations, result.weight, result.n10, result.n01, result.shift,
              output, result.weights)
    assert packed == expected


@pytest.mark.parametrize("errors, config", [
    (120, Config(thresholds=(4, 3, 3, 2) + (3,) * 12, max_iterations=6, abort_window=0, weight=1, gain=0x30)),
    (60, Config(thresholds=(3, 4, 5) + (5,) * 13, max_iterations=8, abort_window=2, weight=3, gain=0x10)),
    (250, Config(thresholds=(3,) * 16, max_iterations=5, abort_window=3, weight=2, gain=0xFF)),
])
def test_packed_model_matches_bits(table, errors, config):
    rng = random.Random(errors)
    received = [column ^ (rng.getrandbits(CIRCULANT) if rng.random() < 0.02 else 0)
                for column in noisy(rng, errors)]
    check_against_bits(table, received, config)


def test_bit_comparison_catches_a_wrong_output(table):
    with pytest.raises(AssertionError):
        check_against_bits(table, noisy(random.Random(3), 40), RESET_CONFIG, corrupt=True)


def test_sixteen_iterations_take_well_under_a_second(table):
    config = Config(thresholds=(3,) * 16, max_iterations=16, abort_window=0, weight=2, gain=0x10)
    received = [random.Random(4).getrandbits(CIRCULANT) for j in range(COLUMNS)]
    start = time.perf_counter()
    result = decode(table, received, config)
    elapsed = time.perf_counter() - start
    assert result.iterations == 16
    assert elapsed < 0.5


# framing

def beats(count, last_at=None, first=0):
    return [(first + b, b + 1 == last_at) for b in range(count)]


def check_records(table, stream, expected):
    records = run_stream(table, stream)
    assert [status & 0x3 for status, data in records] == [kind for kind, columns in expected]
    for (status, data), (kind, columns) in zip(records, expected):
        if kind == FRAMING_ERROR:
            assert status == FRAMING_STATUS and data == []
        else:
            assert data == decode(table, columns).output


def test_short_frame_then_good_frame(table):
    good = [random.Random(5).getrandbits(CIRCULANT) for j in range(COLUMNS)]
    stream = beats(100, last_at=100) + [(column, j == COLUMNS - 1) for j, column in enumerate(good)]
    kinds = [decode(table, good).outcome]
    check_records(table, stream, [(FRAMING_ERROR, None), (kinds[0], good)])


def test_long_frame_drops_through_tlast(table):
    stream = beats(300, last_at=300, first=1000)
    frames = frame_stream(stream)
    assert len(frames) == 1 and frames[0].error

    good = [random.Random(6).getrandbits(CIRCULANT) for j in range(COLUMNS)]
    stream += [(column, j == COLUMNS - 1) for j, column in enumerate(good)]
    frames = frame_stream(stream)
    assert len(frames) == 2 and frames[0].error and frames[1].columns == good


def test_frame_closes_at_beat_256(table):
    frames = frame_stream(beats(256, last_at=256) + beats(256, last_at=None) + beats(3, last_at=3))
    assert [frame.error for frame in frames] == [False, True]
    assert frames[0].columns == list(range(256))
    frames = frame_stream(beats(1, last_at=1) + beats(1, last_at=1))
    assert [frame.error for frame in frames] == [True, True]


def test_framing_check_catches_a_wrong_expectation(table):
    with pytest.raises(AssertionError):
        check_records(table, beats(300, last_at=300), [(FRAMING_ERROR, None), (FRAMING_ERROR, None)])
