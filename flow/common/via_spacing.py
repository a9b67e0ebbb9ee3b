#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# via_spacing.py
# Router V1 cuts set diagonally too close to a cell's own V1 cuts
# -----------------------------------------------------------------------------
#
# The kit's rule V1.S.2 keeps two V1 cuts with M2 end-caps 23 nm apart
# corner to corner. The technology LEF gives the router only the 18 nm
# cut spacing, so where it reaches a pin through a V1 of its own diagonally
# next to a V1 inside the cell it breaks the rule and reports nothing
# (run port-route-8: five clock nets onto the CLK pins of ICGx8DC clones,
# 20.6 nm apart). This lists every such router cut of a DEF, with the cell
# V1 cuts taken from the cell LEFs, for the routing ECO that moves them.
#
#   via_spacing.py DEF OUT LEF...   writes "net x_um y_um distance_nm" lines
#
# It stops with an error on a DEF without components or nets, or on LEFs
# without any V1 cut, so that a parse that finds nothing never reads as
# a clean layout.

import collections
import re
import sys

LIMIT_NM = 23.0
CUT_HALF = 0.009  # VIA12's V1 cut is 18 nm square


def cell_cuts(lef_files):
    macros = {}
    for lef in lef_files:
        current = None
        layer = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = words[1]
                macros[current] = {"size": (0.0, 0.0), "v1": []}
            elif current and words[0] == "SIZE":
                macros[current]["size"] = (float(words[1]), float(words[3]))
            elif current and words[0] == "LAYER":
                layer = words[1]
            elif current and words[0] == "RECT" and layer == "V1":
                macros[current]["v1"].append(tuple(float(v) for v in words[1:5]))
            elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
    if not any(m["v1"] for m in macros.values()):
        sys.exit("via_spacing.py: no V1 cut in any cell LEF")
    return macros


def placed(rect, x, y, width, height, orient):
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    sys.exit(f"via_spacing.py: orientation {orient} not handled")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: via_spacing.py DEF OUT LEF...")
    def_file, out_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    macros = cell_cuts(lef_files)
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        sys.exit("via_spacing.py: no units, components or nets in " + def_file)
    dbu = float(units.group(1))

    # Cell cuts in bins of 0.1 um
    bins = collections.defaultdict(list)
    cells = 0
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        name, master, x, y, orient = match.groups()
        if master not in macros:
            continue
        cells += 1
        width, height = macros[master]["size"]
        for rect in macros[master]["v1"]:
            box = placed(rect, int(x) / dbu, int(y) / dbu, width, height, orient)
            bins[(int(box[0] * 10), int(box[1] * 10))].append(box)
    if cells == 0:
        sys.exit("via_spacing.py: no placed cell of the given LEFs")

    hits = []
    router_cuts = 0
    net = None
    last = (0, 0)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for line in nets.split("\n"):
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        for point in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)\s*(\w+)?", line):
            x, y, via = point.groups()
            px = int(x) if x != "*" else last[0]
            py = int(y) if y != "*" else last[1]
            last = (px, py)
            if via != "VIA12":
                continue
            router_cuts += 1
            cx, cy = px / dbu, py / dbu
            cut = (cx - CUT_HALF, cy - CUT_HALF, cx + CUT_HALF, cy + CUT_HALF)
            bx, by = int(cut[0] * 10), int(cut[1] * 10)
            worst = None
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for box in bins.get((bx + dx, by + dy), []):
                        gap_x = max(box[0] - cut[2], cut[0] - box[2], 0.0)
                        gap_y = max(box[1] - cut[3], cut[1] - box[3], 0.0)
                        if gap_x > 0 and gap_y > 0:
                            distance = (gap_x ** 2 + gap_y ** 2) ** 0.5 * 1000
                            if distance < LIMIT_NM and (worst is None or distance < worst):
                                worst = distance
            if worst is not None:
                hits.append((net.replace("\\", ""), cx, cy, worst))
    if router_cuts == 0:
        sys.exit("via_spacing.py: no routed VIA12 in " + def_file)
    with open(out_file, "w") as out:
        for net_name, cx, cy, distance in hits:
            out.write(f"{net_name} {cx:.3f} {cy:.3f} {distance:.1f}\n")
    print(f"via_spacing: {router_cuts} router V1 cuts, {cells} cells, "
          f"{len(hits)} cuts under {LIMIT_NM:.0f} nm corner to corner from a cell's V1")


if __name__ == "__main__":
    main()
