#!/usr/bin/env python3
"""Kit cell and flop counts by unit of a flat netlist whose names keep their paths.

A unit is the instance path up to its first u_ level, and a subunit the path
up to its second. Copies such as g_bank[0].u_gather and g_bank[1].u_gather
are added up under g_bank[*].u_gather. Cells at the level's own top (port
buffers, ties, glue) count as "top".
"""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\(")


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")
    found = 0
    end = 0
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            found += 1
            end = index + 1
            if found == depth:
                break
    return ".".join(parts[:end]) if end else "top"


def print_table(title, cells, flops):
    by_kind = Counter()
    kind_flops = Counter()
    copies = Counter()
    for unit, count in cells.items():
        kind = re.sub(r"\[\d+\]", "[*]", unit)
        by_kind[kind] += count
        kind_flops[kind] += flops[unit]
        copies[kind] += 1

    print(f"{title:56} {'copies':>6} {'cells':>8} {'flops':>7}")
    for kind, count in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"{kind:56} {copies[kind]:6} {count:8} {kind_flops[kind]:7}")
    print(f"{'total':56} {'':6} {sum(cells.values()):8} {sum(flops.values()):7}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py NETLIST")

    instances = []
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                instances.append((match.group(1), match.group(2)))

    if not instances:
        sys.exit(f"cell_counts.py: no cell instances in {sys.argv[1]}")

    for depth, title in ((1, "unit"), (2, "subunit")):
        cells = Counter()
        flops = Counter()
        for cell, name in instances:
            unit = unit_of(name, depth)
            cells[unit] += 1
            if re.match(r"sg13g2_s?dfr", cell):
                flops[unit] += 1
        if depth == 2:
            print()
        print_table(title, cells, flops)


if __name__ == "__main__":
    main()
