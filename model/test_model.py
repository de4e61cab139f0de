#!/usr/bin/env python3

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import efov_model as efov  # noqa: E402
from gen_cases import make_panorama, next_pose, sample_frame, shifted  # noqa: E402

PANORAMA = make_panorama(7)
START = (0, 250 * 256 + 40, 140 * 256 + 90)


def searched(first, second):
    model = efov.EfovModel()
    model.frame(first)
    return model, model.frame(second)


def frame_image(tiles):
    """Mosaic columns rebuilt from tile beats, later beats on top."""
    image = {}
    for address, _, _ in tiles:
        image.setdefault(address >> 2, np.zeros((128, 32), dtype=np.int64))
    counts = {}
    for address, data, _ in tiles:
        index = counts.get(address, 0)
        counts[address] = index + 1
        row = 32 * (address & 3) + index // 4
        for byte in range(8):
            image[address >> 2][row, 8 * (index % 4) + byte] = (data >> (8 * byte)) & 0xFF
    return image


def test_coefficients():
    worst = 0
    for p in range(-efov.ANGLE_LIMIT, efov.ANGLE_LIMIT + 1):
        sine, cosine = efov.coefficients(p)
        angle = p / 65536
        worst = max(worst, abs(sine - 65536 * math.sin(angle)),
                    abs(cosine - 65536 * math.cos(angle)))
    assert worst < 16, worst
    assert efov.coefficients(16384) == (16214, 63498)
    assert efov.coefficients(-16384) == (-16213, 63498)
    assert efov.coefficients(0) == (0, 65536)
    assert efov.coefficients(16367) == (16197, 63503)
    assert efov.coefficients(16140) == (15977, 63559)


def test_compare():
    model = efov.EfovModel()
    sums = np.full((9, 17), 5000)
    sums[4, 8] = 300
    sums[4, 9] = 200
    vector = model._compare(0, sums, 4, 8)
    assert (vector.best, vector.second, vector.weight) == (200, 5000, 75)
    assert (vector.dx, vector.dy) == (4, 0)

    sums[4, 2] = 200
    vector = model._compare(0, sums, 4, 8)
    assert (vector.dx, vector.second, vector.weight) == (-48, 200, 0)

    sums[4, 2] = 5000
    sums[3, 9] = 100
    vector = model._compare(0, sums, 4, 1)
    assert (vector.best, vector.second, vector.dx, vector.dy) == (100, 5000, 8, -4)


def test_fraction():
    assert [efov.fraction(*f) for f in ((200, 200, 100), (300, 100, 100), (300, 180, 100),
                                        (230, 200, 100), (100, 300, 100), (None, 9, 0),
                                        (9, None, 0))] \
        == [0, 4, 2, 1, -4, 0, 0]

    # m = 0: all three sums equal
    assert efov.fraction(100, 100, 100) == 0
    assert efov.fraction(0, 0, 0) == 0

    # e / 2m exactly halfway between two steps of 1/8 rounds away from zero
    assert efov.fraction(116, 115, 100) == 0
    assert efov.fraction(116, 114, 100) == 1
    assert efov.fraction(114, 116, 100) == -1
    assert efov.fraction(116, 111, 100) == 1
    assert efov.fraction(116, 110, 100) == 2
    assert efov.fraction(110, 116, 100) == -2
    assert efov.fraction(116, 107, 100) == 2
    assert efov.fraction(116, 106, 100) == 3
    assert efov.fraction(106, 116, 100) == -3
    assert efov.fraction(116, 103, 100) == 3
    assert efov.fraction(116, 102, 100) == 4
    assert efov.fraction(102, 116, 100) == -4
    assert efov.fraction(116, 100, 100) == 4


