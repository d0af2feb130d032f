#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import re
import sys

CELL = re.compile(r"^\s*(?:- \S+ )?(\w+_ASAP7_75t_(L|R|SL))\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    flavours = {"L": 0, "R": 0, "SL": 0}
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        lines = match.group(1).splitlines() if match else []
    else:
        lines = text.splitlines()
    for line in lines:
        found = CELL.match(line)
        if found and not PHYSICAL.match(found.group(1)):
            flavours[found.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description="Hold the share of SLVT cells in a netlist or DEF to a limit.")
    parser.add_argument("layout", help="Verilog netlist or DEF")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    print(f"check_vt_share: reading {args.layout}")
    try:
        flavours = count(args.layout)
    except OSError as error:
        print(f"check_vt_share: FAIL cannot read {args.layout}: {error}")
        sys.exit(1)
    total = sum(flavours.values())
    if not total:
        print(f"check_vt_share: FAIL no kit cells found in {args.layout}")
        sys.exit(1)
    print(f"check_vt_share: {flavours['L']} LVT, {flavours['R']} RVT, {flavours['SL']} SLVT cells, taps and fill aside")
    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"check_vt_share: {verdict} SLVT {flavours['SL']} of {total} cells, {share:.1f} % (limit {args.max_percent:g} %)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
