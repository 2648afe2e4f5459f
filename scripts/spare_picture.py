#!/usr/bin/env python3
# Picture of a routed level: cell density in grey, macros in green, spare
# clusters in red

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import write_png  # noqa: E402
from eco_picture import base_image, read_def, read_sizes  # noqa: E402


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
    pattern = re.compile(re.escape(arguments.prefix) + r"(\d+)_")
    image, pixel = base_image(die, cells, sizes, arguments.width, left_out=pattern.match)
    clusters = {}
    for name, (master, x, y, orientation) in cells.items():
        match = pattern.match(name)
        if match:
            width, tall = sizes.get(master, (0.0, 0.0))
            clusters.setdefault(match.group(1), []).append((x + width / 2, y + tall / 2))
    if not clusters:
        sys.exit(f"spare_picture: no cell of {arguments.layout} starts with {arguments.prefix}")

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
