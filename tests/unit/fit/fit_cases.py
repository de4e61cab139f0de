#!/usr/bin/env python3
"""Writes fit cases and their expected results, from model/efov_model.py,
as a hex file for efov_fit_tb.sv. Each case is 64 words of 32 bits, the
last of which marks the case number."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from efov_model import (ANGLE_LIMIT, KERNEL_COUNT, EfovModel, Fit, Vector,  # noqa: E402
                        coefficients, kernel_center)

WORDS = 64
MARKER = 0x0F170000

# the search's vector range in 1/8 pixel, 8 * 8 + 4 and 8 * 4 + 4
DX_LIMIT = 68
DY_LIMIT = 36


def expected(case):
    model = EfovModel()
    model.outlier = case["outlier"]
    model.det_floor = case["det_floor"]
    model.angle = case["angle"]
    model.tx = case["tx"]
    model.ty = case["ty"]
    vectors = [Vector(k, dx, dy, w, 0, 0) for k, (dx, dy, w) in enumerate(case["vectors"])]

    fit = Fit(skipped=True) if case["first"] else model._fit(vectors)
    model._compose(fit)

    # footprint as the model's frame step computes it
    sine, cosine = coefficients(model.angle)
    half = ((65 * (cosine + abs(sine))) >> 16) + 1
    return {
        "fit": fit,
        "update": not case["first"] and not fit.failed,
        "angle": model.angle,
        "tx": model.tx,
        "ty": model.ty,
        "cosine": cosine,
        "sine": sine,
        "umin": (model.tx >> 8) - half,
        "umax": (model.tx >> 8) + half,
    }


def words(case, index, result):
    fit = result["fit"]
    data = [int(case["first"]), case["outlier"], case["det_floor"],
            case["angle"], case["tx"], case["ty"]]
    for dx, dy, w in case["vectors"]:
        data.append((dx & 0xFF) | ((dy & 0xFF) << 8) | (w << 16))
    data += [fit.theta, fit.tx, fit.ty, fit.status(), int(result["update"]),
             result["angle"], result["tx"], result["ty"], result["cosine"],
             result["sine"], result["umin"], result["umax"]]
    data += [0] * (WORDS - 1 - len(data))
    data.append(MARKER | index)
    return [value & 0xFFFFFFFF for value in data]


def planted(rng, theta, tx, ty, noise, outliers, zero_weights):
    """Vectors of a rigid motion in 1/8 pixel, rounded to the search grid.
    The kernel centers are in quarter pixels."""
    vectors = []
    for k in range(KERNEL_COUNT):
        px, py = kernel_center(k)
        dx = round(tx - 2 * theta * py) + rng.randint(-noise, noise)
        dy = round(ty + 2 * theta * px) + rng.randint(-noise, noise)
        dx = max(-DX_LIMIT, min(DX_LIMIT, dx))
        dy = max(-DY_LIMIT, min(DY_LIMIT, dy))
        w = rng.randint(1, 255)
        vectors.append([dx, dy, w])
    for k in rng.sample(range(KERNEL_COUNT), outliers):
        vectors[k][0] = rng.randint(-DX_LIMIT, DX_LIMIT)
        vectors[k][1] = rng.randint(-DY_LIMIT, DY_LIMIT)
    for k in rng.sample(range(KERNEL_COUNT), zero_weights):
        vectors[k][2] = 0
    return [tuple(v) for v in vectors]


def determinant(vectors):
    sw = sx = sy = sr = 0
    for k, (_, _, w) in enumerate(vectors):
        px, py = kernel_center(k)
        sw += w
        sx += w * px
        sy += w * py
        sr += w * (px * px + py * py)
    return sw * sr - sx * sx - sy * sy


def transform(rng):
    kind = rng.randrange(4)
    if kind == 0:
        angle = rng.choice([ANGLE_LIMIT, -ANGLE_LIMIT, ANGLE_LIMIT - 1, -ANGLE_LIMIT + 1])
    else:
        angle = rng.randint(-ANGLE_LIMIT, ANGLE_LIMIT)
    if kind == 1:
        tx = rng.choice([0x7FFFFFFF, -0x80000000]) + rng.randint(-3000, 3000)
        tx = ((tx + 0x80000000) & 0xFFFFFFFF) - 0x80000000
    else:
        tx = rng.randint(0, 1 << 27)
    ty = rng.randint(-(1 << 20), 1 << 20)
    return angle, tx, ty


def make_case(rng, kind):
    angle, tx, ty = transform(rng)
    case = {"first": False, "outlier": rng.randint(2, 20), "det_floor": 1,
            "angle": angle, "tx": tx, "ty": ty}

    if kind == "planted":
        theta = rng.uniform(-0.08, 0.08)
        case["vectors"] = planted(rng, theta, rng.uniform(-60, 60), rng.uniform(-28, 28),
                                  rng.randint(0, 4), rng.randint(0, 6), rng.randint(0, 10))
    elif kind == "rotation":
        # large rotations drive theta_q into its limit
        theta = rng.choice([-1, 1]) * rng.uniform(0.15, 0.6)
        case["vectors"] = [(max(-128, min(127, round(-2 * theta * py))),
                            max(-128, min(127, round(2 * theta * px))), rng.randint(1, 255))
                           for px, py in map(kernel_center, range(KERNEL_COUNT))]
        case["outlier"] = 255
    elif kind == "extreme":
        # full port range, with weights and vectors at their limits
        case["vectors"] = [(rng.choice([-128, 127, rng.randint(-128, 127)]),
                            rng.choice([-128, 127, rng.randint(-128, 127)]),
                            rng.choice([255, 255, rng.randint(0, 255)]))
                           for _ in range(KERNEL_COUNT)]
        case["outlier"] = rng.choice([0, 255, rng.randint(0, 255)])
    elif kind == "corner":
        # vectors at opposite extremes on the two halves, for the largest sums
        dx = rng.choice([-128, 127])
        dy = rng.choice([-128, 127])
        case["vectors"] = [(dx if k % 4 < 2 else -dx - 1, dy if k < 16 else -dy - 1, 255)
                           for k in range(KERNEL_COUNT)]
        case["outlier"] = 255
    elif kind == "translation":
        # every vector the same at a limit of the search or the port, for the largest Bu and Bv
        dx = rng.choice([-128, 127, -DX_LIMIT, DX_LIMIT])
        dy = rng.choice([-128, 127, -DY_LIMIT, DY_LIMIT])
        case["vectors"] = [(dx, dy, 255)] * KERNEL_COUNT
    elif kind == "aligned":
        # dx against the sign of Py and dy with the sign of Px, for the largest Bt and N
        case["vectors"] = [(-128 if kernel_center(k)[1] > 0 else 127,
                            127 if kernel_center(k)[0] > 0 else -128, 255)
                           for k in range(KERNEL_COUNT)]
        case["outlier"] = 255
    elif kind == "few":
        count = rng.randint(0, 4)
        vectors = [(rng.randint(-DX_LIMIT, DX_LIMIT), rng.randint(-DY_LIMIT, DY_LIMIT), 0)
                   for _ in range(KERNEL_COUNT)]
        for k in rng.sample(range(KERNEL_COUNT), count):
            vectors[k] = (vectors[k][0], vectors[k][1], rng.randint(1, 255))
        case["vectors"] = vectors
    elif kind == "refit_fails":
        # four or five weighted vectors, scattered, with a tight outlier limit
        vectors = [(0, 0, 0)] * KERNEL_COUNT
        for k in rng.sample(range(KERNEL_COUNT), rng.randint(4, 5)):
            vectors[k] = (rng.randint(-DX_LIMIT, DX_LIMIT), rng.randint(-DY_LIMIT, DY_LIMIT),
                          rng.randint(1, 255))
        case["vectors"] = vectors
        case["outlier"] = rng.randint(0, 2)
    elif kind == "floor":
        # DET_FLOOR on either side of D / 2^16 of the first solve
        case["vectors"] = planted(rng, rng.uniform(-0.05, 0.05), rng.uniform(-20, 20),
                                  rng.uniform(-10, 10), 2, rng.randint(0, 3), rng.randint(20, 26))
        floor = determinant(case["vectors"]) >> 16
        case["det_floor"] = min(0xFFFFFFFF, max(0, floor + rng.choice([-1, 0, 1, 2])))
    elif kind == "first":
        case["first"] = True
        case["vectors"] = [(rng.randint(-128, 127), rng.randint(-128, 127), rng.randint(0, 255))
                           for _ in range(KERNEL_COUNT)]
    else:
        raise ValueError(kind)
    return case


KINDS = ["planted"] * 6 + ["rotation", "extreme", "extreme", "corner", "translation", "aligned",
                           "few", "refit_fails", "floor", "first"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = [make_case(rng, KINDS[n % len(KINDS)]) for n in range(args.count)]

    tally = {"failed": 0, "skipped": 0, "theta_limit": 0, "angle_limit": 0, "refit_failed": 0}
    with open(args.output, "w") as out:
        for index, case in enumerate(cases):
            result = expected(case)
            fit = result["fit"]
            tally["failed"] += fit.failed
            tally["skipped"] += fit.skipped
            tally["theta_limit"] += abs(fit.theta) == ANGLE_LIMIT
            tally["angle_limit"] += abs(result["angle"]) == ANGLE_LIMIT
            tally["refit_failed"] += fit.failed and fit.kept > 0
            for value in words(case, index, result):
                out.write(f"{value:08x}\n")
    print(f"{args.count} cases: " + ", ".join(f"{k} {v}" for k, v in tally.items()))
    if min(tally.values()) == 0:
        sys.exit("the cases miss a kind of outcome")


if __name__ == "__main__":
    main()
