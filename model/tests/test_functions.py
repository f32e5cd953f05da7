# Arithmetic function tests

import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import wasp_sse_model as model


def test_sigmoid_corners():
    expected = {
        0: 8192,
        1: 8193,
        -1: 8191,
        4095: 12287,
        4096: 12288,
        9727: 15103,
        9728: 15040,
        20479: 16383,
        20480: 16384,
        32767: 16384,
        -32768: 0,
        -20480: 0,
        -4096: 4096,
    }
    for v, y in expected.items():
        assert model.sig(v) == y, v


def test_sigmoid_continuity_points():
    # The segments meet without a step at 4096 and 20480
    assert model.sig(4096) - model.sig(4095) == 1
    assert model.sig(20480) - model.sig(20479) == 1

    # The table falls by 63 at 9728, as the specification defines it
    assert model.sig(9728) - model.sig(9727) == -63


def test_sigmoid_symmetry_and_order():
    decreases = []
    for v in range(-32767, 32768):
        assert model.sig(v) + model.sig(-v) == 16384
        assert 0 <= model.sig(v) <= 16384
        if model.sig(v) < model.sig(v - 1):
            decreases.append(v)
    assert decreases == [-9727, 9728]


def test_tanh_symmetry_and_range():
    for v in range(-32767, 32768):
        assert model.tanh(-v) == -model.tanh(v)
        assert -16384 <= model.tanh(v) <= 16384
    assert model.tanh(0) == 0
    assert model.tanh(-32768) == -16384
    assert model.tanh(10240) == 16384
    assert model.tanh(10239) == 16382
    assert model.tanh(1520) == 6080


def test_lane_narrowing_saturates_both_ways():
    stats = Counter()
    assert model.narrow_lane(65535, stats) == 32767
    assert model.narrow_lane(-65536, stats) == -32768
    assert stats == Counter()
    assert model.narrow_lane(65536, stats) == 32767
    assert model.narrow_lane(-65537, stats) == -32768
    assert model.narrow_lane(-3, stats) == -2
    assert stats == Counter({"lane_sat16_high": 1, "lane_sat16_low": 1})


def test_input_narrowing():
    stats = Counter()
    assert model.narrow_input(0x7FFFFFFF, 0, stats) == 127
    assert model.narrow_input(0x80000000, 0, stats) == -128
    assert model.narrow_input(0x7FFFFFFF, 24, stats) == 127
    assert model.narrow_input(0x80000000, 24, stats) == -128
    assert model.narrow_input(0xFFFFFFFF, 31, stats) == -1
    assert model.narrow_input(-17, 4, stats) == -2
    assert model.narrow_input(2047, 4, stats) == 127
    assert model.narrow_input(2048, 4, stats) == 127
    assert stats == Counter({"input_sat8_high": 2, "input_sat8_low": 1})


def test_output_narrowing_both_ways():
    stats = Counter()
    assert model.encoder_output(-5, stats) == 0
    assert model.encoder_output(4095, stats) == 127
    assert model.encoder_output(4096, stats) == 127
    assert model.encoder_output(100, stats) == 3
    assert model.projection_output(32767, 127, stats) == 127
    assert model.projection_output(-32768, -128, stats) == -128
    assert model.projection_output(-100, 10, stats) == 6
    assert model.mask_output(32767, 127) == 127
    assert model.mask_output(0, 127) == 63
    assert stats == Counter({"encoder_relu_low": 1, "encoder_sat8_high": 1,
                             "projection_sat8_high": 1, "projection_sat8_low": 1})


def test_cell_and_hidden_saturation():
    stats = Counter()

    # Full gates on a cell near the rail
    h, c = model.lstm_cell(32767, 32767, 32767, 32767, 30000, stats)
    assert (h, c) == (127, 32767)
    h, c = model.lstm_cell(32767, 32767, -32768, 32767, -30000, stats)
    assert (h, c) == (-128, -32768)
    assert stats == Counter({"cell_sat16_high": 1, "cell_sat16_low": 1, "hidden_sat8_high": 1})


def test_lstm_step_by_hand():
    # One unit with two inputs and bias weights 64, 0, 32 and 127 on the gates i, f, g and o
    rows = [
        [5, 0, 0, 64],
        [0, 0, 0, 0],
        [0, 0, 0, 32],
        [0, 0, 0, 127],
    ]
    x = [0, 9]

    # Step 1 from zero state: i 12256, f 8192, g 8128, o 14272
    h, c = model.lstm_step(rows, x, [0], [0])
    assert (h, c) == ([41], [1520])

    # Step 2: c = 760 + 1520 and tanh(2280) = 8656
    h, c = model.lstm_step(rows, x, h, c)
    assert (h, c) == ([58], [2280])
