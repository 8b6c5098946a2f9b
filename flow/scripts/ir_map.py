#!/usr/bin/env python3
"""Static IR-drop map from the voltage files of sign-off's ir check, as a PNG."""
import argparse
import csv
import os
import re
import struct
import sys
import zlib

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (215, 215, 215)

# 5 x 7 glyphs, one hex byte a row, bit 4 on the left
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e11111f111111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f",
    "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "111111110a0a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "m": "00001a15151111", "u": "0000111111130d", ".": "00000000000c0c", "%": "18190204081303",
    "-": "0000001f000000", ":": "000c0c000c0c00", "/": "00010204081000", " ": "00000000000000",
    "(": "02040808080402", ")": "08040202020408", ",": "000000000c0408", "_": "0000000000001f",
}


class Picture:
    def __init__(self, width, height, background=WHITE):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(background) * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = 3 * (y * self.width + x)
            self.pixels[index:index + 3] = bytes(rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        row = bytes(rgb) * max(0, x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            index = 3 * (y * self.width + x0)
            self.pixels[index:index + len(row)] = row

    def frame(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0 + 1, rgb)
        self.fill(x0, y1 - 1, x1, y1, rgb)
        self.fill(x0, y0, x0 + 1, y1, rgb)
        self.fill(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb=BLACK, size=2):
        for char in string:
            rows = GLYPHS[char]
            for row in range(7):
                bits = int(rows[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size,
                                  y + (row + 1) * size, rgb)
            x += 6 * size

    def save(self, path):
        stride = 3 * self.width
        rows = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


def text_width(string, size=2):
    return 6 * size * len(string)


def colour(fraction):
    # blue (none) through green and yellow to red (the most)
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(first, second))
    return stops[-1][1]


def colour_bar(picture, x, y, width, low_label, high_label):
    for column in range(width):
        picture.fill(x + column, y, x + column + 1, y + 10, colour(column / (width - 1)))
    picture.frame(x - 1, y - 1, x + width + 1, y + 11, BLACK)
    picture.text(x, y + 14, low_label)
    picture.text(x + width - text_width(high_label), y + 14, high_label)


def die_area(def_file):
    """Die outline in um from a DEF header."""
    units = die = None
    with open(def_file) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) / units for value in found.groups()]
                break
    return die


def macro_outlines(def_file, lef_files):
    """Boxes in um of the placed blocks (CLASS BLOCK in the given LEFs)."""
    sizes = {}
    for name in lef_files:
        macro = size = None
        block = False
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, size, block = words[1], None, False
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            if macro and size and block:
                sizes[macro] = size
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    boxes = []
    pattern = r"- (\S+) (%s) \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)" % "|".join(map(re.escape, sizes))
    for name, master, x, y, orient in re.findall(pattern, section):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        boxes.append((name.replace("\\", ""), x, y, x + width, y + height))
    return boxes


class Panel:
    """A die drawn at a fixed scale, y up, inside a picture."""

    def __init__(self, picture, left, top, die, scale):
        self.picture = picture
        self.left = left
        self.top = top
        self.die = die
        self.scale = scale
        self.width = int(round((die[2] - die[0]) * scale))
        self.height = int(round((die[3] - die[1]) * scale))

    def column(self, x):
        return self.left + int((x - self.die[0]) * self.scale)

    def row(self, y):
        return self.top + self.height - 1 - int((y - self.die[1]) * self.scale)

    def fill_box(self, x0, y0, x1, y1, rgb):
        self.picture.fill(self.column(x0), self.row(y1) + 1, max(self.column(x1), self.column(x0) + 1),
                          max(self.row(y0) + 1, self.row(y1) + 2), rgb)

    def outline(self, boxes):
        for _, x0, y0, x1, y1 in boxes:
            self.picture.frame(self.column(x0), self.row(y1), self.column(x1) + 1, self.row(y0) + 1, BLACK)
        self.picture.frame(self.left - 1, self.top - 1, self.left + self.width + 1, self.top + self.height + 1, BLACK)

    def mark(self, x, y):
        column, row = self.column(x), self.row(y)
        for step in range(-6, 7):
            for width in (-1, 0, 1):
                self.picture.put(column + step, row + width, BLACK)
                self.picture.put(column + width, row + step, BLACK)


def read_drops(path, supply):
    """Each node's drop in V, and whether the net is a ground net, from a voltage CSV."""
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"{path}: no voltages")
    # a ground net sits near 0 V, a power net near the supply
    ground = sum(voltage for _, _, voltage in points) / len(points) < supply / 2
    return [(x, y, voltage if ground else supply - voltage) for x, y, voltage in points]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("png")
    parser.add_argument("voltage_csv", nargs="+", help="NET.voltage.csv of each net, drawn side by side")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the design, for the die and the blocks")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks to outline")
    parser.add_argument("--title", default="", help="line above the maps, upper case")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels an um")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um, each drawn with its worst drop")
    args = parser.parse_args()

    die = die_area(args.def_file)
    boxes = macro_outlines(args.def_file, args.lef)
    nets = [(os.path.basename(path).split(".")[0], read_drops(path, args.supply)) for path in args.voltage_csv]
    peak = max(drop for _, points in nets for _, _, drop in points)

    margin = 12
    header = 52
    panel_width = int(round((die[2] - die[0]) * args.scale))
    panel_height = int(round((die[3] - die[1]) * args.scale))
    picture = Picture(margin + len(nets) * (panel_width + margin), header + panel_height + 48)
    picture.text(margin, 8, args.title)
    for number, (net, points) in enumerate(nets):
        panel = Panel(picture, margin + number * (panel_width + margin), header, die, args.scale)
        # The rails of one net are 0.54 um apart, so bins of an um or more see every row.
        columns = int((die[2] - die[0]) / args.bin) + 1
        rows = int((die[3] - die[1]) / args.bin) + 1
        worst = {}
        for x, y, drop in points:
            index = (int((x - die[0]) / args.bin), int((y - die[1]) / args.bin))
            worst[index] = max(worst.get(index, 0.0), drop)
        for row in range(rows):
            for column in range(columns):
                drop = worst.get((column, row))
                rgb = EMPTY if drop is None else colour(drop / peak if peak > 0 else 0.0)
                panel.fill_box(die[0] + column * args.bin, die[1] + row * args.bin,
                               min(die[0] + (column + 1) * args.bin, die[2]),
                               min(die[1] + (row + 1) * args.bin, die[3]), rgb)
        panel.outline(boxes)
        x, y, drop = max(points, key=lambda point: point[2])
        panel.mark(x, y)
        picture.text(panel.left, header - 20, f"{net}  {drop * 1000:.2f} mV AT ({x:.0f}, {y:.0f})")
        print(f"{net}: {len(points)} nodes, worst drop {drop * 1000:.2f} mV "
              f"({100 * drop / args.supply:.2f}% of {args.supply} V) at ({x:.1f}, {y:.1f}) um")
    colour_bar(picture, margin, header + panel_height + 10, min(300, panel_width), "0", f"{peak * 1000:.1f} mV")
    picture.save(args.png)


if __name__ == "__main__":
    main()
