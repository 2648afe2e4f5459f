#!/usr/bin/env python3
# Copy of a SPEF file with every capacitance scaled by one factor

import argparse
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TOTAL = re.compile(rf"^(\*D_NET\s+\S+\s+)({NUMBER})(\s*)$")
CAP = re.compile(rf"^(\d+\s+\S+(?:\s+\S+)?\s+)({NUMBER})(\s*)$")


def main():
    parser = argparse.ArgumentParser(description="Scale every net's capacitance in a SPEF file")
    parser.add_argument("spef")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    section = None
    nets = 0
    caps = 0
    try:
        with open(args.spef) as source, open(args.output, "w") as target:
            for line in source:
                if line.startswith("*"):
                    word = line.split(None, 1)[0]
                    if word == "*D_NET":
                        found = TOTAL.match(line)
                        if not found:
                            print(f"scale_spef: error: unread net line: {line.strip()}", file=sys.stderr)
                            return 1
                        line = f"{found.group(1)}{float(found.group(2)) * args.factor:.6g}{found.group(3)}"
                        nets += 1
                    section = word
                elif section == "*CAP" and line.strip():
                    found = CAP.match(line)
                    if not found:
                        print(f"scale_spef: error: unread capacitance line: {line.strip()}", file=sys.stderr)
                        return 1
                    line = f"{found.group(1)}{float(found.group(2)) * args.factor:.6g}{found.group(3)}"
                    caps += 1
                target.write(line)
    except OSError as error:
        print(f"scale_spef: error: {error}", file=sys.stderr)
        return 1
    if not nets:
        print(f"scale_spef: error: no net in {args.spef}", file=sys.stderr)
        return 1
    print(f"scale_spef: {nets} nets, {caps} capacitances scaled by {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
