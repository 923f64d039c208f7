import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import cpb_model as model  # noqa: E402
from cpb_model import Cycle, encode_descriptor, run_stream  # noqa: E402


# ARITHMETIC


def test_round2_signed_is_symmetric():
    assert model.round2(5, 1) == 3
    assert model.round2(-5, 1) == -2
    assert model.round2_signed(-5, 1) == -3
    assert model.round2_signed(7, 0) == 7
    for bits in range(13):
        for value in range(-5000, 5001):
            assert model.round2_signed(-value, bits) == -model.round2_signed(value, bits)


def test_anti_diagonal_ramp_is_singular():
    # u = -v everywhere: symmetric rounding keeps det at exactly zero
    sums = (146952, -146952, 146952, -30008, 30008)
    a, b, c, e, f = model.normalize_sums(sums)
    assert b == -a
    assert a * c - b * b == 0
    assert model.solve_offsets(sums) == (0, 0)


# SOLVER


def test_div_lut_entries():
    # AV1 Bitstream & Decoding Process Specification, section 7.11.3.7
    assert len(model.DIV_LUT) == 257
    assert [model.DIV_LUT[i] for i in (0, 1, 2, 3, 128, 256)] == [16384, 16320, 16257, 16194,
                                                                   10923, 8192]


def test_straight_edge_gives_zero_offsets():
    # planar edge giving u = 21 and v = 42, the second prediction offset by a varying level
    def column(x, level):
        return [84 * x + 168 * y - 1000 - level for y in range(-1, 9)]

    samples = []
    for x in range(8):
        for row in range(8):
            sample = model.gradient_sample(
                column(x - 1, 0), column(x, 0), column(x + 1, 0),
                column(x - 1, 8 * (x - row)), column(x, 8 * (x - row)), column(x + 1, 8 * (x - row)),
                row, 8)
            samples.append(sample)
    assert {(sample.u, sample.v) for sample in samples} == {(21, 42)}
    sums = model.subblock_sums(samples)
    assert model.determinant(sums) <= 0
    assert model.solve_offsets(sums) == (0, 0)


def test_rounded_determinant_below_zero_gives_zero_offsets():
    # v = 2u exactly, sums rounded by two bits
    sums = (12345, 24690, 49380, 1000, 2001)
    a, b, c, e, f = model.normalize_sums(sums)
    assert (a, b, c) == (3086, 6173, 12345)
    assert a * c - b * b == -9259
    assert b * f - c * e != 0
    assert model.solve_offsets(sums) == (0, 0)


# REFINEMENT


def test_saturated_sum_never_changes_output():
    extremes = (-32768, -32767, -28792, -20000, -16384, -8192, -1, 0, 1, 8176, 16383, 20000,
                28758, 32766, 32767)
    for weight0 in range(16):
        for p0 in extremes:
            for p1 in extremes:
                exact = model.round2(weight0 * p0 + (16 - weight0) * p1, 3)
                saturated = model.weighted_sum(p0, p1, weight0)
                for gdx in (-128, 0, 127):
                    for gdy in (-128, 0, 127):
                        for offset_x in (-32, 0, 31):
                            for offset_y in (-32, 0, 31):
                                assert model.refined_sample(saturated, gdx, gdy, offset_x, offset_y) \
                                    == model.refined_sample(exact, gdx, gdy, offset_x, offset_y)

    # every sum beyond the 16-bit range with the largest refinement terms
    for exact in list(range(-65536, -32768)) + list(range(32768, 65535)):
        saturated = model.clip3(-32768, 32767, exact)
        for offset_x, gdx in ((-32, 127), (-32, -128), (31, 127)):
            assert model.refined_sample(saturated, gdx, gdx, offset_x, offset_x) \
                == model.refined_sample(exact, gdx, gdx, offset_x, offset_x)


# WEIGHTS


