#!/usr/bin/env python3
import csv
import subprocess
import sys

# usage: congestion_picture.py MAP.csv PICTURE.png [pixels per gcell]
source, picture = sys.argv[1], sys.argv[2]
scale = int(sys.argv[3]) if len(sys.argv) > 3 else 4

cells = []
with open(source) as handle:
    for row in csv.DictReader(handle):
        cells.append([float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")])
step = min(cell[2] - cell[0] for cell in cells)
columns = round(max(cell[2] for cell in cells) / step)
rows = round(max(cell[3] for cell in cells) / step)


# blue through green and yellow to red at full use, white above it
def colour(value):
    if value > 100.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 96)), (50.0, (0, 160, 0)), (80.0, (230, 220, 0)), (100.0, (220, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


pixels = [[(0, 0, 0)] * columns for _ in range(rows)]
for x0, y0, x1, y1, value in cells:
    pixels[rows - 1 - round(y0 / step)][round(x0 / step)] = colour(value)
header = f"P6 {columns * scale} {rows * scale} 255\n".encode()
body = bytearray()
for line in pixels:
    wide = bytearray()
    for pixel in line:
        wide.extend(bytes(pixel) * scale)
    body.extend(bytes(wide) * scale)
subprocess.run(["magick", "ppm:-", picture], input=header + bytes(body), check=True)
print(f"{picture}: {columns} x {rows} gcells, {sum(cell[4] > 100.0 for cell in cells)} over capacity, "
      f"{sum(cell[4] > 90.0 for cell in cells)} above 90%, highest {max(cell[4] for cell in cells):.0f}%")
