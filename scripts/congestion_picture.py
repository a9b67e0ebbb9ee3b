#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# congestion_picture.py
# PNG and figures of a global-route congestion map
# -----------------------------------------------------------------------------

import os
import struct
import sys
import zlib

WIDTH = 430

source = os.environ.get("MAP_FILE")
target = os.environ.get("MAP_IMAGE")
window = os.environ.get("MAP_WINDOW", "")
if not source or not target:
    sys.exit("congestion_picture: MAP_FILE and MAP_IMAGE must be set")

# Grid cells as x0, y0, x1, y1 and usage in percent
cells = []
with open(source) as handle:
    header = handle.readline()
    if not header.startswith("x0,y0,x1,y1"):
        sys.exit("congestion_picture: unexpected header " + header.strip())
    for number, line in enumerate(handle, start=2):
        fields = line.strip().split(",")
        if len(fields) != 5:
            sys.exit("congestion_picture: line %d has %d fields" % (number, len(fields)))
        cells.append([float(value) for value in fields])
if not cells:
    sys.exit("congestion_picture: no grid cells in " + source)

right = max(cell[2] for cell in cells)
top = max(cell[3] for cell in cells)
scale = WIDTH / right
height = int(top * scale) + 1

# Worst usage per pixel, so that a single full gcell stays visible
pixels = [[-1.0] * WIDTH for _ in range(height)]
for x0, y0, x1, y1, value in cells:
    for row in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(int(x0 * scale), min(WIDTH, int(x1 * scale) + 1)):
            if value > line[column]:
                line[column] = value


def colour(value):
    if value < 0:
        return (255, 255, 255)
    ramp = [(0, (30, 40, 120)), (50, (40, 150, 200)), (75, (120, 200, 80)),
            (90, (240, 200, 40)), (100, (220, 30, 30))]
    for (low, first), (high, second) in zip(ramp, ramp[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return ramp[-1][1]


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\0" + bytes(channel for value in line for channel in colour(value)) for line in pixels)
with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))


# Figures over the die and inside an optional window x0,y0,x1,y1 in um
def figures(name, chosen):
    if not chosen:
        sys.exit("congestion_picture: no grid cells in " + name)
    values = sorted(cell[4] for cell in chosen)
    count = len(values)
    full = sum(1 for value in values if value >= 100.0)
    high = sum(1 for value in values if value >= 90.0)
    print("%-8s gcells %7d  mean %5.1f%%  p99 %5.1f%%  at 90%% or more %6d  full %5d"
          % (name, count, sum(values) / count, values[min(count - 1, int(count * 0.99))], high, full))


figures("die", cells)
if window:
    x0, y0, x1, y1 = [float(value) for value in window.split(",")]
    figures("window", [cell for cell in cells if cell[0] >= x0 and cell[2] <= x1 and cell[1] >= y0 and cell[3] <= y1])
print("congestion_picture: wrote " + target)