def test_whole_pixel():
    first = sample_frame(PANORAMA, START)
    fill = sample_frame(PANORAMA, next_pose(START, 0, 3, -2))
    _, result = searched(first, shifted(first, 3, -2, fill))
    # an exact match still leaves the neighbours' sums unequal, so a fraction
    # may round to 1/8 pixel either way
    assert all(abs(v.dx - 24) <= 1 and abs(v.dy + 16) <= 1 and v.best == 0 and v.weight > 0
               for v in result.vectors)
    assert sum((v.dx, v.dy) == (24, -16) for v in result.vectors) >= 16
    assert abs(result.fit.theta) < 16
    assert abs(result.fit.tx - 768) <= 8 and abs(result.fit.ty + 512) <= 8


def test_half_pixel():
    first = sample_frame(PANORAMA, START)
    second = sample_frame(PANORAMA, next_pose(START, 0, 0.5, 0))
    _, result = searched(first, second)
    # a bilinear half-pixel view is blurred, so the estimate may fall short
    # of the half pixel by up to a quarter
    assert all(v.weight > 0 and 2 <= v.dx <= 6 and abs(v.dy) < 4 for v in result.vectors)
    assert 96 <= result.fit.tx <= 160 and abs(result.fit.ty) <= 16


def test_slow_shift():
    # the fit follows shifts well below one pixel, at least half and at most
    # twice the shift
    first = sample_frame(PANORAMA, START)
    for shift in (0.1, 0.15, 0.2):
        for lateral, axial in ((shift, 0), (0, shift), (-shift, 0), (0, -shift)):
            _, result = searched(first, sample_frame(PANORAMA, next_pose(START, 0, lateral, axial)))
            for planted, fitted in ((lateral, result.fit.tx), (axial, result.fit.ty)):
                if planted == 0:
                    assert abs(fitted) <= 16, (shift, lateral, axial, result.fit)
                else:
                    assert 128 * planted <= fitted <= 512 * planted or \
                        512 * planted <= fitted <= 128 * planted, (shift, lateral, axial, result.fit)


def fitted(vectors, outlier=8, floor=1):
    model = efov.EfovModel()
    model.outlier = outlier
    model.det_floor = floor
    return model._fit(vectors)


def planted_vectors(theta, tx, ty):
    """Vectors in 1/8 pixel of a rotation (rad) and translation (pixels)."""
    vectors = []
    for k in range(efov.KERNEL_COUNT):
        px, py = efov.kernel_center(k)
        dx = round(8 * tx - 2 * theta * py)
        dy = round(8 * ty + 2 * theta * px)
        vectors.append(efov.Vector(k, dx, dy, 100, 0, 6400))
    return vectors


def test_fit():
    fit = fitted(planted_vectors(0, -3.25, 1.5))
    assert (fit.theta, fit.tx, fit.ty, fit.weighted, fit.kept) == (0, -832, 384, 32, 32)

    for theta in (0.02, -0.05, 0.2):
        fit = fitted(planted_vectors(theta, 2.6, -1.3))
        assert abs(fit.theta - 65536 * theta) < 65536 * 0.002, (theta, fit)
        assert abs(fit.tx - 256 * 2.6) < 16 and abs(fit.ty + 256 * 1.3) < 16

    # with OUTLIER at 8 (2 pixels) a vector 5 pixels off is rejected and one 1 pixel off is kept
    vectors = planted_vectors(0, 1, 1)
    vectors[5].dx += 40
    fit = fitted(vectors)
    assert (fit.kept, fit.tx, fit.ty, fit.failed) == (31, 256, 256, False)

    vectors = planted_vectors(0, 1, 1)
    vectors[5].dx += 8
    assert fitted(vectors).kept == 32

    vectors = planted_vectors(0, 1, 1)
    for vector in vectors[3:]:
        vector.weight = 0
    assert fitted(vectors).failed
    assert fitted(planted_vectors(0, 1, 1), floor=1 << 30).failed


