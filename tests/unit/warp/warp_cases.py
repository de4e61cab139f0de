#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from efov_model import ANGLE_LIMIT, SIZE, SLOTS, WINDOW_MAX, EfovModel, coefficients  # noqa: E402

PARAMETER_WORDS = 8
MARKER = 0x3A4B0000


def case_list(rng):
    def pose(center_u, center_v):
        return int(center_u * 256) + rng.randrange(256), int(center_v * 256) + rng.randrange(256)

    def angle():
        return rng.randint(-ANGLE_LIMIT, ANGLE_LIMIT)

    # around the steps of floor(63 / feather)
    def feather():
        return rng.choice([1, 2, 3, 7, 8, 9, 15, 16, 21, 31, 32, 63, 64, 65, 100])

    cases = [
        # reset transform on an empty window, and the two angle limits with the frame inside the window
        dict(name="angle_zero", angle=0, tx=0x4000, ty=0x4000, window=0, feather=8, empty=True),
        dict(name="angle_limit", angle=ANGLE_LIMIT, tx=128 * 256, ty=64 * 256, window=0, feather=8),
        dict(name="angle_minus_limit", angle=-ANGLE_LIMIT, tx=140 * 256 + 77, ty=60 * 256 + 200,
             window=0, feather=8),
    ]
    window = 1000
    cases.append(dict(name="random_inside", angle=angle(), window=window, feather=feather()))
    cases[-1]["tx"], cases[-1]["ty"] = pose(32 * window + 100 + rng.randrange(60), 54 + rng.randrange(20))

    # footprint cut by the window's left and right edges, and a frame that misses the window
    window = 10
    cases.append(dict(name="left_edge", angle=angle(), window=window, feather=feather()))
    cases[-1]["tx"], cases[-1]["ty"] = pose(32 * window - 30, 64)
    cases.append(dict(name="right_edge", angle=angle(), window=window, feather=feather()))
    cases[-1]["tx"], cases[-1]["ty"] = pose(32 * window + 250, 70)
    cases.append(dict(name="outside", angle=angle(), window=window, feather=8))
    cases[-1]["tx"], cases[-1]["ty"] = pose(32 * window + 700, 64)
    cases.append(dict(name="far", angle=angle(), window=3, tx=0x7FFFFF00, ty=-0x70000000, feather=8))
    cases.append(dict(name="far_axial", angle=angle(), window=3, tx=(96 + 128) * 256, ty=0x40000000,
                      feather=8))
    cases.append(dict(name="far_left", angle=angle(), window=500, tx=100 * 256, ty=64 * 256, feather=8))

    # feather extremes, last window, frame shifted up and down, sub-pixel motion at angle zero
    window = 200
    cases.append(dict(name="feather_zero", angle=angle(), window=window, feather=0))
    cases[-1]["tx"], cases[-1]["ty"] = pose(32 * window + 128, 64)
    cases.append(dict(name="feather_full", angle=angle(), window=window, feather=127))
    cases[-1]["tx"], cases[-1]["ty"] = pose(32 * window + 128, 64)
    window = WINDOW_MAX
    cases.append(dict(name="last_window", angle=angle(), window=window, feather=feather()))
    cases[-1]["tx"], cases[-1]["ty"] = pose(32 * window + 160, 64)
    cases.append(dict(name="shifted_down", angle=angle(), window=0, feather=feather()))
    cases[-1]["tx"], cases[-1]["ty"] = pose(100, 110)
    cases.append(dict(name="shifted_up", angle=angle(), window=0, feather=feather()))
    cases[-1]["tx"], cases[-1]["ty"] = pose(100, 15)
    cases.append(dict(name="negative_x", angle=angle(), window=0, feather=feather()))
    cases[-1]["tx"], cases[-1]["ty"] = pose(-40, 64)
    cases.append(dict(name="subpixel", angle=0, window=0, feather=feather()))
    cases[-1]["tx"], cases[-1]["ty"] = pose(90, 64)
    cases.append(dict(name="small_angle", angle=rng.choice([-1, 1]) * rng.randint(1, 400), window=5,
                      feather=feather()))
    cases[-1]["tx"], cases[-1]["ty"] = pose(32 * 5 + 128, 64)
    return cases


def frame_banks(frame):
    banks = np.zeros((4, 512), dtype=np.uint64)
    for y in range(SIZE):
        for w in range(SIZE // 8):
            word = 0
            for byte in range(8):
                word |= int(frame[y, 8 * w + byte]) << (8 * byte)
            banks[(w + 2 * y) % 4, 4 * y + (w >> 2)] = word
    return banks


def mosaic_banks(mosaic):
    banks = np.zeros((4, 1024), dtype=np.uint64)
    for slot in range(SLOTS):
        for v in range(SIZE):
            for w in range(4):
                word = 0
                for byte in range(8):
                    word |= int(mosaic[slot, v, 8 * w + byte]) << (8 * byte)
                banks[v >> 5, 128 * slot + 4 * (v % 32) + w] = word
    return banks


def run_case(case, rng):
    frame = np.array([[rng.randrange(256) for _ in range(SIZE)] for _ in range(SIZE)], dtype=np.int64)
    if case.get("empty"):
        old = np.zeros((SLOTS, SIZE, 32), dtype=np.int64)
    else:
        old = np.array([[[0 if rng.random() < 0.3 else rng.randrange(1, 256) for _ in range(32)]
                         for _ in range(SIZE)] for _ in range(SLOTS)], dtype=np.int64)

    model = EfovModel()
    model.frame_store[:, :] = frame
    model.frame_known[:, :] = True
    model.mosaic = old.copy()
    model.window = case["window"]
    model.tx = case["tx"]
    model.ty = case["ty"]
    model.feather = case["feather"]
    sine, cosine = coefficients(case["angle"])
    model._warp(sine, cosine)

    slots = sum(1 << slot for slot in range(SLOTS) if model.dirty[slot])
    parameters = [cosine, sine, case["tx"], case["ty"], case["window"], case["feather"], slots]
    return frame_banks(frame), mosaic_banks(old), mosaic_banks(model.mosaic), parameters


def write_words(path, words, bits):
    digits = bits // 4
    with open(path, "w") as out:
        out.write(f"// {len(words)} words\n")
        for word in words:
            out.write(f"{int(word) & ((1 << bits) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="warp unit cases from the reference model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="change one expected byte")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    frames, before, after, parameters = [], [], [], []
    cases = case_list(rng)
    for index, case in enumerate(cases):
        frame, old, new, words = run_case(case, rng)
        frames.extend(frame.flatten())
        before.extend(old.flatten())
        after.extend(new.flatten())
        parameters.extend(words + [MARKER | index])
        print(f"case {index} {case['name']}: angle {case['angle']} tx {case['tx']} ty {case['ty']} "
              f"window {case['window']} feather {case['feather']} slots {words[6]:02x}")

    if arguments.corrupt:
        position = 2 * 4096 + 3 * 1024 + 128 * 3 + 4 * 20 + 1
        after[position] = int(after[position]) ^ 0x0000_0100_0000_0000

    write_words(out / "frame.hex", frames, 64)
    write_words(out / "mosaic_in.hex", before, 64)
    write_words(out / "mosaic_out.hex", after, 64)
    write_words(out / "parameters.hex", [len(cases)] + parameters, 32)
    names = "\n".join(case["name"] for case in cases)
    (out / "names.txt").write_text(names + "\n")


if __name__ == "__main__":
    main()
