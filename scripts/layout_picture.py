#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_picture.py
# Small PNG of a placed design, coloured by unit
# -----------------------------------------------------------------------------

import os
import struct
import sys
import zlib

WIDTH = 900

# Unit colours, partition then top
UNITS = [
    ("u_lane_a",       (230, 90, 60)),
    ("u_lane_b",       (240, 170, 50)),
    ("u_deskew",       (120, 200, 90)),
    ("u_flit_check",   (60, 170, 200)),
    ("u_flit_fifo",    (70, 110, 230)),
    ("u_link_control", (170, 110, 230)),
    ("u_block_path",   (210, 90, 190)),
    ("u_port",         (90, 110, 160)),
    ("u_staging",      (230, 200, 80)),
    ("u_drain",        (80, 200, 160)),
    ("u_completion",   (230, 120, 120)),
    ("u_regfile",      (200, 140, 230)),
    ("u_ahb_slave",    (250, 250, 120)),
]

dump = os.environ.get("IMAGE_DUMP")
target = os.environ.get("IMAGE_FILE")
if not dump or not target:
    sys.exit("layout_picture: IMAGE_DUMP and IMAGE_FILE must be set")

rows = [line.split() for line in open(dump)]
if not rows or rows[0][0] != "die":
    sys.exit("layout_picture: the dump has no die line")

die = [int(value) for value in rows[0][1:5]]
scale = WIDTH / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
image = [[(20, 20, 28)] * WIDTH for _ in range(height)]


def box(x0, y0, x1, y1, colour):
    left = int((x0 - die[0]) * scale)
    right = int((x1 - die[0]) * scale)
    top = height - 1 - int((y1 - die[1]) * scale)
    bottom = height - 1 - int((y0 - die[1]) * scale)
    for y in range(max(0, top), min(height, bottom + 1)):
        for x in range(max(0, left), min(WIDTH, max(left + 1, right))):
            image[y][x] = colour


# Cells, macros and taps
for row in rows[1:]:
    if row[0] != "inst":
        continue
    x0, y0, x1, y1 = map(int, row[1:5])
    master, name = row[5], row[6]
    colour = (150, 150, 150) if master.startswith(("SDF", "DFF")) else (70, 70, 80)
    for prefix, unit_colour in UNITS:
        if name.startswith(prefix):
            colour = unit_colour
    if master.startswith("fakeregfile"):
        colour = (200, 200, 200)
    if master.startswith("TAPCELL"):
        colour = (45, 45, 55)
    box(x0, y0, x1, y1, colour)

# Signal pins
for row in rows[1:]:
    if row[0] != "pin" or row[5] in ("VDD", "VSS"):
        continue
    x0, y0, x1, y1 = map(int, row[1:5])
    centre_x = (x0 + x1) // 2
    centre_y = (y0 + y1) // 2
    half = int(1 / scale)
    box(centre_x - half, centre_y - half, centre_x + half, centre_y + half, (255, 255, 255))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
header = struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(target, "wb").write(png)
