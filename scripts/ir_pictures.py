#!/usr/bin/env python3
"""Draws the IR pictures of doc/images from the project's IR maps.

One picture per level and mode, VDD on the left and VSS on the right, each
rail's drop scaled to 1.25 times the higher of the level's two loads (the
functional and the shift map's power), so that both pictures of a level show
the load at which the limit applies. Full scale (red) is the level's share of
the limit at that load; white is no grid node.

usage: ir_pictures.py MAPS LEVEL FULL_SCALE_MV PIXEL_UM OUTDIR
  MAPS holds func.txt, shift.txt and MODE_RAIL.csv of one level (check-ir-*).
Writes OUTDIR/ir_LEVEL_MODE.png and prints the worst point of each rail.
"""
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from ir_image import colour, write_png  # noqa: E402

SUPPLY = {"VDD": 0.7, "VSS": 0.0}
GAP_PIXELS = 4
LOAD_FACTOR = 1.25


def powers(maps):
    result = {}
    for mode in ("func", "shift"):
        path = os.path.join(maps, f"{mode}.txt")
        found = {}
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) == 5 and words[1] == "power_w" and words[3] == "drop_mv":
                    found[words[0]] = float(words[2])
                elif words:
                    sys.exit(f"ir_pictures: unparsed line '{line.strip()}' in {path}")
        if set(found) != {"VDD", "VSS"} or found["VDD"] <= 0:
            sys.exit(f"ir_pictures: {path} lacks a rail's power")
        result[mode] = found["VDD"]
    return result


def drops(path, rail):
    points = []
    with open(path) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or header[-1] != "Voltage" or header[3:5] != ["X location", "Y location"]:
            sys.exit(f"ir_pictures: {path} has no voltage header")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_pictures: unparsed row {row} in {path}")
            points.append((x, y, abs(SUPPLY[rail] - volts)))
    if not points:
        sys.exit(f"ir_pictures: {path} is empty")
    return points


def raster(points, pixel_um, scale):
    left = min(x for x, _, _ in points)
    bottom = min(y for _, y, _ in points)
    width = int((max(x for x, _, _ in points) - left) / pixel_um) + 1
    height = int((max(y for _, y, _ in points) - bottom) / pixel_um) + 1
    worst = {}
    for x, y, drop in points:
        key = (int((x - left) / pixel_um), int((y - bottom) / pixel_um))
        worst[key] = max(worst.get(key, 0.0), drop * scale)
    return width, height, worst


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    maps, level, full_scale_mv, pixel_um, outdir = sys.argv[1:]
    full_scale = float(full_scale_mv) / 1000
    pixel_um = float(pixel_um)
    load = powers(maps)
    higher = max(load.values())
    for mode in ("func", "shift"):
        scale = LOAD_FACTOR * higher / load[mode]
        panels = []
        for rail in ("VDD", "VSS"):
            points = drops(os.path.join(maps, f"{mode}_{rail}.csv"), rail)
            x, y, drop = max(points, key=lambda point: point[2])
            print(f"ir_pictures: {level} {mode} {rail} worst {1000 * drop * scale:.2f} mV "
                  f"({100 * drop * scale / SUPPLY['VDD']:.2f}% of {SUPPLY['VDD']:.2f} V) at ({x:.2f}, {y:.2f}) um, "
                  f"map at {1000 * load[mode]:.2f} mW scaled {scale:.3f} times to {1000 * LOAD_FACTOR * higher:.2f} mW")
            panels.append(raster(points, pixel_um, scale))
        height = max(panel[1] for panel in panels)
        rows = []
        for row in reversed(range(height)):
            pixels = bytearray()
            for index, (width, panel_height, worst) in enumerate(panels):
                if index:
                    pixels += b"\xff\xff\xff" * GAP_PIXELS
                for column in range(width):
                    drop = worst.get((column, row)) if row < panel_height else None
                    pixels += b"\xff\xff\xff" if drop is None else colour(drop / full_scale)
            rows.append(bytes(pixels))
        width = sum(panel[0] for panel in panels) + GAP_PIXELS * (len(panels) - 1)
        image = os.path.join(outdir, f"ir_{level}_{mode}.png")
        write_png(image, width, height, rows)
        print(f"ir_pictures: {image}, {width} x {height} pixels, full scale {full_scale_mv} mV")


if __name__ == "__main__":
    main()
