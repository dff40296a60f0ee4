# Aomori-PSO reference model

from dataclasses import dataclass

# pixel and frame geometry
COLOUR_BITS = 10
SAMPLE_MAX = (1 << COLOUR_BITS) - 1
GUARD = 4
SLICES = 4
V_TAPS = 4
H_TAPS_DEFAULT = 4
H_TAPS_MIN = 3
H_TAPS_MAX = 6

# orbit range in sixteenths
X_LIMIT = 32
Y_LIMIT = 16

# wear map
COUNTER_BITS = 21
COUNTER_MAX = (1 << COUNTER_BITS) - 1
SUM_BITS = 12
SUM_MASK = (1 << SUM_BITS) - 1
ENTRY_BYTES = 8
BANK_WORDS = 256

# ring addresses of the top
CONTROL = 0x4000
COMMIT = 0x4001
ORBIT_CONFIG = 0x4002
GEOMETRY = 0x4003
ORBIT_TABLE = 0x4010
HKERNEL = 0x4020
VKERNEL = 0x4040

# ring addresses of stress
PWL = 0x4100
MAP_A_BASE = 0x4130
MAP_B_BASE = 0x4131

TABLE_ENTRIES = 16
KERNEL_TERMS = 4
GEOMETRY_RESET = 0x10E00780


# integer helpers
def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return to_signed(value, 32)


def split_pixel(pixel):
    return ((pixel >> 20) & SAMPLE_MAX, (pixel >> 10) & SAMPLE_MAX, pixel & SAMPLE_MAX)


def join_pixel(colours):
    red, green, blue = colours
    return (red << 20) | (green << 10) | blue


def centre_tap(h_taps):
    return (h_taps - 1) // 2


def check_h_taps(h_taps):
    if not H_TAPS_MIN <= h_taps <= H_TAPS_MAX:
        raise ValueError("H_TAPS must be 3 to 6, got %d" % h_taps)


# orbit position to offset and phase
def orbit_offsets(x, y):
    x = clamp(x, -X_LIMIT, X_LIMIT)
    y = clamp(y, -Y_LIMIT, Y_LIMIT)
    dx = x // 16
    dy = y // 16
    return dx, x - 16 * dx, dy, y - 16 * dy


def decode_table_entry(word):
    return to_signed(word, 7), to_signed(word >> 8, 6)


def encode_table_entry(x, y):
    return (x & 0x7F) | ((y & 0x3F) << 8)


# coefficient generator
def horner_coefficient(terms, phase):
    p0, p1, p2, p3 = terms
    value = p3
    value = wrap32(value * phase + p2)
    value = wrap32(value * phase + p1)
    value = wrap32(value * phase + p0)
    return clamp((value + 512) >> 10, -128, 127)


def generate_coefficients(kernel, phase):
    return [horner_coefficient(terms, phase) for terms in kernel]


def linear_kernel(taps, centre):
    kernel = [[0, 0, 0, 0] for _ in range(taps)]
    kernel[centre] = [65536, -4096, 0, 0]
    kernel[centre + 1] = [0, 4096, 0, 0]
    return kernel


def identity_coefficients(taps, centre):
    coefficients = [0] * taps
    coefficients[centre] = 64
    return coefficients


@dataclass
class FrameSet:
    tag: int
    x: int
    y: int
    dx: int
    fx: int
    dy: int
    fy: int
    hcoef: list
    vcoef: list
    width: int
    height: int
    wear_enable: bool
    wear_map: int


