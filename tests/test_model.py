import random
import sys
from pathlib import Path

import pytest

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


def columns(descriptor, count, spacing=1, **fields):
    cycles = []
    for index in range(count):
        cycle = Cycle(pred0_valid=1, pred1_valid=1, descriptor=descriptor, **fields)
        cycle.pred_start = int(index == 0)
        cycles.append(cycle)
        cycles += [Cycle() for _ in range(spacing - 1)]
    return cycles


def noise_columns(descriptor, count, spacing, seed):
    rng = random.Random(seed)
    cycles = columns(descriptor, count, spacing)
    for cycle in cycles:
        if cycle.pred0_valid:
            cycle.pred0 = tuple(rng.randint(-6000, 6000) for _ in range(10))
            cycle.pred1 = tuple(rng.randint(-6000, 6000) for _ in range(10))
    return cycles


@pytest.mark.parametrize("lanes", model.LANE_COUNTS)
def test_errors_counted_once_per_cycle(lanes):
    spacing = 8 // lanes
    descriptor = encode_descriptor(width=8, height=8)
    cycles = columns(descriptor, 5, spacing)
    new_block = columns(descriptor, 10, spacing)
    new_block[0].pred1_valid = 0
    cycles += new_block + [Cycle()]
    result = run_stream(cycles, lanes)
    assert result.errors[5 * spacing] == model.ERROR_EARLY_START | model.ERROR_MISSING_INPUT
    assert (result.status, result.block_count, result.error_count) == (0x09, 2, 1)
    assert sum(result.expect_out) == 4 + 8


@pytest.mark.parametrize("lanes", model.LANE_COUNTS)
def test_columns_before_first_start_after_reset_are_dropped_quietly(lanes):
    spacing = 8 // lanes
    descriptor = encode_descriptor(width=8, height=8)
    cycles = columns(descriptor, 10, spacing) + [Cycle(action=model.ACTION_CORE_RESET << 12 | 4)]
    reset = len(cycles) - 1
    cycles += [Cycle(pred0_valid=1, pred1_valid=1)] * 2 + columns(descriptor, 10, spacing)
    cycles += [Cycle(pred0_valid=1, pred1_valid=1)]
    result = run_stream(cycles, lanes)
    assert result.errors[reset + 1:reset + 3] == [0, 0]
    assert result.errors[-1] == model.ERROR_NO_BLOCK
    assert (result.status, result.block_count, result.error_count) == (0x02, 1, 1)
    assert sum(result.expect_out) == 8


@pytest.mark.parametrize("lanes", model.LANE_COUNTS)
def test_reset_loses_columns_within_the_column_latency(lanes):
    spacing = 8 // lanes
    latency = model.COLUMN_LATENCY[lanes]
    cycles = columns(encode_descriptor(width=8, height=8), 10, spacing)
    first = spacing
    for reset in (first + latency - 1, first + latency):
        stream = cycles + [Cycle()] * (reset - len(cycles))
        stream.append(Cycle(action=model.ACTION_CORE_RESET << 12 | 3))
        result = run_stream(stream, lanes)
        assert result.expect_out[first] == int(reset == first + latency)


# FOUR LANES


def test_early_column_is_rejected_and_counted():
    descriptor = encode_descriptor(width=8, height=8)
    cycles = columns(descriptor, 10, 2)
    cycles[5] = Cycle(pred0_valid=1, pred1_valid=0)
    cycles[9] = Cycle(pred0_valid=1, pred1_valid=1, pred_start=1, descriptor=descriptor)
    result = run_stream(cycles, 4)
    assert result.errors[5] == result.errors[9] == model.ERROR_EARLY_COLUMN
    assert (result.status, result.block_count, result.error_count) == (0x20, 1, 2)
    assert sum(result.expect_out) == 8
    assert 5 not in result.columns and 9 not in result.columns

    # the same stream gives the same outputs without them
    cycles[5] = Cycle()
    cycles[9] = Cycle()
    assert run_stream(cycles, 4).outputs == result.outputs


def test_early_column_after_a_block_starts_nothing():
    descriptor = encode_descriptor(width=8, height=8)
    cycles = columns(descriptor, 10, 2)
    cycles[-1] = Cycle(pred0_valid=1, pred1_valid=1, pred_start=1, descriptor=descriptor)
    cycles += [Cycle(pred0_valid=1, pred1_valid=1)]
    result = run_stream(cycles, 4)
    assert result.errors[19:] == [model.ERROR_EARLY_COLUMN, model.ERROR_NO_BLOCK]
    assert (result.block_count, result.error_count) == (1, 2)


def test_column_after_a_rejected_column_is_judged_as_usual():
    descriptor = encode_descriptor(width=8, height=8)
    cycles = columns(descriptor, 3, 2) + [Cycle(pred0_valid=1, pred1_valid=1)] * 3
    result = run_stream(cycles, 4)
    assert result.errors[6:] == [0, model.ERROR_EARLY_COLUMN, 0]
    assert sorted(result.columns) == [0, 2, 4, 6, 8]


def test_no_early_column_with_eight_lanes():
    descriptor = encode_descriptor(width=8, height=8)
    result = run_stream(columns(descriptor, 10), 8)
    assert result.status == 0
    assert sum(result.expect_out) == 8


def test_gap_found_two_cycles_after_a_column():
    descriptor = encode_descriptor(width=8, height=8)
    cycles = columns(descriptor, 10, 2)
    cycles[8:8] = [Cycle(), Cycle(), Cycle()]
    result = run_stream(cycles, 4)
    assert result.errors == [0] * 8 + [model.ERROR_GAP] + [0] * 14
    assert (result.status, result.error_count) == (model.ERROR_GAP, 1)


