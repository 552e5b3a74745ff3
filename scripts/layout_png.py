# Small picture of a placed or routed database, coloured by unit
# Usage: openroad -python -no_splash -exit scripts/layout_png.py (LAYOUT_DB, LAYOUT_PNG, LAYOUT_WIDTH_PX,
# and LAYOUT_DEF for a routed layout, whose clock wires are drawn over the cells)
import os
import re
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

# Routed clock wires
# The database's wires are read from the routed DEF, since the Python API gives no walk over a wire's
# shapes. Trunk nets are drawn wide and dark red, the nets below the taps thin and dark.
if os.environ.get("LAYOUT_DEF"):
    segment = re.compile(r"(?:ROUTED|NEW) (M\d)(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")
    trunk_colour = (150, 0, 0)
    leaf_colour = (110, 110, 110)
    in_nets = False
    colour = None
    drawn = 0
    with open(os.environ["LAYOUT_DEF"]) as definition:
        for line in definition:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                name = line.split()[1]
                colour = None
                if "+ USE CLOCK" in line or name.endswith("_clock"):
                    colour = trunk_colour if re.match(r"(core|mem)_trunk_", name) else leaf_colour
                continue
            if colour is None:
                continue
            match = segment.search(line)
            if not match:
                continue
            layer, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(scale * pixel_um * (1.0 if colour == trunk_colour else 0.3))
            paint(odb.Rect(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half), colour)
            drawn += 1
    if not drawn:
        raise SystemExit(f"no clock wire found in {os.environ['LAYOUT_DEF']}")

# Spare groups
# Each group of spare cells (spare_GROUP_*) gets a magenta frame around its cells, drawn over the rest.
groups = {}
for instance in block.getInsts():
    found = re.match(r"spare_([A-Za-z0-9]+)_", instance.getName())
    if found:
        box = instance.getBBox()
        x0, y0, x1, y1 = groups.get(found.group(1), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        groups[found.group(1)] = (min(x0, box.xMin()), min(y0, box.yMin()), max(x1, box.xMax()), max(y1, box.yMax()))
spare_colour = (230, 0, 200)
margin = int(1.5 * scale)
line = max(1, int(2 * scale * pixel_um))
for x0, y0, x1, y1 in groups.values():
    x0, y0, x1, y1 = x0 - margin, y0 - margin, x1 + margin, y1 + margin
    for edge in (odb.Rect(x0, y0, x1, y0 + line), odb.Rect(x0, y1 - line, x1, y1),
                 odb.Rect(x0, y0, x0 + line, y1), odb.Rect(x1 - line, y0, x1, y1)):
        paint(edge, spare_colour)
if groups:
    print(f"spare groups drawn: {len(groups)}")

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
