#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_markers.py
# Where the detailed router's markers stand: counts by type and layer, by
# region of the floorplan and by square of the die, from one marker report
# (5_route_drc.rpt or 5_route_drc.rpt-N)
#
# usage: drc_markers.py REPORT [SQUARE_UM] [REGIONS]
#   REGIONS is a file of lines "name x0 y0 x1 y1" in um; a marker counts in
#   the first region that holds its centre, else in "other"
# -----------------------------------------------------------------------------

import collections
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: drc_markers.py REPORT [SQUARE_UM] [REGIONS]")

report = sys.argv[1]
square = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0

regions = []
if len(sys.argv) > 3:
    with open(sys.argv[3]) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                sys.exit("drc_markers: %s line %d: want name x0 y0 x1 y1" % (sys.argv[3], number))
            regions.append((fields[0], *[float(value) for value in fields[1:]]))

TYPE = re.compile(r"^violation type: (.+)$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
OTHER = re.compile(r"^\s*(srcs|comment|cell|net|obs|instance):")

markers = []
kind = None
with open(report) as handle:
    for number, line in enumerate(handle, start=1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = TYPE.match(line)
        if match:
            kind = match.group(1).strip()
            continue
        match = BOX.match(line)
        if match:
            if kind is None:
                sys.exit("drc_markers: %s line %d: box before any type" % (report, number))
            x0, y0, x1, y1 = (float(match.group(index)) for index in range(1, 5))
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            kind = None
            continue
        if OTHER.match(line):
            continue
        sys.exit("drc_markers: %s line %d not understood: %s" % (report, number, line[:80]))

if kind is not None:
    sys.exit("drc_markers: %s ends inside a marker" % report)
print("markers %d in %s" % (len(markers), report))
if not markers:
    sys.exit(0)

by_type = collections.Counter((marker[0], marker[1]) for marker in markers)
print("\nby type and layer")
for (name, layer), count in by_type.most_common(15):
    print("  %-24s %-4s %6d" % (name, layer, count))

if regions:
    by_region = collections.Counter()
    for marker in markers:
        for name, x0, y0, x1, y1 in regions:
            if x0 <= marker[2] < x1 and y0 <= marker[3] < y1:
                by_region[name] += 1
                break
        else:
            by_region["other"] += 1
    print("\nby region")
    for name, count in by_region.most_common():
        print("  %-24s %6d  %5.1f%%" % (name, count, 100.0 * count / len(markers)))

by_square = collections.Counter(
    (int(marker[2] // square), int(marker[3] // square)) for marker in markers)
print("\nby square of %.0f um (lower left corner)" % square)
for (column, row), count in by_square.most_common(20):
    print("  x %5.0f  y %5.0f  %6d" % (column * square, row * square, count))
