import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ccm_model as cm  # noqa: E402
import gen_cases as gen  # noqa: E402


def arr(values):
    return np.array(values, dtype=np.int64)


# streams and programs

def frame_words(image, lengths=None):
    height = image.shape[0]
    lengths = lengths or [image.shape[1]] * height
    rows = [gen.pixel_words(image[row, :length]) for row, length in enumerate(lengths)]
    words, _ = gen.emit_lines(rows, 0, 0.0, None, sof=True)
    return words


def idle(count):
    return np.zeros(count, dtype=np.uint64)


def first_program(width, height, zone=None, matrices=None, eps=100, step=0x30003000, default=0):
    zone = np.full(cm.ZONES, 0x3000) if zone is None else zone
    ops = [(40 * n, cm.ZONE + 4 * n, 0, int(z)) for n, z in enumerate(zone)]
    cycle = 40 * len(ops)
    if matrices is not None:
        for m, matrix in enumerate(matrices):
            for k in range(9):
                ops.append((cycle, cm.MATRIX + 0x40 * m + 4 * k, 0, int(matrix[k]) & 0xFFF))
                cycle += 40
    for address, data in ((cm.FRAME_SIZE, width | (height << 16)), (cm.REGULARIZATION, eps),
                          (cm.ZONE_STEP, step), (cm.DEFAULT_POSITION, default), (cm.CTRL, 1)):
        ops.append((cycle, address, 0, data))
        cycle += 40
    return ops, cycle + 400


def rgb_of(words):
    words = words.astype(np.int64)
    return words & 0x3FFFFFFF


def frame_slices(words):
    valid = np.flatnonzero((words >> np.uint64(32)) & np.uint64(1))
    sof = np.flatnonzero((words[valid] >> np.uint64(31)) & np.uint64(1))
    bounds = list(sof) + [len(valid)]
    return [valid[bounds[n]:bounds[n + 1]] for n in range(len(sof))]


def flat_image(width, height, colour):
    image = np.empty((height, width, 3), dtype=np.int64)
    image[...] = colour
    return image


# arithmetic against hand values

def test_luma():
    assert cm.luma(1023, 1023, 1023) == 1023
    assert cm.luma(100, 200, 300) == 181
    assert cm.luma(0, 0, 1) == 0
    assert cm.luma(4, 0, 0) == 1


def test_grid_geometry():
    assert cm.grid_size(1920, 1080) == (60, 34)
    assert cm.grid_size(65, 97) == (3, 4)
    assert cm.grid_size(64, 104) == (2, 4)
    assert not cm.size_in_range(64, 103) and not cm.size_in_range(63, 104) and cm.size_in_range(64, 104)
    assert cm.size_in_range(1920, 1080) and not cm.size_in_range(1921, 1080)


def test_partial_blocks():
    width, height = 65, 97
    y, x = np.mgrid[0:height + 2, 0:width + 3]
    values = np.where(x == 64, 1000, 10) + np.where(y == 96, 7, 0)
    values[0, 0] = 11
    means = cm.block_means(values.ravel(), x.ravel(), y.ravel(), width, height)
    assert means.shape == (4, 3)
    assert means[0, 2] == 1000 and means[3, 2] == 1007
    assert means[3, 0] == 17
    assert means[0, 0] == (10 * 1023 + 11) // 1024 == 10
    assert means[1, 1] == 10


def test_window_counts():
    expected = [[4, 6, 4], [6, 9, 6], [6, 9, 6], [4, 6, 4]]
    assert cm.window_counts(4, 3).tolist() == expected
    assert cm.window_counts(4, 2).tolist() == [[4, 4], [6, 6], [6, 6], [4, 4]]


