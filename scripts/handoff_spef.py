#!/usr/bin/env python3
# Corner copy of an extracted SPEF, every capacitance scaled through the header's C_UNIT

import argparse
import re
import shutil
import sys

HEADER_LINES = 40
UNIT = re.compile(rb"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--note", required=True, help="comment line written under the SPEF's first line")
    args = parser.parse_args()
    if not 0.5 <= args.scale <= 2.0:
        sys.exit(f"handoff_spef: scale {args.scale} is outside 0.5 to 2")

    with open(args.spef, "rb") as source:
        header = [source.readline() for _ in range(HEADER_LINES)]
        if not header[0].startswith(b"*SPEF"):
            sys.exit(f"handoff_spef: {args.spef} does not begin with *SPEF")

        # Exactly one unit line in the header, before any net
        units = [index for index, line in enumerate(header) if UNIT.match(line)]
        if len(units) != 1:
            sys.exit(f"handoff_spef: {args.spef} has {len(units)} *C_UNIT lines in its first {HEADER_LINES}")
        value, unit = UNIT.match(header[units[0]]).groups()
        scaled = float(value) * args.scale
        header[units[0]] = b"*C_UNIT %.6g %s\n" % (scaled, unit)

        with open(args.out, "wb") as target:
            target.write(header[0])
            target.write(b"// " + args.note.encode() + b"\n")
            target.writelines(header[1:])
            shutil.copyfileobj(source, target, 1 << 22)
    print(f"handoff_spef: {args.out}, C_UNIT {value.decode()} {unit.decode()} scaled by {args.scale:g} to {scaled:.6g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
