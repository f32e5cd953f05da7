#!/usr/bin/env python3
# Test vector generator for tests/cases

import argparse
import random
import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import wasp_sse_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIRECTORY = REPOSITORY / "tests" / "cases"

# Case folder of each product by its lane count
PRODUCT_DIRECTORIES = {24: CASES_DIRECTORY, 16: CASES_DIRECTORY / "lanes16"}
PRODUCT_NAMES = {24: "wasp_sse", 16: "wasp_sse16"}
RUN_TAG = 0xC
DRAIN_TAG = 0xD
CLEAR_TAG = 0xE
END_TAG = 0xF
WEIGHTS_END = "F00000000000"
EVENTS_END = "F00000000"

Case = namedtuple("Case", "name purpose words in_shift out_shift events")

# Saturations that the saturate case must reach
REQUIRED_SATURATIONS = [
    "input_sat8_high",
    "input_sat8_low",
    "lane_sat16_high",
    "lane_sat16_low",
    "encoder_sat8_high",
    "encoder_relu_low",
    "intra_projection_sat8_high",
    "intra_projection_sat8_low",
    "inter_projection_sat8_high",
    "inter_projection_sat8_low",
    "cell_sat16_high",
    "cell_sat16_low",
    "hidden_sat8_high",
    "overlap_sat16_high",
    "overlap_sat16_low",
]

# Rows of the saturation table
SATURATION_ROWS = [
    ("Input, ``sat8``", "input_sat8_high", "input_sat8_low"),
    ("Lane result, ``sat16``", "lane_sat16_high", "lane_sat16_low"),
    ("Encoder, ReLU and ``sat8``", "encoder_sat8_high", "encoder_relu_low"),
    ("Intra projection with residual, ``sat8``", "intra_projection_sat8_high", "intra_projection_sat8_low"),
    ("Inter projection with residual, ``sat8``", "inter_projection_sat8_high", "inter_projection_sat8_low"),
    ("Cell, ``sat16``", "cell_sat16_high", "cell_sat16_low"),
    ("Hidden value, ``sat8``", "hidden_sat8_high", "hidden_sat8_low"),
    ("Overlap-add, ``sat16``", "overlap_sat16_high", "overlap_sat16_low"),
]

# Column groups of each layer kind, as (group, first column, count)
def column_groups(layer, hidden):
    if layer.name == "encoder":
        return [("input", 0, 2)]
    if layer.kind == "lstm":
        return [("x", 0, model.FEATURES), ("h", model.FEATURES, hidden)]
    if layer.name.endswith("intra_projection"):
        return [("forward", 0, hidden), ("backward", hidden, hidden)]
    if layer.name.endswith("inter_projection"):
        return [("hidden", 0, hidden)]
    return [("vector", 0, model.FEATURES)]


def layer_role(layer):
    if layer.kind == "lstm":
        return "lstm"
    return layer.name.split("_", 1)[1] if layer.name.startswith("block") else layer.name


# Largest weight magnitude of the workload by layer role and column group
WORKLOAD_MAGNITUDE = {
    ("encoder", "input"): 100,
    ("encoder", "bias"): 40,
    ("lstm", "x"): 60,
    ("lstm", "h"): 60,
    ("lstm", "bias"): 40,
    ("intra_projection", "forward"): 30,
    ("intra_projection", "backward"): 30,
    ("intra_projection", "bias"): 20,
    ("inter_projection", "hidden"): 30,
    ("inter_projection", "bias"): 20,
    ("mask", "vector"): 40,
    ("mask", "bias"): 30,
    ("decoder", "vector"): 127,
    ("decoder", "bias"): 60,
}

# Columns of each group that a sparse word uses besides the bias
SPARSE_COLUMNS = {"x": 3, "h": 2, "forward": 3, "backward": 2, "hidden": 5, "vector": 5, "input": 2}


def live_lanes(layer, pass_index, bank, lanes):
    first = pass_index * lanes + 4 * bank
    return [byte for byte in range(4) if first + byte < layer.rows]