def test_identity_warp():
    model = efov.EfovModel()
    pixels = sample_frame(PANORAMA, START)
    result = model.frame(pixels)
    assert result.fit.skipped and model.read(efov.FIT_STATUS) == 1 << 17
    image = frame_image(model.flush())
    assert sorted(image) == [0, 1, 2, 3]
    mosaic = np.hstack([image[c] for c in range(4)])
    expected = np.maximum(pixels, 1)
    expected[127, :] = 0
    expected[:, 127] = 0
    assert (mosaic == expected).all()


def test_footprint():
    v = np.arange(128)
    for angle in (-16384, -9000, -1, 0, 700, 12000, 16384):
        sine, cosine = efov.coefficients(angle)
        half = ((65 * (cosine + abs(sine))) >> 16) + 1
        for tx in (100 * 256, 100 * 256 + 255, 100 * 256 + 128):
            u = np.arange(-20, 260)
            du = (256 * u)[None, :] - tx
            dv = (256 * v)[:, None] - 0x4000
            xf = ((cosine * du + sine * dv) >> 8) + (1 << 22)
            yf = ((cosine * dv - sine * du) >> 8) + (1 << 22)
            covered = (xf >= 0) & (xf < 127 << 16) & (yf >= 0) & (yf < 127 << 16)
            columns = u[covered.any(axis=0)]
            assert columns.min() >= (tx >> 8) - half and columns.max() <= (tx >> 8) + half


def test_input_errors():
    model = efov.EfovModel()
    old = sample_frame(PANORAMA, START)
    new = sample_frame(PANORAMA, next_pose(START, 0, 20, 0))
    model.frame(old)
    model.flush()
    assert model.read(efov.STATUS) & 8 == 0

    beats = efov.frame_to_beats(new)
    lines = [beats[32 * y:32 * y + 32] for y in range(128)]
    lines[5] = lines[5][:9] + [(lines[5][9][0], False, True)]
    lines[9][31] = (lines[9][31][0], False, False)
    lines[9] += [(0x01020304, True, False), (0x05060708, False, True)]
    beats = [beat for line in lines for beat in line]
    stray = [(0xFFFFFFFF, False, False), (0xFFFFFFFF, False, True)]
    model.write(efov.CTRL, 1)
    model.frame_beats(stray + beats)
    assert model.read(efov.STATUS) & 8
    expected = new.copy()
    expected[5, 40:] = old[5, 40:]
    assert (model.frame_store == expected).all()

    restarted = efov.frame_to_beats(old)[:32 * 3 + 4] + efov.frame_to_beats(new)
    model.write(efov.CTRL, 1)
    model.frame_beats(restarted)
    assert (model.frame_store == new).all()


def test_registers():
    model = efov.EfovModel()
    resets = {efov.ID: 0x45464F56, efov.SEARCH_RANGE: 0x48, efov.SHARPNESS: 64,
              efov.OUTLIER: 8, efov.FEATHER: 8, efov.DET_FLOOR: 1,
              efov.TRANSFORM_X: 0x4000, efov.TRANSFORM_Y: 0x4000, efov.IRQ_ENABLE: 3}
    for address, value in resets.items():
        assert model.read(address) == value

    model.write(efov.TRANSFORM_ANGLE, 0x7FFFFFFF)
    assert model.read(efov.TRANSFORM_ANGLE) == 16384
    model.write(efov.TRANSFORM_ANGLE, 0)

    pixels = sample_frame(PANORAMA, START)
    busy = ((efov.OUTLIER, 1), (efov.CTRL, 2), (efov.IRQ_STATUS, 1))
    result = model.frame(pixels, busy_writes=busy)
    assert model.read(efov.OUTLIER) == 8
    assert [(name, len(tiles)) for name, tiles in result.steps] == [("flush", 4 * 512)]
    assert model.read(efov.IRQ_STATUS) == 3 and model.read(efov.FRAME_COUNT) == 1


