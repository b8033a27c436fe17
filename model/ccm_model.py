import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

LATENCY = 11
NUM_MATRICES = 4
S14_MIN = -8192
S14_MAX = 8191
K = {4: 16384, 6: 10923, 9: 7282}
ZONES = 144
CHUNK = 1 << 18

CTRL = 0x000
STATUS = 0x004
IRQ_ENABLE = 0x008
FRAME_SIZE = 0x00C
REGULARIZATION = 0x010
ZONE_STEP = 0x014
DEFAULT_POSITION = 0x018
CORE_STATUS = 0x01C
MATRIX = 0x100
ZONE = 0x800

AHB_WRITE = 0
BIST_HIGH = 1
BIST_LOW = 2
AHB_READ = 3

VALID_BIT = 1 << 32
SOF_BIT = 1 << 31
EOL_BIT = 1 << 30
UNSPECIFIED_BIT = 1 << 33
PIXEL_SENTINEL = 0xFFFFFFFFF
PROGRAM_SENTINEL = 0xFFFFFF

# the program rules that make a write's arrival in the core irrelevant to the model
AHB_MARGIN = 300
BIST_MARGIN = 64
FLUSH_LINES = 16

IDENTITY = np.array([256, 0, 0, 0, 256, 0, 0, 0, 256], dtype=np.int64)


class ProgramError(ValueError):
    pass


# arithmetic

def luma(red, green, blue):
    return (77 * red + 150 * green + 29 * blue) >> 8


