#!/usr/bin/env python3
# Directed arithmetic case generator

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import attn_model as model  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "arith_cases.hex")
LINES_PER_CASE = 64
SEED = 20261222


def fill(value):
    return [value] * model.ELEMENTS


def random_vector(rng, low=-128, high=127):
    return [rng.randint(low, high) for _ in range(model.ELEMENTS)]


def random_keys(rng, low=-128, high=127):
    return [random_vector(rng, low, high) for _ in range(model.KEYS)]


def prior_state(rng, amplitude=2):
    """State left by a random first tile, so that it is reachable."""
    q = random_vector(rng, -amplitude, amplitude - 1)
    keys = random_keys(rng, -amplitude, amplitude - 1)
    values = random_keys(rng)
    biases = [rng.randint(-4, 3) for _ in range(model.KEYS)]
    return model.softmax_tile(q, keys, values, biases, 0, model.initial_state()).state


def search(make, accept, tries=2000):
    """Draw cases from make until accept holds for the evaluated case."""
    for _ in range(tries):
        case = make()
        case.evaluate()
        if accept(case):
            return case
    sys.exit(f"error: no case found for '{make().name}'")


def spread(case):
    return sum(1 for weight in case.detail.weights if 0 < weight < 128) >= 3


def state_at(score_target):
    """First tile whose every score is score_target, found from raw score and bias."""
    for raw in range(-64, 65):
        for bias in range(-128, 128):
            if (raw * model.SCORE_SCALE + bias * model.BIAS_SCALE) >> 8 == score_target:
                q = [1] + [0] * (model.ELEMENTS - 1)
                keys = [[raw] + [0] * (model.ELEMENTS - 1)] * model.KEYS
                return q, keys, [bias] * model.KEYS
    sys.exit(f"error: no raw score and bias give {score_target}")


class Case:
    def __init__(self, name, q, keys, values, direction=0, first=True, last=False, mask=0,
                 biases=None, state=None, gate=None):
        self.name = name
        self.direction = direction
        self.first = first
        self.last = last
        self.mask = mask
        self.q = q
        self.keys = keys
        self.values = values
        self.biases = biases if biases is not None else [0] * model.KEYS
        self.state = model.initial_state() if first else state
        self.gate = gate if gate is not None else fill(64)

    def evaluate(self):
        used_biases = self.biases if self.direction == 0 else [0] * model.KEYS
        self.detail = model.softmax_tile(self.q, self.keys, self.values, used_biases,
                                         self.mask, self.state)
        self.outputs = None
        if self.last:
            self.outputs = model.output_gate(model.finish(self.detail.state), self.gate)

    def lines(self):
        control = self.direction | (int(self.first) << 1) | (int(self.last) << 2)
        control |= self.mask << 16
        words = [control, model.pack_vector(self.q)]
        words += [model.pack_vector(key) for key in self.keys]
        words += [model.pack_vector(value) for value in self.values]
        words.append(model.pack_bias(self.biases))

        # Leave the state in at zero on a first tile, where the engine ignores it
        if self.first:
            words += [0] * 4
        else:
            words += model.state_beats(self.state)
        words.append(model.pack_vector(self.gate))
        if self.last:
            words += [0] * 4
            words.append(model.pack_vector(self.outputs))
        else:
            words += model.state_beats(self.detail.state)
            words.append(0)
        words += [0] * (LINES_PER_CASE - len(words))
        return [f"{word:064x}" for word in words]


def limit_cases():
    """Accumulator at the end of the longest axis, reached with all weights 128."""
    cases = []
    keys = [fill(0)] * model.KEYS
    full_sum = 1 << 20
    step = model.KEYS * 128

    # Negative end, acc reaches -2^27 exactly
    acc_in = -(1 << 27) + step * 128
    state = model.State(0, full_sum - step, fill(acc_in))
    values = [fill(-128)] * model.KEYS
    cases.append(Case("acc at -2^27, middle", fill(0), keys, values, first=False, state=state))
    cases.append(Case("acc at -2^27, last, gate 127", fill(0), keys, values, first=False,
                      last=True, state=state, gate=fill(127)))

    # Positive end, acc reaches 2^27 - 2^20
    acc_in = (1 << 27) - (1 << 20) - step * 127
    state = model.State(0, full_sum - step, fill(acc_in))
    values = [fill(127)] * model.KEYS
    cases.append(Case("acc at 2^27 - 2^20, last, gate 127", fill(0), keys, values,
                      first=False, last=True, state=state, gate=fill(127)))
    return cases


