import colorsys
import struct
import sys
import zlib

import odb

database_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    bottom = int((box.yMin() - die.yMin()) * scale)
    top = max(bottom + 1, int((box.yMax() - die.yMin()) * scale))
    for row in range(max(bottom, 0), min(top, height)):
        line = pixels[height - 1 - row]
        for column in range(max(left, 0), min(right, width)):
            line[column] = colour


# cells coloured by the first level of their hierarchical name
groups = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    name = instance.getName().replace("\\", "")
    group = name.split(".")[0] if "." in name else (name.split("/")[0] if "/" in name else "top")
    groups.setdefault(group, []).append(instance)

for number, group in enumerate(sorted(groups)):
    hue = (number * 0.61803) % 1.0
    red, green, blue = colorsys.hls_to_rgb(hue, 0.6, 0.55)
    colour = (int(red * 255), int(green * 255), int(blue * 255))
    for instance in groups[group]:
        if instance.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        fill(instance.getBBox(), colour)

# macros and hardened partitions on top, with a dark frame
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        fill(box, (60, 60, 70))
        inner = odb.Rect(box.xMin() + int(1 / scale), box.yMin() + int(1 / scale), box.xMax() - int(1 / scale), box.yMax() - int(1 / scale))
        fill(inner, (150, 150, 160))

# die outline
for edge in (odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + int(1 / scale)),
             odb.Rect(die.xMin(), die.yMax() - int(1 / scale), die.xMax(), die.yMax()),
             odb.Rect(die.xMin(), die.yMin(), die.xMin() + int(1 / scale), die.yMax()),
             odb.Rect(die.xMax() - int(1 / scale), die.yMin(), die.xMax(), die.yMax())):
    fill(edge, (0, 0, 0))

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"{picture_path}: {width} x {height}, {len(groups)} groups")
