# Generated test case checks

import filecmp
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import gen_cases
import wasp_sse_model as model

COMMITTED = Path(__file__).resolve().parents[2] / "tests" / "cases"

# Lane count and case folder of each product
PRODUCTS = [(24, COMMITTED), (16, COMMITTED / "lanes16")]


def relative_files(directory):
    return sorted(str(path.relative_to(directory)) for path in directory.rglob("*") if path.is_file())


def test_generator_is_reproducible(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    gen_cases.generate(first, log=print)
    gen_cases.generate(second, log=lambda text: None)
    names = relative_files(first)
    assert names == relative_files(second)
    for name in names:
        assert filecmp.cmp(first / name, second / name, shallow=False), name


@pytest.mark.parametrize("lanes, committed", PRODUCTS)
def test_generator_matches_committed_files(tmp_path, lanes, committed):
    assert committed.is_dir(), "no generated cases in %s" % committed
    gen_cases.generate(tmp_path, log=lambda text: None, lanes=lanes)
    names = relative_files(tmp_path)

    # Compare the generator's own folders, since other cases share the folder
    folders = [case.name for case in gen_cases.build_cases(lanes)]
    committed_names = [name for name in relative_files(committed)
                       if name == "README.rst" or name.split("/")[0] in folders]
    assert names == committed_names
    for name in names:
        assert filecmp.cmp(tmp_path / name, committed / name, shallow=False), name


def test_products_have_their_own_folders():
    assert gen_cases.PRODUCT_DIRECTORIES == {lanes: folder for lanes, folder in PRODUCTS}
    assert gen_cases.PRODUCT_NAMES == {24: "wasp_sse", 16: "wasp_sse16"}


def test_generator_writes_every_product_by_default(tmp_path, monkeypatch):
    folders = {24: tmp_path / "cases", 16: tmp_path / "cases" / "lanes16"}
    monkeypatch.setattr(gen_cases, "PRODUCT_DIRECTORIES", folders)
    monkeypatch.setattr(sys, "argv", ["gen_cases.py"])
    gen_cases.main()
    for lanes, folder in folders.items():
        assert "``LANES = %d``" % lanes in (folder / "README.rst").read_text()
        weights = (folder / "workload" / "weights.hex").read_text().split()[:-1]
        assert max(int(line[0], 16) for line in weights) == lanes // 4 - 1


@pytest.mark.parametrize("lanes", [24, 16])
def test_saturate_case_reaches_every_limit(lanes):
    case = gen_cases.build_cases(lanes)[2]
    assert case.name == "saturate"
    engine, outputs = gen_cases.run_case(case, lanes)
    for name in gen_cases.REQUIRED_SATURATIONS:
        print("LANES = %d: %s %d" % (lanes, name, engine.stats[name]))
        assert engine.stats[name] > 0, name


@pytest.mark.parametrize("lanes", [24, 16])
def test_workload_weights_are_sparse_and_on_live_lanes(lanes):
    words = gen_cases.workload_words(lanes, 11)
    assert len(words) <= 1400
    layers = model.weight_map(lanes)
    for bank, address, data in words:
        assert bank < lanes // 4
        layer = next(layer for layer in layers if layer.base <= address < layer.base + layer.passes * layer.columns)
        pass_index = (address - layer.base) // layer.columns
        for byte, value in enumerate(model.unpack_word(data)):
            if value:
                assert pass_index * lanes + 4 * bank + byte < layer.rows


@pytest.mark.parametrize("lanes, committed", PRODUCTS)
def test_case_files_are_well_formed(lanes, committed):
    assert committed.is_dir(), "no generated cases in %s" % committed
    banks = lanes // 4
    for name in ("workload", "short", "saturate", "clear", "queue"):
        folder = committed / name
        weights = (folder / "weights.hex").read_text().split()
        assert weights[-1] == "F00000000000"
        assert all(len(line) == 12 and int(line[0], 16) < banks and int(line[1:4], 16) < 2048 for line in weights[:-1])
        assert all(int(line[1:4], 16) < model.total_words(lanes) for line in weights[:-1])
        for file_name in ("input.hex", "expected.hex"):
            lines = (folder / file_name).read_text().split()
            assert lines[-1] == "F00000000"
            tags = "01234567CDE" if file_name == "input.hex" else "01234567"
            assert all(len(line) == 9 and line[0] in tags for line in lines[:-1])
        assert len((folder / "config.hex").read_text().split()) == 2


def test_generator_runs_at_other_lane_counts(tmp_path):
    for lanes in (16, 20):
        summaries = gen_cases.generate(tmp_path / str(lanes), log=print, lanes=lanes)
        assert [summary["outputs"] for summary in summaries] == [256, 48, 64, 176, 336]


def test_event_order_rejects_what_the_hardware_cannot_follow():
    chunk = model.CHUNK
    queued_clear = [("sample", 1, 0)] * chunk + [("sample", 2, 0)] * chunk + [("clear", 2)]
    early_stop = [("sample", 1, 0)] * chunk + [("run", 0)]
    full_queue = [("drain",), ("run", 0)] + [("sample", 3, 0)] * (2 * chunk + 1)
    for events in (queued_clear, early_stop, full_queue):
        case = gen_cases.Case("order", "", [], 0, 0, events)
        with pytest.raises(AssertionError):
            gen_cases.check_event_order(case, model.LANES)
    allowed = [("drain",)] + [("sample", 4, 0)] * chunk + [("sample", 1, 0)] * chunk + [("clear", 4)]
    gen_cases.check_event_order(gen_cases.Case("order", "", [], 0, 0, allowed), model.LANES)
