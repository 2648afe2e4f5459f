#!/usr/bin/env python3
"""Pins of a placed or routed DEF by edge, layer and bus, as reStructuredText tables."""

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["north", "south", "west", "east"]
SUPPLY_USES = {"POWER", "GROUND"}


class DefError(Exception):
    pass


def pins_section(text, path):
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError(f"{path}: no UNITS, DIEAREA or complete PINS section")
    box = tuple(int(value) for value in die.groups())
    return int(units.group(1)), box, int(section.group(1)), section.group(2)


def transform(rect, origin, orient):
    """Place a pin shape given relative to its location, as DEF orients it."""
    (x0, y0), (x1, y1) = rect
    ox, oy = origin
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise DefError(f"unknown orientation {orient}")
    corners = [turns[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(ox + x for x, _ in corners)
    ys = sorted(oy + y for _, y in corners)
    return xs[0], ys[0], xs[1], ys[1]


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"pin statement without a name: {statement[:80]}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    shapes = []
    index = 2

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise DefError(f"{pin['name']}: expected a point at '{' '.join(tokens[at:at + 4])}'")
        return (int(tokens[at + 1]), int(tokens[at + 2])), at + 4

    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            low, index = point(index)
            high, index = point(index)
            shapes.append((layer, (low, high)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin, index = point(index)
            orient = tokens[index]
            index += 1
            if not shapes:
                raise DefError(f"{pin['name']}: placed with no shape")
            for layer, rect in shapes:
                pin["ports"].append({"layer": layer, "box": transform(rect, origin, orient)})
            shapes = []
        else:
            raise DefError(f"{pin['name']}: keyword '{keyword}' is not read by this script")
    if shapes:
        raise DefError(f"{pin['name']}: shape with no placement")
    if not pin["ports"]:
        raise DefError(f"{pin['name']}: no placed shape")
    return pin


def edge_of(box, die):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    touches = []
    if y1 >= dy1:
        touches.append("north")
    if y0 <= dy0:
        touches.append("south")
    if x0 <= dx0:
        touches.append("west")
    if x1 >= dx1:
        touches.append("east")
    if len(touches) == 1:
        return touches[0]
    return "inside" if not touches else "+".join(touches)


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def number(value):
    return f"{value:,.2f}".rstrip("0").rstrip(".")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--label", help="name of the layout in the generated note (default: the path)")
    parser.add_argument("--slice", action="append", default=[], metavar="BUS=WIDTH",
                        help="list a bus in slices of WIDTH bits, one row a slice")
    args = parser.parse_args()
    slices = {}
    for option in args.slice:
        bus, _, width = option.partition("=")
        if not width.isdigit() or int(width) < 1:
            parser.error(f"--slice takes BUS=WIDTH, not {option}")
        slices[bus] = int(width)

    try:
        with open(args.def_file) as handle:
            text = handle.read()
        units, die, declared, body = pins_section(text, args.def_file)
        statements = [part.strip() for part in body.split(";") if part.strip()]
        pins = [parse_pin(statement) for statement in statements]
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    if len(pins) != declared:
        print(f"pin_table: {args.def_file} declares {declared} pins and lists {len(pins)}", file=sys.stderr)
        return 1

    # Signal pins by edge, layer and bus
    groups = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin)
            continue
        if len(pin["ports"]) != 1:
            print(f"pin_table: signal pin {pin['name']} has {len(pin['ports'])} shapes", file=sys.stderr)
            return 1
        port = pin["ports"][0]
        edge = edge_of(port["box"], die)
        if edge not in EDGE_ORDER:
            print(f"pin_table: signal pin {pin['name']} lies {edge}", file=sys.stderr)
            return 1
        bus, bit = bus_of(pin["name"])
        part = bit // slices[bus] if bus in slices and bit is not None else -1
        groups[(edge, port["layer"], bus, part)].append((bit, pin["direction"].lower(), port["box"]))

    rows = []
    totals = defaultdict(int)
    for key in sorted(groups, key=lambda key: (EDGE_ORDER.index(key[0]),) + key[1:]):
        edge, layer, bus, _ = key
        members = groups[key]
        bits = sorted(bit for bit, _, _ in members if bit is not None)
        name = f"{bus}[{bits[-1]}:{bits[0]}]" if bits else bus
        directions = "/".join(sorted({direction for _, direction, _ in members}))
        along = 0 if edge in ("north", "south") else 1
        centres = [(box[along] + box[along + 2]) / 2 / units for _, _, box in members]
        span = number(min(centres)) if len(members) == 1 else f"{number(min(centres))} to {number(max(centres))}"
        rows.append([edge, layer, name, directions, str(len(members)), span])
        totals[edge] += len(members)

    label = args.label or args.def_file
    print(f".. Generated by scripts/pin_table.py from {label}. Do not edit by hand.")
    print()
    print(table(["edge", "layer", "pins", "dir", "count", "x or y, um"], rows))
    print()
    counts = ", ".join(f"{edge} {totals[edge]}" for edge in EDGE_ORDER if totals[edge])
    print(f"{counts[0].upper()}{counts[1:]}, {sum(totals.values())} signal pins in all.")

    # Supply pins, one row a shape
    rows = []
    for pin in supplies:
        for port in sorted(pin["ports"], key=lambda port: port["box"][0]):
            x0, y0, x1, y1 = port["box"]
            rows.append([pin["name"], port["layer"], number((x0 + x1) / 2 / units), number((x1 - x0) / units),
                         f"{number(y0 / units)} to {number(y1 / units)}"])
    if rows:
        print()
        print(table(["net", "layer", "x centre, um", "width, um", "y, um"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
