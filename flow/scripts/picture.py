# ----------------------------------------------------------------------------
# picture.py: small PNG of a placed database
# ----------------------------------------------------------------------------
#
# openroad -python -exit flow/scripts/picture.py -- DB.odb OUT.png [WIDTH]
# Cells are coloured by the unit that holds them, macros grey, taps left out.

import struct
import sys
import zlib

import odb

arguments = [a for a in sys.argv[1:] if a != "--"]
database = odb.dbDatabase.create()
odb.read_db(database, arguments[0])
block = database.getChip().getBlock()
die = block.getDieArea()

width = int(arguments[2]) if len(arguments) > 2 else 320
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = [[(255, 255, 255)] * width for _ in range(height)]

# Unit colours
palette = [
    (66, 133, 244), (219, 68, 55), (244, 180, 0), (15, 157, 88),
    (171, 71, 188), (0, 172, 193), (255, 112, 67), (158, 157, 36),
    (92, 107, 192), (240, 98, 146), (38, 166, 154), (141, 110, 99),
]
units = {}


def unit_of(name):
    parts = name.replace("\\", "").split("/")
    key = parts[0] if len(parts) > 1 else "top"
    if key.startswith("u_crossbar") and len(parts) > 2:
        key = key + "/" + parts[1].split("[")[0]
    if key not in units:
        units[key] = palette[len(units) % len(palette)]
    return units[key]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(width, x1)):
            row[x] = colour


def frame(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for x in range(max(0, x0), x1 + 1):
        pixels[max(0, y0)][x] = colour
        pixels[y1][x] = colour
    for y in range(max(0, y0), y1 + 1):
        pixels[y][max(0, x0)] = colour
        pixels[y][x1] = colour


# Macros, then cells
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (200, 200, 200))
        frame(inst.getBBox(), (90, 90, 90))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    fill(inst.getBBox(), unit_of(inst.getName()))
frame(die, (0, 0, 0))

# PNG
raw = b"".join(b"\x00" + bytes(c for p in row for c in p) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(arguments[1], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

for name, colour in units.items():
    print(f"picture: {name} rgb{colour}")