def test_fit_interrupt():
    uniform = np.full((efov.SIZE, efov.SIZE), 90, dtype=np.int64)
    model = efov.EfovModel()
    model.write(efov.IRQ_ENABLE, 0xFFFFFFFF)
    assert model.read(efov.IRQ_ENABLE) == 0x1F
    model.frame(uniform)
    assert model.read(efov.IRQ_STATUS) == 1

    # a failed fit with its enable at the reset value leaves the released status
    model.write(efov.IRQ_ENABLE, 3)
    assert model.frame(uniform).fit.failed
    assert model.read(efov.IRQ_STATUS) == 1 and model.irq()

    model.write(efov.IRQ_ENABLE, 4)
    assert not model.irq()
    model.frame(uniform, busy_writes=((efov.IRQ_ENABLE, 7),))
    assert model.read(efov.IRQ_ENABLE) == 7 and model.read(efov.IRQ_STATUS) == 5 and model.irq()

    model.write(efov.IRQ_STATUS, 1)
    model.write(efov.IRQ_ENABLE, 3)
    assert model.read(efov.IRQ_STATUS) == 4 and not model.irq()
    model.write(efov.IRQ_STATUS, 0xFFFFFFFF)
    assert model.read(efov.IRQ_STATUS) == 0


def error_beats(kind):
    beats = efov.frame_to_beats(np.full((efov.SIZE, efov.SIZE), 90, dtype=np.int64))
    lines = [beats[32 * y:32 * y + 32] for y in range(efov.SIZE)]
    if kind == "missing start":
        lines[0] = [(0x11223344, False, False)] + lines[0]
    elif kind == "repeated start":
        lines = lines[:3] + [lines[0][:1] + lines[3][1:5]] + lines
    elif kind == "short line":
        lines[7] = lines[7][:11] + [(lines[7][11][0], False, True)]
    else:
        lines[7][31] = (lines[7][31][0], False, False)
        lines[7] += [(0x55667788, False, True)]
    return [beat for line in lines for beat in line]


def errored(kind, enable, busy_writes=()):
    """A model after a first frame, then a started frame with an input error."""
    model = efov.EfovModel()
    model.frame(sample_frame(PANORAMA, START))
    model.write(efov.IRQ_STATUS, 0xF)
    model.write(efov.IRQ_ENABLE, enable)
    model.write(efov.CTRL, 1)
    model.frame_beats(error_beats(kind), busy_writes)
    return model


def test_input_error_interrupt():
    for kind in ("missing start", "repeated start", "short line", "long line"):
        # at the reset enable only STATUS shows the error, as in release 2.0
        model = errored(kind, 3)
        assert model.read(efov.STATUS) & 8 and model.read(efov.IRQ_STATUS) == 1, kind
        model.write(efov.IRQ_STATUS, 1)
        assert not model.irq()

        model = errored(kind, 0xB)
        assert model.read(efov.IRQ_STATUS) == 9, kind
        model.write(efov.IRQ_STATUS, 1)
        assert model.read(efov.IRQ_STATUS) == 8 and model.irq()
        model.write(efov.IRQ_STATUS, 8)
        assert model.read(efov.IRQ_STATUS) == 0 and not model.irq()
        assert model.read(efov.STATUS) & 8

    # an enable written while busy comes after the input, so the error finds it clear
    model = errored("short line", 3, busy_writes=((efov.IRQ_ENABLE, 0xF),))
    assert model.read(efov.IRQ_ENABLE) == 0xF and model.read(efov.IRQ_STATUS) == 1

    # a frame without an error leaves bit 3 clear under its enable
    model.write(efov.STATUS, 8)
    model.write(efov.IRQ_STATUS, 1)
    model.write(efov.IRQ_ENABLE, 8)
    model.write(efov.CTRL, 1)
    model.frame(sample_frame(PANORAMA, START))
    assert model.read(efov.STATUS) & 8 == 0 and model.read(efov.IRQ_STATUS) == 1 and not model.irq()


