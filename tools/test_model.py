#!/usr/bin/env python3
# Reference model self-test

import argparse
import importlib.util
import os
import random
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "arith_cases.hex")


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))

    def equal(self, name, actual, expected):
        self.check(name, actual == expected, f"got {actual!r}, expected {expected!r}")


def load_model(path):
    spec = importlib.util.spec_from_file_location("attn_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_rom(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*8'd(\d+):\s*value\s*=\s*16'd(\d+);", line)
            if match:
                values[int(match.group(1))] = int(match.group(2))
    return [values.get(index) for index in range(256)]


def fill(value):
    return [value] * 32


def check_tables(t, m):
    print("-- tables")
    t.equal("EXP_TABLE matches rtl/gen/attn_exp_table.sv",
            read_rom(os.path.join(ROOT, "rtl", "gen", "attn_exp_table.sv")), m.EXP_TABLE)
    t.equal("SIG_TABLE matches rtl/gen/attn_sigmoid_table.sv",
            read_rom(os.path.join(ROOT, "rtl", "gen", "attn_sigmoid_table.sv")), m.SIG_TABLE)
    t.equal("EXP_TABLE ends", (m.EXP_TABLE[0], m.EXP_TABLE[128], m.EXP_TABLE[255]),
            (32768, 46341, 65359))
    t.equal("SIG_TABLE at g = 0, 1, 127, -128, -1", (m.SIG_TABLE[0], m.SIG_TABLE[1],
            m.SIG_TABLE[127], m.SIG_TABLE[128], m.SIG_TABLE[255]),
            (16384, 16896, 32756, 11, 15872))


def check_exponent(t, m):
    print("-- exponent unit")
    t.equal("E(0) = 32768", m.exponent(0), 32768)
    t.equal("E(-256) = 16384", m.exponent(-256), 16384)
    t.equal("E(-512) = 8192", m.exponent(-512), 8192)
    t.equal("E(-1) = EXP_TABLE[255] >> 1", m.exponent(-1), 65359 >> 1)
    t.equal("E(-128) = round(2^-0.5 * 32768)", m.exponent(-128), 23170)
    t.equal("E(-3840) = 1", m.exponent(-3840), 1)
    t.equal("E(-3841) = 0", m.exponent(-3841), 0)
    t.equal("E(T_MIN - 2^26 + 1) = 0", m.exponent(m.T_MIN - (1 << 26) + 1), 0)


def check_scores(t, m):
    print("-- scores")
    t.equal("raw score of q = k = -128 is 2^19", m.raw_score(fill(-128), fill(-128)), 1 << 19)
    t.equal("t of the 2^19 score", m.score(fill(-128), fill(-128)), 2048 * 16714)
    t.equal("t with bias 127", m.score(fill(-128), fill(-128), 127),
            ((1 << 19) * 16714 + 127 * 11819) >> 8)
    t.equal("raw score minimum", m.raw_score(fill(127), fill(-128)), -520192)
    t.equal("t minimum floors", m.score(fill(127), fill(-128), -128), -33968758)
    t.equal("bias only, -1", m.score(fill(0), fill(0), -1), -47)
    top = m.score(fill(127), fill(-128), -128)
    t.check("every score lies above T_MIN and within 27 bits",
            m.T_MIN < top and m.score(fill(-128), fill(-128), 127) < (1 << 26))


