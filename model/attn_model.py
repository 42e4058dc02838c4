#!/usr/bin/env python3
# Attention engine reference model

import argparse
import math
import random
import sys
from collections import namedtuple

# Geometry
LINES = 16
KEYS = 16
ELEMENTS = 32
HEADS_PER_ROUND = 4
ROUNDS_PER_TILE = 2
QUERIES_PER_ROUND = 256
QUERIES_PER_TILE = ROUNDS_PER_TILE * QUERIES_PER_ROUND
KV_PER_ROUND = 256
BIAS_WORDS_PER_TILE = 128

# Arithmetic
T_MIN = -(1 << 26)
SCORE_SCALE = 16714
BIAS_SCALE = 11819
ACC_BITS = 28
SUM_BITS = 32

# Alignment stream kinds and error flags
KIND_TILE = 1
KIND_QUERY = 2
KIND_KV = 3
ERROR_NAMES = ("KIND", "SEQ", "KV_ORDER")

MASK_256 = (1 << 256) - 1


class ModelLimit(Exception):
    """The stream or state lies outside what the model can predict."""


def round_half_up(value):
    return int(math.floor(value + 0.5))


EXP_TABLE = [round_half_up(2.0 ** (index / 256.0) * 32768.0) for index in range(256)]


def _sigmoid_entry(index):
    gate = index - 256 if index >= 128 else index
    return round_half_up(32768.0 / (1.0 + math.exp(-gate / 16.0)))


SIG_TABLE = [_sigmoid_entry(index) for index in range(256)]


# Bit-field helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unpack_vector(beat):
    return [signed(beat >> (8 * e), 8) for e in range(ELEMENTS)]


def pack_vector(vector):
    beat = 0
    for e, element in enumerate(vector):
        beat |= (element & 0xFF) << (8 * e)
    return beat


def unpack_bias(word):
    return [signed(word >> (8 * j), 8) for j in range(KEYS)]


def pack_bias(biases):
    word = 0
    for j, bias in enumerate(biases):
        word |= (bias & 0xFF) << (8 * j)
    return word


# Score and exponent

def raw_score(q, k):
    return sum(a * b for a, b in zip(q, k))


def score(q, k, bias=0):
    return (raw_score(q, k) * SCORE_SCALE + bias * BIAS_SCALE) >> 8


def exponent(d):
    if d > 0:
        raise ValueError(f"exponent argument {d} is positive")
    integer = d >> 8
    fraction = d & 255
    if integer < -15:
        return 0
    return EXP_TABLE[fraction] >> -integer


# Online softmax over one tile

State = namedtuple("State", "m sum acc")
TileDetail = namedtuple("TileDetail", "scores m alpha weights state")


def initial_state():
    return State(T_MIN, 0, [0] * ELEMENTS)


def check_state(state):
    if not -(1 << 26) <= state.m < (1 << 26):
        raise ModelLimit(f"m = {state.m} does not fit 27 bits")
    if not 0 <= state.sum < (1 << SUM_BITS):
        raise ModelLimit(f"sum = {state.sum} does not fit 32 bits")
    for element in state.acc:
        if not -(1 << (ACC_BITS - 1)) <= element < (1 << (ACC_BITS - 1)):
            raise ModelLimit(f"acc element {element} does not fit {ACC_BITS} bits")


def softmax_tile(q, keys, values, biases, mask, state):
    """Update one query's state over the 16 keys of one tile.

    biases holds the 16 bias bytes of a row pass, or zeros in a column pass.
    """
    check_state(state)

    # Score every key
    scores = []
    for j in range(KEYS):
        if (mask >> j) & 1:
            scores.append(T_MIN)
        else:
            scores.append(score(q, keys[j], biases[j]))

    # Update the running maximum
    m = state.m
    for t in scores:
        m = max(m, t)

    # Form alpha and the key weights
    alpha = exponent(state.m - m)
    weights = []
    for j, t in enumerate(scores):
        if (mask >> j) & 1:
            weights.append(0)
        else:
            weights.append(exponent(t - m) >> 8)

    # Rescale sum and accumulator, then add this tile
    total = ((state.sum * alpha) >> 15) + sum(weights)
    acc = []
    for e in range(ELEMENTS):
        element = (state.acc[e] * alpha) >> 15
        for j in range(KEYS):
            element += weights[j] * values[j][e]
        acc.append(element)

    new_state = State(m, total, acc)
    check_state(new_state)
    return TileDetail(scores, m, alpha, weights, new_state)