def test_interrupt_collisions():
    model = efov.EfovModel()

    # a set and a clear of one bit in one cycle leave it set
    model.write(efov.IRQ_ENABLE, 0xF)
    model._interrupt(0xF, clear=0xF)
    assert model.read(efov.IRQ_STATUS) == 0xF and model.irq()

    # an event meets an enable write: the enable from before the write decides
    model.write(efov.IRQ_STATUS, 0xF)
    model._interrupt(8, enable=0)
    assert model.read(efov.IRQ_STATUS) == 8 and not model.irq()
    model._interrupt(0xC, enable=3)
    assert model.read(efov.IRQ_STATUS) == 8 and model.read(efov.IRQ_ENABLE) == 3
    model._interrupt(enable=8)
    assert model.irq()

    # done events set their bits whatever the enable
    model.write(efov.IRQ_STATUS, 0xF)
    model._interrupt(3, enable=0)
    assert model.read(efov.IRQ_STATUS) == 3 and not model.irq()

    # enables and clears that leave bit 3 of IRQ_ENABLE at 0 never set bit 3 of IRQ_STATUS
    rng = np.random.default_rng(11)
    model = efov.EfovModel()
    for _ in range(2000):
        enable = int(rng.integers(0, 1 << 32)) & ~8 if rng.integers(0, 4) == 0 else None
        model._interrupt(int(rng.integers(0, 16)), int(rng.integers(0, 1 << 32)), enable)
        assert model.read(efov.IRQ_STATUS) & 8 == 0
        assert model.irq() == bool(model.read(efov.IRQ_STATUS) & model.read(efov.IRQ_ENABLE) & 7)


def test_self_test_registers():
    model = efov.EfovModel()
    for address in (efov.MBIST_CTRL, efov.MBIST_STATUS, efov.MBIST_FAIL):
        assert model.read(address) == 0
    assert model.write(efov.MBIST_CTRL, 0xFFFFFFFE) == []
    assert model.read(efov.MBIST_CTRL) == 0x03FF0002 and model.read(efov.MBIST_STATUS) == 0
    model.write(efov.IRQ_ENABLE, 0xFFFFFFFF)
    assert model.read(efov.IRQ_ENABLE) == 0x1F
    model.write(efov.IRQ_ENABLE, 3)

    # flip bits without inject: a pass, and self_test_done set under a clear enable
    assert model.write(efov.MBIST_CTRL, 0x03FF0001) == [("self_test", [])]
    assert model.read(efov.MBIST_STATUS) == 2 and model.read(efov.MBIST_FAIL) == 0
    assert model.read(efov.MBIST_CTRL) == 0x03FF0000
    assert model.read(efov.IRQ_STATUS) == 0x10 and not model.irq()
    model.write(efov.IRQ_ENABLE, 0x10)
    assert model.irq()
    model.write(efov.IRQ_STATUS, 0x10)
    assert model.read(efov.IRQ_STATUS) == 0 and not model.irq()

    # checker test: exactly the flipped macros fail, the lowest is recorded
    model.write(efov.MBIST_CTRL, 0x02A40003)
    assert model.read(efov.MBIST_STATUS) == 0x02A40006
    assert model.read(efov.MBIST_FAIL) == 0x123CF2
    for flip in (1, 0x200, 0x300, 0x3FF, 0x0F0):
        model.write(efov.MBIST_CTRL, (flip << 16) | 3)
        assert model.read(efov.MBIST_STATUS) == (flip << 16) | 6
        record = model.read(efov.MBIST_FAIL)
        macro = (record >> 16) & 0xF
        assert flip >> macro & 1 and flip & ((1 << macro) - 1) == 0, hex(record)
        assert record & 0x3FF == 0xF0 + macro and (record >> 10) & 0x3F == 6 * macro + 3
        assert record >> 20 == 1, hex(record)

    # the next start clears the result
    model.write(efov.MBIST_CTRL, 3)
    assert model.read(efov.MBIST_STATUS) == 2 and model.read(efov.MBIST_FAIL) == 0
    model.write(efov.MBIST_CTRL, 0x00010003)
    model.reset()
    for address in (efov.MBIST_CTRL, efov.MBIST_STATUS, efov.MBIST_FAIL, efov.IRQ_STATUS):
        assert model.read(address) == 0
    assert model.read(efov.IRQ_ENABLE) == 3


