from dataclasses import dataclass, field
from functools import cache

# ARITHMETIC


def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def round2_signed(value, bits):
    if value >= 0:
        return round2(value, bits)
    return -round2(-value, bits)


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def floor_log2(value):
    return value.bit_length() - 1


def reduce8(value, bits):
    return clip3(-128, 127, round2_signed(value, bits))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# GRADIENT STAGE


@dataclass(frozen=True)
class GradientSample:
    u: int
    v: int
    d: int
    gdx: int
    gdy: int
    s: int


def weighted_sum(p0, p1, weight0):
    return clip3(-32768, 32767, round2(weight0 * p0 + (16 - weight0) * p1, 3))


def gradient_sample(left0, center0, right0, left1, center1, right1, row, weight0):
    # columns hold 10 samples, index 0 is the border row above
    k = row + 1
    weight1 = 16 - weight0
    gx0 = right0[k] - left0[k]
    gx1 = right1[k] - left1[k]
    gy0 = center0[k + 1] - center0[k - 1]
    gy1 = center1[k + 1] - center1[k - 1]
    return GradientSample(
        u=reduce8(gx0 + gx1, 4),
        v=reduce8(gy0 + gy1, 4),
        d=reduce8(center0[k] - center1[k], 3),
        gdx=reduce8(weight0 * gx0 - weight1 * gx1, 7),
        gdy=reduce8(weight0 * gy0 - weight1 * gy1, 7),
        s=weighted_sum(center0[k], center1[k], weight0),
    )


# LEAST-SQUARES SUMS


def subblock_sums(samples):
    s_uu = s_uv = s_vv = s_ud = s_vd = 0
    for sample in samples:
        s_uu += sample.u * sample.u
        s_uv += sample.u * sample.v
        s_vv += sample.v * sample.v
        s_ud += sample.u * sample.d
        s_vd += sample.v * sample.d
    return s_uu, s_uv, s_vv, s_ud, s_vd


# SOLVER

