#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_share.py
# SLVT share of standard cells in gate netlists
# -----------------------------------------------------------------------------

import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "`timescale"}

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\(", re.S)


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        found = 0
        for match in MODULE.finditer(text):
            name = match.group(1).lstrip("\\")
            body = match.group(2)
            masters = Counter()
            statements = body.split(";")[1:]
            for statement in statements:
                words = statement.split()
                if not words or words[0] in KEYWORDS:
                    continue
                instance = INSTANCE.match(statement)
                if not instance:
                    fail(f"{path}: module {name}: statement not understood: {' '.join(words)[:80]}")
                masters[instance.group(1).lstrip("\\")] += 1
            modules[name] = masters
            found += 1
        if found == 0:
            fail(f"{path}: no module found")
    return modules


def count_cells(modules, name, seen=()):
    if name in seen:
        fail(f"module {name} instantiates itself")
    totals = Counter()
    for master, number in modules[name].items():
        cell = CELL_NAME.match(master)
        if cell:
            base, flavor = cell.groups()
            if base.startswith(PHYSICAL_ONLY):
                totals["excluded"] += number
            else:
                totals[FLAVORS[flavor]] += number
        elif master in modules:
            for key, value in count_cells(modules, master, seen + (name,)).items():
                totals[key] += value * number
        elif master.startswith("fake"):
            totals["macros"] += number
        else:
            fail(f"{master} in {name} is neither a kit cell nor a module of the netlists given")
    return totals


def own_cells(modules, name):
    totals = Counter()
    for master, number in modules[name].items():
        if master in modules:
            totals["blocks"] += number
            continue
        cell = CELL_NAME.match(master)
        if cell and cell.group(1).startswith(PHYSICAL_ONLY):
            totals["excluded"] += number
        elif cell:
            totals[FLAVORS[cell.group(2)]] += number
        else:
            totals["macros"] += number
    return totals


def main():
    if len(sys.argv) < 3:
        fail("usage: vt_share.py TOP NETLIST [NETLIST ...]")
    top = sys.argv[1]
    modules = read_modules(sys.argv[2:])
    if top not in modules:
        fail(f"module {top} is not in the netlists given")

    blocks = [master for master in modules[top] if master in modules]
    rows = [(f"{top} whole" if blocks else top, count_cells(modules, top))]
    if blocks:
        rows.insert(0, (f"{top} own", own_cells(modules, top)))
        for block in sorted(blocks):
            rows.insert(0, (f"{block} each", count_cells(modules, block)))

    print(f"SLVT share of standard cells, fill, tap and decap excluded, limit {SLVT_LIMIT:.0f}%")
    print()
    header = ("netlist", "cells", "LVT", "RVT", "SLVT", "SRAM", "excluded", "macros", "slvt_pct", "result")
    print("%-22s %8s %8s %8s %8s %6s %9s %7s %9s  %s" % header)
    failed = 0
    for label, totals in rows:
        cells = sum(totals[flavor] for flavor in FLAVORS.values())
        if cells == 0:
            fail(f"{label}: no standard cell counted")
        share = 100.0 * totals["SLVT"] / cells
        verdict = "ok" if share <= SLVT_LIMIT else "OVER"
        failed += verdict != "ok"
        print("%-22s %8d %8d %8d %8d %6d %9d %7d %9.2f  %s" % (
            label, cells, totals["LVT"], totals["RVT"], totals["SLVT"], totals["SRAM"],
            totals["excluded"], totals["macros"], share, verdict))
    print()
    print("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