def grid_size(width, height):
    return -(-width // 32), -(-height // 32)


def size_in_range(width, height):
    return 64 <= width <= 1920 and 104 <= height <= 1080


def block_means(y_luma, x, y, width, height):
    columns, rows = grid_size(width, height)
    inside = (x < width) & (y < height)
    index = (y[inside] >> 5) * columns + (x[inside] >> 5)
    sums = np.bincount(index, weights=y_luma[inside], minlength=rows * columns)
    sums = np.rint(sums).astype(np.int64).reshape(rows, columns)
    block_width = np.full(columns, 32, dtype=np.int64)
    block_width[-1] = width - 32 * (columns - 1)
    block_height = np.full(rows, 32, dtype=np.int64)
    block_height[-1] = height - 32 * (rows - 1)
    return sums // np.outer(block_height, block_width)


def _zone_axis(position, last):
    index = position >> 12
    fraction = (position >> 2) & 1023
    limit = index >= last
    first = np.where(limit, last, index)
    second = np.where(limit, last, index + 1)
    return first, second, np.where(limit, 0, fraction)


def guide_positions(zone, step_x, step_y, columns, rows):
    table = np.asarray(zone, dtype=np.int64).reshape(9, 16)
    i0, i1, fx = _zone_axis(np.arange(columns, dtype=np.int64) * step_x, 15)
    j0, j1, fy = _zone_axis(np.arange(rows, dtype=np.int64) * step_y, 8)
    fx = fx[None, :]
    fy = fy[:, None]
    total = (table[np.ix_(j0, i0)] * (1024 - fx) * (1024 - fy)
             + table[np.ix_(j0, i1)] * fx * (1024 - fy)
             + table[np.ix_(j1, i0)] * (1024 - fx) * fy
             + table[np.ix_(j1, i1)] * fx * fy)
    return total >> 28


def window_counts(rows, columns):
    per_row = np.full(rows, 3, dtype=np.int64)
    per_row[[0, -1]] = 2
    per_column = np.full(columns, 3, dtype=np.int64)
    per_column[[0, -1]] = 2
    return np.outer(per_row, per_column)


def window_sum(values):
    rows, columns = values.shape
    padded = np.pad(values, 1)
    total = np.zeros_like(values)
    for dr in range(3):
        for dc in range(3):
            total = total + padded[dr:dr + rows, dc:dc + columns]
    return total


def _window_k(rows, columns):
    n = window_counts(rows, columns)
    return n, np.select([n == 4, n == 6], [K[4], K[6]], K[9])


def first_pass(means, guide, eps):
    rows, columns = means.shape
    if rows < 4 or columns < 2:
        raise ValueError("the guided filter needs at least 4 grid rows and 2 grid columns")
    means = means.astype(np.int64)
    guide = guide.astype(np.int64)
    n, kn = _window_k(rows, columns)

    si = window_sum(means)
    sp = window_sum(guide)
    sii = window_sum(means * means)
    sip = window_sum(means * guide)

    cov = n * sip - si * sp
    den = n * sii - si * si + n * n * int(eps)
    quotient = (np.abs(cov) * 4096) // np.maximum(den, 1)
    a = np.where(den == 0, 0, np.clip(np.sign(cov) * quotient, S14_MIN, S14_MAX))
    b = np.clip(((4096 * sp - a * si) * kn) >> 26, S14_MIN, S14_MAX)
    return a, b


def second_pass(a, b):
    _, kn = _window_k(*a.shape)
    slope = np.clip((window_sum(a) * kn) >> 16, S14_MIN, S14_MAX)
    offset = np.clip((window_sum(b) * kn) >> 16, S14_MIN, S14_MAX)
    return slope, offset


def guided_filter(means, guide, eps):
    return second_pass(*first_pass(means, guide, eps))


def _grid_axis(coordinate, count):
    low = coordinate < 16
    high = coordinate >= 32 * (count - 1) + 16
    edge = low | high
    first = np.where(low, 0, np.where(high, count - 1, (coordinate - 16) >> 5))
    second = np.where(edge, first, first + 1)
    weight = np.where(edge, 0, (coordinate - 16) & 31)
    return first, second, weight


def interpolate(grid, x, line):
    rows, columns = grid.shape
    r0, r1, wy = _grid_axis(line, rows)
    j0, j1, wx = _grid_axis(x, columns)
    v0 = 32 * grid[r0, j0] + wy * (grid[r1, j0] - grid[r0, j0])
    v1 = 32 * grid[r0, j1] + wy * (grid[r1, j1] - grid[r0, j1])
    return (32 * v0 + wx * (v1 - v0)) >> 10


def fetch_rows(line, rows):
    r0, r1, _ = _grid_axis(line, rows)
    return np.maximum(r0, r1)


def pixel_position(slope, offset, y_luma):
    return ((slope * y_luma) >> 8) + 4 * offset


def clamp_position(position, num_matrices):
    return np.clip(position, 0, 256 * (num_matrices - 1))


def correct(red, green, blue, position, matrices, num_matrices):
    clamped = clamp_position(position, num_matrices)
    index = clamped >> 8
    fraction = (clamped & 255)[:, None]
    upper = np.minimum(index + 1, num_matrices - 1)
    low = matrices[index]
    high = matrices[upper]
    m = low + ((fraction * (high - low)) >> 8)
    out = []
    for row in range(3):
        total = m[:, 3 * row] * red + m[:, 3 * row + 1] * green + m[:, 3 * row + 2] * blue
        out.append(np.clip((total + 128) >> 8, 0, 1023))
    return out


def sign12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# stream level

@dataclass
class Settings:
    width: int = 1920
    height: int = 1080
    eps: int = 0
    step_x: int = 0
    step_y: int = 0
    default: int = 0
    matrices: np.ndarray = None

    def copy(self):
        return Settings(self.width, self.height, self.eps, self.step_x, self.step_y,
                        self.default, self.matrices.copy())


@dataclass
class Frame:
    index: int
    first: int
    end: int
    sof_cycle: int
    end_cycle: int
    settings: Settings = None
    zone: np.ndarray = None
    zone_committed: bool = False
    valid: bool = False
    error: bool = False
    ended: bool = False
    early: bool = False
    short_at: int = None
    bist_cycle: int = None
    taken_cycle: int = 0
    grid: tuple = None
    grid_done: bool = False
    notes: list = field(default_factory=list)
    unspecified: int = 0
    clamp_low: int = 0
    clamp_high: int = 0


@dataclass
class Result:
    words: np.ndarray
    reads: dict
    frames: list
    warnings: list


class Model:
    def __init__(self, num_matrices=NUM_MATRICES):
        if not 4 <= num_matrices <= 12:
            raise ValueError("NUM_MATRICES must be 4 to 12")
        self.num_matrices = num_matrices

    def run(self, words, program):
        words = np.asarray(words, dtype=np.uint64)
        self._decode(words)
        self._reset()
        self._walk(sorted(enumerate(program), key=lambda item: item[1][0]))
        out = self._apply_all(len(words))
        return Result(out, self.reads, self.frames, self.warnings)

    # pixel positions and frames

    def _decode(self, words):
        valid = ((words >> np.uint64(32)) & np.uint64(1)).astype(bool)
        self.cycles = np.flatnonzero(valid)
        pixels = words[self.cycles]
        self.sof = ((pixels >> np.uint64(31)) & np.uint64(1)).astype(bool)
        self.eol = ((pixels >> np.uint64(30)) & np.uint64(1)).astype(bool)
        rgb = (pixels & np.uint64(0x3FFFFFFF)).astype(np.int64)
        self.red = rgb >> 20
        self.green = (rgb >> 10) & 1023
        self.blue = rgb & 1023
        self.luma = luma(self.red, self.green, self.blue)

        count = len(pixels)
        index = np.arange(count)
        line_start = self.sof.copy()
        frame_start = self.sof.copy()
        if count:
            line_start[0] = True
            frame_start[0] = True
            line_start[1:] |= self.eol[:-1]
        last_line = np.maximum.accumulate(np.where(line_start, index, 0)) if count else index
        last_frame = np.maximum.accumulate(np.where(frame_start, index, 0)) if count else index
        eols_before = np.concatenate([[0], np.cumsum(self.eol)])
        self.x = np.minimum(index - last_line, 2047)
        self.y = np.minimum(eols_before[index] - eols_before[last_frame], 2047)

        starts = np.flatnonzero(self.sof)
        self.pre_end = int(starts[0]) if len(starts) else count
        self.frames = []
        for number, first in enumerate(starts):
            end = int(starts[number + 1]) if number + 1 < len(starts) else count
            end_cycle = int(self.cycles[end]) if end < count else len(words)
            self.frames.append(Frame(number, int(first), end, int(self.cycles[first]), end_cycle))

    def _reset(self):
        self.shadow = Settings(matrices=np.tile(IDENTITY, (self.num_matrices, 1)))
        self.active = self.shadow.copy()
        self.banks = np.full((2, ZONES), -1, dtype=np.int64)
        self.stats_bank = 0
        self.zone_committed = False
        self.pending = None
        self.taken_cycle = 0
        self.current = None
        self.bist_on = False
        self.bist_edges = []
        self.reads = {}
        self.warnings = []

    # register program and frame sequencing

    def _walk(self, events):
        position = 0
        for frame in self.frames:
            while position < len(events) and events[position][1][0] < frame.sof_cycle:
                self._event(*events[position])
                position += 1
            self._start_frame(frame)
        for number, event in events[position:]:
            self._event(number, event)

    def _next_sof(self, cycle):
        for frame in self.frames:
            if frame.sof_cycle > cycle:
                return frame.sof_cycle
        return None

    def _check_margins(self, cycle, kind):
        next_sof = self._next_sof(cycle)
        if kind in (AHB_WRITE, AHB_READ):
            if next_sof is not None and next_sof - cycle <= AHB_MARGIN:
                raise ProgramError(f"ahb event at cycle {cycle} is within {AHB_MARGIN} cycles of "
                                   f"the start of frame at {next_sof}")
        else:
            previous = self.current.sof_cycle if self.current else None
            near = [s for s in (next_sof, previous) if s is not None and abs(s - cycle) < BIST_MARGIN]
            if near:
                raise ProgramError(f"bist event at cycle {cycle} is too close to a start of frame")

    def _event(self, number, event):
        cycle, address, kind, data = event
        self._check_margins(cycle, kind)
        if kind == BIST_HIGH:
            if not self.bist_on:
                if cycle < self.taken_cycle:
                    raise ProgramError(f"bist at cycle {cycle} before the statistics unit has taken "
                                       "a sampled commit")
                # bist cancels a pending commit, with no commit-taken event
                self.pending = None
                self.bist_on = True
                self.bist_edges.append(cycle)
                # bist overwrites every sram, so both zone banks become unknown
                self.zone_committed = False
                self.banks[:] = -1
                if self.current is not None and self.current.bist_cycle is None:
                    self.current.bist_cycle = cycle
        elif kind == BIST_LOW:
            if self.bist_on:
                self.bist_on = False
                self.bist_edges.append(cycle)
        elif kind == AHB_WRITE:
            self._write(cycle, address, data)
        elif kind == AHB_READ:
            self.reads[number] = self._read(cycle, address)
        else:
            raise ProgramError(f"unknown event kind {kind} at cycle {cycle}")

    def _commit_busy(self, cycle):
        return self.pending is not None or cycle < self.taken_cycle

    def _near_bist(self, cycle):
        return self.bist_on or any(abs(cycle - edge) < BIST_MARGIN for edge in self.bist_edges)

    def _write(self, cycle, address, data):
        if address in (STATUS, IRQ_ENABLE):
            return
        if address == CORE_STATUS:
            raise ProgramError(f"write to CORE_STATUS at cycle {cycle} ends with ERROR")
        gated = address in (CTRL, FRAME_SIZE, REGULARIZATION, ZONE_STEP, DEFAULT_POSITION) or \
            MATRIX <= address < 0x1000
        if not gated:
            raise ProgramError(f"write to unmapped address {address:#x} at cycle {cycle}")
        if self._commit_busy(cycle):
            raise ProgramError(f"write to {address:#x} at cycle {cycle} while a commit is pending")
        shadow = self.shadow
        if address == CTRL:
            if data & 1:
                self.pending = cycle
        elif address == FRAME_SIZE:
            shadow.width = data & 0x7FF
            shadow.height = (data >> 16) & 0x7FF
        elif address == REGULARIZATION:
            shadow.eps = data & 0xFFFF
        elif address == ZONE_STEP:
            shadow.step_x = data & 0x3FFF
            shadow.step_y = (data >> 16) & 0x3FFF
        elif address == DEFAULT_POSITION:
            shadow.default = data & 0xFFF
        elif address < ZONE:
            matrix, coefficient = self._matrix_address(address, cycle)
            shadow.matrices[matrix, coefficient] = sign12(data)
        else:
            if self._near_bist(cycle):
                raise ProgramError(f"zone write at cycle {cycle} while bist is active")
            self.banks[1 - self.stats_bank, self._zone_address(address, cycle)] = data & 0xFFFF

    def _matrix_address(self, address, cycle):
        if address & 3:
            raise ProgramError(f"unaligned address {address:#x} at cycle {cycle}")
        matrix, coefficient = divmod((address - MATRIX) >> 2, 16)
        if matrix >= self.num_matrices or coefficient >= 9:
            raise ProgramError(f"matrix address {address:#x} at cycle {cycle} is not mapped")
        return matrix, coefficient

    def _zone_address(self, address, cycle):
        zone = (address - ZONE) >> 2
        if address & 3 or zone >= ZONES:
            raise ProgramError(f"zone address {address:#x} at cycle {cycle} is not mapped")
        return zone

    def _read(self, cycle, address):
        shadow = self.shadow
        settled = self.pending is not None or cycle >= self.taken_cycle
        if address == CTRL:
            if not settled:
                raise ProgramError(f"CTRL read at cycle {cycle} while the commit may be taken")
            return 1 if self.pending is not None else 0
        if address == FRAME_SIZE:
            return shadow.width | (shadow.height << 16)
        if address == REGULARIZATION:
            return shadow.eps
        if address == ZONE_STEP:
            return shadow.step_x | (shadow.step_y << 16)
        if address == DEFAULT_POSITION:
            return shadow.default
        if address == CORE_STATUS:
            frame = self.current
            if not settled or self._near_bist(cycle) or \
                    (frame is not None and (cycle - frame.sof_cycle <= AHB_MARGIN
                                            or frame.bist_cycle is not None)):
                raise ProgramError(f"CORE_STATUS read at cycle {cycle} is not at a settled point")
            valid = frame.valid if frame is not None else False
            return int(valid) | (int(self.zone_committed) << 1) | (self.num_matrices << 8)
        if MATRIX <= address < ZONE:
            matrix, coefficient = self._matrix_address(address, cycle)
            return int(shadow.matrices[matrix, coefficient]) & 0xFFF
        if ZONE <= address < 0x1000:
            if not settled or self._near_bist(cycle):
                raise ProgramError(f"zone read at cycle {cycle} is not at a settled point")
            value = int(self.banks[1 - self.stats_bank, self._zone_address(address, cycle)])
            if value < 0:
                raise ProgramError(f"zone read at cycle {cycle} returns random contents")
            return value
        raise ProgramError(f"read of {address:#x} at cycle {cycle} is not modelled")

    def _line_cycle(self, frame, line):
        ys = self.y[frame.first:frame.end]
        position = int(np.searchsorted(ys, line))
        if position < len(ys):
            return int(self.cycles[frame.first + position])
        return frame.end_cycle

    def _check_frame(self, frame):
        width, height = frame.settings.width, frame.settings.height
        a, b = frame.first, frame.end
        xs, ys, eols = self.x[a:b], self.y[a:b], self.eol[a:b]
        beyond = bool(np.any((xs >= width) | (ys >= height)))
        bad_end = bool(np.any(eols & (xs != width - 1)))
        short = np.flatnonzero(eols & (xs < width - 1))
        frame.short_at = a + int(short[0]) if len(short) else None
        frame.ended = bool(np.any(eols & (ys == height - 1)))
        frame.early = frame.index + 1 < len(self.frames) and not frame.ended
        frame.error = not size_in_range(width, height) or beyond or bad_end or frame.early

    def _start_frame(self, frame):
        previous = self.frames[frame.index - 1] if frame.index else None
        if previous is not None:
            self._check_frame(previous)

        # every commit swaps the zone banks and marks the table committed, whether or not
        # firmware rewrote the bank, so a commit without zone writes brings back the older table
        if self.pending is not None:
            # the statistics unit takes the commit after the previous frame's flush, or at once
            # when that frame ended early (its statistics are then discarded)
            self.active = self.shadow.copy()
            self.stats_bank = 1 - self.stats_bank
            self.zone_committed = True
            self.pending = None
            immediate = previous is None or previous.early
            self.taken_cycle = frame.sof_cycle + 1 if immediate else \
                self._line_cycle(frame, FLUSH_LINES)
        frame.taken_cycle = self.taken_cycle

        frame.settings = self.active.copy()
        frame.zone = self.banks[self.stats_bank].copy()
        frame.zone_committed = self.zone_committed
        if self.bist_on:
            frame.bist_cycle = frame.sof_cycle

        # a frame whose own size is out of range never sets the state, and an early end is the
        # error of the frame that ended, not of the one that its start of frame begins
        width, height = frame.settings.width, frame.settings.height
        frame.valid = (previous is not None and not previous.error and previous.zone_committed
                       and previous.bist_cycle is None
                       and (previous.settings.width, previous.settings.height) == (width, height)
                       and size_in_range(width, height))
        self.current = frame

    # statistics

    def grid(self, frame):
        if frame.grid_done:
            return frame.grid
        frame.grid_done = True
        settings = frame.settings
        if not size_in_range(settings.width, settings.height):
            frame.notes.append("no grid for an out-of-range size")
            return None
        if np.any(frame.zone < 0):
            frame.notes.append("grid computed from random zone contents")
            return None
        a, b = frame.first, frame.end
        means = block_means(self.luma[a:b], self.x[a:b], self.y[a:b], settings.width, settings.height)
        columns, rows = grid_size(settings.width, settings.height)
        guide = guide_positions(frame.zone, settings.step_x, settings.step_y, columns, rows)
        frame.grid = guided_filter(means, guide, settings.eps)
        return frame.grid

    # pixel path

    def _apply_all(self, length):
        out = np.zeros(length, dtype=np.uint64)
        if self.frames:
            self._check_frame(self.frames[-1])
        reset = Settings(matrices=np.tile(IDENTITY, (self.num_matrices, 1)))
        self._apply(out, 0, self.pre_end, reset, None, np.zeros(self.pre_end, dtype=bool), None)
        for frame in self.frames:
            self._apply_frame(out, frame)
        return out

    def _apply_frame(self, out, frame):
        a, b = frame.first, frame.end
        settings = frame.settings
        unspecified = np.zeros(b - a, dtype=bool)

        # a short line leaves the rest of the frame unspecified, the short line itself is checked
        if frame.short_at is not None:
            unspecified[frame.short_at - a + 1:] = True

        # bist in a frame that uses the grid leaves every pixel from the first cycle with bist_en
        # high to the next start of frame unspecified, and a frame on the default position keeps
        # its values because the matrix tables are not in an sram
        coefficients = None
        if frame.valid:
            if frame.bist_cycle is not None:
                unspecified |= self.cycles[a:b] >= frame.bist_cycle
            previous = self.grid(self.frames[frame.index - 1])
            if previous is None:
                self.warnings.append(f"frame {frame.index} uses a grid of unknown contents")
                unspecified[:] = True
                previous = (np.zeros((1, 1), np.int64), np.zeros((1, 1), np.int64))
            coefficients = self._coefficients(frame, previous, unspecified)
        self._apply(out, a, b, settings, coefficients, unspecified, frame)

    def _coefficients(self, frame, grid, unspecified):
        a, b = frame.first, frame.end
        height = frame.settings.height
        slope = np.empty(b - a, dtype=np.int64)
        offset = np.empty(b - a, dtype=np.int64)
        for start in range(0, b - a, CHUNK):
            piece = slice(start, min(start + CHUNK, b - a))
            x, y = self.x[a:b][piece], self.y[a:b][piece]
            normal = y < height
            slope[piece][normal] = interpolate(grid[0], x[normal], y[normal])
            offset[piece][normal] = interpolate(grid[1], x[normal], y[normal])

        # lines past the programmed height fetch line y - H from the grid as it is then, which
        # holds this frame's own rows; rows still written by the flush are left unspecified
        extra = np.flatnonzero(self.y[a:b] >= height)
        if len(extra):
            own = self.grid(frame)
            if own is None:
                unspecified[extra] = True
            else:
                x, line = self.x[a:b][extra], self.y[a:b][extra] - height
                slope[extra] = interpolate(own[0], x, line)
                offset[extra] = interpolate(own[1], x, line)
                late = fetch_rows(line, own[0].shape[0]) > own[0].shape[0] - 4
                unspecified[extra[late]] = True
        return slope, offset

    def _apply(self, out, a, b, settings, coefficients, unspecified, frame):
        top = 256 * (self.num_matrices - 1)
        low = high = 0
        for start in range(a, b, CHUNK):
            stop = min(start + CHUNK, b)
            piece = slice(start - a, stop - a)
            if coefficients is None:
                position = np.full(stop - start, settings.default, dtype=np.int64)
            else:
                position = pixel_position(coefficients[0][piece], coefficients[1][piece],
                                          self.luma[start:stop])
            red, green, blue = correct(self.red[start:stop], self.green[start:stop],
                                       self.blue[start:stop], position, settings.matrices,
                                       self.num_matrices)
            rgb = (red << 20) | (green << 10) | blue
            flags = (VALID_BIT | (self.sof[start:stop].astype(np.int64) << 31)
                     | (self.eol[start:stop].astype(np.int64) << 30))
            hidden = unspecified[piece]
            word = np.where(hidden, flags | UNSPECIFIED_BIT, flags | rgb)
            out[self.cycles[start:stop]] = word.astype(np.uint64)
            low += int(np.count_nonzero((position < 0) & ~hidden))
            high += int(np.count_nonzero((position > top) & ~hidden))
        if frame is not None:
            frame.unspecified = int(np.count_nonzero(unspecified))
            frame.clamp_low = low
            frame.clamp_high = high


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.extend(int(token, 16) for token in line.split())
    return values


def read_pixels(path):
    values = read_hex(path)
    if not values or values[-1] != PIXEL_SENTINEL:
        raise ValueError(f"{path} does not end with the sentinel")
    return np.array(values[:-1], dtype=np.uint64)


def read_program(path):
    values = read_hex(path)
    if not values or values[-1] >> 56 != PROGRAM_SENTINEL:
        raise ValueError(f"{path} does not end with the sentinel")
    return [((v >> 56) & 0xFFFFFF, (v >> 44) & 0xFFF, (v >> 32) & 0xFFF, v & 0xFFFFFFFF)
            for v in values[:-1]]


def main(argv=None):
    parser = argparse.ArgumentParser(description="run the reference model on a case")
    parser.add_argument("pixels")
    parser.add_argument("program")
    parser.add_argument("expected", nargs="?", help="compare with this expected file")
    parser.add_argument("--num-matrices", type=int, default=NUM_MATRICES)
    args = parser.parse_args(argv)

    program = read_program(args.program)
    result = Model(args.num_matrices).run(read_pixels(args.pixels), program)
    failures = 0
    for number, value in sorted(result.reads.items()):
        if program[number][3] != value:
            print(f"read {number} at cycle {program[number][0]}: program expects "
                  f"{program[number][3]:#x}, model gives {value:#x}")
            failures += 1
    if args.expected:
        expected = read_pixels(args.expected)
        if len(expected) != len(result.words):
            print("expected file has a different length")
            failures += 1
        else:
            mismatch = np.flatnonzero(expected != result.words)
            if len(mismatch):
                print(f"{len(mismatch)} words differ, first at cycle {mismatch[0]}")
                failures += 1
    for frame in result.frames:
        print(f"frame {frame.index}: {frame.settings.width}x{frame.settings.height} "
              f"valid {int(frame.valid)} error {int(frame.error)} unspecified {frame.unspecified}")
    for warning in result.warnings:
        print("warning:", warning)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