def sparse_image(lanes, rng, weight_range):
    """Bias and a few other columns in every word of every pass."""
    image = model.WeightImage(lanes)
    for layer in model.weight_map(lanes):
        role = layer_role(layer)
        for pass_index in range(layer.passes):
            for bank in range(lanes // 4):
                bytes_live = live_lanes(layer, pass_index, bank, lanes)
                if not bytes_live:
                    continue

                # Pick the columns of this word
                chosen = [(layer.columns - 1, "bias")]
                for group, first, count in column_groups(layer, lanes):
                    picks = rng.sample(range(first, first + count), SPARSE_COLUMNS[group])
                    chosen += [(column, group) for column in sorted(picks)]

                # Fill the live lanes
                for column, group in chosen:
                    low, high = weight_range(role, group)
                    for byte in bytes_live:
                        row = pass_index * lanes + 4 * bank + byte
                        image.set(layer.name, row, column, rng.randint(low, high))
    return image


def workload_words(lanes, seed):
    rng = random.Random(seed)

    def weight_range(role, group):
        magnitude = WORKLOAD_MAGNITUDE[(role, group)]
        return -magnitude, magnitude

    return sparse_image(lanes, rng, weight_range).nonzero_words()


def saturate_words(lanes, seed):
    rng = random.Random(seed)
    hidden = lanes

    def weight_range(role, group):
        if role == "mask" and group != "bias":
            return -16, 16
        return -128, 127

    image = sparse_image(lanes, rng, weight_range)

    # Encoder rows follow the input sign in the first half and oppose it in the second
    for row in range(model.FEATURES):
        sign_weight = 127 if row < model.FEATURES // 2 else -128
        image.set("encoder", row, 0, sign_weight)
        image.set("encoder", row, 1, sign_weight)

    # Drive the cells of units 0 and 1 of every LSTM to either rail
    for layer in model.weight_map(lanes):
        if layer.kind != "lstm":
            continue
        for unit, cell_sign in ((0, 127), (1, -128)):
            for gate in range(4):
                row = 4 * unit + gate
                value = cell_sign if gate == 2 else 127
                for column in range(model.FEATURES):
                    image.set(layer.name, row, column, value)
                for column in range(model.FEATURES, model.FEATURES + hidden):
                    image.set(layer.name, row, column, 0)
                image.set(layer.name, row, layer.columns - 1, value)

    # Keep the mask open
    for row in range(model.FEATURES):
        image.set("mask", row, model.FEATURES, 127)

    # Follow the input sign in the decoder
    for row in range(2):
        for column in range(model.FEATURES):
            image.set("decoder", row, column, 127 if column < model.FEATURES // 2 else -128)
        image.set("decoder", row, model.FEATURES, 127 if row == 0 else -128)

    # Require full-range biases
    biases = [image.get(layer.name, row, layer.columns - 1)
              for layer in model.weight_map(lanes) for row in range(layer.rows)]
    assert min(biases) == -128 and max(biases) == 127
    return image.nonzero_words()


def dense_random_words(lanes, seed):
    rng = random.Random(seed)
    return [(bank, address, rng.getrandbits(32))
            for bank in range(lanes // 4) for address in range(model.total_words(lanes))]


def oscillator(rng, count, amplitude, rate, noise):
    """Integer sine by the Minsky circle, with uniform noise."""
    x = amplitude
    y = rng.randint(-amplitude, amplitude)
    samples = []
    for index in range(count):
        x -= y >> rate
        y += x >> rate
        samples.append(x + rng.randint(-noise, noise))
    return samples


def round_robin(sources, order, rounds):
    events = []
    for index in range(rounds):
        for stream in order:
            events.append(("sample", stream, sources[stream].pop(0)))
    return events


def workload_case(words):
    rng = random.Random(101)
    sources = {stream: oscillator(rng, 32, 9000 + 1500 * stream, 1 + stream % 3, 3000) for stream in range(8)}
    events = round_robin(sources, range(8), 32)
    return Case("workload", "All eight streams, two chunks each, round robin", words, 8, 4, events)


def short_case(words):
    rng = random.Random(202)
    streams = (1, 4, 6)
    sources = {stream: oscillator(rng, 32, 12000, 2, 4000) for stream in streams}
    events = round_robin(sources, streams, 16)
    events += round_robin(sources, (4,), 9)
    return Case("short", "Streams 1, 4 and 6, one chunk each and a partial chunk of stream 4",
                words, 8, 4, events)


def saturate_case(words):
    rng = random.Random(303)
    big = 1 << 30
    sources = {}
    for stream in (0, 7):
        samples = [big] * 8 + [-big] * 8
        samples += [rng.randint(-(1 << 26), 1 << 26) for index in range(8)]
        samples += [big if index % 2 else -big for index in range(8)]
        sources[stream] = samples
    events = round_robin(sources, (0, 7), 32)
    return Case("saturate", "Streams 0 and 7, every narrowing driven to its limits",
                words, 20, 15, events)


def clear_case(words):
    rng = random.Random(404)
    sources = {stream: oscillator(rng, 64, 55, 2, 20) for stream in (0, 2, 5)}

    # Stream 2 completes the first chunk of the run, then stops 7 samples into its second
    events = round_robin(sources, (2, 0, 5), 23)
    events += round_robin(sources, (0, 5), 5)
    events.append(("clear", 2))

    # Stream 2 restarts with new samples while streams 0 and 5 go on
    events += round_robin(sources, (0, 5), 4)
    sources[2] = oscillator(rng, 32, 60, 1, 20)
    events += round_robin(sources, (0, 2, 5), 32)
    return Case("clear", "Stream 2 cleared 7 samples into a chunk while streams 0 and 5 run",
                words, 0, 0, events)


# Last sample of each stream's first chunk in the queue case, with many bits set
QUEUE_LAST_SAMPLES = (-1, -91, -1, 90, -1, -1, -1, 127)


def queue_case(words):
    rng = random.Random(505)
    sources = {stream: oscillator(rng, 80, 9000 + 1500 * stream, 1 + stream % 3, 3000) for stream in range(8)}

    # Every stream completes a chunk that ends on a sample with many bits set
    events = round_robin(sources, range(8), model.CHUNK - 1)
    for stream in range(8):
        events.append(("sample", stream, (QUEUE_LAST_SAMPLES[stream] << 8) | rng.randint(0, 255)))

    # Clear an idle stream between the chunks of the others
    events.append(("drain",))
    events.append(("clear", 6))
    events += round_robin(sources, (0, 3, 4, 6), model.CHUNK)

    # Stop, clear the idle stream 6 again and queue a chunk of streams 0, 5, 2 and 7 each
    events.append(("drain",))
    events.append(("run", 0))
    events.append(("clear", 6))
    events += round_robin(sources, (0, 5, 2, 7), model.CHUNK)

    # Clear streams 5 and 2 each with a second chunk queued behind the others
    events += round_robin(sources, (5,), model.CHUNK)
    events.append(("clear", 5))
    events += round_robin(sources, (2,), model.CHUNK)
    events.append(("clear", 2))

    # Clear stream 0 with one queued chunk and staged samples
    events += round_robin(sources, (0,), 5)
    events.append(("clear", 0))

    # Queue fresh chunks and run
    events += round_robin(sources, (5, 2, 0, 1), model.CHUNK)
    events.append(("run", 1))

    # Clear stream 4 while its own chunk is in process and another is queued
    events.append(("drain",))
    events += round_robin(sources, (4, 1), model.CHUNK)
    events.append(("clear", 4))
    events += round_robin(sources, (3, 4), model.CHUNK)
    return Case("queue", "Clears of streams with 0, 1 and 2 queued chunks and with a chunk in process",
                words, 8, 4, events)


def run_events(case, lanes=model.LANES, record=False):
    """Run a case through the model, giving the outputs delivered before each event."""
    engine = model.Engine(lanes, record=record)
    engine.fill()
    engine.load(case.words)
    engine.set_shift(case.in_shift, case.out_shift)
    outputs = []
    marks = []
    running = True
    for event in case.events:
        marks.append(len(outputs))
        if event[0] == "sample":
            engine.accept(event[1], event[2])
            if running:
                outputs += engine.process()
        elif event[0] == "clear":
            engine.clear(event[1])
        elif event[0] == "run":
            running = bool(event[1])
            if running:
                outputs += engine.process()
    return engine, outputs, marks


def run_case(case, lanes=model.LANES, record=False):
    engine, outputs, marks = run_events(case, lanes, record)
    return engine, outputs


def check_event_order(case, lanes):
    """Require the order of the events to hold at the hardware's pace too.

    The model runs each chunk as soon as it completes, while the hardware
    queues it. A clear while running must therefore find no queued chunk of
    its stream: its only chunk since the last full drain must be the first
    to complete after it, so that it is in process. A stop must follow a
    full drain, and no sample may wait behind two queued chunks while stopped.
    """
    engine = model.Engine(lanes)
    running = True
    completions = []
    for event in case.events:
        if event[0] == "sample":
            queued = sum(1 for entry in engine.queue if entry[0] == event[1])
            assert running or all(sum(1 for entry in engine.queue if entry[0] == stream) < 2
                                  for stream in range(model.STREAMS)), "sample behind a full queue"
            engine.accept(event[1], event[2])
            if sum(1 for entry in engine.queue if entry[0] == event[1]) > queued:
                completions.append(event[1])
            if running:
                engine.queue.clear()
        elif event[0] == "clear":
            if running:
                assert event[1] not in completions[1:], "clear of stream %d with a queued chunk" % event[1]
            completions = [stream for stream in completions if stream != event[1]]
            engine.clear(event[1])
        elif event[0] == "run":
            assert event[1] == 1 or (not completions and running), "stop without a full drain"
            running = bool(event[1])
            if running:
                engine.queue.clear()
        elif running:
            # Leave no chunk in process or queued after a drain
            completions = []


def check_clear_case(case, outputs, lanes):
    clear_index = next(index for index, event in enumerate(case.events) if event[0] == "clear")

    # Require the first chunk of the run to belong to stream 2, so that it is in process at the clear
    counts = {}
    completions = []
    for event in case.events[:clear_index]:
        counts[event[1]] = counts.get(event[1], 0) + 1
        if counts[event[1]] % model.CHUNK == 0:
            completions.append(event[1])
    assert completions[0] == 2 and completions.count(2) == 1, completions

    # Compare stream 2 after the clear with a fresh stream
    fresh = model.Engine(lanes)
    fresh.fill()
    fresh.load(case.words)
    fresh.set_shift(case.in_shift, case.out_shift)
    fresh_outputs = []
    for event in case.events[clear_index + 1:]:
        if event[0] == "sample" and event[1] == 2:
            fresh_outputs += fresh.push(2, event[2])
    after_clear = [output for output in outputs if output[0] == 2][model.CHUNK:]
    assert after_clear == fresh_outputs and len(fresh_outputs) == 2 * model.CHUNK


def check_queue_case(case, outputs, marks, lanes):
    # Count the chunks that complete and the clears between the chunks that run of each stream
    counter = model.Engine(lanes)
    completed = 0
    running = True
    clears_between = [None] * model.STREAMS
    odd_gaps = set()
    for event in case.events:
        if event[0] == "sample":
            queued = len(counter.queue)
            counter.accept(event[1], event[2])
            completed += len(counter.queue) - queued
        elif event[0] == "clear":
            counter.clear(event[1])
            clears_between = [count if count is None else count + 1 for count in clears_between]
            clears_between[event[1]] = None
        elif event[0] == "run":
            running = bool(event[1])

        # Run the queued chunks, noting an odd number of clears since the stream's last chunk
        if running:
            for stream, chunk in counter.queue:
                if clears_between[stream] is not None and clears_between[stream] % 2 == 1:
                    odd_gaps.add(stream)
                clears_between[stream] = 0
            counter.queue.clear()
    assert odd_gaps >= {0, 1, 3, 4, 7}, odd_gaps

    # Require the clears to drop the five queued chunks of streams 5, 2 and 0
    assert len(outputs) == model.CHUNK * (completed - 5), (len(outputs), completed)

    # Compare each cleared stream until its next clear with a fresh stream
    restarted = set()
    for index, event in enumerate(case.events):
        if event[0] != "clear":
            continue
        stream = event[1]
        fresh = model.Engine(lanes)
        fresh.fill()
        fresh.load(case.words)
        fresh.set_shift(case.in_shift, case.out_shift)
        fresh_outputs = []
        end = len(case.events)
        for later_index in range(index + 1, len(case.events)):
            later = case.events[later_index]
            if later == ("clear", stream):
                end = later_index
                break
            if later[0] == "sample" and later[1] == stream:
                fresh_outputs += fresh.push(stream, later[2])
        stop = marks[end] if end < len(case.events) else len(outputs)
        after_clear = [output for output in outputs[marks[index]:stop] if output[0] == stream]
        assert after_clear == fresh_outputs, stream
        if fresh_outputs:
            restarted.add(stream)
    assert restarted == {0, 2, 4, 5, 6}, restarted


def describe(trace):
    lines = []
    limits = {"input_q": 8, "hidden": 8, "encoder_e": 8, "intra_projection_y": 8,
              "inter_projection_z": 8, "mask_m": 8, "cell": 16, "decoder_d": 16, "output_s": 16}
    for name in sorted(trace):
        values = trace[name]
        count = len(values)
        zero = sum(1 for value in values if value == 0)
        if name.endswith("_v") and ("intra_f" in name or "intra_b" in name or name.endswith("inter_v")):
            rail = sum(1 for value in values if abs(value) >= 20480)
            rail_label = "gate rail"
        else:
            bits = limits.get(name, 16)
            rail = sum(1 for value in values if value >= (1 << (bits - 1)) - 1 or value <= -(1 << (bits - 1)))
            rail_label = "rail"
        mean = sum(abs(value) for value in values) // max(count, 1)
        lines.append("    %-28s n %6d  min %6d  max %6d  mean|x| %5d  zero %5.1f%%  %s %5.1f%%"
                     % (name, count, min(values), max(values), mean, 100.0 * zero / count,
                        rail_label, 100.0 * rail / count))
    return lines


def hex_lines(values, digits):
    return "".join("%0*X\n" % (digits, value) for value in values)


def write_case(directory, case, outputs, marks):
    folder = directory / case.name
    folder.mkdir(parents=True, exist_ok=True)
    weights = "".join("%X%03X%08X\n" % word for word in case.words) + WEIGHTS_END + "\n"
    (folder / "weights.hex").write_text(weights)
    (folder / "config.hex").write_text(hex_lines([case.in_shift, case.out_shift], 8))
    events = []
    for event, mark in zip(case.events, marks):
        if event[0] == "sample":
            events.append((event[1] << 32) | (event[2] & model.WORD_MASK))
        elif event[0] == "clear":
            events.append((CLEAR_TAG << 32) | event[1])
        elif event[0] == "run":
            events.append((RUN_TAG << 32) | event[1])
        else:
            events.append((DRAIN_TAG << 32) | mark)
    (folder / "input.hex").write_text(hex_lines(events, 9) + EVENTS_END + "\n")
    expected = [(stream << 32) | data for stream, data in outputs]
    (folder / "expected.hex").write_text(hex_lines(expected, 9) + EVENTS_END + "\n")


def derivative_note(lanes):
    if lanes == model.LANES or lanes not in PRODUCT_NAMES:
        return []
    return [
        "These are the cases of the %d-lane product ``%s``. Its testbench is" % (lanes, PRODUCT_NAMES[lanes]),
        "built with the define ``WASP_SSE%d`` and reads them from this folder." % lanes,
        "",
    ]


def readme_text(summaries, saturations, lanes):
    lines = [
        ".. Generated by model/gen_cases.py from the reference model. Do not edit by hand.",
        "",
        "Test cases",
        "==========",
        "",
        "The testbench reads each case from its own folder with ``$readmemh``. The",
        "files were generated by ``model/gen_cases.py`` from the reference model in",
        "``model/wasp_sse_model.py``. You regenerate them with",
        "``python3 model/gen_cases.py`` from the top of the repository. They hold",
        "for ``LANES = %d``." % lanes,
        "",
    ] + derivative_note(lanes) + [
        "Each file holds one hexadecimal value a line, with no prefix and no comment,",
        "and the last line of every file except ``config.hex`` is an end marker.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Line",
        "     - Content",
        "   * - ``weights.hex``",
        "     - ``BAAADDDDDDDD``",
        "     - One weight write, with bank ``B``, word address ``AAA`` and data",
        "       ``DDDDDDDD``. You run the ``FILL`` command first, so every word",
        "       that is not listed is zero. The end marker is ``F00000000000``.",
        "   * - ``config.hex``",
        "     - ``SSSSSSSS``",
        "     - ``IN_SHIFT`` on the first line and ``OUT_SHIFT`` on the second.",
        "   * - ``input.hex``",
        "     - ``TDDDDDDDD``",
        "     - One input event. A tag ``T`` from 0 to 7 is a sample of that",
        "       stream with data ``DDDDDDDD``. Tag ``E`` clears the stream in data",
        "       bits 2 to 0, and you wait until the clear has completed before the",
        "       next event. Tag ``D`` waits until the first ``DDDDDDDD`` expected",
        "       output samples have been delivered. Tag ``C`` writes ``CTRL.RUN``",
        "       from data bit 0, and after a 0 you wait for ``STATUS.STOPPED``.",
        "       Each of ``E``, ``D`` and ``C`` first waits until every earlier",
        "       sample has been accepted. The end marker is ``F00000000``.",
        "   * - ``expected.hex``",
        "     - ``TDDDDDDDD``",
        "     - One output sample of stream ``T`` in the order of the output",
        "       stream. The end marker is ``F00000000``.",
        "",
        "Chunks are processed in the order in which they complete at the input, so",
        "the expected order holds however the input and output are paced. The",
        "``clear`` case relies on the engine running from the first sample on. The",
        "first chunk of stream 2 completes first and is in process when the clear",
        "is written, so its outputs are delivered and no chunk of stream 2 is",
        "queued at the clear.",
        "",
        "The ``queue`` case first ends a chunk of every stream on a sample with",
        "many bits set and clears the idle stream 6 between those chunks and the",
        "next ones. It then stops the engine, clears stream 6 again and queues a",
        "chunk of streams 0, 5, 2 and 7 each. Streams 5 and 2 are each cleared",
        "after a second chunk has queued behind the others, and stream 0 with one",
        "queued chunk and staged samples, so the clears drop five queued chunks.",
        "Fresh chunks follow when the engine runs again. Last, after a drain, a",
        "chunk of stream 4 completes first, so it is in process when its clear is",
        "written, with a chunk of stream 1 queued behind it. Streams 0, 1, 3, 4",
        "and 7 each see an odd number of clears of other streams between two of",
        "their chunks. The generator checks that the model's order of events",
        "holds at the hardware's pace. A clear while the engine runs finds no",
        "queued chunk of its stream, a stop follows a drain, and no sample waits",
        "behind two queued chunks while the engine is stopped.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Content",
        "     - Weight words",
        "     - Input samples",
        "     - Clears",
        "     - Output samples",
        "     - ``IN_SHIFT``",
        "     - ``OUT_SHIFT``",
    ]
    for summary in summaries:
        lines += [
            "   * - ``%s``" % summary["name"],
            "     - %s" % summary["purpose"],
            "     - %d" % summary["words"],
            "     - %d" % summary["samples"],
            "     - %d" % summary["clears"],
            "     - %d" % summary["outputs"],
            "     - %d" % summary["in_shift"],
            "     - %d" % summary["out_shift"],
        ]
    lines += [
        "",
        "The ``saturate`` case reaches both limits of the input, lane, projection,",
        "cell and overlap-add narrowings, the ReLU and the upper limit of the",
        "encoder output, and the upper limit of the hidden value. The hidden value",
        "cannot fall below -128 and the masked value stays from 0 to 127, so they",
        "have no other limit to reach. The table gives how often each limit is",
        "reached in that case.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Narrowing",
        "     - Upper limit",
        "     - Lower limit",
    ]
    for label, upper, lower in SATURATION_ROWS:
        lines += [
            "   * - %s" % label,
            "     - %d" % saturations[upper],
            "     - %d" % saturations[lower],
        ]
    return "\n".join(lines) + "\n"


def build_cases(lanes=model.LANES):
    words = workload_words(lanes, 11)
    return [workload_case(words), short_case(words), saturate_case(saturate_words(lanes, 33)),
            clear_case(words), queue_case(words)]


def generate(directory, statistics=False, log=print, lanes=model.LANES):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    summaries = []
    saturations = None
    for case in build_cases(lanes):
        log("case %s" % case.name)
        engine, outputs, marks = run_events(case, lanes, record=statistics)

        # Check the case's own conditions
        if case.name == "saturate":
            missing = [name for name in REQUIRED_SATURATIONS if engine.stats[name] == 0]
            assert not missing, "saturate case misses %s" % ", ".join(missing)
            saturations = engine.stats
        if case.name == "clear":
            check_clear_case(case, outputs, lanes)
        if case.name == "queue":
            check_queue_case(case, outputs, marks, lanes)

        check_event_order(case, lanes)
        write_case(directory, case, outputs, marks)
        samples = sum(1 for event in case.events if event[0] == "sample")
        clears = sum(1 for event in case.events if event[0] == "clear")
        summaries.append({"name": case.name, "purpose": case.purpose, "words": len(case.words),
                          "samples": samples, "clears": clears, "outputs": len(outputs),
                          "in_shift": case.in_shift, "out_shift": case.out_shift})
        log("    %d weight words, %d samples, %d clears, %d output samples"
            % (len(case.words), samples, clears, len(outputs)))
        log("    saturations: " + ", ".join("%s %d" % item for item in sorted(engine.stats.items())))
        if statistics:
            for line in describe(engine.trace):
                log(line)
    (directory / "README.rst").write_text(readme_text(summaries, saturations, lanes))
    log("wrote %d cases to %s" % (len(summaries), directory))
    return summaries


def main():
    parser = argparse.ArgumentParser(description="Generate the Wasp-SSE test cases.")
    parser.add_argument("--output", help="folder of the cases, by default the product's own")
    parser.add_argument("--statistics", action="store_true", help="print value statistics of every case")
    parser.add_argument("--lanes", type=int, help="LANES of the hardware, by default every product")
    arguments = parser.parse_args()

    # Generate one lane count, or every product into its own folder
    if arguments.lanes is None:
        if arguments.output:
            parser.error("--output needs --lanes")
        for lanes, directory in PRODUCT_DIRECTORIES.items():
            print("product %s, LANES = %d" % (PRODUCT_NAMES[lanes], lanes))
            generate(directory, arguments.statistics, lanes=lanes)
        return
    output = arguments.output or PRODUCT_DIRECTORIES.get(arguments.lanes)
    if output is None:
        parser.error("no product has %d lanes, so --output is needed" % arguments.lanes)
    generate(output, arguments.statistics, lanes=arguments.lanes)


if __name__ == "__main__":
    main()
