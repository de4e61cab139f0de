"""Compares the vectors that the bench prints with +trace against the reference model."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from efov_model import EfovModel, kernel_origin  # noqa: E402


def read_scenes(path):
    scenes = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SCENE":
            scenes.append({"settings": [int(value) for value in fields[1:4]],
                           "previous": np.zeros((128, 128), dtype=np.int64),
                           "current": np.zeros((128, 128), dtype=np.int64),
                           "rows": 0, "vectors": []})
        elif fields[0] in ("PREVIOUS", "CURRENT"):
            row = [int(fields[2][2 * x:2 * x + 2], 16) for x in range(128)]
            scenes[-1][fields[0].lower()][int(fields[1])] = row
            scenes[-1]["rows"] += 1
        elif fields[0] == "VECTOR":
            scenes[-1]["vectors"].append(tuple(int(value) for value in fields[2:5]))
    return scenes


def model_vectors(scene):
    axial, lateral, sharpness = scene["settings"]
    model = EfovModel()
    model.frame_store = scene["current"].copy()
    model.frame_known[:] = True
    model.kernels = []
    for k in range(32):
        x0, y0 = kernel_origin(k)
        model.kernels.append((scene["previous"][y0:y0 + 16, x0:x0 + 16].copy(), True))
    model.search_range = (axial << 4) | lateral
    model.sharpness = sharpness
    return [(vector.dx, vector.dy, vector.weight) for vector in model._search()]


def main():
    scenes = read_scenes(sys.argv[1])
    failures = 0 if scenes else 1
    for number, scene in enumerate(scenes):
        if scene["rows"] != 256 or len(scene["vectors"]) != 32:
            print(f"scene {number}: incomplete trace")
            failures += 1
            continue
        expected = model_vectors(scene)
        wrong = [k for k in range(32) if expected[k] != scene["vectors"][k]]
        failures += len(wrong)
        print(f"scene {number}, settings {scene['settings']}: {32 - len(wrong)} of 32 vectors match")
        for k in wrong[:4]:
            print(f"  kernel {k}: rtl {scene['vectors'][k]}, model {expected[k]}")
    print("MODEL PASS" if failures == 0 else "MODEL FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
