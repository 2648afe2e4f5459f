#!/usr/bin/env python3
# Picture of a block after an ECO: cell density in grey, macros in green,
# cells that the ECO added in red and cells that it removed in blue

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import write_png  # noqa: E402

FILL = re.compile(r"^sg13g2_(fill|decap)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"eco_picture: {path} has no components")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             section.group(1), re.M):
        name, master, x, y, orientation = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orientation)
    return die, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Cell density in grey and macros in green, with the pixel of a point
def base_image(die, cells, sizes, width, left_out=lambda name: False):
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    density = np.zeros((height, width))
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        column = min(width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die[1]) * scale)))
        return row, column

    macros = []
    for name, (master, x, y, orientation) in cells.items():
        if FILL.match(master):
            continue
        cell_width, tall = sizes.get(master, (0.0, 0.0))
        if cell_width > 20 and tall > 20:
            macros.append((x, y, cell_width, tall))
            continue
        if left_out(name):
            continue
        row, column = pixel(x, y)
        density[row, column] += 1

    peak = np.percentile(density[density > 0], 99) if np.any(density > 0) else 1
    shade = 255 - np.minimum(density / peak, 1.0) * 150
    image[:, :, 0] = image[:, :, 1] = image[:, :, 2] = shade.astype(np.uint8)
    for x, y, cell_width, tall in macros:
        top, left = pixel(x, y + tall)
        bottom, right = pixel(x + cell_width, y)
        image[top:bottom + 1, left:right + 1] = (170, 200, 150)
        image[top:bottom + 1, [left, right]] = (60, 90, 50)
        image[[top, bottom], left:right + 1] = (60, 90, 50)
    return image, pixel


def main():
    parser = argparse.ArgumentParser(description="picture of an ECO's added and removed cells")
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--marker", type=int, default=4, help="half width of a marker in pixels")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    die, start = read_def(arguments.start)
    _, final = read_def(arguments.final)
    sizes = read_sizes(arguments.lef)
    image, pixel = base_image(die, final, sizes, arguments.width)

    added = [name for name in final if name not in start and not FILL.match(final[name][0])]
    removed = [name for name in start if name not in final and not FILL.match(start[name][0])]
    reach = arguments.marker
    for names, cells, colour in ((removed, start, (0, 70, 230)), (added, final, (230, 0, 0))):
        for name in names:
            _, x, y, _ = cells[name]
            row, column = pixel(x, y)
            image[max(0, row - reach):row + reach + 1, max(0, column - reach):column + reach + 1] = colour

    write_png(arguments.output, image)
    print(f"eco_picture: {len(added)} cells added (red), {len(removed)} removed (blue), {arguments.output}")


if __name__ == "__main__":
    main()
