#!/usr/bin/env python3
"""Functional patch of a routed netlist from the synthesized netlist of the changed RTL.

Registers, macros and ports keep their names through layout, so they are the
leaves that both netlists share. Every net of both gets its values under
random leaf values (a signature). An input of a register, macro or output
port changes where its signature differs between the routed and the new
netlist, or where its cone reads a register that only the new one has. Its
new cone is walked back from there. A net whose signature some routed net
shares, and which an SMT solver proves equal to that net, is taken from the
layout; every other cell on the way is part of the patch. The patch is
written as a Tcl script of database edits for flow/eco_functional.tcl.
"""

import argparse
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict


# Liberty: pin directions and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;\n]+);?", text):
            if match.group(1):
                kind = match.group(1)
                argument = match.group(2).strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell":
                    cell = {"pins": {}, "state": False}
                    cells[argument] = cell
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["state"] = True
            elif match.group(0) == "}":
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
            else:
                key, value = match.group(3), match.group(4).strip().strip('"')
                if cell is None:
                    continue
                if key == "clock_gating_integrated_cell":
                    cell["state"] = True
                if key == "function":
                    for kind, argument in reversed(stack):
                        if kind == "pin":
                            cell.setdefault("functions", {})[argument] = value
                            break
                if key == "direction":
                    for kind, argument in reversed(stack):
                        if kind in ("pin", "bus"):
                            name = re.sub(r"\[[\d:]+\]$", "", argument)
                            cell["pins"].setdefault(name, value)
                            break
    return cells


# Flat netlist of one module, as synthesis writes it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[{}(),.;\[\]:]|\S")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    ports = {}
    widths = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    widths[name] = (high, low)
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head in ("module", "endmodule", "wire", "assign", "reg"):
            if head == "assign":
                raise SystemExit(f"{path}: assignments are not read: {statement[:80]}")
            continue
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        cell, name = tokens[0], tokens[1]
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                expression = []
                position += 2
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            position += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    position += 1
                connections[pin] = expand(expression, widths)
            position += 1
        instances[name] = {"cell": cell, "pins": connections}
    return ports, instances


