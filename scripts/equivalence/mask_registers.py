#!/usr/bin/env python3
"""Copy of a netlist in which the loads of some registers' outputs read 0."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--nets", nargs="+", required=True, help="output nets of the registers, as written")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    for net in arguments.nets:
        # An escaped name ends in a space; a plain one runs up to the bracket
        escaped = "(?:" + re.escape("\\" + net + " ") + "|" + re.escape(net) + r"(?=\)))"
        if not re.search(r"\.Q\(" + escaped + r"\)", text):
            sys.exit(f"mask_registers: no register drives {net}")
        text, count = re.subn(r"\.(?!Q\()(\w+)\(" + escaped + r"\)", r".\1(1'b0)", text)
        if count == 0:
            sys.exit(f"mask_registers: {net} has no load")
        print(f"mask_registers: {net}, {count} loads read 0")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
