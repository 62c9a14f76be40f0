#!/usr/bin/env python3
"""Draws a rail's voltage file as a PNG, worst drop in each 1 um square."""
import argparse
import csv
import struct
import sys
import zlib

PIXEL_UM = 1.0


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0, 0, 160), (0, 170, 0), (230, 220, 0), (220, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    return bytes(round(a + (b - a) * part) for a, b in zip(stops[index], stops[index + 1]))


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    raw = b"".join(b"\x00" + row for row in rows)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("image")
    parser.add_argument("--supply", type=float, required=True, help="0 for a ground rail")
    parser.add_argument("--full-scale-mv", type=float, required=True)
    options = parser.parse_args()

    points = []
    with open(options.voltages) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or header[-1] != "Voltage" or header[3:5] != ["X location", "Y location"]:
            sys.exit(f"ir_image: {options.voltages} has no voltage header")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_image: unparsed row {row} in {options.voltages}")
            points.append((x, y, abs(options.supply - volts)))
    if not points:
        sys.exit(f"ir_image: {options.voltages} is empty")

    left = min(x for x, _, _ in points)
    bottom = min(y for _, y, _ in points)
    width = int((max(x for x, _, _ in points) - left) / PIXEL_UM) + 1
    height = int((max(y for _, y, _ in points) - bottom) / PIXEL_UM) + 1
    worst = {}
    for x, y, drop in points:
        key = (int((x - left) / PIXEL_UM), int((y - bottom) / PIXEL_UM))
        worst[key] = max(worst.get(key, 0.0), drop)
    scale = options.full_scale_mv / 1000
    rows = []
    for row in reversed(range(height)):
        pixels = bytearray()
        for column in range(width):
            drop = worst.get((column, row))
            pixels += b"\xff\xff\xff" if drop is None else colour(drop / scale)
        rows.append(bytes(pixels))
    write_png(options.image, width, height, rows)
    print(f"ir_image: {options.image}, {width} x {height} pixels, full scale {options.full_scale_mv} mV, "
          f"worst {1000 * max(worst.values()):.2f} mV")


if __name__ == "__main__":
    main()