# orbit sequencer, generator and top registers
class Sequencer:

    def __init__(self, h_taps=H_TAPS_DEFAULT):
        check_h_taps(h_taps)
        self.h_taps = h_taps
        self.control = 0
        self.geometry = GEOMETRY_RESET
        self.orbit_config = 0
        self.table = [0] * TABLE_ENTRIES
        self.hkernel = linear_kernel(h_taps, centre_tap(h_taps))
        self.vkernel = linear_kernel(V_TAPS, 1)
        self.shadow_config = 0
        self.shadow_table = list(self.table)
        self.shadow_hkernel = [list(terms) for terms in self.hkernel]
        self.shadow_vkernel = [list(terms) for terms in self.vkernel]
        self.commit_pending = False
        self.frame_started = False
        self.pos = 0
        self.step = 0
        self.launches = 0
        self.finished = None
        self.generate()

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & 0x3
        elif address == COMMIT:
            self.request_commit()
        elif address == ORBIT_CONFIG:
            self.orbit_config = data & 0xFF0F
        elif address == GEOMETRY:
            self.geometry = data & 0x1FFF07FF
        elif ORBIT_TABLE <= address < ORBIT_TABLE + TABLE_ENTRIES:
            self.table[address - ORBIT_TABLE] = data & 0x3F7F
        elif HKERNEL <= address < HKERNEL + KERNEL_TERMS * self.h_taps:
            offset = address - HKERNEL
            self.hkernel[offset // 4][offset % 4] = to_signed(data, 18)
        elif VKERNEL <= address < VKERNEL + KERNEL_TERMS * V_TAPS:
            offset = address - VKERNEL
            self.vkernel[offset // 4][offset % 4] = to_signed(data, 18)

    def request_commit(self):
        # Apply a commit before the first frame start at once, without a launch.
        if self.frame_started:
            self.commit_pending = True
        else:
            self.take_commit()
            self.generate()

    def take_commit(self):
        self.shadow_config = self.orbit_config
        self.shadow_table = list(self.table)
        self.shadow_hkernel = [list(terms) for terms in self.hkernel]
        self.shadow_vkernel = [list(terms) for terms in self.vkernel]
        self.commit_pending = False
        self.pos = 0
        self.step = 0

    def generate(self):
        x, y = decode_table_entry(self.shadow_table[self.pos])
        dx, fx, dy, fy = orbit_offsets(x, y)
        self.finished = {
            "x": clamp(x, -X_LIMIT, X_LIMIT),
            "y": clamp(y, -Y_LIMIT, Y_LIMIT),
            "dx": dx,
            "fx": fx,
            "dy": dy,
            "fy": fy,
            "hcoef": generate_coefficients(self.shadow_hkernel, fx),
            "vcoef": generate_coefficients(self.shadow_vkernel, fy),
        }

    def frame_start(self):
        # Launch the finished set with CONTROL and GEOMETRY as they stand.
        frame_set = FrameSet(
            tag=self.launches & 0xFF,
            width=self.geometry & 0x7FF,
            height=(self.geometry >> 16) & 0x1FFF,
            wear_enable=bool(self.control & 1),
            wear_map=(self.control >> 1) & 1,
            **self.finished)
        self.launches += 1
        self.frame_started = True

        # Advance the orbit
        if self.commit_pending:
            self.take_commit()
        else:
            last = self.shadow_config & 0xF
            frames_per_step = ((self.shadow_config >> 8) & 0xFF) + 1
            if self.step == frames_per_step - 1:
                self.step = 0
                self.pos = 0 if self.pos >= last else self.pos + 1
            else:
                self.step += 1

        self.generate()
        return frame_set


# edge fill
def predict(edge, inner, distance):
    return clamp(edge + distance * (edge - inner), 0, SAMPLE_MAX)


def filter_taps(coefficients, samples):
    total = sum(coefficient * sample for coefficient, sample in zip(coefficients, samples))
    return clamp((total + 32) >> 6, 0, SAMPLE_MAX)


def row_sample(column, row, height):
    if row < 0:
        return predict(column[0], column[1], -row)
    if row > height - 1:
        return predict(column[height - 1], column[height - 2], row - height + 1)
    return column[row]


def column_sample(filtered, active, width, slice_index):
    if slice_index == 0 and active < 0:
        return predict(filtered[GUARD], filtered[GUARD + 1], -active)
    if slice_index == SLICES - 1 and active > width - 1:
        return predict(filtered[GUARD + width - 1], filtered[GUARD + width - 2], active - width + 1)

    # Repeat the last guard column one past the right guard, which only H_TAPS = 6 reaches.
    index = clamp(active + GUARD, 0, width + 2 * GUARD - 1)
    return filtered[index]


# one slice over one frame
def slice_frame(rows, frame_set, slice_index, h_taps=H_TAPS_DEFAULT):
    check_h_taps(h_taps)
    width = frame_set.width
    height = frame_set.height
    line = width + 2 * GUARD
    if len(rows) != height or any(len(row) != line for row in rows):
        raise ValueError("slice input must be %d rows of %d pixels" % (height, line))
    left = centre_tap(h_taps)

    # Split the colours per input column
    planes = []
    for colour in range(3):
        planes.append([[split_pixel(rows[r][i])[colour] for r in range(height)] for i in range(line)])

    output = []
    for out_row in range(height):
        row_taps = [out_row + frame_set.dy - 1 + t for t in range(V_TAPS)]
        colours = []
        for colour in range(3):

            # Filter every input column vertically
            filtered = []
            for column in planes[colour]:
                samples = [row_sample(column, r, height) for r in row_taps]
                filtered.append(filter_taps(frame_set.vcoef, samples))

            # Filter horizontally over the aligned window
            result = []
            for out_column in range(width):
                first = out_column + frame_set.dx - left
                samples = [column_sample(filtered, first + t, width, slice_index) for t in range(h_taps)]
                result.append(filter_taps(frame_set.hcoef, samples))
            colours.append(result)

        output.append([join_pixel((colours[0][c], colours[1][c], colours[2][c])) for c in range(width)])
    return output


# wear map (PWL)
def pwl_increment(table, drive):
    base, slope = table[drive >> 6]
    return min(255, base + ((slope * (drive & 0x3F)) >> 6))


def pack_bank_entry(sums):
    red, green, blue = sums
    return (blue << 24) | (green << 12) | red


def unpack_bank_entry(word):
    return (word & SUM_MASK, (word >> 12) & SUM_MASK, (word >> 24) & SUM_MASK)


def pack_wear_entry(counters, flag):
    red, green, blue = counters
    return (int(flag) << 63) | (blue << 42) | (green << 21) | red


def unpack_wear_entry(word):
    mask = COUNTER_MAX
    return (word & mask, (word >> 21) & mask, (word >> 42) & mask), bool(word >> 63)


def merge_entry(old, sums):
    counters, flag = unpack_wear_entry(old)
    merged = []
    for counter, add in zip(counters, sums):
        total = counter + add
        if total > COUNTER_MAX:
            total = COUNTER_MAX
            flag = True
        merged.append(total)
    return pack_wear_entry(merged, flag)


def lane_segment_bytes(width):
    return 16 * ((width + 7) // 8)


def wear_address(base, width, block_row, lane, block):
    segment = lane_segment_bytes(width)
    return base + block_row * 4 * segment + lane * segment + ENTRY_BYTES * block


# stress with its registers, banks and the DRAM wear maps
class Stress:

    def __init__(self):
        self.pwl = [[(0, 0) for _ in range(16)] for _ in range(3)]
        self.map_base = [0, 0]
        self.banks = [[0] * BANK_WORDS for _ in range(2 * SLICES)]
        self.dram = {}
        self.written = set()

    def write(self, address, data):
        if PWL <= address < PWL + 48:
            offset = address - PWL
            self.pwl[offset // 16][offset % 16] = (data & 0xFF, (data >> 8) & 0xFF)
        elif address == MAP_A_BASE:
            self.map_base[0] = data & 0xFFFFFFF0
        elif address == MAP_B_BASE:
            self.map_base[1] = data & 0xFFFFFFF0

    def read_dram(self, address):
        return self.dram.get(address, 0)

    def row_sums(self, pixels):
        sums = [0, 0, 0]
        for pixel in pixels:
            for colour, drive in enumerate(split_pixel(pixel)):
                sums[colour] += pwl_increment(self.pwl[colour], drive)
        return sums

    def frame(self, lane_rows, frame_set):
        # Skip banks and merge in a frame with wear disabled.
        if not frame_set.wear_enable:
            return
        width = frame_set.width
        blocks = width // 4
        base = self.map_base[frame_set.wear_map]
        for out_row in range(frame_set.height):

            # Update the banks of every lane
            for lane in range(SLICES):
                row = lane_rows[lane][out_row]
                for block in range(blocks):
                    bank = self.banks[2 * lane + (block & 1)]
                    sums = self.row_sums(row[4 * block:4 * block + 4])
                    if out_row & 3:
                        sums = [a + b for a, b in zip(unpack_bank_entry(bank[block >> 1]), sums)]
                    bank[block >> 1] = pack_bank_entry(sums)

            # Merge a finished block row in lane order
            if out_row & 3 == 3:
                block_row = out_row >> 2
                for lane in range(SLICES):
                    for block in range(blocks):
                        sums = unpack_bank_entry(self.banks[2 * lane + (block & 1)][block >> 1])
                        address = wear_address(base, width, block_row, lane, block) & 0xFFFFFFFF
                        self.dram[address] = merge_entry(self.read_dram(address), sums)
                        self.written.add(address)


# whole block: ring writes and frames across four slices
class Block:

    def __init__(self, h_taps=H_TAPS_DEFAULT):
        self.h_taps = h_taps
        self.sequencer = Sequencer(h_taps)
        self.stress = Stress()
        self.sets = []

    def write(self, address, data):
        if 0x4100 <= address <= 0x41FF:
            self.stress.write(address, data)
        else:
            self.sequencer.write(address, data)

    def frame(self, slice_inputs):
        frame_set = self.sequencer.frame_start()
        self.sets.append(frame_set)
        outputs = [slice_frame(slice_inputs[k], frame_set, k, self.h_taps) for k in range(SLICES)]
        self.stress.frame(outputs, frame_set)
        return outputs

    def wear_entries(self):
        return [(address, self.stress.dram[address]) for address in sorted(self.stress.written)]


# cut a full picture into the four stripes with their guard columns
def stripe_inputs(picture, width, outer_left, outer_right):
    inputs = []
    for k in range(SLICES):
        rows = []
        for r, picture_row in enumerate(picture):
            row = []
            for i in range(width + 2 * GUARD):
                column = k * width + i - GUARD
                if column < 0:
                    row.append(outer_left[r][column + GUARD])
                elif column >= SLICES * width:
                    row.append(outer_right[r][column - SLICES * width])
                else:
                    row.append(picture_row[column])
            rows.append(row)
        inputs.append(rows)
    return inputs
