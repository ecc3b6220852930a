#!/usr/bin/env python3
# Reference model self-checks

import random
import sys
from decimal import Decimal, ROUND_HALF_UP, getcontext
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rnnt_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
PENALTY_CASES = CASES / "penalty"
results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"pass  {name}")
    else:
        results["failed"] += 1
        print(f"FAIL  {name} {detail}")


# Tables against high-precision math

getcontext().prec = 50


def exact_round(value):
    return int(value.quantize(Decimal(1), rounding=ROUND_HALF_UP))


def exact_sigmoid(i):
    return min(255, exact_round(Decimal(256) / (1 + (Decimal(-i) / 16).exp())))


def exact_tanh(i):
    twice = (Decimal(2 * i) / 32).exp()
    return max(-127, min(127, exact_round(128 * (twice - 1) / (twice + 1))))


def exact_exp(d):
    return exact_round(32768 * (Decimal(-d) / 16).exp())


def exact_log(f):
    return exact_round(1024 * (1 + Decimal(f) / 256).ln())


def test_tables():
    print("tables against 50-digit arithmetic")
    bad = [i for i in range(-128, 128) if model.SIGMOID[i] != exact_sigmoid(i)]
    check("sigmoid table", not bad, bad[:4])
    bad = [i for i in range(-128, 128) if model.TANH[i] != exact_tanh(i)]
    check("tanh table", not bad, bad[:4])
    bad = [d for d in range(256) if model.EXP[d] != exact_exp(d)]
    check("exp table", not bad, bad[:4])
    bad = [f for f in range(256) if model.LOG[f] != exact_log(f)]
    check("log table", not bad, bad[:4])

    spots = [
        (model.SIGMOID[0], 128), (model.SIGMOID[127], 255), (model.SIGMOID[-128], 0),
        (model.SIGMOID[16], 187), (model.TANH[0], 0), (model.TANH[32], 97),
        (model.TANH[-128], -127), (model.EXP[0], 32768), (model.EXP[16], 12055),
        (model.LOG[0], 0), (model.LOG[128], 415), (model.LOG[255], 708),
    ]
    check("table spot values", all(a == b for a, b in spots), spots)


def test_generated_rtl():
    print("generated table modules")
    import gen_tables
    rtl = Path(__file__).resolve().parent.parent / "rtl"
    for name, title, width, entry in gen_tables.TABLES:
        path = rtl / f"{name}.v"
        current = path.read_text() if path.exists() else ""
        check(f"{name}.v matches generator", current == gen_tables.module_text(name, title, width, entry))


# Rounding and saturation

def test_rounding():
    print("rounding and requantization")
    pairs = [
        (model.rnd(3, 1), 2), (model.rnd(-3, 1), -2),
        (model.rnd(6, 2), 2), (model.rnd(-6, 2), -2),
        (model.rnd(5, 2), 1), (model.rnd(-5, 2), -1),
        (model.rnd(7, 2), 2), (model.rnd(-7, 2), -2),
        (model.rnd(-1, 1), -1), (model.rnd(1, 1), 1),
        (model.rnd(-9, 0), -9), (model.rnd(2**40 + 2**9, 10), 2**30 + 1),
    ]
    check("rnd ties away from zero", all(a == b for a, b in pairs), pairs)

    pairs = [
        (model.requant(1000, 1, 0, 8), 127), (model.requant(-1000, 1, 0, 8), -128),
        (model.requant(-129, 1, 0, 8), -128), (model.requant(127, 1, 0, 8), 127),
        (model.requant(3, 3, 1, 8), 5), (model.requant(-3, 3, 1, 8), -5),
        (model.requant(2**21, 65535, 0, 16), 32767), (model.requant(-2**21, 65535, 31, 16), -64),
        (model.requant(-(2**31), 65535, 31, 16), -32768),
        (model.requant(40000, 1, 0, 16), 32767), (model.requant(-40000, 1, 0, 16), -32768),
    ]
    check("requant rounding and saturation", all(a == b for a, b in pairs), pairs)


# Log-softmax and decision

