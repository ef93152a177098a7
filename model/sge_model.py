#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sge_model.py  Bit-exact reference model of the tile product
# -----------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass

TILE_SIZE       = 16
TILE_ELEMENTS   = 256
VALUES_PER_BEAT = 16
BEAT_BITS       = 256
BEAT_MASK       = (1 << BEAT_BITS) - 1
RESULT_BEATS    = 32

PASSES = ("FWD", "IGRAD", "WGRAD")

BF16_ONE      = 0x3F80
BF16_NEG_ONE  = 0xBF80
BF16_TWO      = 0x4000
BF16_INFINITY = 0x7F80
BF16_NEG_INF  = 0xFF80
BF16_NAN      = 0x7FC0
BF16_NEG_ZERO = 0x8000
BF16_MAXIMUM  = 0x7F7F

FP32_INFINITY = 0x7F800000
FP32_NAN      = 0x7FC00000
FP32_SIGN     = 0x80000000

# Sums are held as integers in units of the smallest subnormal, 2^-149.
FP32_NORMAL_UNITS = 1 << 23


# -----------------------------------------------------------------------------
# Field access
# -----------------------------------------------------------------------------

def popcount(value):
    return bin(value).count("1")


def bf16_value(sign, exponent, fraction=0):
    return (sign << 15) | ((exponent + 127) << 7) | fraction


def bf16_is_nan(value):
    return (value & 0x7F80) == 0x7F80 and (value & 0x7F) != 0


def fp32_is_nan(value):
    return (value & 0x7F800000) == 0x7F800000 and (value & 0x7FFFFF) != 0


def fp32_is_infinity(value):
    return (value & 0x7FFFFFFF) == FP32_INFINITY


# -----------------------------------------------------------------------------
# BF16 multiply
# -----------------------------------------------------------------------------

def bf16_multiply(p, q):
    sign = ((p ^ q) & 0x8000) << 16
    p_exponent = (p >> 7) & 0xFF
    q_exponent = (q >> 7) & 0xFF

    # specials
    if bf16_is_nan(p) or bf16_is_nan(q):
        return FP32_NAN
    if p_exponent == 0xFF or q_exponent == 0xFF:
        if p_exponent == 0 or q_exponent == 0:
            return FP32_NAN
        return sign | FP32_INFINITY
    if p_exponent == 0 or q_exponent == 0:
        return sign

    # exact significand product, 15 or 16 bits
    significand = (0x80 | (p & 0x7F)) * (0x80 | (q & 0x7F))
    exponent = p_exponent + q_exponent - 127
    if significand >= 1 << 15:
        exponent += 1
        fraction = (significand - (1 << 15)) << 8
    else:
        fraction = (significand - (1 << 14)) << 9

    # range
    if exponent >= 0xFF:
        return sign | FP32_INFINITY
    if exponent <= 0:
        return sign
    return sign | (exponent << 23) | fraction


# -----------------------------------------------------------------------------
# FP32 add
# -----------------------------------------------------------------------------

def fp32_units(value):
    exponent = (value >> 23) & 0xFF
    fraction = value & 0x7FFFFF
    if exponent == 0:
        magnitude = fraction
    else:
        magnitude = (fraction | (1 << 23)) << (exponent - 1)
    return -magnitude if value & FP32_SIGN else magnitude


def fp32_from_units(total):
    sign = FP32_SIGN if total < 0 else 0
    magnitude = abs(total)

    # subnormal sums are exact and flushed
    if magnitude < FP32_NORMAL_UNITS:
        return sign

    # round to nearest even at 24 bits
    shift = magnitude.bit_length() - 24
    significand = magnitude
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1

    exponent = shift + 1
    if exponent >= 0xFF:
        return sign | FP32_INFINITY
    return sign | (exponent << 23) | (significand - (1 << 23))