def test_guide_position():
    uniform = np.full(cm.ZONES, 0x2345)
    assert np.all(cm.guide_positions(uniform, 0x1234, 0x0800, 5, 4) == 0x23)

    zone = np.zeros(cm.ZONES, dtype=np.int64)
    zone[1] = 4 * 4096
    p = cm.guide_positions(zone, 0x0800, 0, 3, 4)
    assert p[0].tolist() == [0, 32, 64]

    # a step that reaches zone column 15 or row 8 takes that zone alone
    zone = np.arange(cm.ZONES, dtype=np.int64) * 400
    p = cm.guide_positions(zone, 0x3FFF, 0x3000, 5, 4)
    assert p[0, 4] == (15 * 400) >> 8
    assert p[3, 0] == ((16 * 8) * 400) >> 8
    assert p[3, 4] == ((16 * 8 + 15) * 400) >> 8


def test_slope_and_offset():
    means = arr([[0, 64], [0, 64], [500, 500], [500, 500]])
    guide = arr([[0, 8], [0, 8], [40, 40], [40, 40]])
    a, b = cm.first_pass(means, guide, 0)
    assert a[0, 0] == 512
    assert b[0, 0] == ((4096 * 16 - 512 * 128) * 16384) >> 26 == 0

    # the slope saturates at both ends of S14, and so does the offset
    means = arr([[0, 1], [0, 1], [0, 1], [0, 1]])
    guide = arr([[0, 255], [0, 255], [0, 255], [0, 255]])
    assert cm.first_pass(means, guide, 0)[0][0, 0] == 8191
    means = arr([[1000, 1001], [1000, 1001], [1000, 1001], [1000, 1001]])
    a, b = cm.first_pass(means, guide[:, ::-1], 0)
    assert a[0, 0] == -8192 and b[0, 0] == 8191


def test_zero_denominator():
    means = np.full((4, 3), 500, dtype=np.int64)
    guide = np.full((4, 3), 32, dtype=np.int64)
    a, b = cm.first_pass(means, guide, 0)
    assert np.all(a == 0) and np.all(b == 128)
    slope, offset = cm.second_pass(a, b)
    assert np.all(slope == 0) and np.all(offset == 128)

    guide = arr([[0, 16, 32], [48, 64, 80], [96, 112, 128], [144, 160, 176]])
    a, b = cm.first_pass(means, guide, 0)
    assert np.all(a == 0)
    assert b[0, 0] == ((4096 * (0 + 16 + 48 + 64)) * 16384) >> 26 == 128
    assert b[1, 1] == ((4096 * 576) * 7282) >> 26 == 256
    a, _ = cm.first_pass(means, guide, 5)
    assert np.all(a == 0)


def test_interpolation():
    grid = arr([[10, 21, -10], [30, 41, -21], [50, 61, 70], [70, 81, 90]])
    x = arr([0, 15, 16, 32, 48, 80, 81, 200])
    line = np.zeros(len(x), dtype=np.int64)
    assert cm.interpolate(grid, x, line).tolist() == [10, 10, 10, 15, 21, -10, -10, -10]
    assert cm.interpolate(grid, arr([64]), arr([0]))[0] == (1024 * 21 + 512 * (-31)) >> 10 == 5
    assert cm.interpolate(grid, arr([80]), arr([32]))[0] == (1024 * -10 + 512 * -11) >> 10 == -16
    assert cm.interpolate(grid, arr([16, 16]), arr([112, 500])).tolist() == [70, 70]

    # rows and columns outside the interpolation are selected, so their contents never matter
    wild = grid.copy()
    wild[1:, :] = 1 << 40
    assert cm.interpolate(wild, arr([0, 40, 90]), arr([15, 15, 15])).tolist() == [10, 18, -10]


def test_position_and_clamp():
    assert cm.pixel_position(arr([512]), arr([100]), arr([200]))[0] == 400 + 400
    assert cm.pixel_position(arr([-3]), arr([0]), arr([1]))[0] == -1

    matrices = np.array([[256 + 10 * m, 0, 0, 0, 256, 0, 0, 0, 256] for m in range(12)])
    red, green, blue = arr([100]), arr([50]), arr([25])
    for count in (4, 8, 12):
        table = matrices[:count]
        top = cm.correct(red, green, blue, arr([5000]), table, count)[0][0]
        assert top == ((256 + 10 * (count - 1)) * 100 + 128) >> 8
        assert cm.correct(red, green, blue, arr([256 * (count - 1)]), table, count)[0][0] == top
        assert cm.correct(red, green, blue, arr([-40]), table, count)[0][0] == 100
    below = cm.correct(red, green, blue, arr([2815]), matrices, 12)[0][0]
    assert below == ((256 + 100 + ((255 * 10) >> 8)) * 100 + 128) >> 8


