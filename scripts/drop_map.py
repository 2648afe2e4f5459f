#!/usr/bin/env python3
# Static IR drop map of one supply net from a sign-off voltage file

import argparse
import csv
import io
import math
import re
import struct
import sys
import zlib

import numpy as np

COLUMNS = ["Instance", "X location", "Y location", "Voltage"]
RAMP = [
    (0.00, (20, 20, 140)),
    (0.25, (0, 110, 255)),
    (0.50, (0, 220, 220)),
    (0.75, (255, 220, 0)),
    (1.00, (220, 0, 0)),
]
BAR_GAP = 6
BAR_ROWS = 10
TICK_ROWS = 3


def fail(message):
    print(f"drop_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    except UnicodeDecodeError as error:
        fail(f"{path} is not text: {error}")
    if not text.strip():
        fail(f"{path} is empty")

    # Refuse a last line without its end, which a run stopped while writing leaves.
    if not text.endswith("\n"):
        fail(f"{path} ends inside a line, so it may be cut short")

    reader = csv.reader(io.StringIO(text))
    try:
        header = next(reader)
    except csv.Error as error:
        fail(f"{path}:1: cannot read the header: {error}")

    header = [name.strip() for name in header]
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        fail(f"{path}:1: header lacks column {', '.join(missing)}")
    instance_column = header.index("Instance")
    x_column = header.index("X location")
    y_column = header.index("Y location")
    voltage_column = header.index("Voltage")

    instances = []
    values = []
    try:
        for row in reader:
            line = reader.line_num
            if len(row) != len(header):
                fail(f"{path}:{line}: {len(row)} fields, the header has {len(header)}")
            try:
                point = [float(row[x_column]), float(row[y_column]), float(row[voltage_column])]
            except ValueError:
                fail(f"{path}:{line}: not a number in {row[x_column]!r}, {row[y_column]!r} or {row[voltage_column]!r}")
            if not all(math.isfinite(value) for value in point):
                fail(f"{path}:{line}: value is not finite")
            instances.append(row[instance_column])
            values.append(point)
    except csv.Error as error:
        fail(f"{path}:{reader.line_num}: {error}")

    if not values:
        fail(f"{path} has a header but no pins")
    return instances, np.array(values)


def die_from_def(path):
    units = None
    try:
        with open(path) as handle:
            for text in handle:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if found:
                    if units is None:
                        fail(f"{path}: DIEAREA comes before UNITS")
                    left, bottom, right, top = (int(value) / units for value in found.groups())
                    return left, bottom, right, top
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    fail(f"{path} has no rectangular DIEAREA")


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    positions = [stop for stop, _ in RAMP]
    channels = []
    for channel in range(3):
        levels = [rgb[channel] for _, rgb in RAMP]
        channels.append(np.interp(fraction, positions, levels))
    return np.stack(channels, axis=-1).round().astype(np.uint8)


def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.zeros((height, 1 + 3 * width), dtype=np.uint8)
    rows[:, 1:] = image.reshape(height, 3 * width)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    content = b"\x89PNG\r\n\x1a\n"
    content += png_chunk(b"IHDR", header)
    content += png_chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    content += png_chunk(b"IEND", b"")
    try:
        with open(path, "wb") as handle:
            handle.write(content)
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")
    return len(content)


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of one supply net as a heat map.")
    parser.add_argument("voltages", help="voltage file with Instance, X location, Y location and Voltage columns")
    parser.add_argument("--net", required=True, choices=["vdd", "vss"], help="vdd: drop is supply - V, vss: rise is V")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in V (default 1.2)")
    parser.add_argument("--bin", type=float, default=8.0, help="grid cell in um (default 8), widened to fit --pixels")
    parser.add_argument("--pixels", type=int, default=700, help="most pixels along the long side (default 700)")
    parser.add_argument("--def", dest="def_file", help="layout DEF whose DIEAREA gives the die")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um, origin at 0")
    parser.add_argument("--full-scale", type=float, help="drop in mV at the top of the colour ramp (default the worst)")
    parser.add_argument("-o", "--output", required=True, help="PNG to write")
    arguments = parser.parse_args()

    if arguments.supply <= 0 or arguments.bin <= 0 or arguments.pixels < 16:
        fail("--supply and --bin must be positive and --pixels at least 16")
    if arguments.full_scale is not None and arguments.full_scale <= 0:
        fail("--full-scale must be positive")
    if arguments.def_file and arguments.die:
        fail("give --def or --die, not both")

    instances, pins = read_pins(arguments.voltages)
    x = pins[:, 0]
    y = pins[:, 1]
    if arguments.net == "vdd":
        drop = (arguments.supply - pins[:, 2]) * 1000.0
        quantity = "drop"
    else:
        drop = pins[:, 2] * 1000.0
        quantity = "rise"

    # Refuse drops near the whole supply, which come from a swapped net or a wrong supply.
    if np.abs(drop).max() > 500.0 * arguments.supply:
        fail(f"a {quantity} above half the supply, so --net or --supply does not fit {arguments.voltages}")

    # Die outline
    if arguments.def_file:
        left, bottom, right, top = die_from_def(arguments.def_file)
        die_source = f"DIEAREA of {arguments.def_file}"
    elif arguments.die:
        left, bottom = 0.0, 0.0
        right, top = arguments.die
        die_source = "given"
    else:
        left, bottom = 0.0, 0.0
        right, top = float(x.max()), float(y.max())
        die_source = "extent of the pins"
    width = right - left
    height = top - bottom
    if width <= 0 or height <= 0:
        fail(f"die of {width:.2f} x {height:.2f} um is empty")
    tolerance = 0.01
    outside = (x < left - tolerance) | (x > right + tolerance) | (y < bottom - tolerance) | (y > top + tolerance)
    if outside.any():
        first = int(np.argmax(outside))
        fail(f"pins outside the die: {int(outside.sum())}, first {instances[first]} at ({x[first]:.3f}, {y[first]:.3f})")

    # Worst pin per grid cell
    # The default cell is 8 um because below the 7.56 um pitch of one net's rails (two rows) stripes of cells stay empty.
    cell = max(arguments.bin, max(width, height) / arguments.pixels)
    columns = max(1, round(width / cell))
    rows = max(1, round(height / cell))
    cell_width = width / columns
    cell_height = height / rows
    column = np.clip(((x - left) / cell_width).astype(int), 0, columns - 1)
    row = np.clip(((y - bottom) / cell_height).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), np.nan)
    np.fmax.at(grid, (row, column), drop)

    # Heat map, north up
    worst = int(np.argmax(drop))
    full_scale = arguments.full_scale if arguments.full_scale is not None else max(float(drop[worst]), 1e-6)
    scale = max(1, arguments.pixels // max(rows, columns))
    flipped = grid[::-1]
    empty = np.isnan(flipped)
    picture = colour(np.where(empty, 0.0, flipped) / full_scale)
    picture[empty] = 0
    picture = picture.repeat(scale, axis=0).repeat(scale, axis=1)
    map_height, map_width, _ = picture.shape

    # Worst cell outlined in white and black
    centre_x = column[worst] * scale + scale // 2
    centre_y = (rows - 1 - row[worst]) * scale + scale // 2
    for reach, level in ((4 + scale, 255), (3 + scale, 0)):
        x0, x1 = max(0, centre_x - reach), min(map_width - 1, centre_x + reach)
        y0, y1 = max(0, centre_y - reach), min(map_height - 1, centre_y + reach)
        picture[y0, x0:x1 + 1] = level
        picture[y1, x0:x1 + 1] = level
        picture[y0:y1 + 1, x0] = level
        picture[y0:y1 + 1, x1] = level

    # Colour bar with ticks at each quarter
    bar = colour(np.linspace(0.0, 1.0, map_width))[np.newaxis].repeat(BAR_ROWS, axis=0)
    ticks = np.zeros((TICK_ROWS, map_width, 3), dtype=np.uint8)
    for quarter in range(5):
        position = min(map_width - 1, round(quarter * (map_width - 1) / 4))
        ticks[:, max(0, position - 1):position + 1] = 255
    gap = np.zeros((BAR_GAP, map_width, 3), dtype=np.uint8)
    image = np.concatenate([picture, gap, bar, ticks])
    size = write_png(arguments.output, image)

    # Summary
    supply_mv = arguments.supply * 1000.0
    net = arguments.net.upper()
    mean = float(drop.mean())
    filled = int((~empty).sum())
    ties = int((drop >= drop[worst]).sum())
    print(f"{net} {quantity} map of {arguments.voltages}")
    print(f"pins read      {len(drop)}")
    print(f"supply         {arguments.supply:.3f} V")
    print(f"worst {quantity}     {drop[worst]:.2f} mV ({100.0 * drop[worst] / supply_mv:.3f} % of supply) "
          f"at ({x[worst]:.3f}, {y[worst]:.3f}) um, {instances[worst]}, first of {ties} pins at that value")
    print(f"mean {quantity}      {mean:.2f} mV ({100.0 * mean / supply_mv:.3f} % of supply)")
    print(f"die            {width:.2f} x {height:.2f} um, {die_source}")
    print(f"grid           {columns} x {rows} cells of {cell_width:.2f} x {cell_height:.2f} um, worst pin per cell, {filled} cells hold pins")
    print(f"scale          0.00 mV (navy) to {full_scale:.2f} mV (red), empty cells black, worst cell outlined in white and black")
    clipped = int((np.where(empty, 0.0, flipped) > full_scale).sum())
    if clipped:
        print(f"clipped        {clipped} cells above {full_scale:.2f} mV drawn red")
    print(f"colour bar     bottom {BAR_ROWS} rows, 0.00 mV at the left to {full_scale:.2f} mV at the right, "
          f"ticks every {full_scale / 4:.2f} mV")
    print(f"image          {arguments.output}, {image.shape[1]} x {image.shape[0]} pixels, {size / 1024:.0f} KB")


if __name__ == "__main__":
    main()
