#!/usr/bin/env python3
# Drop per rail and current per chip tap, from the static IR analysis of a sign-off run

import argparse
import csv
import io
import json
import re
import sys

LOG_FIELDS = {
    "power_w": r"Total power\s*:\s*(\S+) W",
    "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "mean_drop_v": r"Average IR drop\s*:\s*(\S+) V",
    "drop_pct": r"Percentage drop\s*:\s*(\S+) %",
}
# Share of the total current that may stay unattributed to a tap
RESIDUAL_LIMIT = 0.02
# The drop limit holds at this multiple of the virus power
POWER_MARGIN = 1.15


class BadInput(Exception):
    pass


def read_text(path):
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        raise BadInput(f"cannot open {path}: {error.strerror}")
    if not text.strip():
        raise BadInput(f"{path} is empty")
    if not text.endswith("\n"):
        raise BadInput(f"{path} ends inside a line, so it may be cut short")
    return text


def tcl_words(text):
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def read_script(path):
    """Supply voltage, instance power and source boxes that the solver was given"""
    text = read_text(path)
    settings = {}
    for name in ("volts", "watts", "sources"):
        match = re.search(rf"^set ::so::{name} (.*)$", text, re.MULTILINE)
        if not match:
            raise BadInput(f"{path}: no ::so::{name}")
        settings[name] = tcl_words(match.group(1))
    volts = float(settings["volts"][0])
    words = settings["watts"]
    if not words or len(words) % 2:
        raise BadInput(f"{path}: instance power is not a list of pairs")
    watts = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}

    # Each source is a layer and four coordinates in database units
    words = settings["sources"]
    if not words or len(words) % 5:
        raise BadInput(f"{path}: sources are not a list of a layer and a box")
    sources = [(words[index], *map(int, words[index + 1:index + 5])) for index in range(0, len(words), 5)]
    return volts, watts, sources


def read_log(path):
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        raise BadInput(f"{path}: the analysis did not finish")
    figures = {}
    for name, pattern in LOG_FIELDS.items():
        match = re.search(pattern, text)
        if not match:
            raise BadInput(f"{path}: no line for {name}")
        figures[name] = float(match.group(1))
    return figures