def test_matrix_rounding_and_clamp():
    m0 = [256, 0, 0, 0, 256, 0, 0, 0, 256]
    m1 = [255, 0, 0, 0, 512, -512, 0, 0, 256]
    table = np.array([m0, m1] + [m0] * 6)
    red, green, blue = cm.correct(arr([1023, 128]), arr([1023, 600]), arr([0, 1023]),
                                  arr([1, 128]), table, 8)
    assert red[0] == (255 * 1023 + 128) >> 8 == 1019
    assert green[0] == 1023
    assert (384 * 600 - 256 * 1023 + 128) >> 8 < 0 and green[1] == 0
    assert red[1] == (256 * 128 + ((128 * -1) >> 8) * 128 + 128) >> 8 == 128

    table = np.array([[257, 0, 0, 0, 256, 0, 0, 0, -300]] * 8)
    red, _, blue = cm.correct(arr([128]), arr([0]), arr([900]), arr([0]), table, 8)
    assert red[0] == 129 and blue[0] == 0


# stream level

def test_identity_pass_through():
    image = gen.scene(64, 104, 0, 5)
    program, start = first_program(64, 104)
    words = np.concatenate([idle(start), frame_words(image), idle(7), frame_words(image), idle(30)])
    result = cm.Model(8).run(words, program)
    assert result.words.shape == words.shape
    assert np.array_equal(result.words, words)
    assert [f.valid for f in result.frames] == [False, True]


def test_pre_frame_pixels_and_flags():
    image = gen.scene(64, 104, 1, 6)
    program, start = first_program(64, 104, matrices=[[300, -20, 0, 0, 256, 0, 0, 0, 256]] * 8)
    loose = frame_words(image[:3, :50]) & ~np.uint64(cm.SOF_BIT)
    words = np.concatenate([loose, idle(start), frame_words(image)])
    result = cm.Model(8).run(words, program)
    assert np.array_equal(result.words[:len(loose)], loose)
    flags = np.uint64(cm.VALID_BIT | cm.SOF_BIT | cm.EOL_BIT)
    assert np.array_equal(result.words & flags, words & flags)


def test_valid_state_rules():
    image = gen.scene(64, 104, 2, 7)
    program, start = first_program(64, 104)
    frames = [frame_words(image) for _ in range(6)]
    words = np.concatenate([idle(start)] + frames + [idle(10)])
    sofs = [start + len(frames[0]) * n for n in range(6)]

    bist = [(sofs[2] + 2000, 0, cm.BIST_HIGH, 0), (sofs[2] + 2040, 0, cm.BIST_LOW, 0)]
    result = cm.Model(8).run(words, program + bist)
    assert [f.valid for f in result.frames] == [False, True, True, False, False, False]
    assert result.frames[2].unspecified == sofs[3] - (sofs[2] + 2000)

    # a new zone table after bist needs one complete frame before the grid is used again
    rewrite = [(sofs[3] + 100 + 35 * n, cm.ZONE + 4 * n, 0, 0x2000) for n in range(cm.ZONES)]
    rewrite.append((sofs[3] + 100 + 35 * cm.ZONES, cm.CTRL, 0, 1))
    result = cm.Model(8).run(words, program + bist + rewrite)
    assert [f.valid for f in result.frames] == [False, True, True, False, False, True]


