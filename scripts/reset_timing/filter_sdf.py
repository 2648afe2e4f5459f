#!/usr/bin/env python3
"""SDF of a routed level, made fit to annotate the level's netlist in simulation."""

import argparse
import re
import sys

# The first stage of a two-flop synchronizer samples an asynchronous input by
# design, and the simulator cannot model its metastability, so its timing
# checks are taken off; the second stage keeps them.
FIRST_STAGE = re.compile(r"(^|\.)u_\w+_sync\.stage1\$")

INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
TRIPLE = re.compile(r"\(([^()]*)\)")
DIVIDER = re.compile(r"(?<!\\)\.")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name):
    """Instance and pin of an SDF pin name, or None and the port."""
    parts = DIVIDER.split(name)
    if len(parts) == 1:
        return None, unescape(name)
    return unescape(".".join(parts[:-1])), unescape(parts[-1])


def blocks(lines):
    """The header, each CELL block and the closing line, as lists of lines."""
    header, block, depth = [], None, 0
    for line in lines:
        if block is None and line.strip().startswith("(CELL"):
            if header:
                yield "header", header
                header = []
            block = []
        if block is None:
            if depth == 1 and line.strip() == ")":
                depth = 0
                yield "tail", [line]
                continue
            header.append(line)
            depth += line.count("(") - line.count(")")
            continue
        block.append(line)
        depth += line.count("(") - line.count(")")
        if depth == 1:
            yield "cell", block
            block = None
    if block is not None or depth != 0:
        sys.exit("filter_sdf.py: unbalanced SDF")


def field(block, name):
    for line in block[:4]:
        match = re.match(r"\s*\(" + name + r"\s*\"?([^\")]*)\"?\)", line)
        if match:
            return match.group(1)
    return None


def without_checks(block):
    kept, depth = [], 0
    for line in block:
        if depth == 0 and line.strip().startswith("(TIMINGCHECK"):
            depth = line.count("(") - line.count(")")
            continue
        if depth > 0:
            depth += line.count("(") - line.count(")")
            continue
        kept.append(line)
    return kept


# The SRAM model puts each check's condition on the clock edge alone, and on
# the byte mask only for writes, so conditions written from the Liberty
# match none of its checks. An unconditioned entry annotates the model's
# check whatever its condition.
def without_conditions(line):
    while True:
        changed = re.sub(r"\(COND [^()]+ (\((?:posedge|negedge) [^()]+\))\)", r"\1", line)
        if changed == line:
            return line
        line = changed


def add_delays(first, second):
    """Sum of two delay lists such as '(0.1::0.2) (0.1::0.2)'."""
    total = []
    for one, two in zip(TRIPLE.findall(first), TRIPLE.findall(second)):
        values = []
        for a, b in zip(one.split(":"), two.split(":")):
            if a == "" and b == "":
                values.append("")
            else:
                values.append(f"{float(a or 0) + float(b or 0):.4f}")
        total.append("(" + ":".join(values) + ")")
    if len(total) != len(TRIPLE.findall(first)):
        sys.exit(f"filter_sdf.py: delays {first} and {second} do not match")
    return " ".join(total)


def netlist_instances(path):
    """Cell type of each instance of a netlist."""
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        name = match.group(2)
        instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    return instances


def input_wires(path, instance):
    """Wire delays from the block's drivers to the pins of one hardened copy."""
    wires = {}
    with open(path) as sdf:
        for line in sdf:
            match = INTERCONNECT.match(line)
            if not match:
                continue
            load_instance, pin = split_pin(match.group(3))
            if load_instance == instance:
                wires[pin] = match.group(4)
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("--netlist", required=True,
                        help="netlist that the SDF annotates; entries for cells it leaves out go")
    parser.add_argument("--hardened", action="append", default=[],
                        help="cell type simulated from its own netlist and SDF: its entries and the wires into it go")
    parser.add_argument("--macro", action="append", default=[], help="cell type whose checks lose their conditions")
    parser.add_argument("--first-stages", type=int, required=True,
                        help="number of synchronizer first stages that the level holds")
    parser.add_argument("--block-sdf", help="SDF of the block, whose wires into --instance are added to this level's")
    parser.add_argument("--instance", help="copy of this level in the block")
    args = parser.parse_args()

    instances = netlist_instances(args.netlist)
    hardened = {name for name, cell_type in instances.items() if cell_type in args.hardened}
    for cell_type in args.hardened:
        if cell_type not in instances.values():
            sys.exit(f"filter_sdf.py: no cell {cell_type} in {args.netlist}")
    wires = {}
    if args.block_sdf:
        wires = input_wires(args.block_sdf, args.instance)
        if not wires:
            sys.exit(f"filter_sdf.py: no wires into {args.instance} in {args.block_sdf}")

    with open(args.sdf) as source:
        lines = source.read().splitlines(keepends=True)

    counts = {"hardened cells": 0, "wires into hardened cells": 0, "wires to cells not in the netlist": 0,
              "unconditioned macro checks": 0, "input wires added": 0}
    stages = []
    merged = set()
    with open(args.output, "w") as target:
        for kind, block in blocks(lines):
            if kind != "cell":
                target.writelines(block)
                continue
            cell_type = field(block, "CELLTYPE")
            instance = unescape(field(block, "INSTANCE") or "")
            if instance in hardened:
                counts["hardened cells"] += 1
                continue
            if FIRST_STAGE.search(instance):
                stages.append(instance)
                block = without_checks(block)
            kept = []
            for line in block:
                match = INTERCONNECT.match(line)
                if match:
                    source_instance, port = split_pin(match.group(2))
                    load_instance, _ = split_pin(match.group(3))
                    if source_instance is None and port in wires:
                        merged.add(port)
                    if load_instance in hardened:
                        counts["wires into hardened cells"] += 1
                        continue
                    if load_instance is not None and load_instance not in instances:
                        counts["wires to cells not in the netlist"] += 1
                        continue
                    if source_instance is None and port in wires:
                        delays = add_delays(wires[port], match.group(4))
                        line = f"{match.group(1)}(INTERCONNECT {match.group(2)} {match.group(3)} {delays})\n"
                        counts["input wires added"] += 1
                elif cell_type in args.macro and "(COND" in line:
                    line = without_conditions(line)
                    counts["unconditioned macro checks"] += 1
                kept.append(line)
            target.writelines(kept)

    for name, count in counts.items():
        print(f"filter_sdf.py: {count} {name}")
    for instance in stages:
        print(f"filter_sdf.py: timing checks off {instance}")
    if counts["hardened cells"] != len(hardened):
        sys.exit(f"filter_sdf.py: {counts['hardened cells']} SDF entries for {len(hardened)} hardened cells")
    missing = sorted(set(wires) - merged)
    if missing:
        sys.exit(f"filter_sdf.py: {len(missing)} pins of {args.instance} have no wire inside, such as {missing[0]}")
    if len(stages) != args.first_stages:
        sys.exit(f"filter_sdf.py: {len(stages)} synchronizer first stages, expected {args.first_stages}")


if __name__ == "__main__":
    main()
