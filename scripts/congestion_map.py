#!/usr/bin/env python3
# Global-route congestion map of a level, from the router's congestion report

import argparse
import re
import sys

import numpy as np

from drop_map import colour, die_from_def, write_png

VIOLATION = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
PLACED = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot open {path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def macros(def_path, sizes):
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = text.find("COMPONENTS")
    found = []
    for cell, x, y, orientation in PLACED.findall(text[start:text.find("END COMPONENTS", start)]):
        if cell in sizes:
            width, height = sizes[cell]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            found.append((int(x) / units, int(y) / units, width, height))
    return found


def fail(message):
    print(f"congestion_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Overflowing gcell edges drawn over the level's outline")
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for the outline")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros to draw")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot open {args.report}: {error.strerror}")
    entries = text.count("violation type:")
    edges = VIOLATION.findall(text)
    if entries != len(edges):
        fail(f"{entries} violations in {args.report}, {len(edges)} read")

    x0, y0, x1, y1 = die_from_def(args.def_file)
    scale = args.width / (x1 - x0)
    height = max(1, int(round((y1 - y0) * scale)))
    overflow = np.zeros((height, args.width))
    for capacity, usage, congestion, left, bottom, right, top in edges:
        columns = slice(int((float(left) - x0) * scale), max(int((float(left) - x0) * scale) + 1, int((float(right) - x0) * scale)))
        rows = slice(height - max(1, int((float(top) - y0) * scale)), height - int((float(bottom) - y0) * scale))
        overflow[rows, columns] += int(congestion)

    # Grey outline, darker macros, then each overflowing gcell coloured by its tracks short
    image = np.full((height, args.width, 3), 235, dtype=np.uint8)
    for left, bottom, width, tall in macros(args.def_file, macro_sizes(args.lef)):
        columns = slice(int((left - x0) * scale), int((left + width - x0) * scale))
        rows = slice(height - int((bottom + tall - y0) * scale), height - int((bottom - y0) * scale))
        image[rows, columns] = 170
    peak = overflow.max() if edges else 1.0
    for row, column in zip(*np.nonzero(overflow)):
        image[row, column] = colour(min(1.0, overflow[row, column] / peak))
    size = write_png(args.output, image)
    total = sum(int(edge[2]) for edge in edges)
    print(f"congestion map: {len(edges)} overflowing gcell edges, {total} tracks short, "
          f"most {int(peak)} in one pixel, {args.output} ({size} bytes)")


if __name__ == "__main__":
    main()
