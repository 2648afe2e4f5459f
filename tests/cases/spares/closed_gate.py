#!/usr/bin/env python3
"""Writes a copy of a placed DEF, and its pin moves, in which a change uses both flops of a spare cluster and leaves their gate closed."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("patch")
parser.add_argument("--cluster", default="spare_00_")
args = parser.parse_args()

text = open(args.source).read()
head, rest = text.split("\nNETS ", 1)
nets, tail = rest.split("\nEND NETS\n", 1)
count_line, body = nets.split(";", 1)
net_count = int(count_line.split()[0])
entries = re.split(r"(?m)^(?=\s*- )", body)
flops = [args.cluster + "sdfrbpq_1_0", args.cluster + "sdfrbpq_1_1"]

# Each flop's D leaves its tie net
moves = []
for flop, other in zip(flops, reversed(flops)):
    pin = f"( {flop} D )"
    found = [index for index, entry in enumerate(entries) if pin in entry]
    if len(found) != 1:
        sys.exit(f"no single net on {flop}/D")
    old_name = entries[found[0]].split()[1]
    entries[found[0]] = entries[found[0]].replace(pin, "", 1)
    moves.append((other, "Q", "", f"eco_ring_{other[-1]}"))
    moves.append((flop, "D", old_name, f"eco_ring_{other[-1]}"))

# The two flops in a ring, Q of one into D of the other
ring = [f"\n    - eco_ring_{flop[-1]} ( {flop} Q ) ( {other} D ) + USE SIGNAL ;"
        for flop, other in zip(flops, reversed(flops))]

with open(args.target, "w") as output:
    output.write(head + f"\nNETS {net_count + len(ring)} ;" + "".join(entries) + "".join(ring) + "\nEND NETS\n" + tail)
with open(args.patch, "w") as output:
    output.write("set eco_new_nets {" + " ".join(f"eco_ring_{flop[-1]}" for flop in flops) + "}\n")
    output.write("set eco_pins {\n")
    for move in moves:
        output.write("    " + " ".join(part if part else "{}" for part in move) + "\n")
    output.write("}\n")
print(f"{flops[0]} and {flops[1]} in a ring, their gate closed")
