#!/usr/bin/env python3
"""Writes a copy of a placed DEF without one spare cluster, for the floorplan check's bad case."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cluster", default="spare_00_")
args = parser.parse_args()

text = open(args.source).read()
head, rest = text.split("\nCOMPONENTS ", 1)
components, rest = rest.split("\nEND COMPONENTS\n", 1)
between, rest = rest.split("\nNETS ", 1)
nets, tail = rest.split("\nEND NETS\n", 1)

# Components of the cluster
entries = re.split(r"(?m)^(?=\s*- )", components.split(";", 1)[1])
kept = [entry for entry in entries if not re.match(r"\s*- " + re.escape(args.cluster), entry)]
dropped = len(entries) - len(kept)
if dropped == 0:
    sys.exit(f"no component starts with {args.cluster}")
count = sum(1 for entry in kept if re.match(r"\s*- ", entry))

# Nets of the cluster, and its pins on other nets
net_entries = re.split(r"(?m)^(?=\s*- )", nets.split(";", 1)[1])
net_kept = []
for entry in net_entries:
    if re.match(r"\s*- " + re.escape(args.cluster), entry):
        continue
    net_kept.append(re.sub(r"\( " + re.escape(args.cluster) + r"\S* \S+ \)", "", entry))
net_count = sum(1 for entry in net_kept if re.match(r"\s*- ", entry))

with open(args.target, "w") as output:
    output.write(head + f"\nCOMPONENTS {count} ;" + "".join(kept) + "\nEND COMPONENTS\n")
    output.write(between + f"\nNETS {net_count} ;" + "".join(net_kept) + "\nEND NETS\n" + tail)
print(f"dropped {dropped} cells of {args.cluster}")