def saturating_case():
    """Find a reachable two-tile axis whose output saturates at -32768."""
    values = [fill(-128)] * model.KEYS
    q = [1] + [0] * (model.ELEMENTS - 1)
    for second in range(-1, -8, -1):
        first_keys = [[0] * model.ELEMENTS, [second] + [0] * 31] + [fill(0)] * 14
        state = model.softmax_tile(q, first_keys, values, [0] * 16, 0xFFFC,
                                   model.initial_state()).state
        for rise in range(1, 8):
            keys = [[rise] + [0] * 31] + [fill(0)] * 15
            detail = model.softmax_tile(q, keys, values, [0] * 16, 0xFFFE, state)
            reciprocal = (1 << 40) // detail.state.sum
            raw = (detail.state.acc[0] * reciprocal) >> 32
            if raw < -32768:
                return Case(f"o saturates low (raw {raw})", q, keys, values, first=False,
                            last=True, mask=0xFFFE, state=state, gate=fill(127))
    sys.exit("error: no saturating axis found")


def build_cases():
    rng = random.Random(SEED)
    cases = []

    # Score extremes
    cases.append(Case("score 2^19", fill(-128), [fill(-128)] * 16, random_keys(rng)))
    cases.append(Case("score 2^19 with bias 127, last", fill(-128), [fill(-128)] * 16,
                      random_keys(rng), last=True, biases=[127] * 16,
                      gate=random_vector(rng)))
    cases.append(Case("score minimum with bias -128", fill(127), [fill(-128)] * 16,
                      random_keys(rng), biases=[-128] * 16))
    mixed_q = [127 if e % 2 else -128 for e in range(32)]
    mixed_keys = [[(127 if (e >> (j % 5)) & 1 else -128) for e in range(32)] for j in range(16)]
    cases.append(Case("+127/-128 mix", mixed_q, mixed_keys, random_keys(rng)))
    cases.append(Case("+127/-128 mix, column, bias ignored, last", mixed_q, mixed_keys,
                      random_keys(rng), direction=1, last=True,
                      biases=[rng.randint(-128, 127) for _ in range(16)],
                      gate=random_vector(rng)))

    # Bias extremes
    cases.append(Case("bias only", fill(0), random_keys(rng),
                      random_keys(rng), biases=[(-128, 127)[j % 2] for j in range(16)]))
    cases.append(Case("bias -128..127 spread, middle", random_vector(rng, -1, 0),
                      random_keys(rng, -1, 0), random_keys(rng), first=False,
                      biases=[-128 + 17 * j for j in range(15)] + [127],
                      state=prior_state(rng)))

    # Key masks
    cases.append(Case("mask 0x00ff", random_vector(rng, -2, 1), random_keys(rng, -2, 1),
                      random_keys(rng), mask=0x00FF))
    cases.append(Case("mask 0xa5c3, middle", random_vector(rng, -2, 1),
                      random_keys(rng, -2, 1), random_keys(rng), first=False, mask=0xA5C3,
                      state=prior_state(rng)))
    hidden_keys = random_keys(rng, -4, 3)
    hidden_keys[9] = fill(127)
    cases.append(Case("masked key holds the top score, last", fill(127), hidden_keys,
                      random_keys(rng), last=True, mask=1 << 9, gate=random_vector(rng)))
    cases.append(Case("all masked, first", random_vector(rng), random_keys(rng),
                      random_keys(rng), mask=0xFFFF))
    cases.append(Case("all masked, first and last", random_vector(rng), random_keys(rng),
                      random_keys(rng), last=True, mask=0xFFFF, gate=random_vector(rng)))
    cases.append(Case("all masked, middle", random_vector(rng), random_keys(rng),
                      random_keys(rng), first=False, mask=0xFFFF, state=prior_state(rng)))
    cases.append(Case("all masked, last", random_vector(rng), random_keys(rng),
                      random_keys(rng), first=False, last=True, mask=0xFFFF,
                      state=prior_state(rng), gate=random_vector(rng)))
    cases.append(Case("single key 15, first and last", random_vector(rng), random_keys(rng),
                      random_keys(rng), last=True, mask=0x7FFF, gate=random_vector(rng)))

    # Running maximum across tiles
    def rising():
        return Case("max rises, alpha < 1", random_vector(rng, -2, 1), random_keys(rng, -2, 1),
                    random_keys(rng), first=False, biases=[rng.randint(-8, 7) for _ in range(16)],
                    state=prior_state(rng))
    cases.append(search(rising, lambda case: 2048 < case.detail.alpha < 32000
                        and spread(case) and case.state.sum > 128))


    def staying():
        return Case("max stays, alpha = 1", random_vector(rng, -2, 1), random_keys(rng, -2, 1),
                    random_keys(rng), first=False, biases=[rng.randint(-8, 7) for _ in range(16)],
                    state=prior_state(rng))
    cases.append(search(staying, lambda case: case.detail.alpha == 32768
                        and spread(case)))

    cases.append(Case("max rises far, alpha = 0", fill(127), [fill(127)] * 16,
                      random_keys(rng), first=False, state=prior_state(rng)))

    # Raise the maximum from -1 to 0
    q, keys, biases = state_at(-1)
    small_rise = model.softmax_tile(q, keys, random_keys(rng), biases, 0,
                                    model.initial_state()).state
    cases.append(Case("max rises by 1, alpha just below 1", fill(0), [fill(0)] * 16,
                      random_keys(rng), first=False, state=small_rise))
    masked_state = model.softmax_tile(fill(0), [fill(0)] * 16, [fill(0)] * 16, [0] * 16,
                                      0xFFFF, model.initial_state()).state
    cases.append(Case("after an all-masked first tile", random_vector(rng, -2, 1),
                      random_keys(rng, -2, 1), random_keys(rng), first=False,
                      state=masked_state))
    cases.append(Case("tied top scores", fill(3), [fill(3)] * 8 + random_keys(rng, -3, 2)[:8],
                      random_keys(rng)))

    # Accumulator limit and output saturation
    cases += limit_cases()
    cases.append(saturating_case())
    cases.append(Case("o saturates high, gate 127", fill(0), [fill(0)] * 16,
                      [fill(0)] * 16, first=False, last=True, mask=0xFFFF,
                      state=model.State(0, 128, fill((1 << 27) - 1)), gate=fill(127)))
    cases.append(Case("o saturates low, gate -128", fill(0), [fill(0)] * 16,
                      [fill(0)] * 16, first=False, last=True, mask=0xFFFF,
                      state=model.State(0, 128, fill(-(1 << 27))), gate=fill(-128)))
    gate_mix = [(-128, 127, 0, -1, 1)[e % 5] for e in range(32)]
    cases.append(Case("gate extremes", random_vector(rng, -2, 1), random_keys(rng, -2, 1),
                      random_keys(rng), first=False, last=True, state=prior_state(rng),
                      gate=gate_mix))

    # Random tiles
    for index in range(6):
        amplitude = (1, 2, 4, 128)[index % 4]
        first = index % 3 == 0
        cases.append(Case(f"random {index}", random_vector(rng, -amplitude, amplitude - 1),
                          random_keys(rng, -amplitude, amplitude - 1), random_keys(rng),
                          direction=index % 2, first=first, last=index % 3 == 2,
                          mask=rng.getrandbits(16) & rng.getrandbits(16),
                          biases=[rng.randint(-8, 7) for _ in range(16)],
                          state=None if first else prior_state(rng),
                          gate=random_vector(rng)))
    return cases


def main():
    cases = build_cases()
    lines = ["// generated by tools/gen_cases.py"]
    for number, case in enumerate(cases):
        case.evaluate()
        detail = case.detail
        kind = "first" if case.first else "middle"
        if case.last:
            kind += "+last" if case.first else " last"
        summary = f"m {detail.m} alpha {detail.alpha} sum {detail.state.sum}"
        if case.last:
            summary += f" out[0..3] {case.outputs[:4]}"
        print(f"case {number:2d} {kind:11s} {case.name}: {summary}")
        lines += case.lines()
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {os.path.relpath(OUTPUT, ROOT)}: {len(cases)} cases, "
          f"{len(cases) * LINES_PER_CASE} words")


if __name__ == "__main__":
    main()