def test_log_softmax():
    print("log-softmax against hand results")
    flat = [100] * 128
    check("flat logits give -ln(128)", model.log_softmax(flat, 5) == -7 * 710)

    alone = [-32768] * 128
    alone[9] = 32767
    check("single winner gives 0", model.log_softmax(alone, 9) == 0)

    pair = [-32768] * 128
    pair[3] = pair[4] = 2000
    check("two equal winners give -710", model.log_softmax(pair, 3) == -710)

    # sum 32768 + 30783 = 63551, p = 15, f = 240, LOG[240] = 677
    near = [-32768] * 128
    near[0] = -64
    near[7] = 0
    check("winner and one neighbor give -677", model.log_softmax(near, 7) == -677)

    # d = 31 rounds down to EXP[0], d = 32 rounds up to EXP[1]
    edge = [-32768] * 128
    edge[1] = 500
    edge[2] = 469
    low = model.log_softmax(edge, 1)
    edge[2] = 468
    high = model.log_softmax(edge, 1)
    check("distance rounding at 32", (low, high) == (-710, -677), (low, high))

    check("argmax ties to lower index", model.decide([5, 7, 7, 3]) == 1)
    check("all equal decides blank", model.decide([0] * 128) == 0)


# Memory layout and words

def test_layout():
    print("memory layout and output words")
    generator = random.Random(1)
    weights = model.Weights()
    for matrix in weights.gate + [weights.embedding, weights.projection, weights.vocabulary]:
        for row in matrix:
            for n in range(len(row)):
                row[n] = generator.randint(-128, 127)
    rows = model.Weights.to_rows(weights)
    again = model.Weights.from_rows(rows).to_rows()
    check("weight image round trip", rows == again and len(rows) == 2048)

    # gate f, output 37 = 32 * 1 + 5, input 7: row 1 * 128 + 7, byte 5
    byte = (rows[256 + 128 + 7] >> 40) & 0xFF
    check("gate row placement", model.to_signed(byte, 8) == weights.gate[1][37][7])
    byte = (rows[4 * 256 + 2 * 10 + 1] >> (8 * 3)) & 0xFF
    check("embedding row placement", model.to_signed(byte, 8) == weights.embedding[10][35])
    byte = (rows[7 * 256 + (3 * 128 + 9) - 256] >> (8 * 31)) & 0xFF
    check("vocabulary row placement", model.to_signed(byte, 8) == weights.vocabulary[127][9])

    word = model.symbol_word(513, 5, -677)
    check("symbol word fields", word == model.Word(0, 1 << 23 | 5 << 16 | (-677 & 0xFFFF)))
    check("end word fields", model.end_word(9) == model.Word(1, 9 << 23))

    frames = [([generator.randint(-128, 127) for _ in range(128)], True, False),
              ([generator.randint(-128, 127) for _ in range(128)], False, True)]
    beats = model.beats_from_frames(frames)
    check("beat flags", [b >> 256 for b in beats] == [2, 0, 0, 0, 0, 0, 0, 1])
    check("frame beats round trip", model.frames_from_beats(beats) == frames)


# Decoder boundaries with scripted decisions

class ScriptedDecoder(model.Decoder):
    def __init__(self, limit, script):
        self.script = list(script)
        weights = model.Weights()
        super().__init__(weights, model.Config(limit=limit))

    def frame(self, enc, first=False, last=False):
        saved = model.logits, model.predictor_step
        model.logits = lambda *arguments: self.next_logits()
        model.predictor_step = lambda weights, config, symbol, state, stats=None: state
        try:
            super().frame(enc, first, last)
        finally:
            model.logits, model.predictor_step = saved

    def next_logits(self):
        values = [0] * 128
        values[self.script.pop(0)] = 1
        return values


def test_decoder():
    print("decoder utterance boundaries")
    enc = [0] * 128

    decoder = ScriptedDecoder(2, [0, 5, 0, 6, 7, 9, 0])
    decoder.frame(enc, first=True)
    decoder.frame(enc)
    decoder.frame(enc, last=True)
    decoder.frame(enc)
    words = [(w.last, w.data >> 23, (w.data >> 16) & 0x7F) for w in decoder.words]
    expected = [(0, 1, 5), (0, 2, 6), (0, 2, 7), (1, 2, 0), (0, 0, 9)]
    check("limit, end word and restart after last", words == expected, words)
    kinds = [d.kind for d in decoder.decisions]
    check("decision kinds", kinds == ["blank", "symbol", "blank", "symbol", "limit", "symbol", "blank"], kinds)

    decoder = ScriptedDecoder(0, [3, 4, 0, 8])
    decoder.frame(enc, first=True)
    decoder.frame(enc)
    decoder.frame(enc, first=True)
    decoder.frame(enc, first=True, last=True)
    words = [(w.last, w.data >> 23, (w.data >> 16) & 0x7F) for w in decoder.words]
    expected = [(0, 0, 3), (0, 1, 4), (0, 0, 8), (1, 0, 0)]
    check("limit 0 acts as 1, cut without end word", words == expected, words)