def finish(state):
    if state.sum == 0:
        return [0] * ELEMENTS
    # Saturate to 34 bits, which only a foreign record with a sum of 1 to 64 reaches
    reciprocal = min((1 << 40) // state.sum, (1 << 34) - 1)
    return [saturate((element * reciprocal) >> 32, 16) for element in state.acc]


def output_gate(outputs, gate):
    return [saturate((o * SIG_TABLE[g & 0xFF]) >> 23, 8) for o, g in zip(outputs, gate)]


# State record

def pack_state(state):
    record = 0
    for e, element in enumerate(state.acc):
        record |= (element & ((1 << ACC_BITS) - 1)) << (ACC_BITS * e)
    record |= (state.sum & 0xFFFFFFFF) << 896
    record |= (state.m & 0xFFFFFFFF) << 928
    return record


def unpack_state(record):
    acc = [signed(record >> (ACC_BITS * e), ACC_BITS) for e in range(ELEMENTS)]
    total = (record >> 896) & 0xFFFFFFFF

    # Only the low 27 bits of m are taken, as the engine holds no more
    m = signed(record >> 928, 27)
    return State(m, total, acc)


def state_beats(state):
    record = pack_state(state)
    return [(record >> (256 * b)) & MASK_256 for b in range(4)]


def state_from_beats(beats):
    record = 0
    for b, beat in enumerate(beats):
        record |= (beat & MASK_256) << (256 * b)
    return unpack_state(record)


def query_result(q, keys, values, biases, mask, state, gate, last):
    """Return (state out, out vector or None) of one query and head."""
    detail = softmax_tile(q, keys, values, biases, mask, state)
    if not last:
        return detail.state, None
    return detail.state, output_gate(finish(detail.state), gate)


# Stream geometry

def query_position(direction, n):
    line = n >> 4
    index = n & 15
    if direction == 0:
        return line, index
    return index, line


def key_position(direction, line, key):
    if direction == 0:
        return line, key
    return key, line


def tile_header(direction, first, last, mask):
    return (KIND_TILE | (direction << 4) | (int(first) << 5) | (int(last) << 6)
            | ((mask & 0xFFFF) << 16))


def query_header():
    return KIND_QUERY


def kv_header(direction, line, pos):
    return KIND_KV | (direction << 4) | (line << 8) | (pos << 12)


# Stream model

Tile = namedtuple("Tile", "index dir first last mask bias stream_index")
Query = namedtuple("Query", "tile number q states gates stream_index")
KvPacket = namedtuple("KvPacket", "pointer dir line pos ordered keys values stream_index")


class StreamResult:
    def __init__(self):
        self.results = []
        self.errors = {name: 0 for name in ERROR_NAMES}
        self.hang = None
        self.open_packet = None
        self.tiles = []
        self.queries = []
        self.kv_packets = []


def _query_length(tile):
    length = 4
    if not tile.first:
        length += 16
    if tile.last:
        length += 4
    return length


def _decode(beats, bias_words):
    """Decode the alignment stream in order, as the packet decoder does."""
    out = StreamResult()
    bias_next = 0
    tile = None
    queries_in_tile = 0
    last_written_dir = None
    seen = {}            # (global round, line) -> queries seen
    loaded_gen = {}      # line -> newest generation whose pos 15 has passed
    position = 0

    def fail(message, at):
        out.hang = f"beat {at}: {message}"

    while position < len(beats):
        header = beats[position]
        kind = header & 15
        start = position

        # Unknown kind
        if kind not in (KIND_TILE, KIND_QUERY, KIND_KV):
            out.errors["KIND"] += 1
            position += 1
            continue

        # Tile header
        if kind == KIND_TILE:
            position += 1
            if tile is not None and queries_in_tile < QUERIES_PER_TILE:
                out.errors["SEQ"] += 1
                continue
            direction = (header >> 4) & 1
            bias = None
            if direction == 0:
                if bias_next + BIAS_WORDS_PER_TILE > len(bias_words):
                    fail(f"row tile {len(out.tiles)} has no complete bias block", start)
                    return out
                bias = bias_words[bias_next:bias_next + BIAS_WORDS_PER_TILE]
                bias_next += BIAS_WORDS_PER_TILE
            tile = Tile(len(out.tiles), direction, bool((header >> 5) & 1),
                        bool((header >> 6) & 1), (header >> 16) & 0xFFFF, bias, start)
            out.tiles.append(tile)
            queries_in_tile = 0
            continue

        # Query packet
        if kind == KIND_QUERY:
            if tile is None or queries_in_tile >= QUERIES_PER_TILE:
                out.errors["SEQ"] += 1
                position += 1
                continue
            length = _query_length(tile)
            if position + 1 + length > len(beats):
                out.open_packet = start
                return out
            payload = beats[position + 1:position + 1 + length]
            position += 1 + length
            q = payload[0:4]
            states = payload[4:20] if not tile.first else None
            gates = payload[-4:] if tile.last else None
            number = queries_in_tile
            queries_in_tile += 1

            # Refuse a query that overtakes its own K/V load
            round_index = 2 * tile.index + (number >> 8)
            line = (number & 255) >> 4
            needed = KV_PER_ROUND * round_index + 16 * line + 16
            if len(out.kv_packets) < needed:
                raise ModelLimit(f"beat {start}: query {number} of tile {tile.index} "
                                 f"comes before the K/V of its line")
            seen[(round_index, line)] = seen.get((round_index, line), 0) + 1
            out.queries.append(Query(tile, number, q, states, gates, start))
            continue

        # K/V packet
        if position + 9 > len(beats):
            out.open_packet = start
            return out
        pointer = len(out.kv_packets)
        generation = pointer >> 8
        line = (pointer >> 4) & 15
        pos = pointer & 15
        direction = (header >> 4) & 1
        header_line = (header >> 8) & 15
        header_pos = (header >> 12) & 15
        ordered = (header_line, header_pos) == (line, pos)

        # Wait for the line, and for every line on a change of direction
        waiting = [line]
        if ordered and last_written_dir is not None and direction != last_written_dir:
            waiting = list(range(LINES))
        for wait_line in waiting:
            wait_gen = generation - 1 if wait_line == line else loaded_gen.get(wait_line)
            if wait_line != line and wait_gen is None:
                continue
            if wait_gen is None or wait_gen < 0:
                continue
            if seen.get((wait_gen, wait_line), 0) < 16:
                fail(f"K/V packet {pointer} waits for line {wait_line} of round {wait_gen}, "
                     f"whose queries are not ahead of it", start)
                return out

        payload = beats[position + 1:position + 9]
        position += 9
        if not ordered:
            out.errors["KV_ORDER"] += 1
        else:
            last_written_dir = direction
        if pos == 15:
            loaded_gen[line] = generation
        out.kv_packets.append(KvPacket(pointer, direction, header_line, header_pos, ordered,
                                       payload[0:4], payload[4:8], start))
    return out


class _Banks:
    """Bank contents by position, written in pointer order."""

    def __init__(self, packets):
        self.packets = packets
        self.applied = 0
        self.content = {}
        self.last_dir = None
        self.defined_cache = {}

    def apply_through(self, limit):
        while self.applied <= limit:
            packet = self.packets[self.applied]
            if packet.ordered:
                row, column = key_position(packet.dir, packet.line, packet.pos)
                self.content[(row, column)] = packet
                self.last_dir = packet.dir
            self.applied += 1

    def line_defined(self, round_index, direction, line):
        """True when the line's reads do not depend on bank timing or reset contents."""
        key = (round_index, direction, line)
        if key in self.defined_cache:
            return self.defined_cache[key]
        reads = {key_position(direction, line, j) for j in range(KEYS)}
        defined = all(position in self.content for position in reads)

        # Look for later packets that can land before these reads
        last_dir = self.last_dir
        for packet in self.packets[self.applied:]:
            if not defined:
                break
            if (packet.pointer >> 4) & 15 == line:
                break
            if packet.ordered and last_dir is not None and packet.dir != last_dir:
                break
            if packet.ordered:
                last_dir = packet.dir
                if key_position(packet.dir, packet.line, packet.pos) in reads:
                    defined = False
        self.defined_cache[key] = defined
        return defined


def run_stream(beats, bias_words):
    """Return the result beats (None where undefined), error counts and any hang."""
    out = _decode(list(beats), list(bias_words))
    banks = _Banks(out.kv_packets)

    for query in out.queries:
        tile = query.tile
        number = query.number
        round_in_tile = number >> 8
        round_index = 2 * tile.index + round_in_tile
        line = (number & 255) >> 4
        banks.apply_through(KV_PER_ROUND * round_index + 16 * line + 15)

        # Mark every beat undefined when the keys are
        beat_count = 16 if not tile.last else 4
        if not banks.line_defined(round_index, tile.dir, line):
            out.results.extend([None] * beat_count)
            continue

        packets = [banks.content[key_position(tile.dir, line, j)] for j in range(KEYS)]
        row, column = query_position(tile.dir, number & 255)
        head_results = []
        for head in range(HEADS_PER_ROUND):
            q = unpack_vector(query.q[head])
            keys = [unpack_vector(packet.keys[head]) for packet in packets]
            values = [unpack_vector(packet.values[head]) for packet in packets]
            if tile.dir == 0:
                global_head = HEADS_PER_ROUND * round_in_tile + head
                biases = unpack_bias(tile.bias[16 * global_head + column])
            else:
                biases = [0] * KEYS
            if tile.first:
                state = initial_state()
            else:
                state = state_from_beats([query.states[4 * b + head] for b in range(4)])
            gate = unpack_vector(query.gates[head]) if tile.last else None
            head_results.append(query_result(q, keys, values, biases, tile.mask, state,
                                             gate, tile.last))

        # Emit results in stream order
        if tile.last:
            out.results.extend(pack_vector(result[1]) for result in head_results)
        else:
            beats_by_head = [state_beats(result[0]) for result in head_results]
            for b in range(4):
                for head in range(HEADS_PER_ROUND):
                    out.results.append(beats_by_head[head][b])
    return out


# Stream builder

class BuiltStream:
    def __init__(self):
        self.beats = []
        self.bias_words = []
        self.expected = []
        self.kv = []          # per global round: {(line, pos): (keys[4], values[4])}
        self.queries = []     # per global round: [(q[4], gates[4])] by query number


def _random_vector(rng, amplitude):
    if amplitude >= 128:
        return [rng.randint(-128, 127) for _ in range(ELEMENTS)]
    return [rng.randint(-amplitude, amplitude - 1) for _ in range(ELEMENTS)]


def random_state(rng):
    """A state as a first tile leaves it, drawn directly."""
    total = rng.randint(128, 4096)
    acc = [rng.randint(-128 * total, 127 * total) for _ in range(ELEMENTS)]
    return State(rng.randint(-40000, 40000), total, acc)


def build_stream(tiles, seed):
    """Build a correctly ordered stream for tiles, each a dict of dir, first, last, mask.

    A tile may also give "amplitude" (bound of q and k elements).  The state of a
    tile that is not first flows from the previous tile when that one was not last.
    """
    rng = random.Random(seed)
    built = BuiltStream()
    rounds = [(index, r) for index in range(len(tiles)) for r in range(ROUNDS_PER_TILE)]

    # Draw the data of every round
    for index, _ in rounds:
        amplitude = tiles[index].get("amplitude", rng.choice((2, 4, 8, 16, 128)))
        kv = {}
        for line in range(LINES):
            for pos in range(KEYS):
                keys = [_random_vector(rng, amplitude) for _ in range(HEADS_PER_ROUND)]
                values = [_random_vector(rng, 128) for _ in range(HEADS_PER_ROUND)]
                kv[(line, pos)] = (keys, values)
        built.kv.append(kv)
        queries = []
        for _ in range(QUERIES_PER_ROUND):
            q = [_random_vector(rng, amplitude) for _ in range(HEADS_PER_ROUND)]
            gates = [_random_vector(rng, 128) for _ in range(HEADS_PER_ROUND)]
            queries.append((q, gates))
        built.queries.append(queries)
    bias_blocks = {}
    for index, tile in enumerate(tiles):
        if tile["dir"] == 0:
            block = [rng.getrandbits(128) for _ in range(BIAS_WORDS_PER_TILE)]
            bias_blocks[index] = block
            built.bias_words.extend(block)

    def emit_kv(round_index, line, pos):
        keys, values = built.kv[round_index][(line, pos)]
        direction = tiles[rounds[round_index][0]]["dir"]
        built.beats.append(kv_header(direction, line, pos))
        built.beats.extend(pack_vector(vector) for vector in keys)
        built.beats.extend(pack_vector(vector) for vector in values)

    previous_states = None
    for round_index, (index, round_in_tile) in enumerate(rounds):
        tile = tiles[index]
        direction = tile["dir"]
        first = bool(tile["first"])
        last = bool(tile["last"])
        mask = tile["mask"]
        upfront = round_index == 0 or tiles[rounds[round_index - 1][0]]["dir"] != direction
        has_next = (round_index + 1 < len(rounds)
                    and tiles[rounds[round_index + 1][0]]["dir"] == direction)

        # Load a whole round after reset or a change of direction
        if upfront:
            for line in range(LINES):
                for pos in range(KEYS):
                    emit_kv(round_index, line, pos)
        if round_in_tile == 0:
            built.beats.append(tile_header(direction, first, last, mask))
            states_in = previous_states
            states_out = {}

        for n in range(QUERIES_PER_ROUND):
            line = n >> 4
            row, column = query_position(direction, n)
            q, gates = built.queries[round_index][n]
            built.beats.append(query_header())
            built.beats.extend(pack_vector(vector) for vector in q)

            # Compute each head directly from the drawn data
            head_states = []
            head_outputs = []
            for head in range(HEADS_PER_ROUND):
                keys = [built.kv[round_index][(line, j)][0][head] for j in range(KEYS)]
                values = [built.kv[round_index][(line, j)][1][head] for j in range(KEYS)]
                if direction == 0:
                    word = bias_blocks[index][16 * (HEADS_PER_ROUND * round_in_tile + head)
                                              + column]
                    biases = unpack_bias(word)
                else:
                    biases = [0] * KEYS
                if first:
                    state = initial_state()
                elif states_in is not None:
                    state = states_in[(round_in_tile, n, head)]
                else:
                    state = random_state(rng)
                head_states.append(state)
                state_out, outputs = query_result(q[head], keys, values, biases, mask, state,
                                                  gates[head], last)
                states_out[(round_in_tile, n, head)] = state_out
                head_outputs.append(outputs)

            # Send state in and gates, then record the expected results
            if not first:
                beats_by_head = [state_beats(state) for state in head_states]
                for b in range(4):
                    for head in range(HEADS_PER_ROUND):
                        built.beats.append(beats_by_head[head][b])
            if last:
                built.beats.extend(pack_vector(vector) for vector in gates)
                built.expected.extend(pack_vector(vector) for vector in head_outputs)
            else:
                for b in range(4):
                    for head in range(HEADS_PER_ROUND):
                        built.expected.append(
                            state_beats(states_out[(round_in_tile, n, head)])[b])

            # Interleave K/V of this round's last lines or of the next round
            if line < 2 and not upfront:
                emit_kv(round_index, 14 + line, n & 15)
            if line >= 2 and has_next:
                emit_kv(round_index + 1, line - 2, n & 15)

        if round_in_tile == ROUNDS_PER_TILE - 1:
            previous_states = None if last else states_out
    return built


# Command line

def _parse_tile(text):
    parts = text.split(":")
    if len(parts) != 3 or parts[0] not in ("row", "col"):
        raise argparse.ArgumentTypeError(f"tile '{text}' is not DIR:FLAGS:MASK")
    return {"dir": 0 if parts[0] == "row" else 1, "first": "f" in parts[1],
            "last": "l" in parts[1], "mask": int(parts[2], 16)}


def _write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(("x" * digits if word is None else f"{word:0{digits}x}") + "\n")


def _read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description="Attention engine reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("build", help="build a stream and its expected results")
    build.add_argument("--seed", type=int, default=1)
    build.add_argument("--tile", type=_parse_tile, action="append", required=True,
                       help="DIR:FLAGS:MASK, DIR row or col, FLAGS from f and l, MASK hex")
    build.add_argument("--aln", required=True)
    build.add_argument("--bias", required=True)
    build.add_argument("--expect", required=True)
    run = commands.add_parser("run", help="run the stream model on hex files")
    run.add_argument("--aln", required=True)
    run.add_argument("--bias", required=True)
    run.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "build":
        built = build_stream(args.tile, args.seed)
        _write_hex(args.aln, built.beats, 64)
        _write_hex(args.bias, built.bias_words, 32)
        _write_hex(args.expect, built.expected, 64)
        print(f"built {len(args.tile)} tiles: {len(built.beats)} alignment beats, "
              f"{len(built.bias_words)} bias words, {len(built.expected)} result beats")
        return 0

    result = run_stream(_read_hex(args.aln), _read_hex(args.bias))
    _write_hex(args.out, result.results, 64)
    undefined = sum(1 for beat in result.results if beat is None)
    print(f"{len(result.queries)} queries, {len(result.results)} result beats "
          f"({undefined} undefined), errors " +
          " ".join(f"{name}={count}" for name, count in result.errors.items()))
    if result.hang:
        print(f"hang: {result.hang}")
    if result.open_packet is not None:
        print(f"packet at beat {result.open_packet} is incomplete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