def fp32_add(x, y):
    # specials
    if fp32_is_nan(x) or fp32_is_nan(y):
        return FP32_NAN
    if fp32_is_infinity(x) and fp32_is_infinity(y) and x != y:
        return FP32_NAN
    if fp32_is_infinity(x):
        return x
    if fp32_is_infinity(y):
        return y

    total = fp32_units(x) + fp32_units(y)
    if total == 0:
        return FP32_SIGN if x == FP32_SIGN and y == FP32_SIGN else 0
    return fp32_from_units(total)


def accumulate(pairs):
    total = 0
    for p, q in pairs:
        total = fp32_add(total, bf16_multiply(p, q))
    return total


# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Tile:
    bitmap: int
    values: tuple

    def __post_init__(self):
        if not 0 <= self.bitmap <= BEAT_MASK:
            raise ValueError("bitmap wider than 256 bits")
        if len(self.values) != popcount(self.bitmap):
            raise ValueError("value count differs from the bitmap popcount")


def tile_beat_count(bitmap):
    return 1 + (popcount(bitmap) + VALUES_PER_BEAT - 1) // VALUES_PER_BEAT


def tile_from_matrix(matrix):
    bitmap = 0
    values = []
    for row in range(TILE_SIZE):
        for column in range(TILE_SIZE):
            value = matrix[row][column]
            if value is not None:
                bitmap |= 1 << (TILE_SIZE * row + column)
                values.append(value & 0xFFFF)
    return Tile(bitmap, tuple(values))


