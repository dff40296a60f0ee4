#!/usr/bin/env python3
# Model self-tests

import random
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import pso_model as model

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def random_picture(rng, width, height):
    picture = [[rng.getrandbits(30) for _ in range(model.SLICES * width)] for _ in range(height)]
    outer_left = [[rng.getrandbits(30) for _ in range(model.GUARD)] for _ in range(height)]
    outer_right = [[rng.getrandbits(30) for _ in range(model.GUARD)] for _ in range(height)]
    return picture, model.stripe_inputs(picture, width, outer_left, outer_right)


def block_with_geometry(width, height, h_taps=model.H_TAPS_DEFAULT):
    block = model.Block(h_taps)
    block.write(model.GEOMETRY, width | (height << 16))
    return block


def commit_orbit(block, entries, frames_per_step=1):
    for i, (x, y) in enumerate(entries):
        block.write(model.ORBIT_TABLE + i, model.encode_table_entry(x, y))
    block.write(model.ORBIT_CONFIG, (len(entries) - 1) | ((frames_per_step - 1) << 8))
    block.write(model.COMMIT, 1)


def write_kernel(block, address, kernel):
    for t, terms in enumerate(kernel):
        for j, term in enumerate(terms):
            block.write(address + 4 * t + j, term & 0x3FFFF)


def ramp_pixel(value):
    value = model.clamp(value, 0, model.SAMPLE_MAX)
    return model.join_pixel((value, value, value))


# Compute one output pixel of the whole picture straight from the filter and edge-fill rules.
def reference_pixel(picture, frame_set, h_taps, out_row, out_column):
    height = len(picture)
    full_width = len(picture[0])
    left = model.centre_tap(h_taps)
    result = []
    for colour in range(3):

        def sample(row, column):
            return model.split_pixel(picture[row][column])[colour]

        def vertical(column):
            taps = []
            for t in range(model.V_TAPS):
                row = out_row + frame_set.dy - 1 + t
                if row < 0:
                    value = model.predict(sample(0, column), sample(1, column), -row)
                elif row >= height:
                    value = model.predict(sample(height - 1, column), sample(height - 2, column), row - height + 1)
                else:
                    value = sample(row, column)
                taps.append(value)
            return model.filter_taps(frame_set.vcoef, taps)

        taps = []
        for t in range(h_taps):
            column = out_column + frame_set.dx - left + t
            if column < 0:
                value = model.predict(vertical(0), vertical(1), -column)
            elif column >= full_width:
                value = model.predict(vertical(full_width - 1), vertical(full_width - 2), column - full_width + 1)
            else:
                value = vertical(column)
            taps.append(value)
        result.append(model.filter_taps(frame_set.hcoef, taps))
    return model.join_pixel(result)


def check_against_reference(picture, outputs, frame_set, h_taps, name):
    width = frame_set.width
    for k in range(model.SLICES):
        for row in range(frame_set.height):
            for column in range(width):
                expected = reference_pixel(picture, frame_set, h_taps, row, k * width + column)
                got = outputs[k][row][column]
                check(got == expected, "%s: slice %d row %d column %d: %08x, expected %08x" % (
                    name, k, row, column, got, expected))


@test
def identity_set_returns_active_columns():
    rng = random.Random(1)
    width, height = 16, 8
    block = block_with_geometry(width, height)
    _, inputs = random_picture(rng, width, height)
    outputs = block.frame(inputs)
    frame_set = block.sets[0]
    check(frame_set.tag == 0 and frame_set.x == 0 and frame_set.y == 0, "reset set is not at x = y = 0")
    check(frame_set.hcoef == [0, 64, 0, 0] and frame_set.vcoef == [0, 64, 0, 0], "reset coefficients")
    check(not frame_set.wear_enable, "reset set has wear enabled")
    for k in range(model.SLICES):
        for row in range(height):
            check(outputs[k][row] == inputs[k][row][model.GUARD:model.GUARD + width],
                  "slice %d row %d differs from the active columns" % (k, row))


