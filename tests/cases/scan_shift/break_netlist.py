#!/usr/bin/env python3
"""Faulty copies of a level's netlist that the scan shift check must fail."""

import re
import sys

CASES = {
    "scd_rewired": "the first scan flop takes its scan data from the second one's scan input",
    "sce_low": "the first scan flop has its scan enable tied low",
}

FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s")
PIN = r"\.{}\(([^()]*)\)"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: break_netlist.py {'|'.join(CASES)} NETLIST OUTPUT")
    case, source, target = sys.argv[1:]

    with open(source) as netlist:
        statements = netlist.read().split(";")
    flops = [index for index, statement in enumerate(statements) if FLOP.match(statement)]
    if len(flops) < 2:
        sys.exit(f"break_netlist.py: fewer than two scan flops in {source}")
    first, second = flops[0], flops[1]

    if case == "scd_rewired":
        net = re.search(PIN.format("SCD"), statements[second]).group(1)
        statements[first], count = re.subn(PIN.format("SCD"), lambda _: f".SCD({net})", statements[first])
    else:
        statements[first], count = re.subn(PIN.format("SCE"), ".SCE(1'b0)", statements[first])
    if count != 1:
        sys.exit(f"break_netlist.py: {case} found no single pin to change in {source}")

    with open(target, "w") as netlist:
        netlist.write(";".join(statements))
    print(f"break_netlist.py: {case}, {CASES[case]}: {statements[first].split('(')[0].split()[-1]}")


if __name__ == "__main__":
    main()