def tile_matrix(tile):
    matrix = [[None] * TILE_SIZE for _ in range(TILE_SIZE)]
    index = 0
    for position in range(TILE_ELEMENTS):
        if tile.bitmap >> position & 1:
            matrix[position // TILE_SIZE][position % TILE_SIZE] = tile.values[index]
            index += 1
    return matrix


def transpose_matrix(matrix):
    return [[matrix[row][column] for row in range(TILE_SIZE)] for column in range(TILE_SIZE)]


def transpose_tile(tile):
    return tile_from_matrix(transpose_matrix(tile_matrix(tile)))


def encode_tile(tile):
    beats = [tile.bitmap]
    for start in range(0, len(tile.values), VALUES_PER_BEAT):
        beat = 0
        for slot, value in enumerate(tile.values[start:start + VALUES_PER_BEAT]):
            beat |= value << (16 * slot)
        beats.append(beat)
    return beats


def decode_tile(beats):
    if not beats:
        raise ValueError("a tile needs its bitmap beat")
    bitmap = beats[0]
    if len(beats) != tile_beat_count(bitmap):
        raise ValueError(f"tile of {len(beats)} beats, the bitmap needs {tile_beat_count(bitmap)}")
    values = []
    for index in range(popcount(bitmap)):
        beat = beats[1 + index // VALUES_PER_BEAT]
        values.append(beat >> (16 * (index % VALUES_PER_BEAT)) & 0xFFFF)
    return Tile(bitmap, tuple(values))


# -----------------------------------------------------------------------------
# Passes
# -----------------------------------------------------------------------------

def pass_operands(pass_name, a, b):
    a_matrix = tile_matrix(a)
    b_matrix = tile_matrix(b)
    if pass_name == "FWD":
        return a_matrix, b_matrix
    if pass_name == "IGRAD":
        return a_matrix, transpose_matrix(b_matrix)
    if pass_name == "WGRAD":
        return transpose_matrix(a_matrix), b_matrix
    raise ValueError(f"unknown pass {pass_name}")


def pass_tiles(pass_name, p, q):
    # tiles A and B whose pass computes P x Q
    if pass_name == "FWD":
        return tile_from_matrix(p), tile_from_matrix(q)
    if pass_name == "IGRAD":
        return tile_from_matrix(p), tile_from_matrix(transpose_matrix(q))
    if pass_name == "WGRAD":
        return tile_from_matrix(transpose_matrix(p)), tile_from_matrix(q)
    raise ValueError(f"unknown pass {pass_name}")


def matrix_product(p, q):
    result = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    for row in range(TILE_SIZE):
        for column in range(TILE_SIZE):
            pairs = [(p[row][k], q[k][column]) for k in range(TILE_SIZE)
                     if p[row][k] is not None and q[k][column] is not None]
            result[row][column] = accumulate(pairs)
    return result


def tile_product(pass_name, a, b):
    p, q = pass_operands(pass_name, a, b)
    return matrix_product(p, q)


# -----------------------------------------------------------------------------
# Result beats
# -----------------------------------------------------------------------------

def result_beats(result):
    beats = []
    for column in range(TILE_SIZE):
        for half in range(2):
            data = 0
            for offset in range(8):
                data |= result[8 * half + offset][column] << (32 * offset)
            beats.append((column, half, data))
    return beats


def result_matrix(beats):
    if sorted((column, half) for column, half, _ in beats) != \
            [(column, half) for column in range(TILE_SIZE) for half in range(2)]:
        raise ValueError("result beats must cover every column and half once")
    result = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    for column, half, data in beats:
        for offset in range(8):
            result[8 * half + offset][column] = data >> (32 * offset) & 0xFFFFFFFF
    return result


# -----------------------------------------------------------------------------
# Random tiles
# -----------------------------------------------------------------------------

# Only getrandbits is used, so a seed gives the same tiles on every Python 3.
def random_below(generator, limit):
    bits = max(1, (limit - 1).bit_length())
    while True:
        value = generator.getrandbits(bits)
        if value < limit:
            return value


def random_value(generator, kind):
    if kind == "any":
        return generator.getrandbits(16)
    sign = generator.getrandbits(1)
    exponent = random_below(generator, 15) - 7
    return bf16_value(sign, exponent, generator.getrandbits(7))


def random_tile(generator, density, kind="normal"):
    count = round(density * TILE_ELEMENTS)
    positions = list(range(TILE_ELEMENTS))
    for index in range(count):
        pick = index + random_below(generator, TILE_ELEMENTS - index)
        positions[index], positions[pick] = positions[pick], positions[index]
    bitmap = 0
    for position in positions[:count]:
        bitmap |= 1 << position
    values = tuple(random_value(generator, kind) for _ in range(count))
    return Tile(bitmap, values)


# -----------------------------------------------------------------------------
# Directed cases
# -----------------------------------------------------------------------------

def matrix_from(entries):
    matrix = [[None] * TILE_SIZE for _ in range(TILE_SIZE)]
    for (row, column), value in entries.items():
        matrix[row][column] = value
    return matrix


def filled_matrix(value):
    return [[value] * TILE_SIZE for _ in range(TILE_SIZE)]


def random_matrix(seed, density):
    return tile_matrix(random_tile(random.Random(seed), density))


def directed_cases():
    ones = filled_matrix(BF16_ONE)
    cases = [
        ("empty_tiles", matrix_from({}), matrix_from({})),
        ("empty_p", matrix_from({}), ones),
        ("dense_ones", ones, ones),
        ("identity", matrix_from({(k, k): BF16_ONE for k in range(16)}), random_matrix(7, 0.5)),
    ]

    # NaN operands, signalling and negative NaN included
    cases.append(("nan_operands",
                  matrix_from({(0, 0): BF16_ONE, (0, 3): BF16_NAN, (5, 0): 0xFF81, (9, 9): 0x7F81}),
                  matrix_from({**{(3, j): BF16_ONE for j in range(16)},
                               **{(0, j): BF16_TWO for j in range(0, 16, 2)},
                               (9, 4): BF16_ONE})))

    # infinity times zero, subnormal and finite
    cases.append(("infinity_times_zero",
                  matrix_from({(1, 2): BF16_INFINITY, (2, 2): BF16_NEG_INF}),
                  matrix_from({(2, 0): 0x0000, (2, 1): 0x0001, (2, 2): BF16_NEG_ZERO,
                               (2, 3): BF16_ONE, (2, 4): BF16_NEG_ONE, (2, 5): 0x807F})))

    # opposite infinities and infinity plus finite
    cases.append(("opposite_infinities",
                  matrix_from({(4, 0): BF16_INFINITY, (4, 1): BF16_NEG_INF,
                               (6, 0): BF16_INFINITY, (6, 1): BF16_ONE,
                               (7, 0): BF16_NEG_ONE, (7, 1): BF16_NEG_INF}),
                  matrix_from({**{(0, j): BF16_ONE for j in range(16)},
                               **{(1, j): BF16_ONE for j in range(8)}})))

    # product overflow to infinity
    cases.append(("product_overflow",
                  matrix_from({(0, 0): bf16_value(0, 100), (1, 1): BF16_MAXIMUM,
                               (2, 0): bf16_value(1, 100)}),
                  matrix_from({(0, 0): bf16_value(0, 28), (0, 1): bf16_value(0, 27, 0x7F),
                               (0, 2): bf16_value(1, 28), (1, 3): BF16_MAXIMUM,
                               (1, 4): bf16_value(1, 127, 0x7F)})))

    # product underflow to signed zero
    cases.append(("product_underflow",
                  matrix_from({(0, 0): bf16_value(0, -70), (1, 0): bf16_value(0, -70, 1),
                               (2, 0): bf16_value(1, -70)}),
                  matrix_from({(0, 0): bf16_value(0, -57), (0, 1): bf16_value(0, -56),
                               (0, 2): bf16_value(1, -57), (0, 3): bf16_value(0, -57, 0x7F)})))

    # sum overflow, the FP32 maximum plus half an ulp rounds to infinity
    cases.append(("sum_overflow",
                  matrix_from({(0, 0): BF16_MAXIMUM, (0, 1): 0x7B7F, (0, 2): 0x777F,
                               (0, 3): bf16_value(0, 103), (0, 4): bf16_value(0, 102),
                               (1, 0): bf16_value(0, 127, 0x40), (1, 1): bf16_value(0, 127, 0x40),
                               (2, 0): bf16_value(1, 127, 0x40), (2, 1): bf16_value(1, 127, 0x40)}),
                  matrix_from({(0, 0): BF16_ONE, (1, 0): BF16_ONE, (2, 0): BF16_ONE, (3, 0): BF16_ONE,
                               (0, 1): BF16_ONE, (1, 1): BF16_ONE, (2, 1): BF16_ONE, (4, 1): BF16_ONE,
                               (0, 2): BF16_NEG_ONE, (1, 2): BF16_NEG_ONE, (2, 2): BF16_NEG_ONE,
                               (3, 2): BF16_NEG_ONE})))

    # subnormal inputs are signed zeros
    cases.append(("subnormal_inputs",
                  matrix_from({(0, 0): 0x0001, (0, 1): 0x8001, (0, 2): 0x007F, (0, 3): 0x807F,
                               (1, 0): 0x0001, (1, 5): BF16_ONE}),
                  matrix_from({**{(k, j): BF16_ONE for k in range(4) for j in range(4)},
                               (0, 8): BF16_INFINITY, (5, 8): BF16_ONE})))

    # subnormal sums flush to signed zero, and -0 + -0 stays -0
    cases.append(("subnormal_sum",
                  matrix_from({(0, 0): bf16_value(1, -126, 0x40), (0, 1): bf16_value(0, -126),
                               (0, 2): BF16_NEG_ZERO,
                               (1, 0): bf16_value(0, -126, 0x40), (1, 1): bf16_value(1, -126)}),
                  matrix_from({(0, 0): BF16_ONE, (1, 0): BF16_ONE, (2, 0): BF16_ONE,
                               (0, 1): BF16_ONE, (1, 1): BF16_ONE,
                               (0, 2): BF16_ONE,
                               (0, 3): BF16_NEG_ONE, (1, 3): BF16_NEG_ONE})))

    # cancellation and rounding ties
    cases.append(("cancellation_and_ties",
                  matrix_from({(0, 0): BF16_ONE, (0, 1): bf16_value(0, -24), (0, 2): BF16_NEG_ONE,
                               (1, 0): BF16_ONE, (1, 1): bf16_value(0, -23), (1, 2): bf16_value(0, -24),
                               (2, 0): BF16_ONE, (2, 1): bf16_value(0, -24, 1),
                               (3, 0): 0x3F81, (3, 1): BF16_NEG_ONE,
                               (4, 0): BF16_NEG_ONE, (4, 1): bf16_value(1, -24),
                               (5, 0): bf16_value(0, 24), (5, 1): BF16_ONE, (5, 2): bf16_value(1, 24)}),
                  matrix_from({(0, 0): BF16_ONE, (1, 0): BF16_ONE, (2, 0): BF16_ONE,
                               (0, 1): 0x3F81, (1, 1): BF16_NEG_ONE,
                               (1, 2): BF16_ONE, (2, 2): BF16_ONE})))

    # present elements holding signed zeros
    cases.append(("zero_values",
                  [[BF16_NEG_ZERO if (row + k) % 2 else 0x0000 for k in range(16)] for row in range(16)],
                  matrix_from({(k, j): (BF16_ONE if j % 3 else BF16_NEG_ONE)
                               for k in range(16) for j in range(12)})))

    # random signs and magnitudes
    cases.append(("random_mixed", random_matrix(11, 0.5), random_matrix(12, 0.5)))
    cases.append(("random_sparse", random_matrix(13, 0.06), random_matrix(14, 0.06)))
    cases.append(("random_dense", random_matrix(15, 1.0), random_matrix(16, 1.0)))
    return cases


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

FORMAT_HELP = """\
vector file format:
  One item a line, '#' starts a comment line, and the first line names the
  generator. Each case is:
    case INDEX PASS NAME
    tile a COUNT           then COUNT lines: beat HEX
    tile b COUNT           then COUNT lines: beat HEX
    result COLUMN HALF HEX 32 lines, column 0 to 15, half 0 then 1
    end
  HEX is one 256-bit beat in 64 hex digits, bit 255 first. A tile is its
  bitmap beat (bit 16r+c marks element (r,c)) and ceil(n/16) value beats
  (value v in bits 16(v mod 16)+15..16(v mod 16) of value beat v/16). A result
  beat holds C[8*HALF+q][COLUMN] in bits 32q+31..32q. A and B are the tiles
  of the PRODUCT descriptor, so each result is PASS applied to them.

random tiles hold exactly round(256*density) elements at uniformly chosen
positions. Values are 'normal' (random sign, exponent -7 to 7, random
fraction) or 'any' (every 16-bit pattern, NaN, infinity and subnormal
included). Directed cases give every pass the same P and Q, so their results
agree across passes.
"""


@dataclass
class VectorCase:
    index: int
    pass_name: str
    name: str
    a: Tile
    b: Tile
    beats: list


def beat_text(value):
    return f"{value:064x}"


def case_lines(case):
    lines = [f"case {case.index} {case.pass_name} {case.name}"]
    for label, tile in (("a", case.a), ("b", case.b)):
        beats = encode_tile(tile)
        lines.append(f"tile {label} {len(beats)}")
        lines.extend(f"beat {beat_text(beat)}" for beat in beats)
    for column, half, data in case.beats:
        lines.append(f"result {column} {half} {beat_text(data)}")
    lines.append("end")
    return lines


def make_case(index, pass_name, name, a, b):
    return VectorCase(index, pass_name, name, a, b, result_beats(tile_product(pass_name, a, b)))


def write_vectors(cases, generator_line, stream):
    stream.write(f"# generator: {generator_line}\n")
    for case in cases:
        stream.write("\n".join(case_lines(case)) + "\n")


def read_tile(lines, position, label):
    keyword, name, count = lines[position].split()
    if keyword != "tile" or name != label:
        raise ValueError(f"expected tile {label}: {lines[position]}")
    beats = []
    for offset in range(int(count)):
        keyword, text = lines[position + 1 + offset].split()
        if keyword != "beat":
            raise ValueError(f"expected beat: {lines[position + 1 + offset]}")
        beats.append(int(text, 16))
    return decode_tile(beats), position + 1 + int(count)


def read_vectors(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    cases = []
    position = 0
    while position < len(lines):
        keyword, index, pass_name, name = lines[position].split()
        if keyword != "case":
            raise ValueError(f"expected case: {lines[position]}")
        a, position = read_tile(lines, position + 1, "a")
        b, position = read_tile(lines, position, "b")
        beats = []
        for line in lines[position:position + RESULT_BEATS]:
            keyword, column, half, data = line.split()
            if keyword != "result":
                raise ValueError(f"expected result: {line}")
            beats.append((int(column), int(half), int(data, 16)))
        position += RESULT_BEATS
        if lines[position] != "end":
            raise ValueError(f"expected end: {lines[position]}")
        position += 1
        cases.append(VectorCase(int(index), pass_name, name, a, b, beats))
    return cases


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def selected_passes(choice):
    return PASSES if choice == "all" else (choice,)


def random_cases(arguments):
    generator = random.Random(arguments.seed)
    cases = []
    for pass_name in selected_passes(arguments.pass_name):
        for number in range(arguments.count):
            a = random_tile(generator, arguments.density, arguments.values)
            b = random_tile(generator, arguments.density, arguments.values)
            cases.append(make_case(len(cases), pass_name, f"random_{number}", a, b))
    return cases


def directed_vector_cases(arguments):
    cases = []
    for pass_name in selected_passes(arguments.pass_name):
        for name, p, q in directed_cases():
            a, b = pass_tiles(pass_name, p, q)
            cases.append(make_case(len(cases), pass_name, name, a, b))
    return cases


def generator_line(arguments):
    words = ["python3 -m model.sge_model", arguments.command, "--pass", arguments.pass_name]
    if arguments.command == "random":
        words += ["--density", f"{arguments.density:g}", "--seed", str(arguments.seed),
                  "--count", str(arguments.count), "--values", arguments.values]
    return " ".join(words)




def argument_parser():
    parser = argparse.ArgumentParser(
        prog="python3 -m model.sge_model",
        description="Write tile-product vectors from the bit-exact reference model.",
        epilog=FORMAT_HELP,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    random_command = commands.add_parser("random", help="random tiles at a given density",
                                         epilog=FORMAT_HELP,
                                         formatter_class=argparse.RawDescriptionHelpFormatter)
    random_command.add_argument("--density", type=float, default=0.5, help="share of present elements (0 to 1)")
    random_command.add_argument("--seed", type=int, default=1)
    random_command.add_argument("--count", type=int, default=8, help="products per pass")
    random_command.add_argument("--values", choices=("normal", "any"), default="normal")

    directed_command = commands.add_parser("directed", help="FP special cases and edge tiles",
                                           epilog=FORMAT_HELP,
                                           formatter_class=argparse.RawDescriptionHelpFormatter)

    for command in (random_command, directed_command):
        command.add_argument("--pass", dest="pass_name", choices=PASSES + ("all",), default="all")
        command.add_argument("--output", help="vector file (default: standard output)")
    return parser


def main(argv=None):
    arguments = argument_parser().parse_args(argv)
    if arguments.command == "random" and not 0.0 <= arguments.density <= 1.0:
        raise SystemExit("density must lie between 0 and 1")
    cases = random_cases(arguments) if arguments.command == "random" else directed_vector_cases(arguments)
    if arguments.output:
        with open(arguments.output, "w") as stream:
            write_vectors(cases, generator_line(arguments), stream)
    else:
        write_vectors(cases, generator_line(arguments), sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
