# Wasp-SSE reference model

from collections import Counter, deque, namedtuple
from operator import mul

LANES = 24
FEATURES = 32
CHUNK = 16
BLOCKS = 2
STREAMS = 8
BIAS_INPUT = 127
BANK_WORDS = 2048
GATE_ONE = 16384
WORD_MASK = 0xFFFFFFFF

Layer = namedtuple("Layer", "name kind base passes columns rows")


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, bits, stats=None, name=None):
    result = sat(value, bits)
    if stats is not None and result != value:
        stats[name + ("_high" if value > result else "_low")] += 1
    return result


# Piecewise-linear functions

def sig(v):
    assert -32768 <= v <= 32767, v
    a = abs(v)
    if a < 4096:
        y = 8192 + a
    elif a < 9728:
        y = 10240 + (a >> 1)
    elif a < 20480:
        y = 13824 + (a >> 3)
    else:
        y = GATE_ONE
    return y if v >= 0 else GATE_ONE - y


def tanh(v):
    return 2 * sig(sat(2 * v, 16)) - GATE_ONE


# SEC-DED code

DATA_POSITIONS = [position for position in range(3, 39) if position & (position - 1)]
POSITION_TO_BIT = {position: bit for bit, position in enumerate(DATA_POSITIONS)}


def secded_check_bits(data):
    check = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            check ^= position
    return check


def secded_encode(data):
    data &= WORD_MASK
    check = secded_check_bits(data)
    parity = (bin(data).count("1") + bin(check).count("1")) & 1
    return data | (check << 32) | (parity << 38)


def secded_decode(word):
    data = word & WORD_MASK
    stored_check = (word >> 32) & 0x3F
    syndrome = secded_check_bits(data) ^ stored_check
    overall = bin(word & ((1 << 39) - 1)).count("1") & 1
    single = overall == 1
    double = syndrome != 0 and overall == 0

    # Flip a data bit only when the syndrome names a data position
    if single and syndrome in POSITION_TO_BIT:
        data ^= 1 << POSITION_TO_BIT[syndrome]
    return data, single, double


# Lane arithmetic

def narrow_lane(acc, stats=None):
    return clamp(acc >> 1, 16, stats, "lane_sat16")


def narrow_input(in_data, in_shift, stats=None):
    return clamp(to_signed(in_data, 32) >> in_shift, 8, stats, "input_sat8")


def linear_layer(rows, column, stats=None):
    return [narrow_lane(sum(map(mul, row, column)), stats) for row in rows]


def encoder_output(v, stats=None):
    if stats is not None and v < 0:
        stats["encoder_relu_low"] += 1
    return clamp(max(v, 0) >> 5, 8, stats, "encoder_sat8")


def projection_output(v, residual, stats=None, name="projection_sat8"):
    total = (v >> 5) + residual
    assert -2048 <= total <= 2047
    return clamp(total, 8, stats, name)


def mask_output(v, e):
    return sat((sig(v) * e) >> 14, 8)


# LSTM step

def lstm_cell(v_i, v_f, v_g, v_o, c, stats=None):
    i = sig(v_i)
    f = sig(v_f)
    g = tanh(v_g)
    o = sig(v_o)
    c_new = clamp(((f * c) >> 14) + ((i * g) >> 16), 16, stats, "cell_sat16")
    h_new = clamp((o * tanh(c_new)) >> 21, 8, stats, "hidden_sat8")
    return h_new, c_new


def lstm_step(rows, x, h, c, stats=None, gates=None):
    """Rows are ordered as 4 * unit + gate with the gates i, f, g, o."""
    v = linear_layer(rows, list(x) + list(h) + [BIAS_INPUT], stats)
    if gates is not None:
        gates.extend(v)
    h_new = []
    c_new = []
    for unit in range(len(h)):
        hidden, cell = lstm_cell(*v[4 * unit:4 * unit + 4], c[unit], stats)
        h_new.append(hidden)
        c_new.append(cell)
    return h_new, c_new


# Weight map

def check_lanes(lanes):
    if lanes % 4 or not 4 <= lanes <= 28:
        raise ValueError("LANES must be a multiple of 4 from 4 to 28")


