from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

SIZE = 128
BEATS_PER_LINE = 32
KERNEL_SIZE = 16
KERNEL_COUNT = 32
SLOTS = 8
WINDOW_MAX = (1 << 14) - SLOTS
ANGLE_LIMIT = 16384

ID = 0x00
CTRL = 0x04
STATUS = 0x08
IRQ_STATUS = 0x0C
SEARCH_RANGE = 0x10
SHARPNESS = 0x14
OUTLIER = 0x18
FEATHER = 0x1C
DET_FLOOR = 0x20
WINDOW_ORIGIN = 0x24
TRANSFORM_ANGLE = 0x28
TRANSFORM_X = 0x2C
TRANSFORM_Y = 0x30
MOTION_ANGLE = 0x34
MOTION_X = 0x38
MOTION_Y = 0x3C
FIT_STATUS = 0x40
FRAME_COUNT = 0x44
FRAME_CYCLES = 0x48
IRQ_ENABLE = 0x4C
MBIST_CTRL = 0x50
MBIST_STATUS = 0x54
MBIST_FAIL = 0x58

ID_VALUE = 0x45464F56
MACROS = 10

CONFIG_REGISTERS = (SEARCH_RANGE, SHARPNESS, OUTLIER, FEATHER, DET_FLOOR,
                    WINDOW_ORIGIN, TRANSFORM_ANGLE, TRANSFORM_X, TRANSFORM_Y)