def test_frame_errors_and_early_end():
    image = gen.scene(96, 104, 3, 8)
    program, start = first_program(128, 128)
    first, second = frame_words(image), frame_words(image)
    words = np.concatenate([idle(start), first, second, frame_words(image)])
    sofs = [start, start + len(first), start + len(first) + len(second)]
    program += [(sofs[1] + 500, cm.FRAME_SIZE, 0, 96 | (104 << 16)), (sofs[1] + 540, cm.CTRL, 0, 1),
                (sofs[2] + 400, cm.CTRL, cm.AHB_READ, 0)]
    result = cm.Model(8).run(words, program)
    assert [f.error for f in result.frames] == [True, True, False]
    assert result.reads[len(program) - 1] == 0

    # a line that ends short leaves the rest of its frame unspecified, the line itself is checked
    slices = frame_slices(words)
    hidden = (result.words[slices[0]] >> np.uint64(33)) & np.uint64(1)
    assert hidden[:96].sum() == 0 and hidden[96:].all()
    assert result.frames[2].unspecified == 0


def test_commit_needs_flush_and_program_rules():
    image = gen.scene(64, 104, 4, 9)
    program, start = first_program(64, 104)
    words = np.concatenate([idle(start), frame_words(image), frame_words(image)])
    sof = start + 64 * 104
    try:
        cm.Model(8).run(words, program + [(sof - 100, cm.REGULARIZATION, 0, 1)])
        raise AssertionError("a write next to a start of frame was accepted")
    except cm.ProgramError:
        pass
    late = [(sof - 2000, cm.CTRL, 0, 1), (sof + 400, cm.CTRL, cm.AHB_READ, 0)]
    try:
        cm.Model(8).run(words, program + late)
        raise AssertionError("a read before the flush ends was given a value")
    except cm.ProgramError:
        pass
    try:
        cm.Model(8).run(words, program + [(sof - 2000, cm.CTRL, 0, 1), (sof - 1500, cm.ZONE, 0, 1)])
        raise AssertionError("a write while a commit is pending was accepted")
    except cm.ProgramError:
        pass


def test_zone_banks():
    image = gen.scene(64, 104, 5, 10)
    first = np.full(cm.ZONES, 0x1000)
    program, start = first_program(64, 104, zone=first)
    length = 64 * 104
    words = np.concatenate([idle(start)] + [frame_words(image) for _ in range(4)])
    sofs = [start + length * n for n in range(4)]

    # the second table goes into the other bank, the third commit swaps back with no writes,
    # and a partial rewrite then keeps the rest of the second table
    program += [(sofs[0] + 2600 + 20 * n, cm.ZONE + 4 * n, 0, 0x2000 + n) for n in range(cm.ZONES)]
    program += [(sofs[0] + 5600, cm.CTRL, 0, 1), (sofs[1] + 3000, cm.ZONE + 8, cm.AHB_READ, 0),
                (sofs[1] + 3040, cm.CTRL, 0, 1), (sofs[2] + 3000, cm.ZONE + 8, cm.AHB_READ, 0),
                (sofs[2] + 3040, cm.ZONE + 12, 0, 0x777), (sofs[2] + 3080, cm.CTRL, 0, 1)]
    model = cm.Model(8)
    result = model.run(words, program)
    reads = [result.reads[n] for n in sorted(result.reads)]
    assert reads == [0x1000, 0x2002]
    assert np.all(result.frames[1].zone == np.arange(cm.ZONES) + 0x2000)
    assert np.all(result.frames[2].zone == 0x1000)
    expected = np.arange(cm.ZONES) + 0x2000
    expected[3] = 0x777
    assert np.all(result.frames[3].zone == expected)


def test_extra_lines_use_own_row():
    image = gen.scene(64, 107, 6, 11)
    program, start = first_program(64, 104, zone=np.arange(cm.ZONES) * 300,
                                   matrices=gen.matrix_set(np.random.default_rng(1)))
    good = frame_words(image[:104])
    words = np.concatenate([idle(start), good, frame_words(image)])
    model = cm.Model(8)
    result = model.run(words, program)
    frame = result.frames[1]
    assert frame.valid and frame.error
    slope, offset = model.grid(frame)
    index = np.arange(frame.end - 64 * 3, frame.end)
    x = model.x[index]
    position = cm.pixel_position(cm.interpolate(slope, x, 0 * x), cm.interpolate(offset, x, 0 * x),
                                 model.luma[index])
    red, green, blue = cm.correct(model.red[index], model.green[index], model.blue[index], position,
                                  frame.settings.matrices, 8)
    assert np.array_equal(rgb_of(result.words[model.cycles[index]]), (red << 20) | (green << 10) | blue)