def check_softmax(t, m):
    print("-- softmax")
    rng = random.Random(3)
    values = [[rng.randint(-128, 127) for _ in range(32)] for _ in range(16)]
    keys = [fill(0)] * 16
    keys[5] = fill(127)

    # Masked key with the top score
    detail = m.softmax_tile(fill(127), keys, values, [0] * 16, 1 << 5, m.initial_state())
    t.equal("masked key has weight 0", detail.weights[5], 0)
    t.equal("masked key scores T_MIN", detail.scores[5], m.T_MIN)
    t.equal("masked key does not set the max", detail.m, 0)
    t.equal("other keys have weight 128", detail.weights[:5] + detail.weights[6:], [128] * 15)

    # All keys masked
    detail = m.softmax_tile(fill(127), keys, values, [0] * 16, 0xFFFF, m.initial_state())
    t.equal("all masked: m, sum, acc", (detail.m, detail.state.sum, detail.state.acc),
            (m.T_MIN, 0, fill(0)))
    t.equal("all masked: alpha = E(0)", detail.alpha, 32768)
    t.equal("sum 0 gives zero output", m.finish(detail.state), fill(0))
    t.equal("zero output stays zero through the gate",
            m.output_gate(m.finish(detail.state), fill(-128)), fill(0))

    # Single key, exact division
    detail = m.softmax_tile(fill(1), keys, values, [0] * 16, 0xFFFE, m.initial_state())
    t.equal("single key: sum 128", detail.state.sum, 128)
    t.equal("single key: o = 256 v", m.finish(detail.state), [256 * v for v in values[0]])

    # Middle tile after an all-masked first tile
    masked = m.softmax_tile(fill(0), keys, values, [0] * 16, 0xFFFF, m.initial_state()).state
    detail = m.softmax_tile(fill(0), keys, values, [0] * 16, 0, masked)
    t.equal("alpha after an all-masked tile is 0", detail.alpha, 0)
    t.equal("sum after an all-masked tile", detail.state.sum, 2048)

    # Alpha below one and rescale floors
    state = m.State(-256, 1000, [-3] + [3] * 31)
    detail = m.softmax_tile(fill(0), [fill(0)] * 16, [fill(0)] * 16, [0] * 16, 0xFFFE, state)
    t.equal("alpha for a rise of 256 is 16384", detail.alpha, 16384)
    t.equal("sum halves and adds 128", detail.state.sum, 500 + 128)
    t.equal("acc rescale floors", detail.state.acc[:2], [-2, 1])


def check_limits(t, m):
    print("-- longest axis")
    for value, expected in ((-128, -(1 << 27)), (127, (1 << 27) - (1 << 20))):
        state = m.initial_state()
        values = [fill(value)] * 16
        for _ in range(512):
            state = m.softmax_tile(fill(0), [fill(0)] * 16, values, [0] * 16, 0, state).state
        t.equal(f"512 tiles of v = {value}: acc", state.acc[0], expected)
        t.equal(f"512 tiles of v = {value}: sum", state.sum, 1 << 20)
        t.equal(f"512 tiles of v = {value}: o", m.finish(state)[0], (expected << 8) >> 20)
        try:
            m.softmax_tile(fill(0), [fill(0)] * 16, values, [0] * 16, 0, state)
            overflow = value > 0
        except m.ModelLimit:
            overflow = value < 0
        t.check(f"tile 513 of v = {value}: acc leaves 28 bits only for v = -128", overflow)


def check_finish_and_gate(t, m):
    print("-- finish and gate")
    t.equal("o saturates high", m.finish(m.State(0, 128, fill((1 << 27) - 1)))[0], 32767)
    t.equal("o saturates low", m.finish(m.State(0, 128, fill(-(1 << 27))))[0], -32768)
    t.equal("gate 127 on o = 32767", m.output_gate([32767], [127]), [127])
    t.equal("gate 127 on o = -32768", m.output_gate([-32768], [127]), [-128])
    t.equal("gate -128 on o = -1 floors to -1", m.output_gate([-1], [-128]), [-1])
    t.equal("gate 0 halves", m.output_gate([256 * 100], [0]), [50])
    worst = [(o * m.SIG_TABLE[g]) >> 23 for o in (-32768, 32767) for g in range(256)]
    t.check("gate product never needs saturation", -128 <= min(worst) and max(worst) <= 127,
            f"range {min(worst)}..{max(worst)}")


def check_record(t, m):
    print("-- state record")
    rng = random.Random(7)
    state = m.State(-12345, 1 << 20, [rng.randint(-(1 << 27), (1 << 27) - 1) for _ in range(32)])
    record = m.pack_state(state)
    t.equal("record round trip", m.unpack_state(record), state)
    t.equal("m sign-extended to 32 bits", (record >> 928) & 0xFFFFFFFF, (-12345) & 0xFFFFFFFF)
    t.equal("bits 1023:960 are 0", record >> 960, 0)
    t.equal("acc 0 in bits 27:0", record & ((1 << 28) - 1), state.acc[0] & ((1 << 28) - 1))
    t.equal("beats round trip", m.state_from_beats(m.state_beats(state)), state)
    t.equal("m upper bits ignored on input",
            m.unpack_state(record ^ (0x1F << 955) ^ (0xFF << 1000)), state)


