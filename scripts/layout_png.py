# Small picture of a placed or routed database, coloured by unit
# Usage: openroad -python -no_splash -exit scripts/layout_png.py (LAYOUT_DB, LAYOUT_PNG, LAYOUT_WIDTH_PX)
import os
import struct
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["LAYOUT_DB"])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(os.environ.get("LAYOUT_WIDTH_PX", "1200"))
pixel_um = (die.xMax() - die.xMin()) / scale / width
height = int((die.yMax() - die.yMin()) / scale / pixel_um) + 1

# colours by unit
colours = {
    "u_pipeline": (70, 130, 220),
    "u_frame_store": (230, 150, 40),
    "u_fill": (60, 170, 90),
    "u_clock_ctrl": (220, 50, 50),
    "u_reset_sync": (220, 50, 50),
}
other = (150, 150, 150)
macro_colour = (90, 90, 110)
background = (250, 250, 250)
image = [[background] * width for _ in range(height)]


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) / scale / pixel_um)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / scale / pixel_um))
    y0 = int((box.yMin() - die.yMin()) / scale / pixel_um)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / scale / pixel_um))
    for y in range(max(0, y0), min(height, y1)):
        row = image[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[x] = colour


for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        paint(instance.getBBox(), macro_colour)
        continue
    if master.isFiller() or master.getName().startswith("TAPCELL"):
        continue
    name = instance.getName()
    colour = other
    for prefix, value in colours.items():
        if name.startswith(prefix):
            colour = value
            break
    paint(instance.getBBox(), colour)

# core outline
core = block.getCoreArea()
for x in (core.xMin(), core.xMax()):
    paint(odb.Rect(x, core.yMin(), x + int(scale * pixel_um), core.yMax()), (0, 0, 0))
for y in (core.yMin(), core.yMax()):
    paint(odb.Rect(core.xMin(), y, core.xMax(), y + int(scale * pixel_um)), (0, 0, 0))

# PNG
raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(os.environ["LAYOUT_PNG"], "wb") as output:
    output.write(png)
print(f"{os.environ['LAYOUT_PNG']}: {width} x {height} pixels, {pixel_um:.3f} um each")
