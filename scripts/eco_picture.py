#!/usr/bin/env python3
# Picture of a block after an ECO: cell density in grey, macros in green,
# cells that the ECO added in red and cells that it removed in blue; for a
# metal-only ECO, the wires of the rerouted nets in orange and the spare
# cells put to use in red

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


def net_segments(path, names):
    """Wire segments (layer, x1, y1, x2, y2 in um) of the named nets of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    segments = []
    found = set()
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if name not in names:
            continue
        found.add(name)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement)
            x = y = None
            previous = None
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if previous is not None:
                    segments.append((previous[0] / units, previous[1] / units, x / units, y / units))
                previous = (x, y)
    return segments, found


def draw_line(image, pixel, x1, y1, x2, y2, colour):
    row1, column1 = pixel(x1, y1)
    row2, column2 = pixel(x2, y2)
    steps = max(abs(row2 - row1), abs(column2 - column1), 1)
    for step in range(steps + 1):
        row = round(row1 + (row2 - row1) * step / steps)
        column = round(column1 + (column2 - column1) * step / steps)
        image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = colour


def main():
    parser = argparse.ArgumentParser(description="picture of an ECO's added and removed cells")
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--marker", type=int, default=4, help="half width of a marker in pixels")
    parser.add_argument("--nets", help="file of the rerouted nets, one a line, drawn in orange")
    parser.add_argument("--used", help="pin moves of a metal-only ECO; the spare cells they name are marked in red")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this part of the die, in um")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    die, start = read_def(arguments.start)
    _, final = read_def(arguments.final)
    if arguments.window:
        die = list(arguments.window)
    sizes = read_sizes(arguments.lef)
    def outside(name):
        _, x, y, _ = final[name]
        return not (die[0] <= x <= die[2] and die[1] <= y <= die[3])

    image, pixel = base_image(die, final, sizes, arguments.width, outside if arguments.window else lambda name: False)

    added = [name for name in final if name not in start and not FILL.match(final[name][0])]
    removed = [name for name in start if name not in final and not FILL.match(start[name][0])]
    reach = arguments.marker
    for names, cells, colour in ((removed, start, (0, 70, 230)), (added, final, (230, 0, 0))):
        for name in names:
            _, x, y, _ = cells[name]
            row, column = pixel(x, y)
            image[max(0, row - reach):row + reach + 1, max(0, column - reach):column + reach + 1] = colour

    rerouted = 0
    if arguments.nets:
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
        segments, found = net_segments(arguments.final, set(names))
        if len(found) != len(names):
            sys.exit(f"eco_picture: nets not in {arguments.final}: {sorted(set(names) - found)[:3]}")
        for x1, y1, x2, y2 in segments:
            draw_line(image, pixel, x1, y1, x2, y2, (255, 140, 0))
        rerouted = len(names)
    used = []
    if arguments.used:
        with open(arguments.used) as handle:
            used = sorted(set(re.findall(r"^\s*(spare_\S+)\s", handle.read(), re.M)))
        for name in used:
            if name not in final:
                sys.exit(f"eco_picture: used spare {name} is not in {arguments.final}")
            _, x, y, _ = final[name]
            row, column = pixel(x, y)
            image[max(0, row - reach):row + reach + 1, max(0, column - reach):column + reach + 1] = (230, 0, 0)

    write_png(arguments.output, image)
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed, {len(used)} spares used (red), "
          f"{rerouted} nets rerouted (orange), {arguments.output}")


if __name__ == "__main__":
    main()
