#!/usr/bin/env python3
"""Faulty copies of a level's netlist that the four-state reset check must fail."""

import re
import sys

PIN = r"\.{}\(([^()]*)\)"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_netlist.py OUTPUT_BIT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]

    with open(source) as netlist:
        statements = netlist.read().split(";")

    # The net behind the port, through its assign if there is one
    net = port
    for statement in statements:
        match = re.fullmatch(r"\s*assign\s+" + re.escape(port) + r"\s*=\s*(.+?)\s*", statement)
        if match:
            net = match.group(1)

    # Back through output buffers and the repair's inverter pairs
    def driver_pattern(net):
        return re.compile(r"^\s*sg13g2_(buf_\d+\s.*\.X|inv_\d+\s.*\.Y)\(" + re.escape(net) + r"\)", re.S)

    buffer = driver_pattern(net)
    while True:
        driver = next((statement for statement in statements if buffer.match(statement)), None)
        if driver is None:
            break
        net = re.search(PIN.format("A"), driver).group(1)
        buffer = driver_pattern(net)

    # Its flop holds its own value, as a flop whose reset is lost would
    found = 0
    for index, statement in enumerate(statements):
        if re.match(r"^\s*sg13g2_s?df\w+\s", statement) and re.search(r"\.Q\(" + re.escape(net) + r"\)", statement):
            statements[index] = re.sub(PIN.format("D"), lambda _: f".D({net})", statement)
            found += 1
    if found != 1:
        sys.exit(f"break_netlist.py: {found} flops drive {port} directly in {source}, expected one")

    with open(target, "w") as netlist:
        netlist.write(";".join(statements))
    print(f"break_netlist.py: the flop of {port} holds its own value instead of resetting")


if __name__ == "__main__":
    main()