@test
def pure_shift_by_dx():
    rng = random.Random(2)
    width, height = 16, 8
    block = block_with_geometry(width, height)
    commit_orbit(block, [(16 * dx, 0) for dx in range(-2, 3)])
    for dx in range(-2, 3):
        _, inputs = random_picture(rng, width, height)
        outputs = block.frame(inputs)
        check(block.sets[-1].dx == dx and block.sets[-1].fx == 0, "frame for dx %d has the wrong set" % dx)
        for k in range(model.SLICES):
            for row in range(height):
                line = inputs[k][row]
                for column in range(width):
                    active = column + dx
                    if k == 0 and active < 0:
                        colours = [model.predict(a, b, -active) for a, b in zip(
                            model.split_pixel(line[4]), model.split_pixel(line[5]))]
                        expected = model.join_pixel(colours)
                    elif k == 3 and active > width - 1:
                        colours = [model.predict(a, b, active - width + 1) for a, b in zip(
                            model.split_pixel(line[width + 3]), model.split_pixel(line[width + 2]))]
                        expected = model.join_pixel(colours)
                    else:
                        expected = line[active + model.GUARD]
                    check(outputs[k][row][column] == expected,
                          "dx %d slice %d row %d column %d" % (dx, k, row, column))


@test
def pure_shift_by_dy():
    rng = random.Random(3)
    width, height = 16, 8
    block = block_with_geometry(width, height)
    commit_orbit(block, [(0, -16), (0, 16)])
    for dy in (-1, 1):
        _, inputs = random_picture(rng, width, height)
        outputs = block.frame(inputs)
        check(block.sets[-1].dy == dy and block.sets[-1].fy == 0, "frame for dy %d has the wrong set" % dy)
        for k in range(model.SLICES):
            for row in range(height):
                source = row + dy
                for column in range(width):
                    i = column + model.GUARD
                    if source < 0:
                        edge, inner, distance = inputs[k][0][i], inputs[k][1][i], -source
                    elif source > height - 1:
                        edge, inner, distance = inputs[k][height - 1][i], inputs[k][height - 2][i], source - height + 1
                    else:
                        edge, inner, distance = inputs[k][source][i], inputs[k][source][i], 0
                    colours = [model.predict(a, b, distance) for a, b in zip(
                        model.split_pixel(edge), model.split_pixel(inner))]
                    check(outputs[k][row][column] == model.join_pixel(colours),
                          "dy %d slice %d row %d column %d" % (dy, k, row, column))


@test
def phase_zero_kernels():
    for h_taps in range(model.H_TAPS_MIN, model.H_TAPS_MAX + 1):
        centre = model.centre_tap(h_taps)
        identity = model.identity_coefficients(h_taps, centre)
        linear = model.linear_kernel(h_taps, centre)
        check(model.generate_coefficients(linear, 0) == identity, "linear kernel, H_TAPS %d" % h_taps)
        check(model.generate_coefficients(make_cases.horizontal_kernel(h_taps), 0) == identity,
              "test kernel at phase 0, H_TAPS %d" % h_taps)
    check(model.generate_coefficients(make_cases.CUBIC_SHARP, 0) == [0, 64, 0, 0], "vertical kernel at phase 0")
    for phase in range(16):
        got = model.generate_coefficients(model.linear_kernel(4, 1), phase)
        check(got == [0, 64 - 4 * phase, 4 * phase, 0], "linear kernel at phase %d: %s" % (phase, got))
    got = model.generate_coefficients(make_cases.CATMULL_ROM, 8)
    check(got == [-4, 36, 36, -4], "Catmull-Rom at phase 8: %s" % got)


@test
def coefficient_clamp_and_wrap():
    check(model.horner_coefficient([131071, 0, 0, 0], 0) == 127, "positive clamp")
    check(model.horner_coefficient([-131072, 0, 0, 0], 0) == -128, "negative clamp")
    check(model.horner_coefficient([0, 0, 0, 131071], 15) == 127, "largest cubic term")
    check(model.horner_coefficient([-512, 0, 0, 0], 0) == 0, "rounding of -0.5 LSB")
    check(model.horner_coefficient([-513, 0, 0, 0], 0) == -1, "rounding below -0.5 LSB")
    check(model.wrap32(0x7FFFFFFF + 1) == -0x80000000, "32-bit wrap")


@test
def filter_rounding_and_clamp():
    check(model.filter_taps([1, 0, 0, 0], [32, 0, 0, 0]) == 1, "round half up")
    check(model.filter_taps([1, 0, 0, 0], [31, 0, 0, 0]) == 0, "round below half")
    check(model.filter_taps([-1, 0, 0, 0], [33, 0, 0, 0]) == 0, "negative sum clamps to 0")
    check(model.filter_taps([127, 0, 0, 0], [1023, 0, 0, 0]) == 1023, "large sum clamps to 1023")
    check(model.filter_taps([-4, 36, 36, -4], [100, 200, 300, 400]) == 250, "Catmull-Rom half phase")


