#!/usr/bin/env python3
# Global-route congestion map

import argparse
import re
import subprocess
import sys
import tempfile

SCALE = 2
COLOURS = [
    (0.00, (20, 20, 60)),
    (0.50, (30, 90, 200)),
    (0.75, (40, 180, 80)),
    (0.90, (240, 210, 40)),
    (1.00, (240, 60, 30)),
    (1.20, (255, 255, 255)),
]


def read_usage(path):
    with open(path) as handle:
        header = handle.readline().split()
        columns, rows = int(header[1]), int(header[2])
        layers = {}
        name = None
        for line in handle:
            if line.startswith("layer "):
                name = line.split()[1]
                layers[name] = []
                continue
            cells = [tuple(int(value) for value in cell.split("/")) for cell in line.split()]
            if len(cells) != columns:
                sys.exit(f"congestion_map: {path}: a row of layer {name} has {len(cells)} gcells, not {columns}")
            layers[name].append(cells)
    for name, grid in layers.items():
        if len(grid) != rows:
            sys.exit(f"congestion_map: {path}: layer {name} has {len(grid)} rows, not {rows}")
    return columns, rows, float(header[3]), float(header[4]), layers


def colour(share):
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if share <= high:
            weight = max(0.0, (share - low) / (high - low))
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def read_macros(def_path):
    with open(def_path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    for match in re.finditer(r"- (\S+) (fakeram7_(\d+)x(\d+)) \+ FIXED \( (\d+) (\d+) \) (\S+)", text):
        macros.append((match.group(1), match.group(2), int(match.group(5)) / dbu, int(match.group(6)) / dbu, match.group(7)))
    return macros


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the global route's usage over capacity by gcell, summed over the routing layers.")
    parser.add_argument("usage", help="gcell usage file written by the global-route stage")
    parser.add_argument("--def", dest="def_file", help="DEF whose macros are outlined")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the outlines")
    parser.add_argument("--window", action="append", default=[], metavar="NAME:X0,Y0,X1,Y1",
                        help="also report usage by layer inside this box, in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print(f"congestion_map: reading {args.usage}")
    columns, rows, pitch_x, pitch_y, layers = read_usage(args.usage)

    # Report usage by layer and the gcells over capacity
    print(f"{'layer':6} {'capacity':>9} {'usage':>8} {'share':>7} {'over 90%':>9} {'over 100%':>10}")
    total_capacity = [[0] * columns for _ in range(rows)]
    total_usage = [[0] * columns for _ in range(rows)]
    for name, grid in layers.items():
        capacity = usage = high = over = 0
        for row in range(rows):
            for column in range(columns):
                cell_capacity, cell_usage = grid[row][column]
                total_capacity[row][column] += cell_capacity
                total_usage[row][column] += cell_usage
                capacity += cell_capacity
                usage += cell_usage
                if cell_capacity == 0:
                    continue
                share = cell_usage / cell_capacity
                high += share > 0.9
                over += share > 1.0
        print(f"{name:6} {capacity:9d} {usage:8d} {100.0 * usage / max(capacity, 1):6.1f}% {high:9d} {over:10d}")

    # Report usage by layer inside each window, over the gcells whose centre lies in it
    for window in args.window:
        match = re.fullmatch(r"(\w+):([\d.]+),([\d.]+),([\d.]+),([\d.]+)", window)
        if not match:
            sys.exit(f"congestion_map: cannot read window {window}")
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        shares = []
        for name, grid in layers.items():
            capacity = usage = 0
            for row in range(rows):
                if not y0 <= (row + 0.5) * pitch_y <= y1:
                    continue
                for column in range(columns):
                    if x0 <= (column + 0.5) * pitch_x <= x1:
                        capacity += grid[row][column][0]
                        usage += grid[row][column][1]
            if capacity:
                shares.append(f"{name} {100.0 * usage / capacity:.1f}%")
        if not shares:
            sys.exit(f"congestion_map: window {window} holds no gcell with capacity")
        print(f"window {match.group(1)} ({x0:g} {y0:g} {x1:g} {y1:g} um): {', '.join(shares)}")

    # Draw one pixel block per gcell, north up, with the macros in grey
    width, height = columns * SCALE, rows * SCALE
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            value = colour(total_usage[row][column] / max(total_capacity[row][column], 1))
            for dy in range(SCALE):
                line = pixels[height - 1 - (row * SCALE + dy)]
                for dx in range(SCALE):
                    line[column * SCALE + dx] = value
    if args.def_file:
        sizes = read_sizes(args.lef)
        for name, master, x, y, orientation in read_macros(args.def_file):
            size_x, size_y = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            left = int(x / pitch_x * SCALE)
            right = min(width - 1, int((x + size_x) / pitch_x * SCALE))
            bottom = int(y / pitch_y * SCALE)
            top = min(height - 1, int((y + size_y) / pitch_y * SCALE))
            for py in range(bottom, top + 1):
                for px in range(left, right + 1):
                    edge = py in (bottom, top) or px in (left, right)
                    pixels[height - 1 - py][px] = (255, 255, 255) if edge else (110, 110, 110)

    # Write a plain image and let ImageMagick make it a PNG
    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(f"P6 {width} {height} 255\n".encode())
        for line in pixels:
            raw.write(bytes(value for pixel in line for value in pixel))
        raw.flush()
        subprocess.run(["convert", raw.name, "-colors", "32", "PNG8:" + args.output], check=True)
    print(f"congestion_map: wrote {args.output} ({width} x {height})")


if __name__ == "__main__":
    main()