def test_inverted_chroma_average():
    low = model.difference_weight(100, 100, 1)
    high = model.difference_weight(100, 1600, 1)
    assert (low, high) == (26, 25)
    assert model.chroma_average(low, low, high, high) == 26
    assert 64 - model.chroma_average(38, 38, 39, 39) == 25


def test_wedge_master_ramps():
    # AV1 Bitstream & Decoding Process Specification, section 7.11.3.11
    assert model.WEDGE_MASTER_OBLIQUE_EVEN[27:37] == [0, 1, 4, 11, 27, 46, 58, 62, 63, 64]
    assert model.WEDGE_MASTER_OBLIQUE_ODD[27:37] == [0, 1, 2, 6, 18, 37, 53, 60, 63, 64]
    assert model.WEDGE_MASTER_VERTICAL[28:36] == [0, 2, 7, 21, 43, 57, 62, 64]
    assert model.master_masks()[model.WEDGE_OBLIQUE63][28][28:36] == [0, 0, 1, 4, 11, 27, 46, 58]


def test_wedge_mask_values():
    # 8x8 codebook entry 6 is vertical at x offset 30, average 29 flips the sign
    assert model.wedge_code(8, 8, 6) == (model.WEDGE_VERTICAL, 2, 4)
    for row in (0, 7):
        assert model.wedge_mask(8, 8, 0, 6)[row] == (57, 43, 21, 7, 2, 0, 0, 0)
        assert model.wedge_mask(8, 8, 1, 6)[row] == (7, 21, 43, 57, 62, 64, 64, 64)
    assert model.chroma_wedge_weight(4, 4, 1, 6, 0, 0) == 14


def test_interintra_weights():
    # AV1 Bitstream & Decoding Process Specification, section 7.11.3.13
    table = model.II_WEIGHTS_1D
    assert len(table) == 128
    assert [table[i] for i in (0, 1, 7, 16, 32, 64, 95, 127)] == [60, 58, 47, 34, 19, 6, 2, 1]
    vertical = model.INTERINTRA_VERTICAL
    assert [model.interintra_weight(vertical, 8, 8, row, 5) for row in (0, 1, 2, 4)] == [60, 34, 19, 6]
    assert model.interintra_weight(model.INTERINTRA_HORIZONTAL, 16, 8, 3, 2) == 34
    assert model.interintra_weight(model.INTERINTRA_SMOOTH, 8, 8, 1, 3) == 34
    assert model.interintra_weight(model.INTERINTRA_DC, 32, 32, 9, 9) == 32


# STREAM


def columns(descriptor, count, **fields):
    cycles = []
    for index in range(count):
        cycle = Cycle(pred0_valid=1, pred1_valid=1, descriptor=descriptor, **fields)
        cycle.pred_start = int(index == 0)
        cycles.append(cycle)
    return cycles


def test_errors_counted_once_per_cycle():
    descriptor = encode_descriptor(width=8, height=8)
    cycles = columns(descriptor, 5)
    new_block = columns(descriptor, 10)
    new_block[0].pred1_valid = 0
    cycles += new_block + [Cycle()]
    result = run_stream(cycles)
    assert result.errors[5] == model.ERROR_EARLY_START | model.ERROR_MISSING_INPUT
    assert (result.status, result.block_count, result.error_count) == (0x09, 2, 1)
    assert sum(result.expect_out) == 4 + 8


def test_columns_before_first_start_after_reset_are_dropped_quietly():
    descriptor = encode_descriptor(width=8, height=8)
    cycles = columns(descriptor, 10) + [Cycle(action=model.ACTION_CORE_RESET << 12 | 4)]
    cycles += [Cycle(pred0_valid=1, pred1_valid=1)] * 2 + columns(descriptor, 10)
    cycles += [Cycle(pred0_valid=1, pred1_valid=1)]
    result = run_stream(cycles)
    assert result.errors[11:13] == [0, 0]
    assert result.errors[-1] == model.ERROR_NO_BLOCK
    assert (result.status, result.block_count, result.error_count) == (0x02, 1, 1)
    assert sum(result.expect_out) == 8
