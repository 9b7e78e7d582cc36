# Placed layout picture

import os
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

database = os.environ["VGU_DATABASE"]
image = os.environ["VGU_IMAGE"]
scale = float(os.environ.get("VGU_PIXELS_PER_UM", "4"))

# Read the placed database
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
to_um = 1.0 / block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() * to_um * scale) + 1
height = int(die.dy() * to_um * scale) + 1
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
print(f"layout_picture: {block.getName()} {die.dx() * to_um:.1f} x {die.dy() * to_um:.1f} um, {width} x {height} pixels")


def paint(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * to_um * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * to_um * scale))
    y0 = height - max(1, int((box.yMax() - die.yMin()) * to_um * scale))
    y1 = height - int((box.yMin() - die.yMin()) * to_um * scale)
    if outline:
        picture[y0:y1, x0:x0 + 2] = colour
        picture[y0:y1, x1 - 2:x1] = colour
        picture[y0:y0 + 2, x0:x1] = colour
        picture[y1 - 2:y1, x0:x1] = colour
    else:
        picture[y0:y1, x0:x1] = colour


# Paint keep-outs, then cells by supply, then macros and the fence
for blockage in block.getBlockages():
    paint(blockage.getBBox(), (255, 200, 200))

counts = {"VDD": 0, "VDDG": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    supply = "VDD"
    for term in inst.getITerms():
        net = term.getNet()
        if term.getSigType() == "POWER" and net is not None:
            supply = net.getName()
    counts[supply] = counts.get(supply, 0) + 1
    paint(inst.getBBox(), (60, 160, 60) if supply == "VDDG" else (70, 110, 200))

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), (150, 150, 150))
        paint(inst.getBBox(), (60, 60, 60), outline=True)

for region in block.getRegions():
    for box in region.getBoundaries():
        paint(box, (0, 100, 0), outline=True)

# Mark the SRAM clock taps and their repeaters in red, 3 um across so that they show
marks = 0
for inst in block.getInsts():
    if "_clock_tap" in inst.getName() or "_clock_rep" in inst.getName():
        x, y = inst.getLocation()
        half = int(1.5 * block.getDbUnitsPerMicron())
        paint(odb.Rect(x - half, y - half, x + half, y + half), (220, 30, 30))
        marks += 1
print(f"layout_picture: {marks} SRAM clock taps and repeaters marked")

print(f"layout_picture: cells on VDD {counts.get('VDD', 0)}, on VDDG {counts.get('VDDG', 0)}")

# Write the PNG
rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))
with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(rows, 9)), (b"IEND", b"")):
        out.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
print(f"layout_picture: wrote {image}")
