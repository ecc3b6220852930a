#!/usr/bin/env python3
# Ascoli-RNNT reference model

import math
import sys
from collections import Counter, namedtuple
from pathlib import Path

EMBED = 64
HIDDEN = 64
PRED = 128
VOCAB = 128
ROW_BYTES = 32
MACRO_ROWS = 256
MACROS = 8
BEATS = 4
MATRICES = ("i", "f", "g", "o", "p", "v")
LN2_Q10 = 710


# Fixed-point helpers

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value < 0:
        return -((-value + half) >> shift)
    return (value + half) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_away(x):
    if x < 0:
        return -math.floor(-x + 0.5)
    return math.floor(x + 0.5)


class Stats(dict):
    def __missing__(self, key):
        value = Counter() if key.startswith("hist_") else 0
        self[key] = value
        return value


def requant(acc, scale, shift, bits, stats=None, name=None):
    value = rnd(acc * scale, shift)
    result = sat(value, bits)
    if stats is not None:
        stats["requant_" + name] += 1
        stats["square_" + name] += acc * acc
        if value > result:
            stats["sat_high_" + name] += 1
        elif value < result:
            stats["sat_low_" + name] += 1
    return result


# Tables

def sigmoid_entry(index):
    return min(255, round_away(256 / (1 + math.exp(-index / 16))))


def tanh_entry(index):
    return max(-127, min(127, round_away(128 * math.tanh(index / 32))))


def exp_entry(distance):
    return round_away(32768 * math.exp(-distance / 16))


def log_entry(fraction):
    return round_away(1024 * math.log(1 + fraction / 256))


SIGMOID = {i: sigmoid_entry(i) for i in range(-128, 128)}
TANH = {i: tanh_entry(i) for i in range(-128, 128)}
EXP = [exp_entry(d) for d in range(256)]
LOG = [log_entry(f) for f in range(256)]


# Weights and memory image