def check_case_file(t, m):
    print("-- arithmetic case file")
    with open(CASES) as handle:
        lines = [line.strip() for line in handle if not line.startswith("//")]
    t.check("case file has whole cases", len(lines) % 64 == 0 and lines,
            f"{len(lines)} lines")
    mismatches = []
    for start in range(0, len(lines), 64):
        words = [int(line, 16) for line in lines[start:start + 64]]
        control = words[0]
        direction = control & 1
        first = bool(control & 2)
        last = bool(control & 4)
        mask = (control >> 16) & 0xFFFF
        q = m.unpack_vector(words[1])
        keys = [m.unpack_vector(word) for word in words[2:18]]
        values = [m.unpack_vector(word) for word in words[18:34]]
        biases = m.unpack_bias(words[34]) if direction == 0 else [0] * 16
        state = m.initial_state() if first else m.state_from_beats(words[35:39])
        gate = m.unpack_vector(words[39])
        state_out, outputs = m.query_result(q, keys, values, biases, mask, state, gate, last)
        expected_state = [0] * 4 if last else m.state_beats(state_out)
        expected_out = m.pack_vector(outputs) if last else 0
        if words[40:44] != expected_state or words[44] != expected_out or any(words[45:]):
            mismatches.append(start // 64)
    t.equal("every case agrees with the model", mismatches, [])


def check_stream(t, m, seed):
    print("-- stream model against per-query functions")
    tiles = [
        {"dir": 0, "first": True, "last": False, "mask": 0x0000},
        {"dir": 0, "first": False, "last": True, "mask": 0xC000},
        {"dir": 1, "first": True, "last": False, "mask": 0x0001, "amplitude": 2},
        {"dir": 1, "first": False, "last": False, "mask": 0xFFFF},
        {"dir": 1, "first": False, "last": True, "mask": 0x0F0F},
        {"dir": 0, "first": True, "last": True, "mask": 0x8000, "amplitude": 1},
    ]
    start = time.time()
    built = m.build_stream(tiles, seed)
    print(f"built {len(tiles)} tiles, {len(built.beats)} beats in {time.time() - start:.1f} s")
    start = time.time()
    result = m.run_stream(built.beats, built.bias_words)
    print(f"ran the stream model in {time.time() - start:.1f} s")
    t.equal("result beat count", len(result.results), len(built.expected))
    mismatch = [i for i, (a, b) in enumerate(zip(result.results, built.expected)) if a != b]
    t.equal("result beats agree", mismatch[:5], [])
    t.equal("no errors", result.errors, {"KIND": 0, "SEQ": 0, "KV_ORDER": 0})
    t.equal("no hang", result.hang, None)
    t.equal("query count", len(result.queries), 512 * len(tiles))

    # Check the builder against a direct recomputation of a few queries
    rng = random.Random(seed)
    agree = True
    offset = 512 * 16 + 512 * 4
    for _ in range(8):
        number = rng.randrange(512)
        round_in_tile = number >> 8
        n = number & 255
        line = n >> 4
        round_index = 2 * 2 + round_in_tile
        q, gates = built.queries[round_index][n]
        head = rng.randrange(4)
        keys = [built.kv[round_index][(line, j)][0][head] for j in range(16)]
        values = [built.kv[round_index][(line, j)][1][head] for j in range(16)]
        state = m.softmax_tile(q[head], keys, values, [0] * 16, 0x0001,
                               m.initial_state()).state
        index = offset + 16 * number
        beats = result.results[index:index + 16]
        agree &= [beats[4 * b + head] for b in range(4)] == m.state_beats(state)
    t.check("column first tile matches a direct computation", agree)
    return built, result


def small_stream(m, seed):
    tiles = [{"dir": 0, "first": True, "last": False, "mask": 0x0010},
             {"dir": 0, "first": False, "last": True, "mask": 0x0000}]
    built = m.build_stream(tiles, seed)
    return built, m.run_stream(built.beats, built.bias_words)


def check_malformed(t, m, seed):
    print("-- malformed streams")
    built, clean = small_stream(m, seed)
    t.equal("clean stream agrees", clean.results, built.expected)
    queries = clean.queries
    packets = clean.kv_packets

    # Unknown kinds between packets
    beats = list(built.beats)
    at = queries[300].stream_index
    beats[at:at] = [0x0, 0x7]
    result = m.run_stream(beats, built.bias_words)
    t.equal("unknown kinds: ERROR.KIND", result.errors["KIND"], 2)
    t.equal("unknown kinds: results unchanged", result.results, built.expected)

    # Query header with no tile open, tile header inside a tile pass
    beats = list(built.beats)
    at = queries[700].stream_index
    beats[at:at] = [m.tile_header(1, True, True, 0)]
    at = clean.tiles[0].stream_index
    beats[at:at] = [m.query_header()]
    result = m.run_stream(beats, built.bias_words)
    t.equal("misplaced headers: ERROR.SEQ", result.errors["SEQ"], 2)
    t.equal("misplaced headers: results unchanged", result.results, built.expected)

    # Misordered K/V header during round 0, for round 1 line 3 pos 6
    victim = 256 + 16 * 3 + 6
    beats = list(built.beats)
    beats[packets[victim].stream_index] ^= 1 << 12
    result = m.run_stream(beats, built.bias_words)
    t.equal("misordered K/V: ERROR.KV_ORDER", result.errors["KV_ORDER"], 1)
    changed = sorted({i // 16 for i, (a, b) in enumerate(zip(result.results, built.expected))
                      if a != b})
    t.check("misordered K/V: only round 1 line 3 changes",
            changed and all(256 + 48 <= n < 256 + 64 for n in changed), f"queries {changed}")

    # Recompute one changed query with the stale key and value of round 0
    number = 256 + 48 + 9
    q, _ = built.queries[1][number & 255]
    head = 2
    keys = [built.kv[1][(3, j)][0][head] for j in range(16)]
    values = [built.kv[1][(3, j)][1][head] for j in range(16)]
    keys[6] = built.kv[0][(3, 6)][0][head]
    values[6] = built.kv[0][(3, 6)][1][head]
    column = number & 15
    biases = m.unpack_bias(built.bias_words[16 * (4 + head) + column])
    state = m.softmax_tile(q[head], keys, values, biases, 0x0010, m.initial_state()).state
    beats_out = result.results[16 * number:16 * number + 16]
    t.equal("misordered K/V: stale data of the previous round is used",
            [beats_out[4 * b + head] for b in range(4)], m.state_beats(state))
    following = [i for i in range(16 * (256 + 64), 16 * 512)
                 if result.results[i] != built.expected[i]]
    t.equal("misordered K/V: pointer advances, later lines unchanged", following, [])

    # Misordered header in the first load leaves the line undefined
    beats = list(built.beats)
    beats[packets[16 * 5 + 2].stream_index] ^= 1 << 8
    result = m.run_stream(beats, built.bias_words)
    undefined = sorted({i // 16 for i, beat in enumerate(result.results) if beat is None})
    t.equal("K/V dropped after reset: line 5 of round 0 undefined", undefined,
            list(range(80, 96)))

    # Direction flip inside a round hangs the decoder
    beats = list(built.beats)
    beats[packets[256 + 4].stream_index] ^= 1 << 4
    result = m.run_stream(beats, built.bias_words)
    t.check("K/V direction flip mid-round: hang reported", result.hang is not None,
            "no hang")
    print(f"   {result.hang}")

    # Truncated stream and missing bias
    beats = built.beats[:queries[10].stream_index + 3]
    result = m.run_stream(beats, built.bias_words)
    t.equal("truncated stream: results of whole packets", len(result.results), 16 * 10)
    t.check("truncated stream: open packet reported", result.open_packet is not None)
    result = m.run_stream(built.beats, built.bias_words[:127])
    t.check("missing bias: hang reported", result.hang is not None and not result.results)


def run_group(t, group, *args):
    # Count a crash as a failure so that the remaining groups still run
    try:
        group(t, *args)
    except Exception as error:
        t.check(group.__name__, False, f"raised {type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Reference model self-test")
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "attn_model.py"))
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    m = load_model(args.model)
    print(f"model {args.model}")
    t = Checker()
    groups = [check_tables, check_exponent, check_scores, check_softmax, check_limits,
              check_finish_and_gate, check_record, check_case_file]
    for group in groups:
        run_group(t, group, m)
    run_group(t, check_stream, m, args.seed)
    run_group(t, check_malformed, m, args.seed)
    print(f"{t.passed} passed, {t.failed} failed")
    return 1 if t.failed else 0


if __name__ == "__main__":
    sys.exit(main())
