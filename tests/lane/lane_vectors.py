#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lane_vectors.py  Random issue streams and expected lane results
# -----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.sge_model import bf16_multiply, fp32_add  # noqa: E402

TAG_WIDTH     = 10
MAXIMUM_PAIRS = 16
RESET_CYCLES  = 4

BF16_SPECIALS = (
    0x0000, 0x8000,                  # zeros
    0x0001, 0x807F, 0x0040, 0x8011,  # subnormals
    0x7F80, 0xFF80,                  # infinities
    0x7FC0, 0xFFC0, 0x7F81, 0xFF9F,  # NaNs
    0x7F7F, 0xFF7F,                  # largest normals
    0x0080, 0x8080,                  # smallest normals
)


# -----------------------------------------------------------------------------
# Operands
# -----------------------------------------------------------------------------

def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def random_fraction(generator):
    # Sparse fractions give exact halves and so rounding ties.
    choice = generator.random()
    if choice < 0.2:
        return 0
    if choice < 0.35:
        return 1 << generator.randrange(7)
    return generator.randrange(128)


def random_sign(generator):
    return generator.randrange(2)


def operand_pair(generator, product_exponent):
    # Biased exponents of p and q whose product lands near product_exponent.
    p_exponent = generator.randint(max(1, product_exponent - 126), min(254, product_exponent + 126))
    q_exponent = product_exponent + 127 - p_exponent
    q_exponent = min(254, max(1, q_exponent))
    p = bf16(random_sign(generator), p_exponent, random_fraction(generator))
    q = bf16(random_sign(generator), q_exponent, random_fraction(generator))
    return p, q


def unit_pair(generator):
    return operand_pair(generator, 127 + generator.randint(-3, 3))


def spread_pair(generator):
    return operand_pair(generator, 127 + generator.randint(-40, 40))


def wide_pair(generator):
    p = bf16(random_sign(generator), generator.randint(1, 254), random_fraction(generator))
    q = bf16(random_sign(generator), generator.randint(1, 254), random_fraction(generator))
    return p, q


def tiny_pair(generator):
    return operand_pair(generator, generator.randint(-2, 8))


def huge_pair(generator):
    return operand_pair(generator, generator.randint(246, 256))


def special_pair(generator):
    p = generator.choice(BF16_SPECIALS)
    q = generator.choice(BF16_SPECIALS) if generator.random() < 0.3 else unit_pair(generator)[1]
    return (p, q) if generator.random() < 0.5 else (q, p)


def mixed_pair(generator):
    choice = generator.random()
    if choice < 0.35:
        return unit_pair(generator)
    if choice < 0.65:
        return spread_pair(generator)
    if choice < 0.75:
        return wide_pair(generator)
    if choice < 0.82:
        return tiny_pair(generator)
    if choice < 0.89:
        return huge_pair(generator)
    return special_pair(generator)


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

def cancelling_pairs(generator, count, draw):
    # Each pair is followed by its negation, which cancels the running sum
    # exactly or down to its rounding residue.
    pairs = []
    while len(pairs) < count:
        p, q = draw(generator)
        pairs.append((p, q))
        if len(pairs) < count:
            pairs.append((p, q ^ 0x8000) if generator.random() < 0.5 else (p ^ 0x8000, q))
    return pairs


def near_pairs(generator, count, exponent):
    # Products of one exponent with close significands cancel to a few bits,
    # and next to the normal limit the residues flush to zero. Signed zero
    # products then meet the flushed sums.
    base = generator.randrange(128)
    pairs = []
    for index in range(count):
        fraction = min(127, max(0, base + generator.randint(-2, 2)))
        sign = index & 1 if generator.random() < 0.8 else random_sign(generator)
        if generator.random() < 0.1:
            pairs.append((bf16(sign, 0, 0), bf16(0, 127, 0)))
        else:
            pairs.append((bf16(sign, exponent + generator.randint(0, 1), fraction), bf16(0, 127, 0)))
    return pairs


def signed_zero_pairs(generator, count):
    # A sum that flushes to a signed zero, then signed zero products.
    one = bf16(0, 127, 0)
    sign = random_sign(generator)
    pairs = [(bf16(sign, 1, 0x40), one), (bf16(sign ^ 1, 1, 0x60), one)]
    for _ in range(count):
        pairs.append((bf16(random_sign(generator), 0, generator.choice((0, 0, 0x11))), one))
    return pairs


def largest_sum_pairs(generator):
    # Three products fill every fraction bit of the largest binade, and a
    # fourth at, below or above half an ulp rounds to infinity or stays.
    one = bf16(0, 127, 0)
    sign = random_sign(generator) << 15
    last = generator.choice((0x7300, 0x7280, 0x7380))
    return [(sign | 0x7F7F, one), (sign | 0x7B7F, one), (sign | 0x777F, one), (sign | last, one)]


