#!/usr/bin/env python3
# Static IR drop maps

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

REQUIRED_NETS = ["VDD", "VDDG"]
OPTIONAL_NETS = ["VSS"]
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Well taps, end caps, fillers and decaps of the flow have no signal pin, and sign-off leaves them out
PHYSICAL_ONLY = re.compile(r"(PHY_EDGE_ROW|TAP|FILLER|DECAP)_")

MAP_HEIGHT = 480
BIN_UM = 2.0
TEXT_SCALE = 2
BACKGROUND = (255, 255, 255)
EMPTY = (215, 215, 215)
INK = (0, 0, 0)

# Colour ramp from no drop to the worst drop
RAMP = [(0.00, (48, 18, 120)), (0.25, (30, 110, 200)), (0.50, (40, 170, 110)),
        (0.75, (240, 200, 40)), (1.00, (200, 30, 30))]

# 5x7 glyphs, one hex byte a row from the top, bit 4 the leftmost column
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "11110a04040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "000011110f010e", "z": "00001f0204081f",
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", ":": "000c0c000c0c00",
    "%": "18190204081303", "-": "0000001f000000", "(": "02040808080402", ")": "08040202020408",
    "/": "00010204081000", "=": "00001f001f0000", "_": "0000000000001f", "+": "0004041f040400",
}
UNKNOWN = "1f11111111111f"