def test_self_test_clears_mosaic():
    second_pose = next_pose(START, 0, -3, 1)
    frames = [sample_frame(PANORAMA, pose)
              for pose in (START, second_pose, next_pose(second_pose, 30, -2.5, 0.5))]
    model = efov.EfovModel()
    model.write(efov.TRANSFORM_X, 70 * 256)
    model.frame(frames[0])
    model.frame(frames[1])
    assert model.mosaic.any() and any(model.dirty)
    held = {address: model.read(address)
            for address in (efov.WINDOW_ORIGIN, efov.TRANSFORM_ANGLE, efov.TRANSFORM_X,
                            efov.TRANSFORM_Y)}
    assert model.write(efov.MBIST_CTRL, 1) == [("self_test", [])]
    assert not model.mosaic.any() and not any(model.dirty) and model.pending is None
    assert model.read(efov.STATUS) == 0x10 and model.read(efov.FRAME_COUNT) == 2
    assert all(model.read(address) == value for address, value in held.items())

    # the frames after it behave as a new sweep from the held transform
    fresh = efov.EfovModel()
    for address, value in held.items():
        fresh.write(address, value)
    for index, pixels in enumerate(frames[1:]):
        result = model.frame(pixels)
        expected = fresh.frame(pixels)
        assert result.fit == expected.fit and result.vectors == expected.vectors
        assert result.tiles == expected.tiles
        assert result.fit.skipped == (index == 0) and bool(result.vectors) == (index == 1)
    tiles = model.flush()
    assert tiles and tiles == fresh.flush()


def test_self_test_after_pending_column():
    pixels = sample_frame(PANORAMA, START)

    # frame 2 is placed so that its warp advances the window over column 0
    def prepared():
        model = efov.EfovModel()
        model.write(efov.TRANSFORM_ANGLE, -efov.ANGLE_LIMIT)
        model.write(efov.TRANSFORM_X, 104 * 256)
        model.frame(pixels)
        model.write(efov.TRANSFORM_X, 150 * 256)
        model.write(efov.CTRL, 1)
        return model

    plain = prepared()
    assert not plain.frame(pixels).tiles
    assert plain.pending == 0 and plain.dirty[0] and plain.window == 1
    column = plain.flush()[:512]
    assert {address >> 2 for address, _, _ in column} == {0}
    assert any(data for _, data, _ in column)

    model = prepared()
    result = model.frame(pixels, busy_writes=((efov.MBIST_CTRL, 1),))
    assert not result.tiles and result.steps == [("self_test", column)]
    assert model.window == 1 and model.pending is None and not model.mosaic.any()
    assert model.read(efov.MBIST_STATUS) == 2

    # a flush held with the start runs first and takes the column
    model = prepared()
    result = model.frame(pixels, busy_writes=((efov.MBIST_CTRL, 1), (efov.CTRL, 2)))
    assert [name for name, _ in result.steps] == ["flush", "self_test"]
    assert result.steps[0][1][:512] == column and result.steps[1][1] == []

    # writes while busy are performed, and a write of 0 keeps the held start
    model = prepared()
    model.frame(pixels, busy_writes=((efov.MBIST_CTRL, 1), (efov.MBIST_CTRL, 0x00100002)))
    assert model.read(efov.MBIST_STATUS) == 0x00100006


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    for name, test in tests:
        test()
        print(f"pass {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