def expand(tokens, widths):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if re.match(r"\d+'b", token):
            bits.extend("1'b" + digit for digit in token.split("'b")[1])
        elif re.match(r"\d+'", token):
            raise SystemExit(f"constant {token} is not binary")
        else:
            name = token[1:] if token.startswith("\\") else token
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                high = int(tokens[position + 2])
                if tokens[position + 3] == ":":
                    low = int(tokens[position + 4])
                    position += 5
                else:
                    low = high
                    position += 3
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            elif name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
        position += 1
    return bits


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.pin_bits = {}
        for name, instance in self.instances.items():
            library = cells.get(instance["cell"])
            if library is None:
                raise SystemExit(f"{path}: no Liberty for cell {instance['cell']} of {name}")
            for pin, bits in instance["pins"].items():
                direction = library["pins"].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: cell {instance['cell']} has no pin {pin}")
                for index, net in enumerate(bits):
                    bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pin_bits[(name, bit)] = net
                    if direction == "output":
                        self.driver[net] = (name, bit)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        self.signatures = {}

    def is_state(self, instance):
        library = self.cells[self.instances[instance]["cell"]]
        return library["state"] or self.is_macro(instance)

    def is_macro(self, instance):
        library = self.cells[self.instances[instance]["cell"]]
        return not self.instances[instance]["cell"].startswith("sg13g2_")

    def inputs(self, instance):
        library = self.cells[self.instances[instance]["cell"]]
        result = []
        for pin, bits in self.instances[instance]["pins"].items():
            if library["pins"][pin] == "input":
                for index, net in enumerate(bits):
                    bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    result.append((bit, net))
        return sorted(result)

    def key(self, net):
        """The name of a leaf: a port, or a register or macro pin."""
        driver = self.driver.get(net)
        if driver is None:
            return "undriven:" + net
        instance, pin = driver
        if instance == "PORT":
            return "port:" + pin
        if not self.is_state(instance):
            raise SystemExit(f"net {net} is not a leaf")
        return f"state:{instance}:{pin}"

    def signature(self, net):
        """The net's values under random register, macro and port values, a bit
        a pattern; leaves of the same name get the same values in both designs."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.signatures[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.signatures[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "PORT" or self.is_state(instance):
                self.signatures[current] = random_values(self.key(current))
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs(instance) if input_net not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            cell = self.instances[instance]["cell"]
            function = self.cells[cell].get("functions", {}).get(pin)
            if function is None:
                raise SystemExit(f"cell {cell} has no function on {pin}")
            values = {bit: self.signatures[input_net] for bit, input_net in self.inputs(instance)}
            self.signatures[current] = evaluate(function, values)
            stack.pop()
        return self.signatures[net]

    def is_buffered(self, net):
        instance, _ = self.driver[net]
        if instance == "PORT":
            return False
        function = re.sub(r"^sg13g2_", "", re.sub(r"_\d+$", "", self.instances[instance]["cell"]))
        return function in ("buf", "inv") or function.startswith("dlygate")

    def end_points(self):
        """Inputs of registers and macros, and output ports, with their nets."""
        points = {}
        for name in self.instances:
            if self.is_state(name):
                for bit, net in self.inputs(name):
                    points[(name, bit)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("PORT", port)] = port
        return points


PATTERNS = 32768
MASK = (1 << PATTERNS) - 1


# Patterns in four sets, each leaf 1 with a chance of 1/2, 1/8, 7/8 and 1/32,
# so that wide ANDs and ORs (decoders, saturation tests) still vary
SET_BITS = PATTERNS // 4
SET_MASK = (1 << SET_BITS) - 1


def random_values(name):
    words = hashlib.shake_256(name.encode()).digest(SET_BITS // 8 * 12)
    word = [int.from_bytes(words[index * SET_BITS // 8:(index + 1) * SET_BITS // 8], "little") for index in range(12)]
    sets = [
        word[0],
        word[1] & word[2] & word[3],
        word[4] | word[5] | word[6],
        word[7] & word[8] & word[9] & word[10] & word[11],
    ]
    value = 0
    for index, bits in enumerate(sets):
        value |= (bits & SET_MASK) << (index * SET_BITS)
    return value


def evaluate(function, values):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval(expression, {"MASK": MASK}, values) & MASK


def smt_expression(function, operands):
    """A Liberty function in SMT-LIB, with ! over ^ over * over +."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise SystemExit(f"unbalanced function {function}")
            return value
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return operands[token]

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = f"(xor {value} {unary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() == "*":
            take()
            value = f"(and {value} {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() == "+":
            take()
            value = f"(or {value} {conjunction()})"
        return value

    value = disjunction()
    if position != len(tokens):
        raise SystemExit(f"function {function} not read to its end")
    return value


