# SEC-DED code tests

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import wasp_sse_model as model


def sample_words():
    rng = random.Random(7)
    words = [0, 0xFFFFFFFF, 0x55555555, 0xAAAAAAAA]
    words += [1 << bit for bit in range(32)]
    words += [rng.getrandbits(32) for index in range(24)]
    return words


def test_all_zero_word_is_valid():
    assert model.secded_encode(0) == 0
    assert model.secded_decode(0) == (0, False, False)


def test_positions_and_check_bits():
    assert len(model.DATA_POSITIONS) == 32
    assert model.DATA_POSITIONS[:6] == [3, 5, 6, 7, 9, 10]
    assert model.DATA_POSITIONS[-1] == 38
    for data in sample_words():
        word = model.secded_encode(data)
        assert word & 0xFFFFFFFF == data
        for k in range(6):
            expected = 0
            for bit, position in enumerate(model.DATA_POSITIONS):
                if position >> k & 1:
                    expected ^= data >> bit & 1
            assert word >> (32 + k) & 1 == expected
        assert bin(word).count("1") % 2 == 0
        assert model.secded_decode(word) == (data, False, False)


def test_every_single_error_is_corrected():
    for data in sample_words():
        word = model.secded_encode(data)
        for bit in range(39):
            assert model.secded_decode(word ^ (1 << bit)) == (data, True, False), (data, bit)


def test_every_double_error_is_flagged():
    for data in sample_words()[:12]:
        word = model.secded_encode(data)
        for first in range(39):
            for second in range(first + 1, 39):
                damaged = word ^ (1 << first) ^ (1 << second)
                assert model.secded_decode(damaged) == (damaged & 0xFFFFFFFF, False, True)
