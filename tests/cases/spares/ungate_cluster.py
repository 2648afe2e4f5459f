#!/usr/bin/env python3
"""Writes a copy of a placed DEF in which one spare cluster's flops take the clock ahead of their gate."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cluster", default="spare_00_")
parser.add_argument("--gate", default="slgcp_1_0")
args = parser.parse_args()

text = open(args.source).read()
head, rest = text.split("\nNETS ", 1)
nets, tail = rest.split("\nEND NETS\n", 1)
count_line, body = nets.split(";", 1)
entries = re.split(r"(?m)^(?=\s*- )", body)

gate = re.escape(args.cluster + args.gate)
flop_pin = re.compile(r"\( " + re.escape(args.cluster) + r"sdfrbpq\S* CLK \)")

# The gate's output net and the net ahead of the gate
gated = [index for index, entry in enumerate(entries) if re.search(r"\( " + gate + r" GCLK \)", entry)]
ahead = [index for index, entry in enumerate(entries) if re.search(r"\( " + gate + r" CLK \)", entry)]
if len(gated) != 1 or len(ahead) != 1:
    sys.exit(f"no single net on each side of {args.cluster}{args.gate}")
pins = flop_pin.findall(entries[gated[0]])
if not pins:
    sys.exit(f"no flop of {args.cluster} behind {args.cluster}{args.gate}")

# Flop clocks moved ahead of the gate
entries[gated[0]] = flop_pin.sub("", entries[gated[0]])
name = entries[ahead[0]].split()[1]
entries[ahead[0]] = entries[ahead[0]].replace(f"- {name} ", f"- {name} {' '.join(pins)} ", 1)

with open(args.target, "w") as output:
    output.write(head + "\nNETS " + count_line + ";" + "".join(entries) + "\nEND NETS\n" + tail)
print(f"moved {len(pins)} flop clocks of {args.cluster} from its gate to net {name}")
