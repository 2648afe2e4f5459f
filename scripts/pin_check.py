#!/usr/bin/env python3
"""Pins of a routed level against its pin file."""

import argparse
import sys
from collections import defaultdict

from pin_file import COLUMNS, SUPPLY_USES, DefError, layout_pins, microns, name_order, shapes_of


def file_shapes(path, units):
    shapes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                x, y, width, height = (round(float(value) * units) for value in fields[5:])
            except (ValueError, OverflowError):
                raise DefError(f"{path} line {number} is not read: {line.strip()}")
            shapes.append(dict(zip(["name", "use", "direction", "edge", "layer"], fields[:5]),
                               place=(2 * x, 2 * y), size=(width, height)))
    if not shapes:
        raise DefError(f"{path} lists no pin")
    return shapes


def by_name(shapes):
    pins = defaultdict(list)
    for shape in shapes:
        pins[shape["name"]].append(shape)
    return pins


def show(shape, key, units):
    if key == "place":
        return ", ".join(microns(value / 2, units) for value in shape["place"]) + " um"
    if key == "size":
        return " x ".join(microns(value, units) for value in shape["size"]) + " um"
    return shape[key]


def describe(shape, units):
    return f"{shape['layer']}, {show(shape, 'size', units)} at {show(shape, 'place', units)}"


def shapes_text(shapes, units):
    more = f" and {len(shapes) - 1} more shapes" if len(shapes) > 1 else ""
    return describe(shapes[0], units) + more


def differences(expected, found, units):
    lines = []
    kinds = [("place", "moved"), ("size", "resized"), ("layer", "layer"), ("edge", "edge"),
             ("direction", "direction"), ("use", "use")]
    for name in sorted(set(expected) | set(found), key=name_order):
        if name not in found:
            lines.append(f"missing {name}: {shapes_text(expected[name], units)} in the file, not in the layout")
        elif name not in expected:
            lines.append(f"extra {name}: {shapes_text(found[name], units)} in the layout, not in the file")
        elif len(expected[name]) == 1 and len(found[name]) == 1:
            want, have = expected[name][0], found[name][0]
            for key, kind in kinds:
                if want[key] != have[key]:
                    lines.append(f"{kind} {name}: {show(want, key, units)} in the file, "
                                 f"{show(have, key, units)} in the layout")
        else:
            want = sorted(describe(shape, units) for shape in expected[name])
            have = sorted(describe(shape, units) for shape in found[name])
            lines += [f"shape {name}: {shape} in the file only" for shape in want if shape not in have]
            lines += [f"shape {name}: {shape} in the layout only" for shape in have if shape not in want]
            if want != have and len(want) != len(have):
                lines.append(f"shape {name}: {len(want)} shapes in the file, {len(have)} in the layout")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("pin_file")
    args = parser.parse_args()

    try:
        design, units, die, pins = layout_pins(args.def_file)
        found = by_name(shapes_of(pins, die))
        expected = by_name(file_shapes(args.pin_file, units))
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL pin_check: cannot compare {args.def_file} with {args.pin_file}: {error}")
        return 1

    lines = differences(expected, found, units)
    for line in lines:
        print(line)
    if lines:
        print(f"FAIL pin_check {design}: {len(lines)} differences from {args.pin_file}")
        return 1
    signals = sum(shape["use"] not in SUPPLY_USES for shapes in found.values() for shape in shapes)
    supplies = sum(len(shapes) for shapes in found.values()) - signals
    print(f"PASS pin_check {design}: {signals} signal pins and {supplies} supply shapes as {args.pin_file} has them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
