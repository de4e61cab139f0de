"""Beat streams and expected frame and kernel banks for the top unit test.

Each frame's expected banks come from the reference model's input and kernel
copy steps, which the input unit must match bit for bit.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import efov_model as model  # noqa: E402


def clean_beats(pixels, rng, gaps=True):
    beats = model.frame_to_beats(pixels)
    return [(data, sof, eol, int(rng.integers(0, 3)) if gaps and rng.random() < 0.1 else 0)
            for data, sof, eol in beats]


def error_beats(pixels, rng):
    """Missing start, a restart, short lines (whole and half word) and a long line."""
    beats = []

    # missing start
    for _ in range(3):
        beats.append((int(rng.integers(0, 1 << 32)), False, False, 0))

    # a partial frame, then a repeated start after an odd beat count
    for data, sof, eol in model.frame_to_beats(pixels)[: 9 * 32 + 7]:
        beats.append((data, sof, eol, 0))

    clean = model.frame_to_beats(pixels)
    for y in range(model.SIZE):
        line = clean[32 * y: 32 * (y + 1)]
        if y == 3:
            line = line[:10]
            line[-1] = (line[-1][0], False, True)
        elif y == 4:
            line = line[:5]
            line[-1] = (line[-1][0], False, True)
        elif y == 6:
            # a long line whose tail holds an in_sof that must not restart
            line = list(line)
            line[-1] = (line[-1][0], False, False)
            line += [(0x11111111, False, False), (0x22222222, True, False), (0x33333333, False, True)]
        elif y == 127:
            # the 32nd beat of the last line completes the frame without in_eol
            line = list(line)
            line[-1] = (line[-1][0], False, False)
        for data, sof, eol in line:
            beats.append((data, sof, eol, 0))
    return beats


def bank_words(frame):
    banks = np.zeros((4, 512), dtype=np.uint64)
    for y in range(model.SIZE):
        for w in range(16):
            word = 0
            for byte in range(8):
                word |= int(frame[y, 8 * w + byte]) << (8 * byte)
            banks[(w + 2 * y) % 4, 4 * y + (w >> 2)] = word
    return banks


def kernel_words(kernels):
    banks = np.zeros((2, 512), dtype=np.uint64)
    for k, (pixels, _known) in enumerate(kernels):
        for r in range(16):
            for h in range(2):
                word = 0
                for byte in range(8):
                    word |= int(pixels[r, 8 * h + byte]) << (8 * byte)
                banks[k % 2, 32 * (k >> 1) + 2 * r + h] = word
    return banks


def write_beats(path, beats):
    with open(path, "w") as out:
        for data, sof, eol, gap in beats:
            out.write(f"{gap:02x}{int(sof)}{int(eol)}{data:08x}\n")


def write_words(path, banks):
    with open(path, "w") as out:
        for bank in banks:
            for word in bank:
                out.write(f"{int(word):016x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    reference = model.EfovModel()

    streams = []
    for number in range(5):
        pixels = rng.integers(1, 256, size=(model.SIZE, model.SIZE))
        beats = error_beats(pixels, rng) if number == 2 else clean_beats(pixels, rng)
        consumed = reference._input([(d, s, e) for d, s, e, _ in beats])
        if consumed != len(beats):
            raise SystemExit(f"frame {number}: {len(beats) - consumed} beats left over")
        reference._copy_kernels()
        streams.append(beats)
        write_beats(os.path.join(args.out, f"beats{number}.hex"), beats)
        write_words(os.path.join(args.out, f"frame{number}.hex"), bank_words(reference.frame_store))
        write_words(os.path.join(args.out, f"kernel{number}.hex"), kernel_words(reference.kernels))
        with open(os.path.join(args.out, f"count{number}.txt"), "w") as out:
            out.write(f"{len(beats)} {int(reference.input_error)}\n")
        reference.input_error = False


if __name__ == "__main__":
    main()