def test_right_neighbour_two_cycles_later():
    descriptor = encode_descriptor(width=8, height=8, refine=1)
    cycles = columns(descriptor, 10, 2)
    cycles[10:10] = [Cycle()]
    result = run_stream(cycles, 4)
    assert result.columns[2].right is result.columns[4]
    assert result.columns[8].right is result.columns[8]
    assert result.columns[11].right is result.columns[13]

    # the odd rows of the column before a one-cycle gap still see the late column in the port register
    assert result.columns[2].right_odd is result.columns[4]
    assert result.columns[8].right_odd is result.columns[11]
    gradients = model.column_gradients(result.columns[8])
    late = result.columns[11]
    odd = model.gradient_sample(result.columns[6].pred0, result.columns[8].pred0, late.pred0,
                                result.columns[6].pred1, result.columns[8].pred1, late.pred1, 1, 8)
    assert gradients[1] == odd

    # two cycles late is too late for them too
    cycles[10:10] = [Cycle()]
    result = run_stream(cycles, 4)
    assert result.columns[8].right_odd is result.columns[8]


def refined_column(column, offsets):
    return [model.refined_sample(sample.s, sample.gdx, sample.gdy, *offsets)
            for sample in model.column_gradients(column)]


def test_offsets_taken_within_fourteen_cycles():
    descriptor = encode_descriptor(width=8, height=8, refine=1)
    steady = noise_columns(descriptor, 10, 2, seed=3)
    late = list(steady)
    late[16:16] = [Cycle()]

    # last column 14 cycles after the first
    result = run_stream(steady, 4)
    offset_x, offset_y, last = result.offsets[(1, 0, 0)]
    assert (offset_x, offset_y) != (0, 0) and last == 16
    first = result.columns[2]
    assert result.outputs[0][1] == refined_column(first, (offset_x, offset_y))
    assert result.outputs[0][1] != refined_column(first, (0, 0))

    # then 15 cycles after it, which only the odd rows still meet, and 13 after the second
    result = run_stream(late, 4)
    offset_x, offset_y, last = result.offsets[(1, 0, 0)]
    assert (offset_x, offset_y) != (0, 0) and last == 17
    first = result.columns[2]
    second = result.columns[4]
    plain = refined_column(first, (0, 0))
    moved = refined_column(first, (offset_x, offset_y))
    assert result.outputs[0][1] == [moved[r] if r % 2 else plain[r] for r in range(8)]
    assert result.outputs[0][1] != plain and result.outputs[0][1] != moved
    assert result.outputs[1][1] == refined_column(second, (offset_x, offset_y))
    assert result.outputs[1][1] != refined_column(second, (0, 0))

    # and 16 cycles after it, which no row meets
    later = list(late)
    later[16:16] = [Cycle()]
    result = run_stream(later, 4)
    offset_x, offset_y, last = result.offsets[(1, 0, 0)]
    assert (offset_x, offset_y) != (0, 0) and last == 18
    assert result.outputs[0][1] == refined_column(result.columns[2], (0, 0))


def test_steady_subblock_flags():
    descriptor = encode_descriptor(width=16, height=8, refine=1)
    result = run_stream(columns(descriptor, 18, 2), 4)
    assert [index for index, flag in enumerate(result.sub_first) if flag] == [2, 18]
    assert [index for index, flag in enumerate(result.sub_last) if flag] == [16, 32]


# BAD DESCRIPTORS


def decoded(**fields):
    return model.decode_descriptor(encode_descriptor(**fields), 1)


def test_chroma_difference_weighted_over_32_is_bad():
    for plane in (model.CB, model.CR):
        for width, height in ((64, 16), (16, 64), (64, 64)):
            block = decoded(plane=plane, width=width, height=height, compound=model.DIFFERENCE)
            assert block.bad and block.compound == model.AVERAGE
            assert (block.width, block.height) == (width, height)
        block = decoded(plane=plane, width=32, height=32, compound=model.DIFFERENCE)
        assert not block.bad and block.compound == model.DIFFERENCE
    assert not decoded(width=64, height=64, compound=model.DIFFERENCE).bad


def test_interintra_one_to_four_is_bad():
    for plane, shapes in ((model.LUMA, ((8, 32), (32, 8))), (model.CB, ((4, 16), (16, 4))),
                          (model.CR, ((4, 16), (16, 4)))):
        for width, height in shapes:
            for wedge in (0, 1):
                block = decoded(plane=plane, width=width, height=height, compound=model.INTERINTRA,
                                wedge_interintra=wedge)
                assert block.bad and block.compound == model.AVERAGE and not block.wedge_interintra
    for plane, width, height in ((model.LUMA, 16, 32), (model.LUMA, 8, 16), (model.CB, 4, 8),
                                 (model.CR, 8, 16)):
        assert not decoded(plane=plane, width=width, height=height, compound=model.INTERINTRA).bad
    assert not decoded(width=8, height=32, compound=model.WEDGE).bad


@pytest.mark.parametrize("lanes", model.LANE_COUNTS)
def test_bad_descriptors_counted_at_both_lane_counts(lanes):
    spacing = 8 // lanes
    chroma = encode_descriptor(plane=model.CB, width=64, height=8, compound=model.DIFFERENCE)
    interintra = encode_descriptor(width=8, height=32, compound=model.INTERINTRA)
    cycles = columns(chroma, 66, spacing) + columns(interintra, 40, spacing)
    result = run_stream(cycles, lanes)
    assert result.errors[0] == result.errors[66 * spacing] == model.ERROR_DESCRIPTOR
    assert (result.status, result.block_count, result.error_count) == (model.ERROR_DESCRIPTOR, 2, 2)
    assert sum(result.expect_out) == 64 + 32