@test
def orbit_clamp_and_split():
    cases = {
        (63, 31): (2, 0, 1, 0),
        (-64, -32): (-2, 0, -1, 0),
        (-1, -1): (-1, 15, -1, 15),
        (17, 15): (1, 1, 0, 15),
        (-17, -16): (-2, 15, -1, 0),
    }
    for (x, y), expected in cases.items():
        decoded = model.decode_table_entry(model.encode_table_entry(x, y))
        check(decoded == (x, y), "table entry round trip for %s" % ((x, y),))
        check(model.orbit_offsets(x, y) == expected, "offsets of %s: %s" % ((x, y), model.orbit_offsets(x, y)))


@test
def row_edge_fill():
    width, height = 16, 8
    block = block_with_geometry(width, height)
    commit_orbit(block, [(0, -16), (0, 16)])

    # Extend a vertical ramp per column, clamped at both ends
    for dy in (-1, 1):
        inputs = []
        for k in range(model.SLICES):
            rows = []
            for r in range(height):
                rows.append([ramp_pixel(1000 - 140 * r) if i % 2 else ramp_pixel(50 + 10 * r)
                             for i in range(width + 2 * model.GUARD)])
            inputs.append(rows)
        outputs = block.frame(inputs)
        source = -1 if dy < 0 else height
        for k in range(model.SLICES):
            for column in range(width):
                odd = (column + model.GUARD) % 2
                expected = ramp_pixel(1000 - 140 * source) if odd else ramp_pixel(50 + 10 * source)
                out_row = 0 if dy < 0 else height - 1
                check(outputs[k][out_row][column] == expected,
                      "dy %d slice %d column %d: %08x, expected %08x" % (
                          dy, k, column, outputs[k][out_row][column], expected))
    check(model.predict(1000, 900, 2) == 1023 and model.predict(10, 30, 3) == 0, "prediction clamp")
    check(model.predict(500, 480, 1) == 520, "prediction by one")


@test
def column_edge_fill():
    width, height = 16, 8
    block = block_with_geometry(width, height)
    commit_orbit(block, [(-32, 0), (32, 0)])
    inputs = []
    for k in range(model.SLICES):
        inputs.append([[ramp_pixel(1000 - 12 * (k * width + i - model.GUARD)) for i in range(width + 2 * model.GUARD)]
                       for _ in range(height)])

    # Extend the left edge of slice 0 at dx = -2, clamped at 1023
    outputs = block.frame(inputs)
    check(outputs[0][0][1] == ramp_pixel(1012), "slice 0 column 1")
    check(outputs[0][0][0] == ramp_pixel(1023), "slice 0 column 0 clamp")

    # Extend the right edge of slice 3 at dx = +2
    outputs = block.frame(inputs)
    for column in (width - 2, width - 1):
        expected = ramp_pixel(1000 - 12 * (3 * width + column + 2))
        check(outputs[3][0][column] == expected, "slice 3 column %d: %08x, expected %08x" % (
            column, outputs[3][0][column], expected))

    # Take the right guard columns of slices 0 to 2 as they are
    check(outputs[0][0][width - 1] == inputs[0][0][width + 5], "slice 0 right guard")


@test
def slices_match_whole_picture():
    rng = random.Random(4)
    width, height = 16, 8
    for h_taps in range(model.H_TAPS_MIN, model.H_TAPS_MAX + 1):
        block = block_with_geometry(width, height, h_taps)
        write_kernel(block, model.HKERNEL, make_cases.horizontal_kernel(h_taps))
        write_kernel(block, model.VKERNEL, make_cases.CATMULL_ROM)
        commit_orbit(block, [(32, 16), (-32, -16), (9, -5), (-23, 11)])
        for _ in range(4):
            picture, inputs = random_picture(rng, width, height)
            outputs = block.frame(inputs)
            frame_set = block.sets[-1]
            check_against_reference(picture, outputs, frame_set, h_taps, "H_TAPS %d x %d y %d" % (
                h_taps, frame_set.x, frame_set.y))


@test
def six_taps_repeat_last_guard():
    width = 16
    filtered = list(range(100, 100 + width + 2 * model.GUARD))
    for k in range(model.SLICES - 1):
        check(model.column_sample(filtered, width + 4, width, k) == filtered[-1], "slice %d repeat" % k)
    expected = model.predict(filtered[model.GUARD + width - 1], filtered[model.GUARD + width - 2], 5)
    check(model.column_sample(filtered, width + 4, width, 3) == expected, "slice 3 prediction")