DIV_LUT = [(2**23 + (256 + i)) // (2 * (256 + i)) for i in range(257)]


def normalize_sums(sums):
    largest = max(abs(value) for value in sums)
    shift = max(0, largest.bit_length() - 14)
    return [round2_signed(value, shift) for value in sums]


def determinant(sums):
    a, b, c, e, f = normalize_sums(sums)
    return a * c - b * b


def resolve_divisor(det):
    shift = floor_log2(det)
    excess = det - (1 << shift)
    if shift > 8:
        index = round2(excess, shift - 8)
    else:
        index = excess << (8 - shift)
    return shift, DIV_LUT[index]


def solve_offsets(sums):
    a, b, c, e, f = normalize_sums(sums)
    det = a * c - b * b

    # rounding above can leave det negative on a straight edge
    if det <= 0:
        return 0, 0

    numerator_x = b * f - c * e
    numerator_y = b * e - a * f
    shift, factor = resolve_divisor(det)
    offset_x = clip3(-32, 31, round2_signed(numerator_x * factor, shift + 9))
    offset_y = clip3(-32, 31, round2_signed(numerator_y * factor, shift + 9))
    return offset_x, offset_y


# REFINEMENT


def refinement_term(gdx, gdy, offset_x, offset_y):
    return round2_signed(offset_x * gdx + offset_y * gdy, 2)


def refined_sample(s, gdx, gdy, offset_x, offset_y):
    term = refinement_term(gdx, gdy, offset_x, offset_y)
    return clip3(0, 1023, round2(s + 16384 + term, 5))


# BLENDS WITHOUT REFINEMENT


def blend_average(p0, p1):
    return clip3(0, 1023, round2(p0 + p1 + 16384, 5))


def blend_distance(p0, p1, weight0):
    return clip3(0, 1023, round2(weight0 * (p0 + 8192) + (16 - weight0) * (p1 + 8192), 8))


def blend_mask(p0, p1, weight):
    return clip3(0, 1023, round2(weight * (p0 + 8192) + (64 - weight) * (p1 + 8192), 10))


def blend_interintra(intra, inter, weight):
    return clip3(0, 1023, round2(weight * intra + (64 - weight) * inter, 6))


# WEDGE WEIGHTS

WEDGE_HORIZONTAL = 0
WEDGE_VERTICAL = 1
WEDGE_OBLIQUE27 = 2
WEDGE_OBLIQUE63 = 3
WEDGE_OBLIQUE117 = 4
WEDGE_OBLIQUE153 = 5

MASTER_SIZE = 64

WEDGE_MASTER_OBLIQUE_EVEN = [0] * 28 + [1, 4, 11, 27, 46, 58, 62, 63] + [64] * 28
WEDGE_MASTER_OBLIQUE_ODD = [0] * 28 + [1, 2, 6, 18, 37, 53, 60, 63] + [64] * 28
WEDGE_MASTER_VERTICAL = [0] * 29 + [2, 7, 21, 43, 57, 62] + [64] * 29

# codebook by shape: taller than wide, wider than tall, square
WEDGE_CODEBOOK = [
    [
        (WEDGE_OBLIQUE27, 4, 4), (WEDGE_OBLIQUE63, 4, 4),
        (WEDGE_OBLIQUE117, 4, 4), (WEDGE_OBLIQUE153, 4, 4),
        (WEDGE_HORIZONTAL, 4, 2), (WEDGE_HORIZONTAL, 4, 4),
        (WEDGE_HORIZONTAL, 4, 6), (WEDGE_VERTICAL, 4, 4),
        (WEDGE_OBLIQUE27, 4, 2), (WEDGE_OBLIQUE27, 4, 6),
        (WEDGE_OBLIQUE153, 4, 2), (WEDGE_OBLIQUE153, 4, 6),
        (WEDGE_OBLIQUE63, 2, 4), (WEDGE_OBLIQUE63, 6, 4),
        (WEDGE_OBLIQUE117, 2, 4), (WEDGE_OBLIQUE117, 6, 4),
    ],
    [
        (WEDGE_OBLIQUE27, 4, 4), (WEDGE_OBLIQUE63, 4, 4),
        (WEDGE_OBLIQUE117, 4, 4), (WEDGE_OBLIQUE153, 4, 4),
        (WEDGE_VERTICAL, 2, 4), (WEDGE_VERTICAL, 4, 4),
        (WEDGE_VERTICAL, 6, 4), (WEDGE_HORIZONTAL, 4, 4),
        (WEDGE_OBLIQUE27, 4, 2), (WEDGE_OBLIQUE27, 4, 6),
        (WEDGE_OBLIQUE153, 4, 2), (WEDGE_OBLIQUE153, 4, 6),
        (WEDGE_OBLIQUE63, 2, 4), (WEDGE_OBLIQUE63, 6, 4),
        (WEDGE_OBLIQUE117, 2, 4), (WEDGE_OBLIQUE117, 6, 4),
    ],
    [
        (WEDGE_OBLIQUE27, 4, 4), (WEDGE_OBLIQUE63, 4, 4),
        (WEDGE_OBLIQUE117, 4, 4), (WEDGE_OBLIQUE153, 4, 4),
        (WEDGE_HORIZONTAL, 4, 2), (WEDGE_HORIZONTAL, 4, 6),
        (WEDGE_VERTICAL, 2, 4), (WEDGE_VERTICAL, 6, 4),
        (WEDGE_OBLIQUE27, 4, 2), (WEDGE_OBLIQUE27, 4, 6),
        (WEDGE_OBLIQUE153, 4, 2), (WEDGE_OBLIQUE153, 4, 6),
        (WEDGE_OBLIQUE63, 2, 4), (WEDGE_OBLIQUE63, 6, 4),
        (WEDGE_OBLIQUE117, 2, 4), (WEDGE_OBLIQUE117, 6, 4),
    ],
]

WEDGE_SIZES = (8, 16, 32)


@cache
def master_masks():
    size = MASTER_SIZE
    masks = [[[0] * size for _ in range(size)] for _ in range(6)]

    # ramps for the 63 degree and vertical directions
    for j in range(size):
        shift = size // 4
        for i in range(0, size, 2):
            masks[WEDGE_OBLIQUE63][i][j] = WEDGE_MASTER_OBLIQUE_EVEN[clip3(0, size - 1, j - shift)]
            shift -= 1
            masks[WEDGE_OBLIQUE63][i + 1][j] = WEDGE_MASTER_OBLIQUE_ODD[clip3(0, size - 1, j - shift)]
            masks[WEDGE_VERTICAL][i][j] = WEDGE_MASTER_VERTICAL[j]
            masks[WEDGE_VERTICAL][i + 1][j] = WEDGE_MASTER_VERTICAL[j]

    # other directions by transpose and mirror
    for i in range(size):
        for j in range(size):
            weight = masks[WEDGE_OBLIQUE63][i][j]
            masks[WEDGE_OBLIQUE27][j][i] = weight
            masks[WEDGE_OBLIQUE117][i][size - 1 - j] = 64 - weight
            masks[WEDGE_OBLIQUE153][size - 1 - j][i] = 64 - weight
            masks[WEDGE_HORIZONTAL][j][i] = masks[WEDGE_VERTICAL][i][j]
    return masks


def wedge_shape(width, height):
    if height > width:
        return 0
    if height < width:
        return 1
    return 2


def wedge_code(width, height, index):
    return WEDGE_CODEBOOK[wedge_shape(width, height)][index]


@cache
def wedge_flip_sign(width, height, index):
    direction, x_code, y_code = wedge_code(width, height, index)
    master = master_masks()[direction]
    x_offset = MASTER_SIZE // 2 - ((x_code * width) >> 3)
    y_offset = MASTER_SIZE // 2 - ((y_code * height) >> 3)
    total = sum(master[y_offset][x_offset + i] for i in range(width))
    total += sum(master[y_offset + i][x_offset] for i in range(1, height))
    count = width + height - 1
    average = (total + count // 2) // count
    return 1 if average < 32 else 0


@cache
def wedge_mask(width, height, sign, index):
    if width not in WEDGE_SIZES or height not in WEDGE_SIZES:
        raise ValueError(f"no wedge mask for {width}x{height}")
    direction, x_code, y_code = wedge_code(width, height, index)
    master = master_masks()[direction]
    x_offset = MASTER_SIZE // 2 - ((x_code * width) >> 3)
    y_offset = MASTER_SIZE // 2 - ((y_code * height) >> 3)
    keep = sign == wedge_flip_sign(width, height, index)
    mask = []
    for i in range(height):
        row = master[y_offset + i][x_offset:x_offset + width]
        mask.append(tuple(row) if keep else tuple(64 - weight for weight in row))
    return tuple(mask)


def chroma_average(top_left, top_right, bottom_left, bottom_right):
    return round2(top_left + top_right + bottom_left + bottom_right, 2)


def chroma_wedge_weight(width, height, sign, index, row, column):
    mask = wedge_mask(2 * width, 2 * height, sign, index)
    return chroma_average(
        mask[2 * row][2 * column],
        mask[2 * row][2 * column + 1],
        mask[2 * row + 1][2 * column],
        mask[2 * row + 1][2 * column + 1],
    )


# DIFFERENCE WEIGHTS


def difference_weight(p0, p1, mask_type):
    weight = clip3(0, 64, 38 + round2(abs(p0 - p1), 6) // 16)
    return 64 - weight if mask_type else weight


def mask_base(mask_type):
    return 0 if mask_type else 38


# INTER-INTRA WEIGHTS

INTERINTRA_DC = 0
INTERINTRA_VERTICAL = 1
INTERINTRA_HORIZONTAL = 2
INTERINTRA_SMOOTH = 3

II_WEIGHTS_1D = [
    60, 58, 56, 54, 52, 50, 48, 47, 45, 44, 42, 41, 39, 38, 37, 35, 34, 33, 32,
    31, 30, 29, 28, 27, 26, 25, 24, 23, 22, 22, 21, 20, 19, 19, 18, 18, 17, 16,
    16, 15, 15, 14, 14, 13, 13, 12, 12, 12, 11, 11, 10, 10, 10, 9, 9, 9, 8,
    8, 8, 8, 7, 7, 7, 7, 6, 6, 6, 6, 6, 5, 5, 5, 5, 5, 4, 4,
    4, 4, 4, 4, 4, 4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
]


def interintra_weight(mode, width, height, row, column):
    scale = 128 // max(width, height)
    if mode == INTERINTRA_VERTICAL:
        return II_WEIGHTS_1D[row * scale]
    if mode == INTERINTRA_HORIZONTAL:
        return II_WEIGHTS_1D[column * scale]
    if mode == INTERINTRA_SMOOTH:
        return II_WEIGHTS_1D[min(row, column) * scale]
    return 32


# BLOCK DESCRIPTOR

AVERAGE = 0
DISTANCE = 1
WEDGE = 2
DIFFERENCE = 3
INTERINTRA = 4

LUMA = 0
CB = 1
CR = 2


@dataclass
class Block:
    number: int
    plane: int
    width: int
    height: int
    compound: int
    refine: bool
    weight0: int
    wedge_index: int
    wedge_sign: int
    mask_type: int
    interintra_mode: int
    wedge_interintra: int
    bad: bool

    @property
    def padded_width(self):
        return max(self.width, 8)

    @property
    def strips(self):
        return max(self.height, 8) // 8

    @property
    def strip_columns(self):
        return self.padded_width + 2


def encode_descriptor(plane=LUMA, width=8, height=8, compound=AVERAGE, refine=0, weight=0,
                      wedge_index=0, wedge_sign=0, mask_type=0, interintra_mode=0,
                      wedge_interintra=0, width_code=None, height_code=None, reserved=0):
    if width_code is None:
        width_code = (width // 4).bit_length() - 1
    if height_code is None:
        height_code = (height // 4).bit_length() - 1
    return (
        plane
        | width_code << 2
        | height_code << 5
        | compound << 8
        | refine << 11
        | weight << 12
        | wedge_index << 16
        | wedge_sign << 20
        | mask_type << 21
        | interintra_mode << 22
        | wedge_interintra << 24
        | reserved << 25
    )


def decode_descriptor(descriptor, refine_enable, number=0):
    plane = descriptor & 3
    width_code = (descriptor >> 2) & 7
    height_code = (descriptor >> 5) & 7
    compound = (descriptor >> 8) & 7
    refine_bit = (descriptor >> 11) & 1
    weight = (descriptor >> 12) & 15
    wedge_interintra = (descriptor >> 24) & 1

    bad = plane == 3 or width_code > 4 or height_code > 4 or compound > INTERINTRA
    width = 4 << min(width_code, 4)
    height = 4 << min(height_code, 4)

    # wedge and inter-intra sizes
    if not bad and compound in (WEDGE, INTERINTRA):
        allowed = WEDGE_SIZES if plane == LUMA else (4, 8, 16)
        bad = width not in allowed or height not in allowed

    # inter-intra excludes 1:4 and 4:1 shapes
    if not bad and compound == INTERINTRA:
        bad = width == 4 * height or height == 4 * width

    # the mask store holds a 32x32 chroma mask
    if not bad and compound == DIFFERENCE and plane != LUMA:
        bad = width_code == 4 or height_code == 4

    if bad:
        compound = AVERAGE
    refine = (
        not bad
        and bool(refine_bit)
        and bool(refine_enable)
        and plane == LUMA
        and compound in (AVERAGE, DISTANCE)
        and width >= 8
        and height >= 8
    )
    return Block(
        number=number,
        plane=plane,
        width=width,
        height=height,
        compound=compound,
        refine=refine,
        weight0=weight if compound == DISTANCE else 8,
        wedge_index=(descriptor >> 16) & 15,
        wedge_sign=0 if compound == INTERINTRA else (descriptor >> 20) & 1,
        mask_type=(descriptor >> 21) & 1,
        interintra_mode=(descriptor >> 22) & 3,
        wedge_interintra=wedge_interintra if compound == INTERINTRA else 0,
        bad=bad,
    )


# STREAM MODEL

LANE_COUNTS = (4, 8)
COLUMN_LATENCY = {8: 31, 4: 40}
CTRL_SETTLE_CYCLES = 200

ERROR_MISSING_INPUT = 1 << 0
ERROR_NO_BLOCK = 1 << 1
ERROR_GAP = 1 << 2
ERROR_EARLY_START = 1 << 3
ERROR_DESCRIPTOR = 1 << 4
ERROR_EARLY_COLUMN = 1 << 5

ACTION_CTRL_WRITE = 1
ACTION_CORE_RESET = 2
ACTION_READ_ID = 3

ZERO_COLUMN = (0,) * 10
ZERO_INTRA = (0,) * 8


@dataclass
class Cycle:
    pred0_valid: int = 0
    pred1_valid: int = 0
    intra_valid: int = 0
    pred_start: int = 0
    descriptor: int = 0
    pred0: tuple = ZERO_COLUMN  # 16-bit fields, border row above first
    pred1: tuple = ZERO_COLUMN
    intra: tuple = ZERO_INTRA  # 10-bit samples, row 0 first
    action: int = 0


@dataclass(eq=False)
class Column:
    cycle: int
    block: Block
    strip: int
    position: int  # 0 left border, Wp + 1 right border
    pred0: tuple
    pred1: tuple
    raw0: tuple
    intra: tuple
    left: "Column" = None
    right: "Column" = None
    right_odd: "Column" = None  # the odd rows' right neighbour, see run_stream
    lost: bool = False

    @property
    def interior(self):
        return 1 <= self.position <= self.block.padded_width

    @property
    def output(self):
        return 1 <= self.position <= self.block.width


@dataclass
class StreamResult:
    expect_out: list
    sub_first: list
    sub_last: list
    errors: list
    outputs: list = field(default_factory=list)  # (out_start, eight samples)
    status: int = 0
    block_count: int = 0
    error_count: int = 0
    blocks: list = field(default_factory=list)
    offsets: dict = field(default_factory=dict)
    columns: dict = field(default_factory=dict)


class MaskStore:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = [[0] * 32 for _ in range(32)]
        self.mask_type = 0

    def write(self, row, column, average):
        self.entries[row][column] = average - mask_base(self.mask_type)

    def read(self, row, column):
        if row >= 32 or column >= 32:
            raise ValueError("chroma difference-weighted block beyond the mask store")
        return self.entries[row][column] + mask_base(self.mask_type)


def column_spacing(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"{lanes} lanes, expected one of {LANE_COUNTS}")
    return 8 // lanes


def run_stream(cycles, lanes=4):
    spacing = column_spacing(lanes)
    latency = COLUMN_LATENCY[lanes]
    count = len(cycles)
    result = StreamResult(
        expect_out=[0] * count,
        sub_first=[0] * count,
        sub_last=[0] * count,
        errors=[0] * count,
    )
    events = []
    subblocks = {}

    block = None
    block_open = False
    strip = 0
    position = 0
    refine_enable = 1
    ctrl_write_cycle = None
    previous_column = None
    previous_accepted_cycle = None
    block_number = 0

    # PASS 1: acceptance, positions and errors
    for index, cycle in enumerate(cycles):
        opcode = cycle.action >> 12
        argument = cycle.action & 0xFFF
        # a column in the cycle the reset starts is ignored
        if opcode == ACTION_CORE_RESET:
            for column in reversed(events):
                if column == "reset" or column.cycle + latency <= index:
                    break
                column.lost = True
            events.append("reset")
            block = None
            block_open = False
            refine_enable = 1
            ctrl_write_cycle = None
            previous_column = None
            previous_accepted_cycle = None
            result.status = 0
            result.block_count = 0
            result.error_count = 0
            continue
        if opcode == ACTION_CTRL_WRITE:
            refine_enable = argument & 1
            ctrl_write_cycle = index
        elif opcode not in (0, ACTION_READ_ID):
            raise ValueError(f"cycle {index}: unknown action {cycle.action:#x}")

        errors = 0
        accepted = False
        early = spacing > 1 and previous_accepted_cycle == index - 1
        if cycle.pred0_valid and early:
            errors |= ERROR_EARLY_COLUMN
        elif cycle.pred0_valid:
            if cycle.pred_start:
                if block_open:
                    errors |= ERROR_EARLY_START
                if ctrl_write_cycle is not None and index - ctrl_write_cycle < CTRL_SETTLE_CYCLES:
                    raise ValueError(f"cycle {index}: pred_start too close to a CTRL write")
                block_number += 1
                block = decode_descriptor(cycle.descriptor, refine_enable, block_number)
                result.blocks.append(block)
                if block.bad:
                    errors |= ERROR_DESCRIPTOR
                result.block_count += 1
                block_open = True
                strip = 0
                position = 0
                accepted = True
            elif block_open:
                accepted = True
            elif block is not None:
                errors |= ERROR_NO_BLOCK
        elif block_open and position != 0 and previous_accepted_cycle == index - spacing:
            errors |= ERROR_GAP

        if accepted:
            interior = 1 <= position <= block.padded_width
            if block.compound == INTERINTRA:
                if interior and not cycle.intra_valid:
                    errors |= ERROR_MISSING_INPUT
            elif not cycle.pred1_valid:
                errors |= ERROR_MISSING_INPUT

            column = Column(
                cycle=index,
                block=block,
                strip=strip,
                position=position,
                pred0=tuple(to_signed16(value) for value in cycle.pred0),
                pred1=tuple(to_signed16(value) for value in cycle.pred1),
                raw0=tuple(value & 0xFFFF for value in cycle.pred0),
                intra=tuple(value & 0x3FF for value in cycle.intra),
                left=previous_column,
            )
            if previous_column is not None and previous_accepted_cycle == index - spacing:
                previous_column.right = column
            # With 4 lanes the odd rows form their gradients a cycle after the even rows, from the same port
            # register, so a column that comes one cycle late (a gap inside a strip) is their right neighbour.
            elif previous_column is not None and spacing == 2 and previous_accepted_cycle == index - 3:
                previous_column.right_odd = column
            previous_column = column
            previous_accepted_cycle = index
            result.columns[index] = column
            events.append(column)
            if interior:
                key = (block.number, strip, (position - 1) // 8)
                subblocks.setdefault(key, []).append(column)

            position += 1
            if position == block.strip_columns:
                position = 0
                strip += 1
                if strip == block.strips:
                    block_open = False

        result.errors[index] = errors
        result.status |= errors
        if errors:
            result.error_count += 1

    for column in result.columns.values():
        if column.right is None:
            column.right = column
        if column.right_odd is None:
            column.right_odd = column.right

    # SOLVER for every complete subblock of a refined block
    for key, columns in subblocks.items():
        if not columns[0].block.refine or len(columns) < 8:
            continue
        samples = [sample for column in columns for sample in column_gradients(column)]
        offset_x, offset_y = solve_offsets(subblock_sums(samples))
        result.offsets[key] = (offset_x, offset_y, columns[7].cycle)

        # latency flags only where the subblock came without a gap and leaves
        first = columns[0].cycle
        steady = all(column.cycle == first + spacing * step for step, column in enumerate(columns))
        if steady and not any(column.lost for column in columns):
            result.sub_first[first] = 1
            result.sub_last[columns[7].cycle] = 1

    # PASS 2: outputs in order, mask store kept in step
    store = MaskStore()
    pairs = {}
    for event in events:
        if event == "reset":
            store.clear()
            pairs.clear()
            continue
        column = event
        block = column.block
        if block.plane == LUMA and block.compound == DIFFERENCE:
            if column.strip == 0 and column.position == 0:
                store.mask_type = block.mask_type
            if column.output:
                update_mask_store(store, pairs, column)
        if column.output and not column.lost:
            result.expect_out[column.cycle] = 1
            start = int(column.strip == 0 and column.position == 1)
            result.outputs.append((start, column_output(column, store, result.offsets, spacing)))
    return result


def column_gradients(column):
    left = column.left
    weight0 = column.block.weight0
    samples = []
    for row in range(8):
        right = column.right_odd if row % 2 else column.right
        samples.append(gradient_sample(left.pred0, column.pred0, right.pred0,
                                       left.pred1, column.pred1, right.pred1, row, weight0))
    return samples


def update_mask_store(store, pairs, column):
    block = column.block
    j = column.position - 1
    rows = min(8, block.height - 8 * column.strip)
    weights = [difference_weight(column.pred0[r + 1], column.pred1[r + 1], block.mask_type)
               for r in range(rows)]
    key = (block.number, column.strip)
    if j % 2 == 0:
        pairs[key] = (j, weights)
        return
    partner = pairs.pop(key, None)
    if partner is None or partner[0] != j - 1:
        return
    for r in range(0, rows - 1, 2):
        average = chroma_average(partner[1][r], weights[r], partner[1][r + 1], weights[r + 1])
        store.write((8 * column.strip + r) // 2, j // 2, average)


def column_output(column, store, offsets, spacing):
    block = column.block
    j = column.position - 1
    rows = min(8, block.height - 8 * column.strip)
    samples = [0] * 8

    if block.refine:
        key = (block.number, column.strip, j // 8)
        offset_x, offset_y, last_cycle = offsets.get(key, (0, 0, column.cycle))

        # Offsets reach the blend stage only when the last column came within seven column slots. With 4 lanes
        # the odd rows reach it a cycle after the even rows, so they have a cycle more.
        for r, sample in enumerate(column_gradients(column)[:rows]):
            window = 7 * spacing + (r % 2 if spacing == 2 else 0)
            if last_cycle - column.cycle > window:
                samples[r] = refined_sample(sample.s, sample.gdx, sample.gdy, 0, 0)
            else:
                samples[r] = refined_sample(sample.s, sample.gdx, sample.gdy, offset_x, offset_y)
        return samples

    for r in range(rows):
        i = 8 * column.strip + r
        p0 = column.pred0[r + 1]
        p1 = column.pred1[r + 1]
        if block.compound == AVERAGE:
            samples[r] = blend_average(p0, p1)
        elif block.compound == DISTANCE:
            samples[r] = blend_distance(p0, p1, block.weight0)
        elif block.compound == WEDGE:
            samples[r] = blend_mask(p0, p1, block_wedge_weight(block, i, j))
        elif block.compound == DIFFERENCE:
            if block.plane == LUMA:
                weight = difference_weight(p0, p1, block.mask_type)
            else:
                weight = store.read(i, j)
            samples[r] = blend_mask(p0, p1, weight)
        else:
            if block.wedge_interintra:
                weight = block_wedge_weight(block, i, j)
            else:
                weight = interintra_weight(block.interintra_mode, block.width, block.height, i, j)
            inter = column.raw0[r + 1] & 0x3FF
            samples[r] = blend_interintra(column.intra[r], inter, weight)
    return samples


def block_wedge_weight(block, row, column):
    if block.plane == LUMA:
        return wedge_mask(block.width, block.height, block.wedge_sign, block.wedge_index)[row][column]
    return chroma_wedge_weight(block.width, block.height, block.wedge_sign, block.wedge_index,
                               row, column)