def weight_map(lanes=LANES):
    check_lanes(lanes)
    hidden = lanes
    lstm_columns = FEATURES + hidden + 1
    shapes = [("encoder", "linear", FEATURES, 3)]
    for block in range(BLOCKS):
        prefix = "block%d_" % block
        shapes += [
            (prefix + "intra_forward", "lstm", 4 * hidden, lstm_columns),
            (prefix + "intra_backward", "lstm", 4 * hidden, lstm_columns),
            (prefix + "intra_projection", "linear", FEATURES, 2 * hidden + 1),
            (prefix + "inter", "lstm", 4 * hidden, lstm_columns),
            (prefix + "inter_projection", "linear", FEATURES, hidden + 1),
        ]
    shapes += [("mask", "linear", FEATURES, FEATURES + 1), ("decoder", "linear", 2, FEATURES + 1)]

    # Place the layers one after the other
    layers = []
    base = 0
    for name, kind, rows, columns in shapes:
        passes = -(-rows // lanes)
        layers.append(Layer(name, kind, base, passes, columns, rows))
        base += passes * columns
    if base > BANK_WORDS:
        raise ValueError("model does not fit the weight banks")
    return layers


def layer_by_name(name, lanes=LANES):
    for layer in weight_map(lanes):
        if layer.name == name:
            return layer
    raise KeyError(name)


def total_words(lanes=LANES):
    last = weight_map(lanes)[-1]
    return last.base + last.passes * last.columns


def word_address(layer, pass_index, column):
    assert 0 <= pass_index < layer.passes and 0 <= column < layer.columns
    return layer.base + pass_index * layer.columns + column


def row_location(row, lanes=LANES):
    """Return pass, bank and byte of a row; LSTM rows are 4 * unit + gate."""
    pass_index, lane = divmod(row, lanes)
    bank, byte = divmod(lane, 4)
    return pass_index, bank, byte


def weight_location(layer, row, column, lanes=LANES):
    pass_index, bank, byte = row_location(row, lanes)
    return bank, word_address(layer, pass_index, column), byte


def pack_word(lane_bytes):
    word = 0
    for byte, value in enumerate(lane_bytes):
        word |= (value & 0xFF) << (8 * byte)
    return word


def unpack_word(word):
    return [to_signed(word >> (8 * byte), 8) for byte in range(4)]


class WeightImage:
    """Sparse content of the weight banks, zero where not set."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.layers = {layer.name: layer for layer in weight_map(lanes)}
        self.words = {}

    def set(self, layer_name, row, column, value):
        assert -128 <= value <= 127
        layer = self.layers[layer_name]
        assert 0 <= row < layer.rows
        bank, address, byte = weight_location(layer, row, column, self.lanes)
        old = self.words.get((bank, address), 0)
        new = (old & ~(0xFF << (8 * byte))) | ((value & 0xFF) << (8 * byte))
        self.words[(bank, address)] = new

    def get(self, layer_name, row, column):
        layer = self.layers[layer_name]
        bank, address, byte = weight_location(layer, row, column, self.lanes)
        return unpack_word(self.words.get((bank, address), 0))[byte]

    def nonzero_words(self):
        return [(bank, address, data) for (bank, address), data in sorted(self.words.items()) if data]


# Engine

class ErrorReporting:
    """Error counters, sticky bits, interrupt enables and interrupt level."""

    COUNT_MAX = 0xFFFF
    ENABLE_DOUBLE = 0x1
    ENABLE_SINGLE = 0x2
    STATUS_DOUBLE = 0x4
    STATUS_SINGLE = 0x8

    def __init__(self):
        self.reset()

    def reset(self):
        self.single_count = 0
        self.double_count = 0
        self.single = False
        self.double = False
        self.irq_enable = 0

    def cycle(self, single_errors=0, double_errors=0, clear=False, irq_enable=None, status_write=None):
        """Take one cycle's read errors and register writes.

        A clear (a write of ECC_COUNT) in the cycle of an error keeps that
        error. A write of STATUS (release 1.3) clears each sticky bit written
        with 1, leaves the counters and keeps an error of its own cycle in
        the same way. A write of IRQ_ENABLE takes effect together with the
        errors of its cycle.
        """
        if clear:
            self.single_count = 0
            self.double_count = 0
            self.single = False
            self.double = False
        if status_write is not None:
            if status_write & self.STATUS_DOUBLE:
                self.double = False
            if status_write & self.STATUS_SINGLE:
                self.single = False
        self.single_count = min(self.single_count + single_errors, self.COUNT_MAX)
        self.double_count = min(self.double_count + double_errors, self.COUNT_MAX)
        self.single = self.single or single_errors > 0
        self.double = self.double or double_errors > 0
        if irq_enable is not None:
            self.irq_enable = irq_enable & (self.ENABLE_DOUBLE | self.ENABLE_SINGLE)

    def status_bits(self):
        return (int(self.single) << 3) | (int(self.double) << 2)

    def ecc_count(self):
        return (self.double_count << 16) | self.single_count

    def irq(self):
        on_double = self.double and bool(self.irq_enable & self.ENABLE_DOUBLE)
        on_single = self.single and bool(self.irq_enable & self.ENABLE_SINGLE)
        return on_double or on_single


class StreamState:

    def __init__(self, hidden):
        self.staged = []
        self.last = 0
        self.carry = 0
        self.inter = [[([0] * hidden, [0] * hidden) for position in range(CHUNK)] for block in range(BLOCKS)]


class Engine:
    """Weight banks, per-stream state and the chunk queue of one Wasp-SSE."""

    def __init__(self, lanes=LANES, record=False):
        check_lanes(lanes)
        self.lanes = lanes
        self.banks_count = lanes // 4
        self.hidden = lanes
        self.layers = {layer.name: layer for layer in weight_map(lanes)}
        self.stats = Counter()
        self.record = record
        self.trace = {}
        self.layer_runs = Counter()
        self.banks = [[0] * BANK_WORDS for bank in range(self.banks_count)]
        self.matrices = None
        self.reset()

    # Weights and registers

    def fill(self):
        for bank in self.banks:
            bank[:] = [0] * BANK_WORDS
        self.matrices = None

    def write_word(self, bank, address, data):
        self.banks[bank][address] = data & WORD_MASK
        self.matrices = None

    def load(self, words):
        for bank, address, data in words:
            self.write_word(bank, address, data)

    def set_shift(self, in_shift, out_shift):
        assert 0 <= in_shift <= 31 and 0 <= out_shift <= 15
        self.in_shift = in_shift
        self.out_shift = out_shift

    def reset(self):
        self.in_shift = 0
        self.out_shift = 0
        self.streams = [StreamState(self.hidden) for stream in range(STREAMS)]
        self.queue = deque()

    def _build_matrices(self):
        self.matrices = {}
        for layer in self.layers.values():
            rows = []
            for row in range(layer.rows):
                pass_index, bank, byte = row_location(row, self.lanes)
                words = self.banks[bank]
                start = layer.base + pass_index * layer.columns
                rows.append([to_signed(words[start + column] >> (8 * byte), 8) for column in range(layer.columns)])
            self.matrices[layer.name] = rows

    def word_read_counts(self):
        """Reads of each bank word so far, the same for every bank."""
        counts = [0] * BANK_WORDS
        for name, runs in self.layer_runs.items():
            layer = self.layers[name]
            for address in range(layer.base, layer.base + layer.passes * layer.columns):
                counts[address] += runs
        return counts

    # Framer and queue

    def accept(self, stream, in_data):
        state = self.streams[stream]
        q = narrow_input(in_data, self.in_shift, self.stats)
        self._note("input_q", q)
        state.staged.append(q)
        if len(state.staged) == CHUNK:
            chunk = [state.last] + state.staged
            state.last = state.staged[-1]
            state.staged = []
            self.queue.append((stream, chunk))

    def process(self):
        outputs = []
        while self.queue:
            stream, chunk = self.queue.popleft()
            outputs += self.process_chunk(stream, chunk)
        return outputs

    def push(self, stream, in_data):
        self.accept(stream, in_data)
        return self.process()

    def clear(self, stream):
        self.queue = deque(entry for entry in self.queue if entry[0] != stream)
        self.streams[stream] = StreamState(self.hidden)

    # Passes

    def _note(self, name, value):
        if self.record:
            self.trace.setdefault(name, []).append(value)

    def _run(self, name, column):
        self.layer_runs[name] += 1
        values = linear_layer(self.matrices[name], column, self.stats)
        if self.record:
            self.trace.setdefault(name + "_v", []).extend(values)
        return values

    def _lstm(self, name, x, h, c):
        self.layer_runs[name] += 1
        gates = self.trace.setdefault(name + "_v", []) if self.record else None
        h_new, c_new = lstm_step(self.matrices[name], x, h, c, self.stats, gates)
        if self.record:
            self.trace.setdefault("cell", []).extend(c_new)
            self.trace.setdefault("hidden", []).extend(h_new)
        return h_new, c_new

    def _block(self, stream, block, u):
        prefix = "block%d_" % block
        zero = [0] * self.hidden

        # Run intra LSTM both ways
        forward = [None] * CHUNK
        backward = [None] * CHUNK
        h_forward, c_forward = zero, zero
        h_backward, c_backward = zero, zero
        for step in range(CHUNK):
            h_forward, c_forward = self._lstm(prefix + "intra_forward", u[step], h_forward, c_forward)
            forward[step] = h_forward
            frame = CHUNK - 1 - step
            h_backward, c_backward = self._lstm(prefix + "intra_backward", u[frame], h_backward, c_backward)
            backward[frame] = h_backward

        # Project with residual
        y = []
        for t in range(CHUNK):
            v = self._run(prefix + "intra_projection", forward[t] + backward[t] + [BIAS_INPUT])
            y.append([projection_output(v[r], u[t][r], self.stats, "intra_projection_sat8") for r in range(FEATURES)])
        self._note_all("intra_projection_y", y)

        # Step inter LSTM from carried state
        inter = self.streams[stream].inter[block]
        hidden_inter = []
        for position in range(CHUNK):
            h, c = inter[position]
            h, c = self._lstm(prefix + "inter", y[position], h, c)
            inter[position] = (h, c)
            hidden_inter.append(h)

        # Project with residual
        z = []
        for t in range(CHUNK):
            v = self._run(prefix + "inter_projection", hidden_inter[t] + [BIAS_INPUT])
            z.append([projection_output(v[r], y[t][r], self.stats, "inter_projection_sat8") for r in range(FEATURES)])
        self._note_all("inter_projection_z", z)
        return z

    def _note_all(self, name, vectors):
        if self.record:
            for vector in vectors:
                self.trace.setdefault(name, []).extend(vector)

    def process_chunk(self, stream, q):
        assert len(q) == CHUNK + 1
        if self.matrices is None:
            self._build_matrices()
        state = self.streams[stream]

        # Run the encoder
        e = []
        for t in range(CHUNK):
            v = self._run("encoder", [q[t], q[t + 1], BIAS_INPUT])
            e.append([encoder_output(value, self.stats) for value in v])
        self._note_all("encoder_e", e)

        # Run both blocks
        u = e
        for block in range(BLOCKS):
            u = self._block(stream, block, u)

        # Apply mask and decoder
        decoded = []
        for t in range(CHUNK):
            v = self._run("mask", u[t] + [BIAS_INPUT])
            m = [mask_output(v[r], e[t][r]) for r in range(FEATURES)]
            self._note_all("mask_m", [m])
            decoded.append(self._run("decoder", m + [BIAS_INPUT]))

        # Overlap-add the frames
        outputs = []
        for t in range(CHUNK):
            s = clamp(state.carry + decoded[t][0], 16, self.stats, "overlap_sat16")
            state.carry = decoded[t][1]
            self._note("decoder_d", decoded[t][0])
            self._note("decoder_d", decoded[t][1])
            self._note("output_s", s)
            outputs.append((stream, (s << self.out_shift) & WORD_MASK))
        return outputs
