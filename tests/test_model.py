# -----------------------------------------------------------------------------
# test_model.py  Reference and cycle model checks
# -----------------------------------------------------------------------------

import pathlib
import random

import numpy as np
import pytest

from model import sge_cycles
from model import sge_model as sge
from model.sge_model import (BF16_INFINITY, BF16_NEG_INF, BF16_NEG_ZERO, BF16_ONE, FP32_NAN, PASSES,
                             Tile, bf16_multiply, bf16_value, fp32_add)

CASES = pathlib.Path(__file__).resolve().parent / "cases"
DENSITIES = (0.0, 0.06, 0.5, 1.0)

FP32_MAXIMUM = 0x7F7FFFFF
FP32_ONE     = 0x3F800000


# -----------------------------------------------------------------------------
# numpy float32 reference with flushing
# -----------------------------------------------------------------------------

def as_float32(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def as_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def flushed(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    bits = np.where(exponent == 0, bits & 0x80000000, bits)
    return np.where((exponent == 0xFF) & (fraction != 0), FP32_NAN, bits).astype(np.uint32)


def numpy_multiply(p, q):
    p = np.asarray(p, dtype=np.uint32) << 16
    q = np.asarray(q, dtype=np.uint32) << 16
    with np.errstate(all="ignore"):
        return flushed(as_bits(as_float32(flushed(p)) * as_float32(flushed(q))))


def numpy_add(x, y):
    with np.errstate(all="ignore"):
        return flushed(as_bits(as_float32(x) + as_float32(y)))


def numpy_product(p, q):
    # sequential float32 sums over ascending k, every output at once
    accumulator = np.zeros((16, 16), dtype=np.uint32)
    for k in range(16):
        p_column = np.array([[p[row][k] if p[row][k] is not None else 0] for row in range(16)], dtype=np.uint32)
        q_row = np.array([[q[k][column] if q[k][column] is not None else 0 for column in range(16)]],
                         dtype=np.uint32)
        present = np.array([[p[row][k] is not None and q[k][column] is not None for column in range(16)]
                            for row in range(16)])
        products = numpy_multiply(np.broadcast_to(p_column, (16, 16)), np.broadcast_to(q_row, (16, 16)))
        accumulator = np.where(present, numpy_add(accumulator, products), accumulator)
    return [[int(value) for value in row] for row in accumulator]


# -----------------------------------------------------------------------------
# Operand values
# -----------------------------------------------------------------------------

BF16_SPECIALS = (0x0000, 0x8000, 0x0001, 0x8001, 0x007F, 0x807F, 0x0080, 0x8080, 0x3F80, 0xBF80,
                 0x3F81, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0xFF81, 0x0100,
                 0x1F80, 0x2000, 0x5F80, 0x6000, 0x4000, 0xC000, 0x7F00, 0x00FF)

FP32_SPECIALS = (0x00000000, 0x80000000, 0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x3F800000,
                 0xBF800000, 0x3F800001, 0x33800000, 0xB3800000, 0x33800001, 0x34000000, 0x7F7FFFFF,
                 0xFF7FFFFF, 0x73000000, 0x72FFFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
                 0xFFC00000, 0x4B800000, 0x00000001, 0x807FFFFF)


def random_fp32_pairs(generator, count):
    # raw patterns, near cancellation, and exponent gaps around the rounding point
    pairs = []
    for index in range(count):
        x = generator.getrandbits(32)
        kind = index % 4
        if kind == 0:
            y = generator.getrandbits(32)
        elif kind == 1:
            y = (x ^ 0x80000000) ^ generator.getrandbits(generator.choice((1, 4, 12, 23)))
        else:
            exponent = (x >> 23) & 0xFF
            gap = generator.randrange(0, 30) if kind == 2 else generator.choice((23, 24, 25))
            fraction = 0 if generator.getrandbits(1) else generator.getrandbits(23)
            y = (generator.getrandbits(1) << 31) | (max(exponent - gap, 0) << 23) | fraction
        pairs.append((x, y))
    return pairs


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def test_multiply_matches_numpy_on_specials():
    p, q = zip(*[(a, b) for a in BF16_SPECIALS for b in BF16_SPECIALS])
    expected = numpy_multiply(p, q)
    assert [bf16_multiply(a, b) for a, b in zip(p, q)] == [int(value) for value in expected]


def test_multiply_matches_numpy_on_random_patterns():
    generator = random.Random(5)
    p = [generator.getrandbits(16) for _ in range(40000)]
    q = [generator.getrandbits(16) for _ in range(40000)]
    expected = numpy_multiply(p, q)
    assert [bf16_multiply(a, b) for a, b in zip(p, q)] == [int(value) for value in expected]


def test_add_matches_numpy_on_specials():
    x, y = zip(*[(a, b) for a in FP32_SPECIALS for b in FP32_SPECIALS])
    expected = numpy_add(x, y)
    assert [fp32_add(a, b) for a, b in zip(x, y)] == [int(value) for value in expected]


def test_add_matches_numpy_on_random_patterns():
    x, y = zip(*random_fp32_pairs(random.Random(6), 80000))
    expected = numpy_add(x, y)
    assert [fp32_add(a, b) for a, b in zip(x, y)] == [int(value) for value in expected]


@pytest.mark.parametrize("x, y, total", [
    (FP32_ONE, 0x33800000, FP32_ONE),                     # 1 + 2^-24, tie to even
    (0x3F800001, 0x33800000, 0x3F800002),                 # odd significand, tie rounds up
    (FP32_ONE, 0x33800001, 0x3F800001),                   # above the tie
    (0xBF800000, 0xB3800000, 0xBF800000),                 # negative tie
    (0x80000000, 0x80000000, 0x80000000),                 # -0 + -0
    (0x00000000, 0x80000000, 0x00000000),                 # +0 + -0
    (0x3FC00000, 0xBFC00000, 0x00000000),                 # exact cancellation
    (0x80C00000, 0x00800000, 0x80000000),                 # subnormal sum keeps its sign
    (0x00C00000, 0x80800000, 0x00000000),
    (FP32_MAXIMUM, 0x73000000, 0x7F800000),               # half an ulp over the maximum
    (FP32_MAXIMUM, 0x72FFFFFF, FP32_MAXIMUM),             # just under half an ulp
    (0xFF7FFFFF, 0xF3000000, 0xFF800000),
    (0x7F800000, 0xFF800000, FP32_NAN),                   # opposite infinities
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0xFFC00001, 0x3F800000, FP32_NAN),                   # NaN made quiet and positive
])
def test_add_directed(x, y, total):
    assert fp32_add(x, y) == total
    assert fp32_add(y, x) == total


@pytest.mark.parametrize("p, q, product", [
    (BF16_INFINITY, 0x0000, FP32_NAN),
    (BF16_INFINITY, 0x0001, FP32_NAN),                    # a subnormal input is zero
    (BF16_NEG_INF, BF16_ONE, 0xFF800000),
    (0x8001, BF16_ONE, 0x80000000),
    (0x0001, 0x8080, 0x80000000),
    (bf16_value(0, 100), bf16_value(0, 28), 0x7F800000),  # 2^128
    (bf16_value(0, 100), bf16_value(0, 27, 0x7F), 0x7F7F0000),
    (bf16_value(0, -70), bf16_value(0, -57), 0x00000000),  # 2^-127
    (bf16_value(1, -70), bf16_value(0, -56), 0x80800000),  # 2^-126
    (0x3F81, 0x3F81, 0x3F820200),                         # exact 16-bit significand
    (0xFF81, BF16_ONE, FP32_NAN),
])
def test_multiply_directed(p, q, product):
    assert bf16_multiply(p, q) == product
    assert bf16_multiply(q, p) == product


def test_accumulate_reaches_negative_zero():
    pairs = [(bf16_value(1, -126, 0x40), BF16_ONE), (bf16_value(0, -126), BF16_ONE), (BF16_NEG_ZERO, BF16_ONE)]
    assert sge.accumulate(pairs) == 0x80000000
    assert sge.accumulate([(BF16_NEG_ZERO, BF16_ONE)]) == 0x00000000
    assert sge.accumulate([]) == 0x00000000


# -----------------------------------------------------------------------------
# Tile format
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("density", DENSITIES)
def test_tile_round_trip(density):
    generator = random.Random(int(density * 100))
    for _ in range(20):
        tile = sge.random_tile(generator, density, "any")
        beats = sge.encode_tile(tile)
        assert len(beats) == 1 + (round(density * 256) + 15) // 16
        assert all(0 <= beat < 1 << 256 for beat in beats)
        assert sge.decode_tile(beats) == tile
        assert sge.tile_from_matrix(sge.tile_matrix(tile)) == tile
        assert sge.transpose_tile(sge.transpose_tile(tile)) == tile


def test_tile_bit_positions():
    matrix = sge.matrix_from({(0, 1): 0x1111, (2, 15): 0x2222, (15, 0): 0x3333})
    matrix[9] = [0x4000 + column for column in range(16)]
    tile = sge.tile_from_matrix(matrix)
    beats = sge.encode_tile(tile)
    assert beats[0] == (1 << 1) | (1 << 47) | (0xFFFF << 144) | (1 << 240)
    assert len(beats) == 3
    assert beats[1] & 0xFFFF == 0x1111
    assert beats[1] >> 16 & 0xFFFF == 0x2222
    assert beats[1] >> 32 & 0xFFFF == 0x4000
    assert beats[1] >> 240 == 0x400D
    assert beats[2] & 0xFFFF == 0x400E
    assert beats[2] >> 16 & 0xFFFF == 0x400F
    assert beats[2] >> 32 & 0xFFFF == 0x3333
    assert beats[2] >> 48 == 0


def test_tile_length_checked():
    with pytest.raises(ValueError):
        sge.decode_tile([0b111])
    with pytest.raises(ValueError):
        sge.decode_tile([0, 0])
    with pytest.raises(ValueError):
        Tile(0b11, (1,))


def test_result_beat_layout():
    result = [[(row << 8) | column for column in range(16)] for row in range(16)]
    beats = sge.result_beats(result)
    assert len(beats) == 32
    column, half, data = beats[7]
    assert (column, half) == (3, 1)
    assert data >> (32 * 5) & 0xFFFFFFFF == (13 << 8) | 3
    assert sge.result_matrix(beats) == result
    with pytest.raises(ValueError):
        sge.result_matrix(beats[:-1] + beats[:1])


# -----------------------------------------------------------------------------
# Passes
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("density", DENSITIES)
@pytest.mark.parametrize("pass_name", PASSES)
def test_product_matches_numpy(pass_name, density):
    generator = random.Random(hash((pass_name, density)) & 0xFFFF)
    for kind in ("normal", "any"):
        a = sge.random_tile(generator, density, kind)
        b = sge.random_tile(generator, density, kind)
        p, q = sge.pass_operands(pass_name, a, b)
        assert sge.tile_product(pass_name, a, b) == numpy_product(p, q)


@pytest.mark.parametrize("density", DENSITIES)
def test_pass_identities(density):
    generator = random.Random(17)
    for _ in range(3):
        a = sge.random_tile(generator, density, "any")
        b = sge.random_tile(generator, density, "any")
        forward = sge.tile_product("FWD", a, b)
        assert sge.tile_product("WGRAD", a, b) == sge.tile_product("FWD", sge.transpose_tile(a), b)
        assert sge.tile_product("IGRAD", a, b) == sge.tile_product("FWD", a, sge.transpose_tile(b))
        # the exact product commutes and k keeps its order
        assert sge.transpose_matrix(forward) == \
            sge.tile_product("FWD", sge.transpose_tile(b), sge.transpose_tile(a))


def test_empty_and_dense_tiles():
    empty = Tile(0, ())
    dense = sge.tile_from_matrix(sge.filled_matrix(BF16_ONE))
    for pass_name in PASSES:
        assert sge.tile_product(pass_name, empty, dense) == [[0] * 16] * 16
        assert sge.tile_product(pass_name, dense, dense) == [[0x41800000] * 16] * 16


def test_small_integers_match_matmul():
    generator = np.random.default_rng(3)
    integers = generator.integers(-8, 9, size=(2, 16, 16))
    present = generator.random((2, 16, 16)) < 0.5
    a_matrix, b_matrix = (np.where(present[index], integers[index], 0) for index in range(2))
    a, b = (sge.tile_from_matrix([[int(as_bits(np.float32(value))) >> 16 if present[index][row][column] else None
                                   for column, value in enumerate(values)] for row, values in enumerate(matrix)])
            for index, matrix in enumerate((a_matrix, b_matrix)))
    expected = {"FWD": a_matrix @ b_matrix, "IGRAD": a_matrix @ b_matrix.T, "WGRAD": a_matrix.T @ b_matrix}
    for pass_name in PASSES:
        result = np.array(sge.tile_product(pass_name, a, b), dtype=np.uint32).view(np.float32)
        assert np.array_equal(result, expected[pass_name].astype(np.float32))


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def generated_cases(arguments, name):
    path = CASES / name
    assert sge.main(arguments + ["--output", str(path)]) == 0
    text = path.read_text()
    assert text.startswith("# generator: python3 -m model.sge_model ")
    return text, sge.read_vectors(text)


def test_directed_vectors():
    text, cases = generated_cases(["directed"], "model_directed.vec")
    names = [name for name, _, _ in sge.directed_cases()]
    assert len(cases) == 3 * len(names)

    # every pass gives the same result for a directed case
    by_name = {}
    for case in cases:
        assert sge.result_beats(sge.tile_product(case.pass_name, case.a, case.b)) == case.beats
        by_name.setdefault(case.name, []).append(sge.result_matrix(case.beats))
    for name, results in by_name.items():
        assert results[0] == results[1] == results[2], name

    # hand-checked elements
    assert by_name["subnormal_sum"][0][0][0] == 0x80000000
    assert by_name["sum_overflow"][0][0][0] == 0x7F800000
    assert by_name["sum_overflow"][0][0][1] == FP32_MAXIMUM
    assert by_name["cancellation_and_ties"][0][1][0] == 0x3F800002
    assert by_name["cancellation_and_ties"][0][5][0] == 0x00000000
    assert by_name["nan_operands"][0][0] == [FP32_NAN] * 16
    assert by_name["subnormal_inputs"][0][1][8] == FP32_NAN


def test_random_vectors_are_deterministic():
    arguments = ["random", "--density", "0.5", "--seed", "3", "--count", "2", "--values", "any"]
    text, cases = generated_cases(arguments, "model_random.vec")
    again = CASES / "model_random_again.vec"
    sge.main(arguments + ["--output", str(again)])
    assert again.read_text() == text
    again.unlink()
    assert [case.pass_name for case in cases] == ["FWD", "FWD", "IGRAD", "IGRAD", "WGRAD", "WGRAD"]
    for case in cases:
        assert sge.popcount(case.a.bitmap) == 128
        assert sge.result_beats(sge.tile_product(case.pass_name, case.a, case.b)) == case.beats


def test_help_describes_the_format(capsys):
    with pytest.raises(SystemExit) as stop:
        sge.main(["--help"])
    assert stop.value.code == 0
    assert "tile a COUNT" in capsys.readouterr().out


# -----------------------------------------------------------------------------
# Cycle model
# -----------------------------------------------------------------------------

def test_direct_read_counts():
    full = (1 << 256) - 1
    assert sge_cycles.direct_reads(full, 3) == (1, 1, 1, 1)
    assert sge_cycles.direct_reads(0, 3) == (0, 0, 0, 0)
    shifted = full & ~1
    assert sge_cycles.direct_reads(shifted, 1) == (2, 2, 2, 2)
    eight = sum(1 << (16 * row + column) for row in range(2) for column in range(8))
    assert sge_cycles.direct_reads(eight, 1) == (1, 1, 1, 1)


def test_gather_read_counts():
    full = (1 << 256) - 1
    assert sge_cycles.gather_reads(full, 5) == (0, 16, 0, 0)
    assert sge_cycles.gather_reads(0, 5) == (0, 0, 0, 0)
    diagonal = sum(1 << (17 * row) for row in range(16))
    assert sge_cycles.gather_reads(diagonal, 6) == (0, 1, 0, 0)
    # values 0..3 share a granule, value 4 is in bank 1
    column = sum(1 << (16 * row) for row in range(5))
    assert sge_cycles.gather_reads(column, 0) == (1, 1, 0, 0)


@pytest.fixture(scope="module")
def workload():
    return sge_cycles.workload_tiles(48, 1)


@pytest.mark.parametrize("pass_name", PASSES)
def test_cycle_figure_at_four_lanes(pass_name, workload):
    figure, model = sge_cycles.run_workload(pass_name, 4, 8, workload)
    lower_bound = sum(sum(map(sum, work.slots)) for work in model.works) / len(workload) / 4
    assert lower_bound <= figure <= 300.0
    assert model.issued == sum(sum(map(sum, work.slots)) for work in model.works)
    assert model.last_beat == sorted(model.last_beat)

    # slot reuse and macro reuse wait for the product two places earlier
    for product in range(2, len(workload)):
        assert model.load_issue[(product, "a")] > model.read_done[product - 2]
        assert model.product_ready[product] > model.read_done[product - 2]


def test_shallow_window_costs_cycles(workload):
    shallow, _ = sge_cycles.run_workload("FWD", 4, 4, workload[:16])
    normal, _ = sge_cycles.run_workload("FWD", 4, 8, workload[:16])
    assert shallow > normal + 10
