import sys

import klayout.db as db

TOPMETAL2 = 134
DRAWING = 0

# TM2.bR of the kit's layout rules, in um
SPACING = 5.0
WIDE = 5.0
PARALLEL_RUN = 50.0


def fail(message):
    print(f"topmetal2: FAIL {message}")
    sys.exit(1)


def main(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    if top.bbox().empty():
        fail(f"{path} holds no layout")

    def microns(value):
        return round(value / layout.dbu)

    # anything on TopMetal2, in every datatype and every cell of the hierarchy
    drawn = 0
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        count = shapes.count()
        print(f"topmetal2: {count} shapes on {info.layer}/{info.datatype}")
        drawn += count
        if info.datatype == DRAWING:
            metal = shapes.merged()
    print(f"topmetal2: {drawn} shapes on TopMetal2 in {path}")

    # TM2.bR: a line wider than 5 um keeps 5 um from a neighbour that runs beside it for more than 50 um.
    # Pairs out to ten times the rule are collected, so that the smallest spacing is reported as well.
    # Shielding is off. With it on, no pair is found between two wide lines, since each of them is in
    # both regions.
    wide = metal.sized(-microns(WIDE / 2)).sized(microns(WIDE / 2))
    pairs = metal.separation_check(wide, microns(10 * SPACING), False, db.Metrics.Euclidian, None,
                                   microns(PARALLEL_RUN) + 1, None, False)
    distances = sorted(pair.distance() * layout.dbu for pair in pairs.each())
    close = [distance for distance in distances if distance < SPACING]
    smallest = f"{distances[0]:.3f} um" if distances else "none"
    print(f"topmetal2: TM2.bR {len(distances)} wide parallel runs within {10 * SPACING:g} um, "
          f"smallest spacing {smallest}, {len(close)} under {SPACING:g} um")

    misses = []
    if drawn:
        misses.append(f"{drawn} shapes drawn on TopMetal2, which belongs to the chip")
    if close:
        misses.append(f"{len(close)} TM2.bR violations")
    if misses:
        fail(", ".join(misses))
    print(f"topmetal2: PASS {path}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("usage: topmetal2.py GDS")
    main(sys.argv[1])
