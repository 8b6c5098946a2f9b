#!/usr/bin/env python3
"""Static IR-drop map from the voltage file of sign-off's ir check, as a PNG."""
import argparse
import csv
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    # blue (no drop) through green and yellow to red (the worst drop)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    args = parser.parse_args()

    points = []
    with open(args.voltage_csv) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if args.ground else args.supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{args.voltage_csv}: no voltages")

    width = int(max(x for x, _, _ in points) / args.bin) + 1
    height = int(max(y for _, y, _ in points) / args.bin) + 1
    worst = [0.0] * (width * height)
    for x, y, drop in points:
        index = (height - 1 - int(y / args.bin)) * width + int(x / args.bin)
        worst[index] = max(worst[index], drop)
    peak = max(worst)
    pixels = []
    for row in range(height):
        line = []
        for drop in worst[row * width:(row + 1) * width]:
            line.extend(colour(drop / peak if peak > 0 else 0.0) * args.scale)
        for _ in range(args.scale):
            pixels.extend(line)
    write_png(args.png, pixels, width * args.scale, height * args.scale)
    print(f"{len(points)} nodes, {width} x {height} bins of {args.bin} um, "
          f"worst drop {peak * 1000:.2f} mV ({100 * peak / args.supply:.2f}% of {args.supply} V)")


if __name__ == "__main__":
    main()
