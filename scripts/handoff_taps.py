#!/usr/bin/env python3
# Chip taps of each supply net, from the [power] sources of a sign-off configuration

import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        print("usage: handoff_taps.py SIGNOFF.toml", file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"handoff_taps: cannot read {path}: {error}", file=sys.stderr)
        return 1

    sources = config.get("power", {}).get("sources", {})
    if not sources:
        print(f"handoff_taps: {path} has no [power] sources", file=sys.stderr)
        return 1

    # One line a tap: net, layer, x and y in microns
    for net, points in sorted(sources.items()):
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str) or not all(isinstance(value, (int, float)) for value in point[1:]):
                print(f"handoff_taps: {path}: {net} source {point} is not [layer, x, y]", file=sys.stderr)
                return 1
            layer, x, y = point
            print(f"{net} {layer} {x:.3f} {y:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
