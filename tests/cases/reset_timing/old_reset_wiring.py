#!/usr/bin/env python3
"""Copy of the routed top with the register port reset wired into clk as before the mend.

The mended synchronizer takes reg_rst_n as data and has no clear, and the
pending access is cleared synchronously from its output. The copy makes
reg_rst_n the asynchronous clear of both synchronizer flops and ties the
first stage's data high, and clears the pending access asynchronously from
the synchronized reset again. In the SDF the wire delay of reg_rst_n to the
first stage's data moves to both clear pins, and that of the synchronized
reset to its load in the pending access's logic to the pending flop's clear.
"""

import argparse
import re
import sys

SYNC = "u_reset_ctrl.u_reg_clk_sync."
MUX = "u_reset_ctrl.u_reg_clk_mux.u_mux"
PENDING = "u_reg_port.pending"
PIN = r"\.{}\(\s*([^()]*?)\s*\)"


def fail(message):
    sys.exit(f"old_reset_wiring.py: {message}")


def cell(parts, name, exact=False):
    """Index and instance name of the one cell of that name."""
    pattern = re.escape(name) + (r"" if exact else r"\$\S*")
    found = [(index, match.group(1)) for index, part in enumerate(parts)
             if (match := re.match(r"^\s*sg13g2_\w+\s+\\(" + pattern + r")\s", part))]
    if len(found) != 1:
        fail(f"{len(found)} cells {name}, expected one")
    return found[0]


def pin(part, name):
    match = re.search(PIN.format(name), part)
    if not match:
        fail(f"no pin {name} in {part.strip()[:80]}")
    return match.group(1)


def driven_from(drivers, net, ports, cells):
    """Follows buffers back from a net to a port or to a cell of the given kinds."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in ports:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        kind = driver.split()[0]
        if kind in cells:
            return kind
        if not re.match(r"sg13g2_(buf|dlygate)\w*$", kind):
            return None
        net = pin(driver, "A")
    return None


class Wiring:
    """The mended synchronizer and pending flop, and the nets to swap."""

    def __init__(self, text):
        self.parts = text.split(";")
        drivers = {}
        for part in self.parts:
            match = re.search(r"\.(?:X|Y|L_HI|Q)\(\s*([^()]*?)\s*\)", part)
            if match:
                drivers[match.group(1)] = part

        self.first_index, self.first = cell(self.parts, SYNC + "stage1")
        self.second_index, self.second = cell(self.parts, SYNC + "stage2")
        self.pending_index, self.pending = cell(self.parts, PENDING)
        mux_index, self.mux = cell(self.parts, MUX, exact=True)
        self.reset_net = pin(self.parts[self.first_index], "D")
        self.high_net = pin(self.parts[self.first_index], "RESET_B")
        self.synchronized_net = pin(self.parts[mux_index], "X")
        if driven_from(drivers, self.reset_net, {"reg_rst_n"}, set()) != "reg_rst_n":
            fail(f"{self.first} takes {self.reset_net}, not reg_rst_n, as data")
        for flop in (self.first_index, self.second_index):
            clear = pin(self.parts[flop], "RESET_B")
            if driven_from(drivers, clear, set(), {"sg13g2_tiehi"}) != "sg13g2_tiehi":
                fail(f"the clear of {self.parts[flop].split()[1]} is {clear}, not tied high")

        # A build from before the pending access was cleared synchronously
        # still has its asynchronous clear
        clear = pin(self.parts[self.pending_index], "RESET_B")
        self.pending_clear = clear != self.synchronized_net
        if self.pending_clear and driven_from(drivers, clear, set(), {"sg13g2_tiehi"}) != "sg13g2_tiehi":
            fail(f"the clear of {self.pending} is {clear}, neither tied high nor the synchronized reset")

    def netlist(self):
        parts = list(self.parts)
        swap = {"D": self.high_net, "RESET_B": self.reset_net}
        parts[self.first_index] = re.sub(r"\.(D|RESET_B)\(\s*[^()]*?\s*\)",
                                         lambda match: f".{match.group(1)}({swap[match.group(1)]})",
                                         parts[self.first_index])
        parts[self.second_index] = re.sub(PIN.format("RESET_B"), f".RESET_B({self.reset_net})",
                                          parts[self.second_index])
        if self.pending_clear:
            parts[self.pending_index] = re.sub(PIN.format("RESET_B"), f".RESET_B({self.synchronized_net})",
                                               parts[self.pending_index])
        return ";".join(parts)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def rewire_sdf(wiring, source, target):
    wire = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
    first, second, pending = wiring.first, wiring.second, wiring.pending
    moved = {"data": 0, "clear": 0, "synchronized": 0 if wiring.pending_clear else 1}
    lines = []
    with open(source) as sdf:
        for line in sdf:
            match = wire.match(line)
            if not match:
                lines.append(line)
                continue
            indent, driver, load, delays = match.groups()
            driver_name, load_name = unescape(driver), unescape(load)
            if load_name == f"{first}.D":
                for flop in (first, second):
                    lines.append(f"{indent}(INTERCONNECT {driver} {escape(flop)}.RESET_B {delays})\n")
                moved["data"] += 1
                continue
            if load_name == f"{first}.RESET_B":
                lines.append(f"{indent}(INTERCONNECT {driver} {escape(first)}.D {delays})\n")
                moved["clear"] += 1
                continue
            if load_name == f"{second}.RESET_B" or (wiring.pending_clear and load_name == f"{pending}.RESET_B"):
                continue
            if wiring.pending_clear and driver_name == f"{wiring.mux}.X" and not moved["synchronized"]:
                lines.append(f"{indent}(INTERCONNECT {driver} {escape(pending)}.RESET_B {delays})\n")
                moved["synchronized"] += 1
            lines.append(line)
    if set(moved.values()) != {1}:
        fail(f"wires to the synchronizer and the pending flop not all found in {source} ({moved})")
    with open(target, "w") as sdf:
        sdf.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("source")
    netlist.add_argument("target")
    sdf = commands.add_parser("sdf")
    sdf.add_argument("--netlist", required=True, help="the mended netlist that the SDF belongs to")
    sdf.add_argument("source")
    sdf.add_argument("target")
    args = parser.parse_args()

    with open(args.source if args.command == "netlist" else args.netlist) as text:
        wiring = Wiring(text.read())
    if args.command == "netlist":
        with open(args.target, "w") as netlist:
            netlist.write(wiring.netlist())
    else:
        rewire_sdf(wiring, args.source, args.target)
    print(f"old_reset_wiring.py: {wiring.first} and {wiring.second} cleared by {wiring.reset_net}, "
          f"{wiring.first} takes {wiring.high_net} as data, {wiring.pending} cleared by {wiring.synchronized_net}")


if __name__ == "__main__":
    main()
