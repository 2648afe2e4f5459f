#!/usr/bin/env python3
# Picture of a routed level: cell density in grey, macros in green, spare
# clusters in red

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import write_png  # noqa: E402
from eco_picture import FILL, read_def, read_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="picture of a level's spare clusters")
    parser.add_argument("layout", help="DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--marker", type=int, default=5, help="half width of a cluster's marker in pixels")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    die, cells = read_def(arguments.layout)
    sizes = read_sizes(arguments.lef)
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    density = np.zeros((height, arguments.width))
    image = np.full((height, arguments.width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        column = min(arguments.width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die[1]) * scale)))
        return row, column

    macros = []
    clusters = {}
    pattern = re.compile(re.escape(arguments.prefix) + r"(\d+)_")
    for name, (master, x, y, orientation) in cells.items():
        if FILL.match(master):
            continue
        width, tall = sizes.get(master, (0.0, 0.0))
        if width > 20 and tall > 20:
            macros.append((x, y, width, tall))
            continue
        match = pattern.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((x + width / 2, y + tall / 2))
            continue
        row, column = pixel(x, y)
        density[row, column] += 1
    if not clusters:
        sys.exit(f"spare_picture: no cell of {arguments.layout} starts with {arguments.prefix}")

    peak = np.percentile(density[density > 0], 99) if np.any(density > 0) else 1
    shade = 255 - np.minimum(density / peak, 1.0) * 150
    image[:, :, 0] = image[:, :, 1] = image[:, :, 2] = shade.astype(np.uint8)
    for x, y, width, tall in macros:
        top, left = pixel(x, y + tall)
        bottom, right = pixel(x + width, y)
        image[top:bottom + 1, left:right + 1] = (170, 200, 150)
        image[top:bottom + 1, [left, right]] = (60, 90, 50)
        image[[top, bottom], left:right + 1] = (60, 90, 50)

    reach = arguments.marker
    for centres in clusters.values():
        x = sum(point[0] for point in centres) / len(centres)
        y = sum(point[1] for point in centres) / len(centres)
        row, column = pixel(x, y)
        image[max(0, row - reach):row + reach + 1, max(0, column - reach):column + reach + 1] = (230, 0, 0)

    write_png(arguments.output, image)
    print(f"spare_picture: {len(clusters)} clusters (red), {arguments.output}")


if __name__ == "__main__":
    main()
