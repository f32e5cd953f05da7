# Engine tests

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import pytest

import gen_cases
import wasp_sse_model as model


def pass_through_engine(out_shift, lanes=model.LANES):
    """Encoder row 0 copies the newer sample, blocks and mask are zero, decoder row 0 doubles m0."""
    engine = model.Engine(lanes)
    engine.fill()
    image = model.WeightImage(lanes)
    image.set("encoder", 0, 1, 64)
    image.set("decoder", 0, 0, 2)
    image.set("decoder", 1, model.FEATURES, 1)
    engine.load(image.nonzero_words())
    engine.set_shift(4, out_shift)
    return engine


@pytest.mark.parametrize("lanes", [24, 16])
def test_hand_computed_chunk(lanes):
    engine = pass_through_engine(3, lanes)
    q = [10, -5, 300, 1, 2, 3, 50, 51, -3000, 0, 7, 8, 9, 100, 101, 33]
    outputs = []
    for value in q:
        outputs += engine.push(5, 16 * value + 7)

    # Sample t gives max(q, 0) >> 1 plus the carry of 63 from the decoder bias of row 1
    expected = [5, 63, 126, 63, 64, 64, 88, 88, 63, 63, 66, 67, 67, 113, 113, 79]
    assert outputs == [(5, value << 3) for value in expected]
    assert engine.stats["input_sat8_high"] == 1 and engine.stats["input_sat8_low"] == 1

    # The next chunk starts with the carry of the last frame
    outputs = []
    for value in [4] * 16:
        outputs += engine.push(5, 16 * value)
    assert outputs == [(5, 65 << 3)] * 16


@pytest.mark.parametrize("lanes", [24, 16])
def test_negative_output_and_shift(lanes):
    engine = pass_through_engine(15, lanes)
    engine.fill()
    image = model.WeightImage(lanes)
    image.set("decoder", 0, model.FEATURES, -128)
    image.set("decoder", 1, model.FEATURES, -128)
    engine.load(image.nonzero_words())
    outputs = []
    for index in range(16):
        outputs += engine.push(0, 0)
    # Both decoder rows give -8128, so later samples add the carry
    assert outputs[0] == (0, 0xF0200000)
    assert outputs[1:] == [(0, 0xE0400000)] * 15


def test_framing_keeps_the_last_sample():
    engine = model.Engine()
    for index in range(1, 33):
        engine.accept(3, index)
        engine.accept(4, -index)
    chunks = list(engine.queue)
    assert [stream for stream, chunk in chunks] == [3, 4, 3, 4]
    assert chunks[0][1] == [0] + list(range(1, 17))
    assert chunks[2][1] == list(range(16, 33))
    assert chunks[3][1][0] == -16


@pytest.mark.parametrize("lanes", [24, 16])
def test_clear_drops_staged_and_queued_work(lanes):
    engine = model.Engine(lanes)
    for index in range(20):
        engine.accept(2, 50)
        engine.accept(6, 60)
    engine.streams[2].carry = 99
    engine.streams[2].inter[1][7] = ([5] * lanes, [6] * lanes)
    engine.clear(2)
    assert [stream for stream, chunk in engine.queue] == [6]
    fresh = model.StreamState(lanes)
    assert len(fresh.inter[1][7][0]) == lanes
    state = engine.streams[2]
    assert (state.staged, state.last, state.carry, state.inter) == (fresh.staged, 0, 0, fresh.inter)
    assert engine.streams[6].staged == [60] * 4

    # The next chunk of stream 2 starts from zero
    for index in range(16):
        engine.accept(2, 40)
    assert engine.queue[-1] == (2, [0] + [40] * 16)


def test_dense_random_model_reads_every_word_once_a_frame():
    for lanes in (16, 20, 24):
        print("dense random model at LANES = %d" % lanes)
        engine = model.Engine(lanes)
        engine.fill()
        engine.load(gen_cases.dense_random_words(lanes, 5))
        engine.set_shift(6, 2)
        outputs = []
        for index in range(2 * model.CHUNK):
            outputs += engine.push(1, (index * 7919) % 20000 - 10000)
        assert len(outputs) == 2 * model.CHUNK
        assert len(set(outputs)) > 1
        counts = engine.word_read_counts()
        total = model.total_words(lanes)
        assert counts[:total] == [2 * model.CHUNK] * total
        assert counts[total:] == [0] * (model.BANK_WORDS - total)

        # Every layer ran once a frame and the inter state moved
        for layer in model.weight_map(lanes):
            assert engine.layer_runs[layer.name] == 2 * model.CHUNK
        assert any(any(h) for h, c in engine.streams[1].inter[1])


@pytest.mark.parametrize("lanes", [24, 16])
def test_streams_are_independent(lanes):
    words = gen_cases.dense_random_words(lanes, 9)
    samples = [(index * 1231) % 8000 - 4000 for index in range(32)]

    # Stream 3 alone
    alone = model.Engine(lanes)
    alone.load(words)
    alone.set_shift(5, 0)
    expected = []
    for value in samples:
        expected += alone.push(3, value)

    # Stream 3 interleaved with stream 0
    mixed = model.Engine(lanes)
    mixed.load(words)
    mixed.set_shift(5, 0)
    outputs = []
    for value in samples:
        outputs += mixed.push(0, -value)
        outputs += mixed.push(3, value)
    assert [output for output in outputs if output[0] == 3] == expected
