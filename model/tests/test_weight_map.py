# Weight map tests

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import wasp_sse_model as model


def test_totals():
    assert model.total_words(24) == 1769
    assert model.total_words(16) == 1481
    assert model.total_words(20) == 1625


def test_layer_bases_at_24_lanes():
    expected = [
        ("encoder", 0, 2, 3),
        ("block0_intra_forward", 6, 4, 57),
        ("block0_intra_backward", 234, 4, 57),
        ("block0_intra_projection", 462, 2, 49),
        ("block0_inter", 560, 4, 57),
        ("block0_inter_projection", 788, 2, 25),
        ("block1_intra_forward", 838, 4, 57),
        ("block1_intra_backward", 1066, 4, 57),
        ("block1_intra_projection", 1294, 2, 49),
        ("block1_inter", 1392, 4, 57),
        ("block1_inter_projection", 1620, 2, 25),
        ("mask", 1670, 2, 33),
        ("decoder", 1736, 1, 33),
    ]
    layers = [(layer.name, layer.base, layer.passes, layer.columns) for layer in model.weight_map(24)]
    assert layers == expected


def test_layer_bases_at_16_lanes():
    expected = [
        ("encoder", 0, 2, 3),
        ("block0_intra_forward", 6, 4, 49),
        ("block0_intra_backward", 202, 4, 49),
        ("block0_intra_projection", 398, 2, 33),
        ("block0_inter", 464, 4, 49),
        ("block0_inter_projection", 660, 2, 17),
        ("block1_intra_forward", 694, 4, 49),
        ("block1_intra_backward", 890, 4, 49),
        ("block1_intra_projection", 1086, 2, 33),
        ("block1_inter", 1152, 4, 49),
        ("block1_inter_projection", 1348, 2, 17),
        ("mask", 1382, 2, 33),
        ("decoder", 1448, 1, 33),
    ]
    layers = [(layer.name, layer.base, layer.passes, layer.columns) for layer in model.weight_map(16)]
    assert layers == expected


def test_frame_fits_the_budget_of_each_product():
    # Every word is read once a frame, so the words a bank holds are the cycles of passes a frame
    for lanes, words in ((24, 1769), (16, 1481)):
        assert model.total_words(lanes) == words
        assert sum(layer.passes * layer.columns for layer in model.weight_map(lanes)) == words
        assert words <= 2048


def test_layers_tile_the_words():
    for lanes in (16, 20, 24):
        next_base = 0
        for layer in model.weight_map(lanes):
            assert layer.base == next_base
            next_base += layer.passes * layer.columns
        assert next_base == model.total_words(lanes)


def test_word_address_and_lane_location():
    inter = model.layer_by_name("block0_inter", 24)
    assert model.word_address(inter, 0, 0) == 560
    assert model.word_address(inter, 3, 56) == 560 + 3 * 57 + 56

    # Unit 13 gate g sits in pass 2, bank 1, byte 2 at 24 lanes
    assert model.row_location(4 * 13 + 2, 24) == (2, 1, 2)

    # Row 30 of a linear layer sits in pass 1, lane 6
    assert model.row_location(30, 24) == (1, 1, 2)
    decoder = model.layer_by_name("decoder", 24)
    assert model.weight_location(decoder, 1, 32, 24) == (0, 1768, 1)


def test_word_address_and_lane_location_at_16_lanes():
    inter = model.layer_by_name("block0_inter", 16)
    assert model.word_address(inter, 3, 48) == 464 + 3 * 49 + 48

    # Unit 13 gate g sits in pass 3, bank 1, byte 2 at 16 lanes
    assert model.row_location(4 * 13 + 2, 16) == (3, 1, 2)

    # Row 30 of a linear layer sits in pass 1, lane 14
    assert model.row_location(30, 16) == (1, 3, 2)
    decoder = model.layer_by_name("decoder", 16)
    assert model.weight_location(decoder, 1, 32, 16) == (0, 1480, 1)


def test_word_packing():
    assert model.pack_word([1, -1, 127, -128]) == 0x807FFF01
    assert model.unpack_word(0x807FFF01) == [1, -1, 127, -128]
    image = model.WeightImage(24)
    image.set("encoder", 5, 2, -2)
    image.set("encoder", 6, 2, 3)
    assert image.nonzero_words() == [(1, 2, 0x0003FE00)]
    assert image.get("encoder", 5, 2) == -2