def output_pairs(generator):
    count = generator.randint(1, MAXIMUM_PAIRS)
    scenario = generator.random()
    if scenario < 0.03:
        return [(0x0000, 0x0000)]
    if scenario < 0.05:
        return signed_zero_pairs(generator, generator.randint(0, 3))
    if scenario < 0.06:
        return largest_sum_pairs(generator)
    if scenario < 0.35:
        return [mixed_pair(generator) for _ in range(count)]
    if scenario < 0.50:
        return [spread_pair(generator) for _ in range(count)]
    if scenario < 0.62:
        return cancelling_pairs(generator, count, unit_pair)
    if scenario < 0.70:
        return cancelling_pairs(generator, count, tiny_pair)
    if scenario < 0.76:
        return near_pairs(generator, count, 127 + generator.randint(-6, 6))
    if scenario < 0.80:
        return near_pairs(generator, count, generator.randint(1, 3))
    if scenario < 0.88:
        return [tiny_pair(generator) for _ in range(count)]
    if scenario < 0.95:
        return [huge_pair(generator) for _ in range(count)]
    return [special_pair(generator) for _ in range(count)]


def output_sum(pairs):
    total = 0
    for p, q in pairs:
        total = fp32_add(total, bf16_multiply(p, q))
    return total


# -----------------------------------------------------------------------------
# Issue schedule
# -----------------------------------------------------------------------------

class Context:
    def __init__(self):
        self.pairs = []
        self.position = 0
        self.tag = 0
        self.last_issue = -10
        self.ready_cycle = 0


def idle_line(generator):
    return (0, 0, generator.randrange(2), generator.randrange(2), generator.randrange(2),
            generator.randrange(1 << TAG_WIDTH), generator.randrange(1 << 16), generator.randrange(1 << 16))


def schedule(generator, outputs, latency):
    stimulus = []
    expected = []
    pending = {}
    contexts = [Context(), Context()]
    started = 0
    idle_chance = 0.0

    # Reset at start
    for _ in range(RESET_CYCLES):
        stimulus.append((1,) + idle_line(generator)[1:])

    while started < outputs or any(context.pairs for context in contexts):
        cycle = len(stimulus)

        # Traffic phases, from back-to-back to sparse
        if cycle % 200 == 0:
            idle_chance = generator.choice((0.0, 0.0, 0.1, 0.4, 0.8))

        # Reset in flight
        # Resets of one cycle check every valid flag, since a longer reset
        # also clears a flag that a stage missed on the next edge.
        if started > 0 and generator.random() < 0.002:
            for _ in range(generator.randint(1, 3)):
                line = idle_line(generator)
                stimulus.append((1, generator.randrange(2)) + line[2:])
            for context in contexts:
                context.pairs = []
                context.last_issue = -10
            for issue_cycle in list(pending):
                if issue_cycle + latency > cycle:
                    del pending[issue_cycle]
            continue

        # New outputs
        for context in contexts:
            if not context.pairs and started < outputs:
                context.pairs = output_pairs(generator)
                context.position = 0
                context.tag = generator.randrange(1 << TAG_WIDTH)
                started += 1

        eligible = [index for index, context in enumerate(contexts)
                    if context.pairs and cycle - context.last_issue >= 2 and cycle >= context.ready_cycle]
        if not eligible or generator.random() < idle_chance:
            stimulus.append(idle_line(generator))
            continue

        index = generator.choice(eligible)
        context = contexts[index]
        p, q = context.pairs[context.position]
        first = context.position == 0
        last = context.position == len(context.pairs) - 1
        stimulus.append((0, 1, index, int(first), int(last), context.tag if last else generator.randrange(1 << TAG_WIDTH), p, q))
        context.last_issue = cycle
        if generator.random() < 0.1:
            context.ready_cycle = cycle + generator.randint(2, 12)
        context.position += 1
        if last:
            pending[cycle] = (context.tag, output_sum(context.pairs))
            context.pairs = []

    for issue_cycle in sorted(pending):
        tag, value = pending[issue_cycle]
        expected.append((issue_cycle + latency, tag, value))
    return stimulus, expected


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_files(stimulus, expected, directory):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "stimulus.hex", "w") as stream:
        for reset, valid, context, first, last, tag, p, q in stimulus:
            stream.write(f"{reset:x} {valid:x} {context:x} {first:x} {last:x} {tag:03x} {p:04x} {q:04x}\n")
    with open(directory / "expected.hex", "w") as stream:
        for cycle, tag, value in expected:
            stream.write(f"{cycle:08x} {tag:03x} {value:08x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Lane test vectors")
    parser.add_argument("--outputs", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--latency", type=int, required=True)
    parser.add_argument("--directory", type=Path, required=True)
    arguments = parser.parse_args(argv)

    generator = random.Random(arguments.seed)
    stimulus, expected = schedule(generator, arguments.outputs, arguments.latency)
    write_files(stimulus, expected, arguments.directory)
    print(f"lane vectors: {len(stimulus)} cycles, {len(expected)} results, seed {arguments.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