def kernel_origin(k):
    return 8 + 32 * (k % 4), 6 + 14 * (k // 4)


def kernel_center(k):
    x0, y0 = kernel_origin(k)
    return 4 * x0 - 226, 4 * y0 - 226


def clamp(a, low, high):
    return max(low, min(high, a))


def sdiv(a, b):
    assert b > 0
    quotient = abs(a) // b
    return quotient if a >= 0 else -quotient


def to_signed32(a):
    a &= 0xFFFFFFFF
    return a - (1 << 32) if a & 0x80000000 else a


def to_unsigned32(a):
    return a & 0xFFFFFFFF


def coefficients(p):
    """Sine and cosine of p (2^-16 rad), both in 2^-16."""
    p2 = (p * p) >> 16
    p3 = (p2 * p) >> 16
    p4 = (p2 * p2) >> 16
    s = p - ((p3 * 10923) >> 16)
    c = 65536 - (p2 >> 1) + ((p4 * 2731) >> 16)
    return s, c


@dataclass
class Vector:
    kernel: int
    dx: int
    dy: int
    weight: int
    best: int
    second: int


@dataclass
class Fit:
    weighted: int = 0
    kept: int = 0
    failed: bool = False
    skipped: bool = False
    theta: int = 0
    tx: int = 0
    ty: int = 0

    def status(self):
        return (self.weighted | (self.kept << 8) | (int(self.failed) << 16)
                | (int(self.skipped) << 17))


@dataclass
class FrameResult:
    tiles: list = field(default_factory=list)
    vectors: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    fit: Fit = None
    consumed: int = 0


class EfovModel:

    def __init__(self):
        # frame and kernel stores are not cleared by a reset
        self.frame_store = np.zeros((SIZE, SIZE), dtype=np.int64)
        self.frame_known = np.zeros((SIZE, SIZE), dtype=bool)
        self.kernels = None
        self.reset()

    def reset(self):
        self.search_range = 0x48
        self.sharpness = 64
        self.outlier = 8
        self.feather = 8
        self.det_floor = 1
        self.window = 0
        self.angle = 0
        self.tx = 0x4000
        self.ty = 0x4000
        self.fit = Fit()
        self.frame_count = 0
        self.input_error = False
        self.irq_status = 0
        self.irq_enable = 3
        self.held_start = False
        self.held_flush = False
        self.busy = False
        self.first_frame = True
        self.mosaic = np.zeros((SLOTS, SIZE, 32), dtype=np.int64)
        self.dirty = [False] * SLOTS
        self.pending = None
        self.mbist_start = False
        self.mbist_inject = False
        self.mbist_flip = 0
        self.mbist_done = False
        self.mbist_failed = False
        self.mbist_flags = 0
        self.mbist_record = 0

    # register port

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def _interrupt(self, events=0, clear=0, enable=None):
        # One core cycle of IRQ_STATUS and IRQ_ENABLE. The fit-failure and
        # input-error events set their bits under the enable from before a
        # write in the same cycle, and a set wins over a clear.
        self.irq_status = (events & (0x13 | self.irq_enable)) | (self.irq_status & ~clear & 0x1F)
        if enable is not None:
            self.irq_enable = enable & 0x1F

    def read(self, address):
        if address == FRAME_CYCLES:
            raise ValueError("FRAME_CYCLES depends on cycle timing")
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return int(self.held_start) | (int(self.held_flush) << 1)
        if address == STATUS:
            return (int(self.busy) | (int(self.pending is not None) << 2)
                    | (int(self.input_error) << 3) | (int(self.first_frame) << 4))
        if address == IRQ_STATUS:
            return self.irq_status
        if address == SEARCH_RANGE:
            return self.search_range
        if address == SHARPNESS:
            return self.sharpness
        if address == OUTLIER:
            return self.outlier
        if address == FEATHER:
            return self.feather
        if address == DET_FLOOR:
            return self.det_floor
        if address == WINDOW_ORIGIN:
            return self.window
        if address == TRANSFORM_ANGLE:
            return to_unsigned32(self.angle)
        if address == TRANSFORM_X:
            return to_unsigned32(self.tx)
        if address == TRANSFORM_Y:
            return to_unsigned32(self.ty)
        if address == MOTION_ANGLE:
            return to_unsigned32(self.fit.theta)
        if address == MOTION_X:
            return to_unsigned32(self.fit.tx)
        if address == MOTION_Y:
            return to_unsigned32(self.fit.ty)
        if address == FIT_STATUS:
            return self.fit.status()
        if address == FRAME_COUNT:
            return self.frame_count
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == MBIST_CTRL:
            return int(self.mbist_start) | (int(self.mbist_inject) << 1) | (self.mbist_flip << 16)
        if address == MBIST_STATUS:
            return ((int(self.mbist_done) << 1) | (int(self.mbist_failed) << 2)
                    | (self.mbist_flags << 16))
        if address == MBIST_FAIL:
            return self.mbist_record
        return 0

    def write(self, address, data):
        """Returns the steps that the write starts, as (name, tile beats)."""
        data = to_unsigned32(data)
        if address in CONFIG_REGISTERS and self.busy:
            return []

        if address == CTRL:
            self.held_start |= bool(data & 1)
            self.held_flush |= bool(data & 2)
            return [] if self.busy else self._wait()
        if address == MBIST_CTRL:
            self.mbist_start |= bool(data & 1)
            self.mbist_inject = bool(data & 2)
            self.mbist_flip = (data >> 16) & ((1 << MACROS) - 1)
            return [] if self.busy else self._wait()
        if address == STATUS and data & 8:
            self.input_error = False
        elif address == IRQ_STATUS:
            self._interrupt(clear=data)
        elif address == IRQ_ENABLE:
            self._interrupt(enable=data)
        elif address == SEARCH_RANGE:
            self.search_range = data & 0xFF
        elif address == SHARPNESS:
            self.sharpness = data & 0xFFFF
        elif address == OUTLIER:
            self.outlier = data & 0xFF
        elif address == FEATHER:
            self.feather = data & 0x7F
        elif address == DET_FLOOR:
            self.det_floor = data
        elif address == WINDOW_ORIGIN:
            self.window = data & 0x3FFF
        elif address == TRANSFORM_ANGLE:
            self.angle = clamp(to_signed32(data), -ANGLE_LIMIT, ANGLE_LIMIT)
        elif address == TRANSFORM_X:
            self.tx = to_signed32(data)
        elif address == TRANSFORM_Y:
            self.ty = to_signed32(data)
        return []

    def flush(self):
        return [beat for _, tiles in self.write(CTRL, 2) for beat in tiles]

    def _wait(self):
        # held commands in the wait state: start, flush, then self-test
        steps = []
        if self.held_start:
            self.held_start = False
            self.first_frame = True
        if self.held_flush:
            self.held_flush = False
            steps.append(("flush", self._flush()))
        if self.mbist_start:
            steps.append(("self_test", self._self_test()))
        return steps

    # frame

    def frame(self, pixels, busy_writes=()):
        pixels = np.asarray(pixels, dtype=np.int64)
        assert pixels.shape == (SIZE, SIZE)
        return self.frame_beats(frame_to_beats(pixels), busy_writes)

    def frame_beats(self, beats, busy_writes=()):
        """Runs one frame from a beat stream of (data, sof, eol) tuples.

        The stream must complete the frame. Beats after the completing one
        belong to the next frame, and their count is returned in
        FrameResult.consumed. The register writes in busy_writes are
        applied while the sequencer is busy, after the last input beat.
        """
        result = FrameResult()
        self.busy = True

        if self.pending is not None:
            result.tiles += self._retire(self.pending)
            self.pending = None

        result.consumed = self._input(beats)

        for address, data in busy_writes:
            self.write(address, data)

        first = self.first_frame
        if not first:
            result.vectors = self._search()
        self._copy_kernels()
        self.first_frame = False

        if first:
            fit = Fit(skipped=True)
        else:
            fit = self._fit(result.vectors)
        self.fit = fit
        result.fit = fit
        if fit.failed:
            self._interrupt(4)
        self._compose(fit)

        sine, cosine = coefficients(self.angle)
        half = ((65 * (cosine + abs(sine))) >> 16) + 1
        umin = (self.tx >> 8) - half
        umax = (self.tx >> 8) + half

        # forced moves
        while umax > 32 * self.window + 255 and self.window < WINDOW_MAX:
            result.tiles += self._retire(self.window)
            self.window += 1
        while umin < 32 * self.window and self.window > 0:
            result.tiles += self._retire(self.window + 7)
            self.window -= 1

        self._warp(sine, cosine)

        # post-warp move
        if umax >= 32 * self.window + 224 and self.window < WINDOW_MAX:
            self.pending = self.window
            self.window += 1
        elif umin < 32 * self.window + 32 and self.window > 0:
            self.pending = self.window + 7
            self.window -= 1

        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        self._interrupt(1)
        self.busy = False
        result.steps = self._wait()
        return result

    # input

    def _input(self, beats):
        started = False
        tail = False
        line = 0
        position = 0
        for index, (data, sof, eol) in enumerate(beats):
            if not started:
                if not sof:
                    self._input_error()
                    continue
                started = True
            elif tail:
                if eol:
                    tail = False
                continue
            elif sof:
                self._input_error()
                self._drop_half_word(line, position)
                line = 0
                position = 0

            x = 4 * position
            for byte in range(4):
                self.frame_store[line, x + byte] = (data >> (8 * byte)) & 0xFF
            self.frame_known[line, x:x + 4] = True

            if eol:
                if position < BEATS_PER_LINE - 1:
                    self._input_error()
                    self._drop_half_word(line, position + 1)
                line += 1
                position = 0
            elif position == BEATS_PER_LINE - 1:
                self._input_error()
                line += 1
                position = 0
                tail = True
            else:
                position += 1

            if line == SIZE:
                return index + 1
        raise ValueError("beat stream ends before the frame is complete")

    def _input_error(self):
        self.input_error = True
        self._interrupt(8)

    def _drop_half_word(self, line, position):
        # A short line or a restart after an odd number of beats leaves half
        # a word in the assembly register. What reaches the bank for it is
        # not defined, so its eight pixels are marked unknown and no case
        # may depend on them.
        if position % 2:
            x = 4 * (position - 1)
            self.frame_known[line, x:x + 8] = False

    # search

    def _search(self):
        lateral = min(self.search_range & 0xF, 8)
        axial = min((self.search_range >> 4) & 0xF, 4)
        frame = self.frame_store
        vectors = []
        for k in range(KERNEL_COUNT):
            x0, y0 = kernel_origin(k)
            kernel, known = self.kernels[k]
            area = (slice(y0 - axial, y0 + axial + KERNEL_SIZE),
                    slice(x0 - 8, x0 + 8 + KERNEL_SIZE))
            if not (known and self.frame_known[area].all()):
                raise ValueError("search reads unknown pixels")
            windows = sliding_window_view(frame[area], (KERNEL_SIZE, KERNEL_SIZE))
            sums = np.abs(windows - kernel).sum(axis=(2, 3))
            vectors.append(self._compare(k, sums, axial, lateral))
        return vectors

    def _compare(self, k, sums, axial, lateral):
        def neighbours(first, second):
            return abs(first[0] - second[0]) <= 1 and abs(first[1] - second[1]) <= 1

        best = None
        best_sum = 0
        second = 65535
        for a in range(-axial, axial + 1):
            for l in range(-8, 9):
                if abs(l) > lateral:
                    continue
                value = int(sums[a + axial, l + 8])
                if best is None:
                    best, best_sum = (a, l), value
                elif value < best_sum:
                    if not neighbours(best, (a, l)):
                        second = min(second, best_sum)
                    best, best_sum = (a, l), value
                elif not neighbours(best, (a, l)):
                    second = min(second, value)

        def sample(a, l):
            if abs(a) > axial or abs(l) > lateral:
                return None
            return int(sums[a + axial, l + 8])

        ab, lb = best
        qx = fraction(sample(ab, lb - 1), sample(ab, lb + 1), best_sum)
        qy = fraction(sample(ab - 1, lb), sample(ab + 1, lb), best_sum)
        sharpness = second - best_sum
        weight = 0 if sharpness < self.sharpness else min(sharpness >> 6, 255)
        return Vector(k, 8 * lb + qx, 8 * ab + qy, weight, best_sum, second)

    def _copy_kernels(self):
        self.kernels = []
        for k in range(KERNEL_COUNT):
            x0, y0 = kernel_origin(k)
            rows = slice(y0, y0 + KERNEL_SIZE)
            columns = slice(x0, x0 + KERNEL_SIZE)
            self.kernels.append((self.frame_store[rows, columns].copy(),
                                 bool(self.frame_known[rows, columns].all())))

    # fit

    def _solve(self, vectors, weights):
        if sum(1 for w in weights if w > 0) < 4:
            return None
        sw = sx = sy = sr = bu = bv = bt = 0
        for vector, w in zip(vectors, weights):
            px, py = kernel_center(vector.kernel)
            sw += w
            sx += w * px
            sy += w * py
            sr += w * (px * px + py * py)
            bu += w * vector.dx
            bv += w * vector.dy
            bt += w * (vector.dy * px - vector.dx * py)
        determinant = sw * sr - sx * sx - sy * sy
        if determinant < self.det_floor << 16:
            return None
        numerator = sw * bt + sy * bu - sx * bv
        theta = clamp(sdiv(numerator << 15, determinant), -ANGLE_LIMIT, ANGLE_LIMIT)
        tx = clamp(sdiv((bu << 15) + sy * theta, sw << 10), -32768, 32767)
        ty = clamp(sdiv((bv << 15) - sx * theta, sw << 10), -32768, 32767)
        return theta, tx, ty

    def _fit(self, vectors):
        weights = [v.weight for v in vectors]
        fit = Fit(weighted=sum(1 for w in weights if w > 0))

        first = self._solve(vectors, weights)
        if first is None:
            fit.failed = True
            return fit

        theta, tx, ty = first
        for index, vector in enumerate(vectors):
            if weights[index] == 0:
                continue
            px, py = kernel_center(vector.kernel)
            ex = 32 * vector.dx - tx + ((theta * py) >> 10)
            ey = 32 * vector.dy - ty - ((theta * px) >> 10)
            if abs(ex) + abs(ey) > 64 * self.outlier:
                weights[index] = 0
        fit.kept = sum(1 for w in weights if w > 0)

        second = self._solve(vectors, weights)
        if second is None:
            fit.failed = True
            return fit
        fit.theta, fit.tx, fit.ty = second
        return fit

    def _compose(self, fit):
        sine, cosine = coefficients(self.angle)
        self.tx = to_signed32(self.tx - ((cosine * fit.tx - sine * fit.ty) >> 16))
        self.ty = to_signed32(self.ty - ((sine * fit.tx + cosine * fit.ty) >> 16))
        self.angle = clamp(self.angle - fit.theta, -ANGLE_LIMIT, ANGLE_LIMIT)

    # warp and blend

    def _warp(self, sine, cosine):
        u = 32 * self.window + np.arange(256, dtype=np.int64)
        v = np.arange(SIZE, dtype=np.int64)
        du = (256 * u)[None, :] - self.tx
        dv = (256 * v)[:, None] - self.ty
        xf = ((cosine * du + sine * dv) >> 8) + (1 << 22)
        yf = ((cosine * dv - sine * du) >> 8) + (1 << 22)
        covered = (xf >= 0) & (xf < 127 << 16) & (yf >= 0) & (yf < 127 << 16)
        if not covered.any():
            return

        xi = np.where(covered, xf >> 16, 0)
        yi = np.where(covered, yf >> 16, 0)
        fx = (xf >> 12) & 15
        fy = (yf >> 12) & 15
        known = self.frame_known
        corners_known = (known[yi, xi] & known[yi, xi + 1]
                         & known[yi + 1, xi] & known[yi + 1, xi + 1])
        if not corners_known[covered].all():
            raise ValueError("warp reads unknown pixels")

        frame = self.frame_store
        top = frame[yi, xi] * (16 - fx) + frame[yi, xi + 1] * fx
        bottom = frame[yi + 1, xi] * (16 - fx) + frame[yi + 1, xi + 1] * fx
        value = (top * (16 - fy) + bottom * fy + 128) >> 8

        distance = np.minimum(np.minimum(xi, 126 - xi), np.minimum(yi, 126 - yi))
        alpha = np.minimum((distance + 1) * self.feather, 64)

        slots = (u >> 5) % SLOTS
        old = self.mosaic[slots[None, :], v[:, None], (u % 32)[None, :]]
        blended = (value * alpha + old * (64 - alpha) + 32) >> 6
        new = np.maximum(np.where(old == 0, value, blended), 1)
        new = np.where(covered, new, old)

        for index in range(SLOTS):
            columns = slice(32 * index, 32 * index + 32)
            slot = (self.window + index) % SLOTS
            self.mosaic[slot] = new[:, columns]
            if covered[:, columns].any():
                self.dirty[slot] = True

    # mosaic manager

    def _retire(self, column):
        """Streams a leaving column if it is dirty and clears its slot."""
        slot = column % SLOTS
        if not self.dirty[slot]:
            return []
        tiles = stream_column(self.mosaic[slot], column)
        self.mosaic[slot] = 0
        self.dirty[slot] = False
        return tiles

    def _self_test(self):
        """Runs a held self-test. Returns the beats of a pending column,
        which streams out before the start is taken."""
        tiles = []
        if self.pending is not None:
            tiles = self._retire(self.pending)
            self.pending = None

        self.mbist_start = False
        flip = self.mbist_flip if self.mbist_inject else 0
        self.mbist_done = True
        self.mbist_failed = flip != 0
        self.mbist_flags = flip
        self.mbist_record = 0
        if flip:
            # first failing read: element 1 of background 0, lowest macro
            macro = (flip & -flip).bit_length() - 1
            self.mbist_record = ((0xF0 + macro) | ((6 * macro + 3) << 10) | (macro << 16)
                                 | (1 << 20))

        # March data is left in every array, and the mosaic is cleared after it
        self.frame_known[:] = False
        self.kernels = None
        self.mosaic[:] = 0
        self.dirty = [False] * SLOTS
        self.first_frame = True
        self._interrupt(0x10)
        return tiles

    def _flush(self):
        tiles = []
        if self.pending is not None:
            tiles += self._retire(self.pending)
            self.pending = None
        for column in range(self.window, self.window + SLOTS):
            tiles += self._retire(column)
        self._interrupt(2)
        return tiles


def fraction(minus, plus, best):
    if minus is None or plus is None:
        return 0
    e = minus - plus
    m = max(minus, plus) - best
    if m == 0:
        return 0
    size = sum(1 for j in range(1, 5) if 8 * abs(e) >= (2 * j - 1) * m)
    return size if e > 0 else -size


def stream_column(slot_pixels, column):
    """Tile beats of one column as (tile_addr, tile_data, tile_last)."""
    tiles = []
    for tile_row in range(4):
        address = ((column & 0x3FFF) << 2) | tile_row
        for row in range(32):
            pixels = slot_pixels[32 * tile_row + row]
            for word in range(4):
                data = 0
                for byte in range(8):
                    data |= int(pixels[8 * word + byte]) << (8 * byte)
                last = row == 31 and word == 3
                tiles.append((address, data, last))
    return tiles


def frame_to_beats(pixels):
    beats = []
    for y in range(SIZE):
        for b in range(BEATS_PER_LINE):
            data = 0
            for byte in range(4):
                data |= int(pixels[y, 4 * b + byte]) << (8 * byte)
            beats.append((data, y == 0 and b == 0, b == BEATS_PER_LINE - 1))
    return beats
