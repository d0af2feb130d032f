#!/usr/bin/env python3
# Cell counts by unit

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for name, area in CELL.findall(handle.read()):
                areas.setdefault(name, float(area))
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    head, dot, _ = name.partition(".")
    return head if dot and head.startswith("u_") else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Count cells, flops and area by unit of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--macro", action="append", default=[], help="macro cell name, repeated")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print(f"unit_report: reading {len(args.lib)} libraries")
    areas = read_areas(args.lib)
    with open(args.netlist) as handle:
        text = handle.read()

    cells = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    area = collections.Counter()
    flavours = collections.Counter()
    macros = collections.Counter()
    unknown = set()
    for kind, name in INSTANCE.findall(text):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        if kind not in areas:
            unknown.add(kind)
            continue
        unit = unit_of(name)
        if kind in args.macro:
            macros[unit] += 1
            continue
        if PHYSICAL.match(kind):
            continue
        cells[unit] += 1
        area[unit] += areas[kind]
        if FLOP.match(kind):
            flops[unit] += 1
        if CLOCK_GATE.match(kind):
            gates[unit] += 1
        flavour = FLAVOUR.search(kind)
        flavours[flavour.group(1) if flavour else "?"] += 1
    if unknown:
        sys.exit(f"unit_report: cells without Liberty area: {' '.join(sorted(unknown))}")
    if not cells:
        sys.exit("unit_report: no cells found")

    total = sum(cells.values())
    rows = [f"{'unit':<24}{'cells':>9}{'flops':>9}{'gates':>7}{'area um2':>12}{'macros':>8}"]
    for unit in sorted(set(cells) | set(macros), key=lambda u: -area[u]):
        rows.append(f"{unit:<24}{cells[unit]:>9}{flops[unit]:>9}{gates[unit]:>7}{area[unit]:>12.1f}{macros[unit]:>8}")
    rows.append(f"{'total':<24}{total:>9}{sum(flops.values()):>9}{sum(gates.values()):>7}{sum(area.values()):>12.1f}{sum(macros.values()):>8}")
    rows.append("")
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "?": "other"}
    for flavour in ("L", "R", "SL", "?"):
        if flavours[flavour]:
            rows.append(f"{names[flavour]:<6}{flavours[flavour]:>9} cells {100.0 * flavours[flavour] / total:6.1f} %")
    report = "\n".join(rows) + "\n"
    with open(args.output, "w") as handle:
        handle.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
