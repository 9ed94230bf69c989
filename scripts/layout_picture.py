"""Draws a placed or routed database as a small PNG: cell density in grey
(fill left out),
SRAM macros in blue, and the outline of the rows, which shows the L.

Usage: openroad -python -exit scripts/layout_picture.py DESIGN.odb OUT.png [width]
"""
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 480

block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / max(die.dx(), die.dy())
height = int(die.dy() * scale) + 1
columns = int(die.dx() * scale) + 1


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = int((die.yMax() - box.yMin()) * scale)
    return max(x0, 0), min(x1, columns - 1), max(y0, 0), min(y1, height - 1)


# background, rows, cell area per pixel
image = [[(255, 255, 255)] * columns for _ in range(height)]
rows = [[False] * columns for _ in range(height)]
for row in block.getRows():
    x0, x1, y0, y1 = pixel_box(row.getBBox())
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            rows[y][x] = True
area = [[0.0] * columns for _ in range(height)]
pixel_area = (1.0 / scale) ** 2
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER" or master.isFiller():
        continue
    box = instance.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    px = int((x - die.xMin()) * scale)
    py = int((die.yMax() - y) * scale)
    if 0 <= px < columns and 0 <= py < height:
        area[py][px] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area
for y in range(height):
    for x in range(columns):
        if rows[y][x]:
            shade = int(235 - 170 * min(area[y][x], 1.0))
            image[y][x] = (shade, shade, shade)

# macros
for instance in block.getInsts():
    if not instance.getMaster().isBlock():
        continue
    x0, x1, y0, y1 = pixel_box(instance.getBBox())
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = y in (y0, y1) or x in (x0, x1)
            image[y][x] = (20, 40, 110) if edge else (70, 110, 190)

# PNG writer
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", columns, height, 8, 2, 0, 0, 0)),
          (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        stream.write(struct.pack(">I", len(data)) + kind + data)
        stream.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