# a direct transcription of the arithmetic with python integers

def scalar_grid(values, width, height, zone, step_x, step_y, eps):
    columns, rows = cm.grid_size(width, height)
    sums = [[0] * columns for _ in range(rows)]
    for y in range(height):
        for x in range(width):
            sums[y // 32][x // 32] += int(values[y][x])
    means = [[sums[r][c] // (min(32, width - 32 * c) * min(32, height - 32 * r))
              for c in range(columns)] for r in range(rows)]

    def axis(z, last):
        i = z >> 12
        return (last, last, 0) if i >= last else (i, i + 1, (z >> 2) & 1023)

    guide = [[0] * columns for _ in range(rows)]
    for r in range(rows):
        for c in range(columns):
            i0, i1, fx = axis(c * step_x, 15)
            j0, j1, fy = axis(r * step_y, 8)
            z = lambda j, i: int(zone[16 * j + i])  # noqa: E731
            guide[r][c] = (z(j0, i0) * (1024 - fx) * (1024 - fy) + z(j0, i1) * fx * (1024 - fy)
                           + z(j1, i0) * (1024 - fx) * fy + z(j1, i1) * fx * fy) >> 28

    def window(r, c):
        return [(rr, cc) for rr in (r - 1, r, r + 1) for cc in (c - 1, c, c + 1)
                if 0 <= rr < rows and 0 <= cc < columns]

    def s14(v):
        return max(-8192, min(8191, v))

    a = [[0] * columns for _ in range(rows)]
    b = [[0] * columns for _ in range(rows)]
    for r in range(rows):
        for c in range(columns):
            points = window(r, c)
            n = len(points)
            si = sum(means[p][q] for p, q in points)
            sp = sum(guide[p][q] for p, q in points)
            sii = sum(means[p][q] ** 2 for p, q in points)
            sip = sum(means[p][q] * guide[p][q] for p, q in points)
            cov = n * sip - si * sp
            den = n * sii - si * si + n * n * eps
            if den == 0:
                a[r][c] = 0
            else:
                a[r][c] = s14((1 if cov > 0 else -1 if cov < 0 else 0) * (abs(cov) * 4096 // den))
            b[r][c] = s14(((4096 * sp - a[r][c] * si) * cm.K[n]) >> 26)
    slope = [[s14((sum(a[p][q] for p, q in window(r, c)) * cm.K[len(window(r, c))]) >> 16)
              for c in range(columns)] for r in range(rows)]
    offset = [[s14((sum(b[p][q] for p, q in window(r, c)) * cm.K[len(window(r, c))]) >> 16)
               for c in range(columns)] for r in range(rows)]
    return slope, offset


def scalar_pixel(x, y, rgb, grid, matrices, count):
    rows, columns = len(grid[0]), len(grid[0][0])

    def axis(v, n):
        if v < 16:
            return 0, 0, 0
        if v >= 32 * (n - 1) + 16:
            return n - 1, n - 1, 0
        return (v - 16) >> 5, ((v - 16) >> 5) + 1, (v - 16) & 31

    r0, r1, wy = axis(y, rows)
    j0, j1, wx = axis(x, columns)
    values = []
    for v in grid:
        column0 = 32 * v[r0][j0] + wy * (v[r1][j0] - v[r0][j0])
        column1 = 32 * v[r0][j1] + wy * (v[r1][j1] - v[r0][j1])
        values.append((32 * column0 + wx * (column1 - column0)) >> 10)
    red, green, blue = rgb
    y_luma = (77 * red + 150 * green + 29 * blue) >> 8
    position = ((values[0] * y_luma) >> 8) + 4 * values[1]
    position = max(0, min(256 * (count - 1), position))
    i, f = position >> 8, position & 255
    i1 = min(i + 1, count - 1)
    m = [int(matrices[i][k]) + ((f * (int(matrices[i1][k]) - int(matrices[i][k]))) >> 8)
         for k in range(9)]
    return [max(0, min(1023, (m[3 * row] * red + m[3 * row + 1] * green + m[3 * row + 2] * blue
                              + 128) >> 8)) for row in range(3)]


def test_against_scalar_transcription():
    width, height = 100, 150
    rng = np.random.default_rng(3)
    image = gen.scene(width, height, 0, 12, saturated=True)
    zone = gen.zone_table(rng, 0.0, 9.0)
    matrices = gen.matrix_set(rng)
    step = 0x2F10 | (0x1C40 << 16)
    program, start = first_program(width, height, zone, matrices, eps=37, step=step)
    words = np.concatenate([idle(start), frame_words(image), frame_words(image[::-1])])
    model = cm.Model(len(matrices))
    result = model.run(words, program)
    frame = result.frames[0]
    values = cm.luma(image[..., 0], image[..., 1], image[..., 2])
    expected = scalar_grid(values, width, height, zone, 0x2F10, 0x1C40, 37)
    slope, offset = model.grid(frame)
    assert slope.tolist() == expected[0] and offset.tolist() == expected[1]
    assert np.any(slope != 0)

    second = image[::-1]
    out = rgb_of(result.words[frame_slices(words)[1]]).reshape(height, width)
    for y in range(height):
        for x in range(width):
            red, green, blue = scalar_pixel(x, y, [int(v) for v in second[y, x]], expected,
                                            matrices, len(matrices))
            assert out[y, x] == (red << 20) | (green << 10) | blue, (x, y)


# the cases keep the shape that their review cases need

def stream_shape(case):
    words, timing, program = gen.realize(case)
    valid = (words >> np.uint64(32)) & np.uint64(1)
    return words, timing, program, valid.astype(bool)


def test_widths_case_shape():
    case = gen.case_widths()
    sizes = [(frame.image.shape[1], len(frame.lengths)) for frame in case.frames]
    narrow = sizes[:16]
    assert [width for width, _ in narrow[::2]] == list(range(65, 73))
    assert narrow[::2] == narrow[1::2]
    assert all(height % 32 == 1 and cm.size_in_range(width, height) for width, height in narrow)
    assert sizes[16:] == [(1920, 129)] * 2
    words, timing, _, valid = stream_shape(case)

    # every line follows the one before without a gap, so the last two block columns of a
    # line end exactly width - 64 cycles apart
    for frame, spec in zip(timing, case.frames):
        width = spec.lengths[0]
        assert np.all(np.diff(frame.lines) == width)
        assert valid[frame.sof:frame.sof + width * len(spec.lengths)].all()
    assert all(spec.gap == 0 and spec.bubbles == 0 and spec.blank == 0 for spec in case.frames[1:16])

    # the two full-width frames follow each other without a gap
    assert timing[17].sof == timing[16].sof + 1920 * 129
    assert valid[timing[16].sof:].all() and len(words) - timing[16].sof == 2 * 1920 * 129


def test_bist_case_has_a_sweep_window():
    case = gen.case_bist()
    _, timing, program, _ = stream_shape(case)
    rises = [event[0] for event in program if event[2] == cm.BIST_HIGH]
    falls = [event[0] for event in program if event[2] == cm.BIST_LOW]
    assert len(rises) == len(falls) == 2
    # the bench writes and reads every one of the 1,856 SRAM words after two dead cycles
    assert falls[1] - rises[1] >= 2 + 2 * (3 * 512 + 5 * 64)
    last_pixel = timing[5].sof - case.frames[5].gap
    assert rises[1] - last_pixel > 16 * 66 and timing[5].sof - falls[1] >= cm.BIST_MARGIN


def test_hex_format():
    text = gen.hex_bytes(np.array([0x1_2345_6789, 5], dtype=np.uint64), 9)
    assert text == b"123456789\n000000005\n"


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"ok      {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAILED  {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