def read_blocks(def_path, lef_paths):
    """Outline of each placed hardened block, in microns"""
    sizes = {}
    for path in lef_paths:
        name = None
        for line in read_text(path).splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise BadInput(f"no MACRO with a SIZE in {', '.join(lef_paths)}")

    units = None
    blocks = {}
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placement.match(line)
                if match and match.group(2) in sizes:
                    name, cell, x, y, orient = match.groups()
                    width, height = sizes[cell]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0 = int(x) / units
                    y0 = int(y) / units
                    blocks[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    if units is None:
        raise BadInput(f"{def_path}: no UNITS line before COMPONENTS")
    return units, blocks


def tap_currents(csv_path, sources, units):
    """Current through every resistor that leaves a source box, summed a box"""
    boxes = [(layer, x0 / units, y0 / units, x1 / units, y1 / units) for layer, x0, y0, x1, y1 in sources]

    def box_of(layer, x, y):
        for index, (box_layer, x0, y0, x1, y1) in enumerate(boxes):
            if layer == box_layer and x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    currents = [0.0] * len(boxes)
    crossings = [0] * len(boxes)
    reader = csv.reader(io.StringIO(read_text(csv_path)))
    header = next(reader)
    if [name.strip() for name in header][-1] != "Current" or len(header) != 7:
        raise BadInput(f"{csv_path}:1: not a header of two nodes and a current")
    for number, row in enumerate(reader, start=2):
        if len(row) != 7:
            raise BadInput(f"{csv_path}:{number}: {len(row)} fields, not 7")
        try:
            first = box_of(row[0], float(row[1]), float(row[2]))
            second = box_of(row[3], float(row[4]), float(row[5]))
            current = float(row[6])
        except ValueError as error:
            raise BadInput(f"{csv_path}:{number}: {error}")
        if (first is None) != (second is None):
            index = first if first is not None else second
            currents[index] += current
            crossings[index] += 1
    for index, count in enumerate(crossings):
        if not count:
            raise BadInput(f"{csv_path}: no resistor leaves source {index + 1}, so it is not on the grid")
    return boxes, currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="folder of the analysis: NET.tcl, NET.log, NET.current.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the analysis read")
    parser.add_argument("--block-lef", nargs="+", required=True, help="abstracts of the hardened blocks")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--level", action="append", default=[], metavar="NAME=FOLDER",
                        help="another level's analysis, whose drop adds to this one's")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json, for its verdict")
    parser.add_argument("--taps", required=True, help="table written, one row a tap")
    args = parser.parse_args()

    try:
        try:
            with open(args.report) as handle:
                verdict = json.load(handle)["verdict"]
        except (OSError, ValueError, KeyError) as error:
            raise BadInput(f"no verdict in {args.report}: {error}")
        units, blocks = read_blocks(args.def_path, args.block_lef)
        rows = []
        drops = {}
        summary = [f"sign-off run of the analysis: {verdict}"]
        for net in args.nets:
            volts, watts, sources = read_script(f"{args.ir}/{net}.tcl")
            figures = read_log(f"{args.ir}/{net}.log")
            drops[net] = figures["drop_pct"]
            boxes, grid = tap_currents(f"{args.ir}/{net}.current.csv", sources, units)

            # A hardened block draws its whole current at its pin node, which
            # sits on its landing straps, so the tap over the block carries it.
            fed = {}
            for index, (layer, x0, y0, x1, y1) in enumerate(boxes):
                x = (x0 + x1) / 2
                y = (y0 + y1) / 2
                under = [name for name, (bx0, by0, bx1, by1) in blocks.items() if bx0 <= x <= bx1 and by0 <= y <= by1]
                if len(under) > 1:
                    raise BadInput(f"{net} tap at ({x:.2f}, {y:.2f}) lies over {', '.join(under)}")
                block = under[0] if under else ""
                if block:
                    if block not in watts:
                        raise BadInput(f"{net}: the analysis gave {block} no power")
                    if block in fed:
                        raise BadInput(f"{net}: {block} lies under two taps")
                    fed[block] = index
                block_ma = watts[block] / volts * 1e3 if block else 0.0
                rows.append([net, index + 1, x, y, grid[index] * 1e3, block or "-", block_ma, grid[index] * 1e3 + block_ma])
            unfed = sorted(set(blocks) - set(fed))
            if unfed:
                raise BadInput(f"{net}: no tap over {', '.join(unfed)}")

            total_ma = sum(watts.values()) / volts * 1e3
            if abs(total_ma - figures["power_w"] / volts * 1e3) > 0.01 * total_ma:
                raise BadInput(f"{net}: instance power adds to {total_ma:.2f} mA, the log states {figures['power_w']:g} W")
            tapped_ma = sum(row[7] for row in rows if row[0] == net)
            residual = (total_ma - tapped_ma) / total_ma
            if not -RESIDUAL_LIMIT <= residual <= RESIDUAL_LIMIT:
                raise BadInput(f"{net}: the taps carry {tapped_ma:.2f} mA of {total_ma:.2f} mA")
            summary.append(f"{net:4s} power {figures['power_w'] * 1e3:7.1f} mW, worst drop {figures['worst_drop_v'] * 1e3:.2f} mV "
                           f"({figures['drop_pct']:.2f} %), mean {figures['mean_drop_v'] * 1e3:.2f} mV, "
                           f"{total_ma:.2f} mA, taps {tapped_ma:.2f} mA, {total_ma - tapped_ma:+.2f} mA unattributed")

        # The drops of the levels add
        totals = dict(drops)
        for entry in args.level:
            name, _, folder = entry.partition("=")
            for net in args.nets:
                figures = read_log(f"{folder}/{net}.log")
                totals[net] += figures["drop_pct"]
                summary.append(f"{net:4s} {name}: worst drop {figures['worst_drop_v'] * 1e3:.2f} mV ({figures['drop_pct']:.2f} %)")
        for net in args.nets:
            summary.append(f"{net:4s} levels added: {totals[net]:.2f} %, {totals[net] * POWER_MARGIN:.2f} % at {POWER_MARGIN} times the power")
    except BadInput as error:
        print(f"handoff_ir: error: {error}", file=sys.stderr)
        return 1

    with open(args.taps, "w") as table:
        table.write("net\ttap\tx_um\ty_um\tgrid_ma\tblock\tblock_ma\ttotal_ma\n")
        for net, tap, x, y, grid_ma, block, block_ma, total in rows:
            table.write(f"{net}\t{tap}\t{x:.3f}\t{y:.3f}\t{grid_ma:.3f}\t{block}\t{block_ma:.3f}\t{total:.3f}\n")
    print("\n".join(summary))
    for net, tap, x, y, grid_ma, block, block_ma, total in rows:
        print(f"{net:4s} tap {tap} ({x:8.2f}, {y:7.2f}) um: {total:7.2f} mA ({grid_ma:.2f} grid, {block_ma:.2f} {block})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