# Generated cases

def release_cases():
    if not CASES.is_dir():
        return []
    return sorted(p for p in CASES.iterdir() if p.is_dir() and p != PENALTY_CASES)


def penalty_cases():
    return sorted(p for p in PENALTY_CASES.iterdir() if p.is_dir()) if PENALTY_CASES.is_dir() else []


def test_cases():
    print("generated cases decode to their expected words")
    directories = release_cases() + penalty_cases()
    check("cases present", len(release_cases()) > 0 and len(penalty_cases()) > 0, str(CASES))
    for directory in directories:
        pairs = [("weights.hex", "expected.hex")]
        if (directory / "weights2.hex").exists():
            pairs.append(("weights2.hex", "expected2.hex"))
        for weights_name, expected_name in pairs:
            got, expected = model.run_case(directory, weights_name, expected_name)
            check(f"case {directory.name} {expected_name}", got == expected and len(got) > 0,
                  f"{len(got)} words against {len(expected)}")


def test_ties():
    print("ties case against logit LSB errors in each requant unit")
    directory = CASES / "ties"
    weights = model.Weights.from_rows(model.read_hex(directory / "weights.hex"))
    config = model.Config.from_words(model.read_hex(directory / "config.hex"))
    frames = model.frames_from_beats(model.read_hex(directory / "frames.hex"))
    expected = model.decode(weights, config, frames).words
    plain = model.logits
    for unit in range(4):
        def flipped(*arguments, unit=unit):
            return [v ^ 1 if j % 4 == unit else v for j, v in enumerate(plain(*arguments))]

        model.logits = flipped
        try:
            words = model.decode(weights, config, frames).words
        finally:
            model.logits = plain
        pairs = list(zip(expected, words))
        symbols = sum(1 for a, b in pairs if (a.data >> 16) != (b.data >> 16))
        logps = sum(1 for a, b in pairs if (a.data >> 16) == (b.data >> 16) and a.data != b.data)
        check(f"unit {unit} LSB changes symbols and log-probabilities", symbols > 0 and logps > 0,
              f"{symbols} symbols, {logps} log-probabilities")

    # Invert bit 0 of the saturated logits only, as a fault in the clamp of one unit would.
    # Two symbols at the high limit then no longer tie, and the higher index wins.
    def clamped(weights, config, enc, pred, stats=None, unit=None):
        accs = model.matrix_vector(weights.vocabulary, model.joint(enc, pred))
        result = []
        for j, acc in enumerate(accs):
            value = model.rnd(acc * config.scale["v"], config.shift["v"])
            logit = model.sat(value, 16)
            result.append(logit ^ 1 if logit != value and j % 4 == unit else logit)
        return result

    model.logits = clamped
    try:
        same = model.decode(weights, config, frames).words == expected
    finally:
        model.logits = plain
    check("clamp model matches the logits", same)

    for unit in range(4):
        def flipped(*arguments, unit=unit):
            return clamped(*arguments, unit=unit)

        model.logits = flipped
        try:
            words = model.decode(weights, config, frames).words
        finally:
            model.logits = plain
        symbols = sum(1 for a, b in zip(expected, words) if (a.data >> 16) != (b.data >> 16))
        check(f"unit {unit} saturated logit LSB changes symbols", symbols > 0, f"{symbols} symbols")


# Blank penalty

def load_case(directory):
    weights = model.Weights.from_rows(model.read_hex(directory / "weights.hex"))
    words = model.read_hex(directory / "config.hex")
    frames = model.frames_from_beats(model.read_hex(directory / "frames.hex"))
    return weights, words, frames