def fail(message):
    print(f"ir_maps: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path):
    """Rows of (x, y, volts, instance) from a voltage file of analyze_power_grid."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header != COLUMNS:
            fail(f"{path}: the header is {','.join(header) or 'missing'}, not {','.join(COLUMNS)}")
        rows = []
        for line, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(COLUMNS):
                fail(f"{path}:{line}: {len(row)} fields, not {len(COLUMNS)}")
            try:
                x, y, volts = (float(row[index]) for index in (3, 4, 5))
            except ValueError:
                fail(f"{path}:{line}: a location or voltage is not a number")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}:{line}: a location or voltage is not finite")
            instance = row[0].replace("\\", "")
            if not PHYSICAL_ONLY.match(instance):
                rows.append((x, y, volts, instance))
    if not rows:
        fail(f"{path}: no voltages")
    return rows


def ramp(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(bytes(BACKGROUND) * width) for _ in range(height)]

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def fill(self, left, top, width, height, colour):
        for y in range(max(top, 0), min(top + height, self.height)):
            for x in range(max(left, 0), min(left + width, self.width)):
                self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def frame(self, left, top, right, bottom, colour=INK):
        for x in range(left, right + 1):
            self.put(x, top, colour)
            self.put(x, bottom, colour)
        for y in range(top, bottom + 1):
            self.put(left, y, colour)
            self.put(right, y, colour)

    def text(self, left, top, words, scale=TEXT_SCALE):
        for index, character in enumerate(words):
            rows = bytes.fromhex(GLYPHS.get(character, UNKNOWN))
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.fill(left + (6 * index + column) * scale, top + row * scale, scale, scale, INK)

    def save(self, path, title):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"tEXt", b"Title\x00" + title.encode("latin-1", "replace")))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            stream.write(chunk(b"IEND", b""))


def text_width(words, scale=TEXT_SCALE):
    return 6 * scale * len(words)


def draw(path, drops, frame, region, worst, title):
    """One map: the worst drop in each bin, bins without a pin filled from their neighbours."""
    left_um, bottom_um, right_um, top_um = frame
    columns = max(1, math.ceil((right_um - left_um) / BIN_UM))
    rows = max(1, math.ceil((top_um - bottom_um) / BIN_UM))
    bins = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = min(columns - 1, int((x - left_um) / BIN_UM))
        row = min(rows - 1, int((y - bottom_um) / BIN_UM))
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop

    # Close small gaps between cells, and leave macros and empty areas grey
    for _ in range(2):
        filled = [line[:] for line in bins]
        for row in range(rows):
            for column in range(columns):
                if bins[row][column] is not None:
                    continue
                near = [bins[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                        if 0 <= r < rows and 0 <= c < columns and bins[r][c] is not None]
                if len(near) >= 4:
                    filled[row][column] = max(near)
        bins = filled

    # Lay out the title, the map and the colour bar
    scale = MAP_HEIGHT / (top_um - bottom_um)
    map_width = max(1, round((right_um - left_um) * scale))
    margin = 12
    title_height = 7 * TEXT_SCALE + 2 * margin
    bar_left = margin + map_width + 3 * margin
    bar_width = 18
    labels = [f"{1e3 * worst * share:.1f}" for share in (1.0, 0.5, 0.0)]
    width = max(bar_left + bar_width + margin // 2 + max(text_width(label) for label in labels + ["mV"]) + margin,
                text_width(title) + 2 * margin)
    height = title_height + MAP_HEIGHT + 7 * TEXT_SCALE + 3 * margin
    canvas = Canvas(width, height)
    canvas.text(margin, margin, title)

    # Paint the bins
    top = title_height
    for y in range(MAP_HEIGHT):
        row = min(rows - 1, int((MAP_HEIGHT - 1 - y) / scale / BIN_UM))
        line = bins[row]
        for x in range(map_width):
            drop = line[min(columns - 1, int(x / scale / BIN_UM))]
            canvas.put(margin + x, top + y, EMPTY if drop is None else ramp(drop / worst if worst > 0 else 0.0))
    canvas.frame(margin - 1, top - 1, margin + map_width, top + MAP_HEIGHT)

    # Outline the VDDG region
    if region:
        lx, ly, ux, uy = region
        canvas.frame(margin + round((lx - left_um) * scale), top + MAP_HEIGHT - 1 - round((uy - bottom_um) * scale),
                     margin + round((ux - left_um) * scale), top + MAP_HEIGHT - 1 - round((ly - bottom_um) * scale))

    # Draw the colour bar and its labels in mV
    for y in range(MAP_HEIGHT):
        canvas.fill(bar_left, top + y, bar_width, 1, ramp(1.0 - y / (MAP_HEIGHT - 1)))
    canvas.frame(bar_left - 1, top - 1, bar_left + bar_width, top + MAP_HEIGHT)
    label_left = bar_left + bar_width + margin // 2
    for label, y in zip(labels, (top, top + MAP_HEIGHT // 2 - 7, top + MAP_HEIGHT - 14)):
        canvas.text(label_left, y, label)
    canvas.text(label_left, top + MAP_HEIGHT + margin, "mV")

    # Give the extent below the map
    canvas.text(margin, top + MAP_HEIGHT + margin,
                f"x {left_um:.0f} to {right_um:.0f}, y {bottom_um:.0f} to {top_um:.0f} um", scale=1)
    canvas.save(path, title)


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of each supply net from a sign-off run.")
    parser.add_argument("ir_folder", help="the run's ir folder, holding NET.voltage.csv")
    parser.add_argument("--out", default="build/ir", help="folder for NET.png")
    parser.add_argument("--supply", type=float, help="supply in volts; default: the highest voltage in the files")
    parser.add_argument("--region", type=float, nargs=4, metavar=("LX", "LY", "UX", "UY"),
                        help="VDDG region in um; default: the extent of the VDDG pins")
    args = parser.parse_args()

    # Read each net
    voltages = {}
    for net in REQUIRED_NETS + OPTIONAL_NETS:
        path = os.path.join(args.ir_folder, f"{net}.voltage.csv")
        if net in OPTIONAL_NETS and not os.path.exists(path):
            print(f"ir_maps: {net}: no {path}, left out")
            continue
        voltages[net] = read_voltages(path)
        print(f"ir_maps: {net}: {len(voltages[net])} pins from {path}")

    # Take the supply, the frame and the region
    supply = args.supply or max(volts for rows in voltages.values() for _, _, volts, _ in rows)
    if supply <= 0:
        fail(f"the supply of {supply:g} V is not positive")
    every = [row for rows in voltages.values() for row in rows]
    frame = (math.floor(min(row[0] for row in every)), math.floor(min(row[1] for row in every)),
             math.ceil(max(row[0] for row in every)), math.ceil(max(row[1] for row in every)))
    if frame[2] <= frame[0] or frame[3] <= frame[1]:
        fail("the pins do not span an area")
    region = args.region
    if region is None and "VDDG" in voltages:
        gated = voltages["VDDG"]
        region = (min(row[0] for row in gated), min(row[1] for row in gated),
                  max(row[0] for row in gated), max(row[1] for row in gated))
    print(f"ir_maps: supply {supply:.3f} V{'' if args.supply else ' (highest voltage found)'}, "
          f"area ({frame[0]}, {frame[1]}) to ({frame[2]}, {frame[3]}) um")

    # Draw each net. A net whose lowest voltage lies nearer 0 V than its highest lies to the supply is a ground,
    # whose drop is its rise above 0 V.
    os.makedirs(args.out, exist_ok=True)
    for net, rows in voltages.items():
        lowest = min(volts for _, _, volts, _ in rows)
        highest = max(volts for _, _, volts, _ in rows)
        ground = abs(lowest) < abs(supply - highest)
        drops = [(x, y, volts if ground else supply - volts) for x, y, volts, _ in rows]
        worst_index = max(range(len(drops)), key=lambda index: drops[index][2])
        worst = max(drops[worst_index][2], 0.0)
        x, y, _, instance = rows[worst_index]
        share = 100 * worst / supply
        title = f"{net} worst drop {1e3 * worst:.1f} mV, {share:.2f}% of {supply:.3f} V"
        path = os.path.join(args.out, f"{net}.png")
        draw(path, drops, frame, region, worst, title)
        print(f"ir_maps: {net}: worst drop {1e3 * worst:.2f} mV ({share:.2f}%) at {instance} ({x:g}, {y:g}), "
              f"wrote {path}")


if __name__ == "__main__":
    main()
