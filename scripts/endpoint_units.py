#!/usr/bin/env python3
# Setup endpoints by unit

import argparse
import re
import sys
from collections import defaultdict

END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


# Unit from the flat name (u_unit.register or u_unit.u_macro/pin); the top's
# own registers and ports have no unit
def unit_of(name):
    head = name.split("/")[0]
    return head.split(".")[0] if head.startswith("u_") and "." in head else "(top)"


# Register group: the name without bit indices and the cell's suffix
def group_of(name):
    head = name.split("/")[0]
    head = re.sub(r"\$.*$", "", head)
    return re.sub(r"\[\d+\]", "[]", head)


def main():
    parser = argparse.ArgumentParser(description="Group setup endpoints by unit and by register group.")
    parser.add_argument("report", help="report_checks -format end of the setup paths, one path an endpoint")
    parser.add_argument("--below", type=float, default=0.0, help="count the ends with less slack than this, ps")
    parser.add_argument("--groups", type=int, default=3, help="worst register groups listed for each unit")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    print(f"endpoint_units: reading {args.report}")
    in_setup = False
    ends = {}
    with open(args.report) as handle:
        for line in handle:
            line = line.rstrip()
            if line.startswith("max_delay/setup group"):
                in_setup = True
                continue
            if line.startswith("min_delay/hold group"):
                in_setup = False
                continue
            match = END_LINE.match(line)
            if match and in_setup:
                name, slack = match.group(1), float(match.group(5))
                ends[name] = min(slack, ends.get(name, slack))
    if not ends:
        sys.exit(f"endpoint_units: no setup endpoint read from {args.report}")

    units = defaultdict(list)
    for name, slack in ends.items():
        if slack < args.below:
            units[unit_of(name)].append((slack, name))

    lines = [f"{len(ends)} setup endpoints read, {sum(len(v) for v in units.values())} below {args.below:+.1f} ps", ""]
    lines.append(f"{'unit':<22} {'ends':>6} {'worst ps':>9}  worst register groups (ends, worst ps)")
    for unit, items in sorted(units.items(), key=lambda item: min(item[1])[0]):
        groups = defaultdict(list)
        for slack, name in items:
            groups[group_of(name)].append(slack)
        worst = sorted(groups.items(), key=lambda item: min(item[1]))[:args.groups]
        text = ", ".join(f"{name} ({len(slacks)}, {min(slacks):+.1f})" for name, slacks in worst)
        lines.append(f"{unit:<22} {len(items):>6} {min(items)[0]:>+9.1f}  {text}")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