@test
def sequencer_steps_and_commit():
    block = block_with_geometry(16, 8)
    commit_orbit(block, [(1, 1), (2, 2), (3, 3)], frames_per_step=2)
    sequencer = block.sequencer
    entries = [sequencer.frame_start().x for _ in range(7)]
    check(entries == [1, 1, 2, 2, 3, 3, 1], "entries with two frames per step: %s" % entries)

    # Take a later commit at the next frame start, from the frame after it
    block.write(model.ORBIT_TABLE, model.encode_table_entry(9, 0))
    block.write(model.ORBIT_CONFIG, 0)
    block.write(model.COMMIT, 1)
    check(sequencer.commit_pending, "commit is not pending")
    entries = [sequencer.frame_start().x for _ in range(3)]
    check(entries == [1, 9, 9], "entries after a commit: %s" % entries)
    check(sequencer.frame_start().tag == 10, "tag after ten launches")

    # Keep working kernel writes out of the sets until a commit
    block.write(model.HKERNEL + 4, 0)
    expected = model.generate_coefficients(model.linear_kernel(4, 1), 9)
    check(sequencer.frame_start().hcoef == expected, "kernel write without a commit was used")


@test
def pwl_increments():
    table = [(16 * s, 255 - 16 * s) for s in range(16)]
    check(model.pwl_increment(table, 0) == 0, "drive 0")
    check(model.pwl_increment(table, 33) == (255 * 33) >> 6, "segment 0")
    check(model.pwl_increment(table, (5 << 6) | 63) == 80 + ((175 * 63) >> 6), "segment 5")
    check(model.pwl_increment([(250, 255)] * 16, 1023) == 255, "increment clamp")


@test
def block_sums_and_layout():
    width, height = 20, 8
    block = block_with_geometry(width, height)
    block.write(model.MAP_A_BASE, 0x1000)
    block.write(model.MAP_B_BASE, 0x2000)
    block.write(model.CONTROL, 0x3)
    for colour in range(3):
        for segment in range(16):
            block.write(model.PWL + 16 * colour + segment, (colour + 1) | (64 << 8))

    # Run a flat frame so that every entry holds 16 times one increment
    drive = 3
    inputs = [[[model.join_pixel((drive, drive, drive))] * (width + 2 * model.GUARD) for _ in range(height)]
              for _ in range(model.SLICES)]
    block.frame(inputs)
    segment = model.lane_segment_bytes(width)
    check(segment == 48, "segment of width 20 is %d bytes" % segment)
    expected = {}
    for block_row in range(height // 4):
        for lane in range(model.SLICES):
            for index in range(width // 4):
                address = 0x2000 + block_row * 4 * segment + lane * segment + 8 * index
                expected[address] = model.pack_wear_entry([16 * (1 + drive), 16 * (2 + drive), 16 * (3 + drive)], False)
    check(dict(block.wear_entries()) == expected, "wear map of a flat frame")

    # Leave the map alone with wear disabled
    block.write(model.CONTROL, 0x2)
    block.frame(inputs)
    check(dict(block.wear_entries()) == expected, "frame with wear disabled changed the map")


@test
def counter_saturation():
    near = model.pack_wear_entry([model.COUNTER_MAX - 10, 5, model.COUNTER_MAX], False)
    merged = model.merge_entry(near, [10, 20, 0])
    check(model.unpack_wear_entry(merged) == ((model.COUNTER_MAX, 25, model.COUNTER_MAX), False),
          "exact fill to the limit set the flag")
    merged = model.merge_entry(merged, [1, 0, 0])
    check(model.unpack_wear_entry(merged) == ((model.COUNTER_MAX, 25, model.COUNTER_MAX), True),
          "overflow did not saturate and flag")
    merged = model.merge_entry(model.pack_wear_entry([0, 0, 0], True), [1, 2, 3])
    check(model.unpack_wear_entry(merged) == ((1, 2, 3), True), "flag is not sticky")

    # Saturate one block in the DRAM through a frame
    block = block_with_geometry(16, 8)
    block.write(model.CONTROL, 0x1)
    for colour in range(3):
        block.write(model.PWL + 16 * colour, 0xFF)
    block.stress.dram[0] = model.pack_wear_entry([model.COUNTER_MAX - 1, 0, 0], False)
    inputs = [[[0] * 24 for _ in range(8)] for _ in range(model.SLICES)]
    block.frame(inputs)
    counters, flag = model.unpack_wear_entry(block.stress.dram[0])
    check(counters == (model.COUNTER_MAX, 16 * 255, 16 * 255) and flag, "DRAM entry %s %s" % (counters, flag))


@test
def vectors_up_to_date():
    files, _ = make_cases.build_cases(make_cases.package_h_taps())
    for name, text in sorted(files.items()):
        path = make_cases.CASES / name
        check(path.is_file(), "%s is missing" % name)
        check(path.read_text() == text, "%s differs from the model, run model/make_cases.py" % name)


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print("PASS %s" % function.__name__)
        sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