def equal_by_proof(old, old_net, new, new_net, limit, solver):
    """Proves with an SMT solver that two nets compute the same function of
    their leaves. None where a cone exceeds the limit or the solver gives no
    answer."""
    lines = ["(set-logic QF_UF)"]
    leaves = {}
    roots = []
    for prefix, design, net in (("o", old, old_net), ("n", new, new_net)):
        names = {}
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in names:
                continue
            driver = design.driver.get(current)
            if current.startswith("1'b"):
                names[current] = "true" if current.endswith("1") else "false"
                continue
            if driver is None or driver[0] == "PORT" or design.is_state(driver[0]):
                key = design.key(current)
                if key not in leaves:
                    leaves[key] = f"leaf{len(leaves)}"
                names[current] = leaves[key]
                continue
            inputs = [input_net for _, input_net in design.inputs(driver[0])]
            if not expanded:
                stack.append((current, True))
                stack.extend((input_net, False) for input_net in inputs if input_net not in names)
                continue
            if len(order) > limit:
                return None
            instance, pin = driver
            operands = {bit: names[input_net] for bit, input_net in design.inputs(instance)}
            function = design.cells[design.instances[instance]["cell"]]["functions"][pin]
            name = f"{prefix}{len(order)}"
            order.append(f"(define-fun {name} () Bool {smt_expression(function, operands)})")
            names[current] = name
        roots.append(names[net])
        lines_for_cone = order
        lines.extend(lines_for_cone)
    declarations = [f"(declare-const {name} Bool)" for name in leaves.values()]
    script = "\n".join(lines[:1] + declarations + lines[1:] +
                       [f"(assert (not (= {roots[0]} {roots[1]})))", "(check-sat)"]) + "\n"
    result = subprocess.run([solver, "-in", "-T:60"], input=script, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    return None


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--scan-ports", nargs="*", default=[],
                        help="outputs that scan insertion drives in the layout and the RTL ties")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves each net taken from the layout")
    parser.add_argument("--tries", type=int, default=3, help="layout nets of one signature that are tried")
    parser.add_argument("--cone-limit", type=int, default=40000, help="gates of a cone beyond which no proof is tried")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)

    # Buffers that layout added are passed over where their input serves
    old_by_signature = defaultdict(list)
    for net in sorted(old.driver, key=lambda net: (old.is_buffered(net), net)):
        old_by_signature[old.signature(net)].append(net)

    old_points = old.end_points()
    new_points = new.end_points()
    removed = sorted(name for name in old.instances if old.is_state(name) and name not in new.instances)
    if removed:
        raise SystemExit(f"registers or macros that the new netlist lacks: {removed[:5]}")

    # An end point changes where its function differs on the patterns, or
    # where its cone reads a new register: rare conditions (an address
    # decode, say) can hide a difference from random patterns
    new_registers = sorted(name for name in new.instances if new.is_state(name) and name not in old.instances)
    reads_new = cone_reads(new, set(new_registers))

    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] == "PORT" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in arguments.scan_ports):
            continue
        if point not in old_points or old.signature(old_points[point]) != new.signature(net) or reads_new(net):
            changed.append(point)

    # Cells of the patch: the cones of the changed end points down to old keys
    patch_cells = []
    patch_nets = set()
    reused = {}
    proofs = {True: 0, False: 0, None: 0}
    constants = {}
    seen = set()
    stack = [new_points[point] for point in changed]
    for register in new_registers:
        stack.extend(net for _, net in new.inputs(register))
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if net.startswith("1'b"):
            continue
        if driver is None:
            raise SystemExit(f"undriven net {net} in the new netlist")
        signature = new.signature(net)
        if is_tie(new, driver):
            constants[net] = 1 if signature == MASK else 0
            continue
        if signature not in (0, MASK):
            match = None
            for candidate in old_by_signature.get(signature, [])[:arguments.tries]:
                verdict = equal_by_proof(old, candidate, new, net, arguments.cone_limit, arguments.solver)
                proofs[verdict] += 1
                if verdict:
                    match = candidate
                    break
            if match is not None:
                reused[net] = old.driver[match]
                continue
        instance, _ = driver
        patch_nets.add(net)
        if instance in new_registers or instance == "PORT":
            continue
        if new.is_state(instance):
            raise SystemExit(f"net {net} is driven by register {instance}, whose output key is new")
        if instance not in patch_cells:
            patch_cells.append(instance)
            stack.extend(input_net for _, input_net in new.inputs(instance))

    names = {}
    for index, instance in enumerate(sorted(patch_cells)):
        names[instance] = f"{arguments.prefix}_cell_{index}"
    # Registers keep their names, with the brackets escaped as layout writes them
    for register in new_registers:
        names[register] = escape_brackets(register)
    net_names = {}
    for index, net in enumerate(sorted(patch_nets)):
        if new.driver[net][0] in new_registers:
            net_names[net] = escape_brackets(net)
        else:
            net_names[net] = f"{arguments.prefix}_net_{index}"

    def reference(net):
        if net.startswith("1'b"):
            return f"const {net[-1]}"
        if net in constants:
            return f"const {constants[net]}"
        if net in net_names:
            return f"new {tcl_quote(net_names[net])}"
        instance, pin = reused[net]
        if instance == "PORT":
            return f"port {tcl_quote(pin)}"
        return f"pin {tcl_quote(instance)} {pin}"

    lines = ["# Generated by scripts/eco_cones.py from the old and new synthesized netlists", ""]
    lines.append("# Nets")
    for net in sorted(patch_nets):
        lines.append(f"eco_net {tcl_quote(net_names[net])}")
    lines.append("")
    lines.append("# Cells")
    for instance in sorted(patch_cells) + new_registers:
        lines.append(f"eco_cell {tcl_quote(names[instance])} {new.instances[instance]['cell']}")
    lines.append("")
    lines.append("# Connections of the new cells")
    for instance in sorted(patch_cells) + new_registers:
        library = cells[new.instances[instance]["cell"]]
        for pin, bits in sorted(new.instances[instance]["pins"].items()):
            net = bits[0]
            if library["pins"][pin] == "output":
                if net in net_names:
                    lines.append(f"eco_connect {tcl_quote(names[instance])} {pin} new {tcl_quote(net_names[net])}")
                continue
            if is_clock_pin(pin) and instance in new_registers:
                lines.append(f"eco_clock {tcl_quote(names[instance])} {pin} {clock_source(new, net)}")
                continue
            lines.append(f"eco_connect {tcl_quote(names[instance])} {pin} {reference(net)}")
    lines.append("")
    lines.append("# Changed end points of the routed design")
    for point in changed:
        instance, pin = point
        if instance in new_registers:
            continue
        net = new_points[point]
        if instance == "PORT":
            raise SystemExit(f"output port {pin} changed; the patch does not rewire ports")
        lines.append(f"eco_reconnect {tcl_quote(instance)} {pin} {reference(net)}")
    lines.append("")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines))

    report = {
        "changed_end_points": [f"{instance}/{pin}" for instance, pin in changed],
        "new_registers": new_registers,
        "patch_cells": len(patch_cells) + len(new_registers),
        "patch_logic_cells": len(patch_cells),
        "patch_nets": len(patch_nets),
        "reused_nets": len(reused),
        "proofs": {"equal": proofs[True], "different": proofs[False], "undecided": proofs[None]},
        "cells_by_type": count_types(new, list(patch_cells) + new_registers),
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco_cones: {len(changed)} changed end points, {len(new_registers)} new registers, "
          f"{len(patch_cells)} logic cells, {len(patch_nets)} new nets, {len(reused)} nets taken from the layout "
          f"({proofs[True]} proved equal, {proofs[False]} refuted, {proofs[None]} undecided)")


