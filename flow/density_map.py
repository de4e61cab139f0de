# Routing density map of a GDS: for each 10 um tile, the fraction of its area covered on the most
# crowded of the signal layers, drawn from white (empty) to black (full) and written as a PNG.
#   $PYTHON_EXE flow/density_map.py final.gds image.png
import struct
import sys
import zlib

import klayout.db as db

TILE = 10.0
SCALE = 4
LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
columns = int(box.width() / TILE) + 1
lines = int(box.height() / TILE) + 1
worst = [[0.0] * columns for _ in range(lines)]
class Areas(db.TileOutputReceiver):
    def __init__(self, grid):
        self.grid = grid

    def put(self, column, line, tile, area, dbu, clip):
        if line < len(self.grid) and column < len(self.grid[line]):
            self.grid[line][column] = max(self.grid[line][column], area * dbu * dbu / (TILE * TILE))


for name, (number, datatype) in LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"density_map: no {name} ({number}/{datatype}) in {sys.argv[1]}")
    tiles = db.TilingProcessor()
    tiles.input("metal", top.begin_shapes_rec(index))
    tiles.output("area", Areas(worst))
    tiles.dbu = layout.dbu
    tiles.frame = box
    tiles.tile_size(TILE, TILE)
    tiles.tile_origin(box.left, box.bottom)
    tiles.threads = 4
    tiles.queue("_output(area, (metal & _tile).area)")
    tiles.execute("density " + name)
rows = []
for line in reversed(range(lines)):
    row = [255 - min(255, int(255 * value)) for value in worst[line] for _ in range(SCALE)]
    rows.extend([row] * SCALE)
write_png(sys.argv[2], columns * SCALE, lines * SCALE, rows)
peak = max(max(row) for row in worst)
print(f"density_map: {columns} x {lines} tiles of {TILE:.0f} um, densest tile {100 * peak:.0f}% covered, {sys.argv[2]}")