class Weights:
    def __init__(self):
        self.gate = [[[0] * (EMBED + HIDDEN) for _ in range(HIDDEN)] for _ in range(4)]
        self.embedding = [[0] * EMBED for _ in range(VOCAB)]
        self.projection = [[0] * HIDDEN for _ in range(PRED)]
        self.vocabulary = [[0] * PRED for _ in range(VOCAB)]

    def to_rows(self):
        rows = [0] * (MACROS * MACRO_ROWS)

        # gate macros 0..3, projection 5, vocabulary 6..7
        def place(first_row, matrix, outputs, inputs):
            for group in range(outputs // ROW_BYTES):
                for n in range(inputs):
                    row = 0
                    for k in range(ROW_BYTES):
                        row |= (matrix[ROW_BYTES * group + k][n] & 0xFF) << (8 * k)
                    rows[first_row + group * inputs + n] = row

        for m in range(4):
            place(m * MACRO_ROWS, self.gate[m], HIDDEN, EMBED + HIDDEN)
        place(5 * MACRO_ROWS, self.projection, PRED, HIDDEN)
        place(6 * MACRO_ROWS, self.vocabulary, VOCAB, PRED)

        # embedding macro 4, two rows per symbol
        for s in range(VOCAB):
            for half in range(2):
                row = 0
                for k in range(ROW_BYTES):
                    row |= (self.embedding[s][ROW_BYTES * half + k] & 0xFF) << (8 * k)
                rows[4 * MACRO_ROWS + 2 * s + half] = row
        return rows

    @classmethod
    def from_rows(cls, rows):
        weights = cls()

        def byte(row, k):
            return to_signed(row >> (8 * k), 8)

        def take(first_row, matrix, outputs, inputs):
            for group in range(outputs // ROW_BYTES):
                for n in range(inputs):
                    row = rows[first_row + group * inputs + n]
                    for k in range(ROW_BYTES):
                        matrix[ROW_BYTES * group + k][n] = byte(row, k)

        for m in range(4):
            take(m * MACRO_ROWS, weights.gate[m], HIDDEN, EMBED + HIDDEN)
        take(5 * MACRO_ROWS, weights.projection, PRED, HIDDEN)
        take(6 * MACRO_ROWS, weights.vocabulary, VOCAB, PRED)
        for s in range(VOCAB):
            for half in range(2):
                row = rows[4 * MACRO_ROWS + 2 * s + half]
                for k in range(ROW_BYTES):
                    weights.embedding[s][ROW_BYTES * half + k] = byte(row, k)
        return weights


class Config:
    def __init__(self, limit=4, scale=None, shift=None, penalty=0):
        self.limit = limit
        self.scale = dict(scale or {m: 1 for m in MATRICES})
        self.shift = dict(shift or {m: 0 for m in MATRICES})
        self.penalty = penalty

    def effective_limit(self):
        return max(1, self.limit & 0xF)

    def words(self):
        words = [self.limit & 0xF]
        for m in MATRICES:
            words.append((self.shift[m] & 0x1F) << 16 | (self.scale[m] & 0xFFFF))
        words.append(self.penalty & 0xFFFF)
        return words

    @classmethod
    def from_words(cls, words):
        config = cls(limit=words[0] & 0xF)
        for m, word in zip(MATRICES, words[1:7]):
            config.scale[m] = word & 0xFFFF
            config.shift[m] = (word >> 16) & 0x1F
        if len(words) > 7:
            config.penalty = words[7] & 0xFFFF
        return config


# Datapath

def matrix_vector(matrix, vector):
    result = []
    for row in matrix:
        acc = 0
        for n, (w, x) in enumerate(zip(row, vector)):
            acc = w * x if n == 0 else sat(acc + w * x, 32)
        result.append(acc)
    return result


State = namedtuple("State", "h c pred")


def predictor_step(weights, config, symbol, state, stats=None):
    x = list(weights.embedding[symbol]) + list(state.h)

    # gate pre-activations
    gates = []
    for m, name in enumerate("ifgo"):
        accs = matrix_vector(weights.gate[m], x)
        q = [requant(a, config.scale[name], config.shift[name], 8, stats, name) for a in accs]
        if stats is not None:
            stats["hist_" + name].update(q)
        gates.append(q)
    qi, qf, qg, qo = gates

    # cell and hidden update
    h = []
    c = []
    for j in range(HIDDEN):
        i = SIGMOID[qi[j]]
        f = SIGMOID[qf[j]]
        g = TANH[qg[j]]
        o = SIGMOID[qo[j]]
        raw = rnd(f * state.c[j] + ((i * g) << 4), 8)
        cell = sat(raw, 16)
        if stats is not None:
            stats["cell"] += 1
            if raw > cell:
                stats["sat_high_c"] += 1
            elif raw < cell:
                stats["sat_low_c"] += 1
        t = TANH[sat(rnd(cell, 6), 8)]
        c.append(cell)
        h.append(sat(rnd(o * t, 8), 8))

    # projection
    accs = matrix_vector(weights.projection, h)
    pred = [requant(a, config.scale["p"], config.shift["p"], 8, stats, "p") for a in accs]
    if stats is not None:
        stats["hist_p"].update(pred)
    return State(h, c, pred)


def start_state(weights, config, stats=None):
    zero = State([0] * HIDDEN, [0] * HIDDEN, [0] * PRED)
    return predictor_step(weights, config, 0, zero, stats)


def joint(enc, pred):
    return [TANH[sat(e + p, 8)] for e, p in zip(enc, pred)]


def logits(weights, config, enc, pred, stats=None):
    z = joint(enc, pred)
    accs = matrix_vector(weights.vocabulary, z)
    result = [requant(a, config.scale["v"], config.shift["v"], 16, stats, "v") for a in accs]
    if stats is not None:
        stats["hist_v"].update(value >> 8 for value in result)
    return result


def penalize_blank(values, penalty):
    # The blank's logit alone, floored at the 16-bit limit
    return [max(-32768, values[0] - penalty)] + list(values[1:])


def decide(values):
    best = 0
    for j, value in enumerate(values):
        if value > values[best]:
            best = j
    return best


def log_softmax(values, k):
    top = values[k]
    total = 0
    for value in values:
        distance = top - value
        total += EXP[min(255, (distance + 32) >> 6)]
    power = total.bit_length() - 1
    fraction = (total >> (power - 8)) & 0xFF
    return -((power - 15) * LN2_Q10 + LOG[fraction])


# Output words

Word = namedtuple("Word", "last data")
Decision = namedtuple("Decision", "utterance frame symbol kind")


def symbol_word(frame, symbol, logp):
    return Word(0, (frame % 512) << 23 | (symbol & 0x7F) << 16 | (logp & 0xFFFF))


def end_word(frame):
    return Word(1, (frame % 512) << 23)


class Decoder:
    def __init__(self, weights, config, stats=None):
        self.weights = weights
        self.config = config
        self.stats = stats
        self.start = start_state(weights, config, stats)
        self.words = []
        self.decisions = []
        self.utterance = -1
        self.running = False
        self.frame_index = 0
        self.state = self.start

    def begin_utterance(self):
        self.utterance += 1
        self.running = True
        self.frame_index = 0
        self.state = self.start

    def frame(self, enc, first=False, last=False):
        # cut a running utterance on first, else start after last
        if first or not self.running:
            self.begin_utterance()

        limit = self.config.effective_limit()
        emitted = 0
        while True:
            values = logits(self.weights, self.config, enc, self.state.pred, self.stats)
            values = penalize_blank(values, self.config.penalty)
            k = decide(values)
            if k == 0:
                self.decisions.append(Decision(self.utterance, self.frame_index, 0, "blank"))
                break
            logp = log_softmax(values, k)
            self.words.append(symbol_word(self.frame_index, k, logp))
            self.state = predictor_step(self.weights, self.config, k, self.state, self.stats)
            emitted += 1
            if emitted == limit:
                self.decisions.append(Decision(self.utterance, self.frame_index, k, "limit"))
                break
            self.decisions.append(Decision(self.utterance, self.frame_index, k, "symbol"))

        if last:
            self.words.append(end_word(self.frame_index))
            self.running = False
        else:
            self.frame_index += 1


def decision_counts(decisions):
    counts = Counter(d.kind for d in decisions)
    per_frame = Counter((d.utterance, d.frame) for d in decisions if d.kind != "blank")
    frames = {(d.utterance, d.frame) for d in decisions}
    counts["decisions"] = len(decisions)
    counts["frames"] = len(frames)
    counts["frames_emitting"] = len(per_frame)
    counts["frames_multiple"] = sum(1 for n in per_frame.values() if n >= 2)
    return counts


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def frames_from_beats(beats):
    frames = []
    for start in range(0, len(beats), BEATS):
        enc = []
        for beat in beats[start:start + BEATS]:
            data = beat & ((1 << 256) - 1)
            enc.extend(to_signed(data >> (8 * k), 8) for k in range(ROW_BYTES))
        first = bool(beats[start] >> 257 & 1)
        last = bool(beats[start + BEATS - 1] >> 256 & 1)
        frames.append((enc, first, last))
    return frames


def beats_from_frames(frames):
    beats = []
    for enc, first, last in frames:
        for b in range(BEATS):
            data = 0
            for k in range(ROW_BYTES):
                data |= (enc[ROW_BYTES * b + k] & 0xFF) << (8 * k)
            flags = (2 if first and b == 0 else 0) | (1 if last and b == BEATS - 1 else 0)
            beats.append(flags << 256 | data)
    return beats


def decode(weights, config, frames, stats=None):
    decoder = Decoder(weights, config, stats)
    for enc, first, last in frames:
        decoder.frame(enc, first, last)
    return decoder


def run_case(directory, weights_name="weights.hex", expected_name="expected.hex"):
    directory = Path(directory)
    weights = Weights.from_rows(read_hex(directory / weights_name))
    config = Config.from_words(read_hex(directory / "config.hex"))
    frames = frames_from_beats(read_hex(directory / "frames.hex"))
    decoder = decode(weights, config, frames)
    got = [word.last << 32 | word.data for word in decoder.words]
    expected = read_hex(directory / expected_name)
    return got, expected


def main(arguments):
    failed = 0
    for name in arguments:
        directory = Path(name)
        pairs = [("weights.hex", "expected.hex")]
        if (directory / "weights2.hex").exists():
            pairs.append(("weights2.hex", "expected2.hex"))
        for weights_name, expected_name in pairs:
            got, expected = run_case(directory, weights_name, expected_name)
            status = "ok" if got == expected else "MISMATCH"
            print(f"{directory.name} {weights_name}: {len(got)} words, {status}")
            if got != expected:
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