def cone_reads(design, registers):
    """A test of whether a net's cone, down to registers, reads one of these."""
    memo = {}

    def reads(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None or driver[0] == "PORT":
                memo[current] = False
                stack.pop()
                continue
            instance = driver[0]
            if design.is_state(instance):
                memo[current] = instance in registers
                stack.pop()
                continue
            inputs = [input_net for _, input_net in design.inputs(instance)]
            pending = [input_net for input_net in inputs if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = any(memo[input_net] for input_net in inputs)
            stack.pop()
        return memo[net]

    return reads


def escape_brackets(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_tie(design, driver):
    instance, _ = driver
    return instance != "PORT" and design.instances[instance]["cell"].startswith("sg13g2_tie")


def is_clock_pin(pin):
    return pin in ("CLK", "GATE_N")


def clock_source(design, net):
    """The clock's source in the new netlist: an input port or a clock gate."""
    driver = design.driver.get(net)
    if driver is None:
        raise SystemExit(f"clock net {net} has no driver")
    instance, pin = driver
    if instance == "PORT":
        return f"port {tcl_quote(pin)}"
    return f"pin {tcl_quote(instance)} {pin}"


def count_types(design, instances):
    counts = defaultdict(int)
    for instance in instances:
        counts[design.instances[instance]["cell"]] += 1
    return dict(sorted(counts.items()))


if __name__ == "__main__":
    sys.exit(main())