def test_penalty_rule():
    print("blank penalty on logit 0")
    generator = random.Random(3)
    values = [generator.randint(-32768, 32767) for _ in range(128)]
    others = [j for j in range(1, 128)]
    bad = []
    for penalty in (1, 1024, 32767, 32768, 65535):
        for blank in list(range(-32768, 32768, 61)) + [32767]:
            result = model.penalize_blank([blank] + values[1:], penalty)
            if result[0] != max(-32768, blank - penalty) or any(result[j] != values[j] for j in others):
                bad.append((penalty, blank))
    check("logit 0 alone becomes max(-32768, l[0] - P)", not bad, bad[:4])

    floored = {model.penalize_blank([blank] + values[1:], 65535)[0] for blank in range(-32768, 32768)}
    check("P = 65535 floors every blank at -32768", floored == {-32768}, sorted(floored)[:4])
    kept = all(model.penalize_blank([blank] + values[1:], 0)[0] == blank for blank in range(-32768, 32768))
    check("P = 0 keeps every blank", kept)
    spots = [model.penalize_blank([v] + values[1:], p)[0] for v, p in ((-32767, 1), (-32767, 2), (32767, 65535))]
    check("floor edges", spots == [-32768, -32768, -32768], spots)

    # A penalized blank that ties the best symbol still wins, one LSB less and it loses
    tie = [-30000] * 128
    tie[0] = 5000
    tie[32] = 5000 - 2048
    tie[77] = 5000 - 2048
    decisions = [model.decide(model.penalize_blank(tie, p)) for p in (2047, 2048, 2049)]
    check("tie goes to the penalized blank", decisions == [0, 0, 32], decisions)

    # The log-softmax distance reaches 65535 with a floored blank under a saturated winner
    top = [-32768] * 128
    top[0] = 32767
    top[5] = 32767
    penalized = model.penalize_blank(top, 65535)
    winner = model.decide(penalized)
    check("floored blank under a saturated winner", winner == 5 and max(penalized) - penalized[0] == 65535)
    check("log-softmax of a winner alone at 32767", model.log_softmax(penalized, winner) == 0)


def test_penalty_cases():
    print("blank penalty cases")
    import gen_cases
    for directory in release_cases():
        weights, words, frames = load_case(directory)
        config = model.Config.from_words(words)
        check(f"case {directory.name} has P = 0 in word 7", len(words) == 8 and words[7] == 0 and config.penalty == 0)
        check(f"case {directory.name} configuration words round trip", config.words() == words)

    # Release 1.1's decode, without the penalty step, against the patched one
    for directory in release_cases():
        weights, words, frames = load_case(directory)
        config = model.Config.from_words(words)
        plain = gen_cases.decode_with(gen_cases.unpenalized, weights, config, frames)
        check(f"case {directory.name} decodes as in release 1.1", plain == model.decode(weights, config, frames).words)

    # Distances from each decision's winner stay within 16 unsigned bits
    low = 1 << 20
    high = -1
    for directory in release_cases() + penalty_cases():
        weights, words, frames = load_case(directory)
        config = model.Config.from_words(words)
        _, seen = gen_cases.traced(weights, config, frames)
        for values in seen:
            penalized = model.penalize_blank(values, config.penalty)
            top = max(penalized)
            low = min(low, min(top - v for v in penalized))
            high = max(high, max(top - v for v in penalized))
    check("log-softmax distances within 0 to 65535", low == 0 and high <= 65535, f"{low} to {high}")
    check("a case reaches the distance 65535", high == 65535, f"{high}")

    # Every penalty case needs its P, and every modeled datapath fault changes some case's words
    shown = set()
    for directory in penalty_cases():
        weights, words, frames = load_case(directory)
        config = model.Config.from_words(words)
        check(f"case penalty/{directory.name} has P > 0", config.penalty > 0)
        shown |= gen_cases.faults_shown(weights, config, frames)
    for name in gen_cases.PENALTY_FAULTS:
        check(f"penalty fault '{name}' changes the words of a penalty case", name in shown)


def test_rounding_case():
    print("rounding case against requantizer ties rounded toward zero")
    import gen_cases
    directory = CASES / "rounding"
    check("rounding case present", (directory / "frames.hex").exists(), str(directory))
    if not (directory / "frames.hex").exists():
        return
    weights, words, frames = load_case(directory)
    config = model.Config.from_words(words)
    ties = gen_cases.count_ties(weights, config, frames)
    check("exact ties of both signs in the 8-bit and 16-bit values", min(ties.values()) > 0, str(ties))
    shown = gen_cases.rounding_shown(weights, config, frames)
    for name in gen_cases.ROUNDING_FAULTS:
        check(f"rounding fault '{name}' changes the words of the rounding case", name in shown)


def main():
    test_tables()
    test_generated_rtl()
    test_rounding()
    test_log_softmax()
    test_layout()
    test_decoder()
    test_cases()
    test_ties()
    test_penalty_rule()
    test_penalty_cases()
    test_rounding_case()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
