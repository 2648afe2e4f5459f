#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in through the SCD pins to its scan_out."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
# Spare cells stay off the chains until a change uses them
SPARE_PREFIX = "spare_"
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)")
INVERTER = re.compile(r"sg13g2_inv_\d+")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.parent = {}
        self.loads = None

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        msb, lsb = self.width.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"netlist: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # A net expression as a list of bits, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.peek()
        if "'" in token:
            self.take()
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"1'b{digit}" for digit in digits]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token.lstrip("\\"))
        self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                msb, lsb = self.range()
                while True:
                    name = self.name()
                    if msb is not None:
                        module.width[name] = (msb, lsb)
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                cell = self.name()
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, pins))
        self.take("endmodule")
        return module


def read_modules(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokens_of(path))
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.segments = {}
        self.chained = {}

    def loads(self, module):
        if module.loads is None:
            module.loads = {}
            for cell, instance, pins in module.instances:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        module.loads.setdefault(module.find(bit), []).append((cell, instance, pin, index, pins))
            if module.direction.get("scan_out") == "output":
                for bit in module.bits("scan_out"):
                    module.loads.setdefault(module.find(bit), []).append((None, None, bit, 0, None))
        return module.loads

    # Next chain elements behind a net, through buffers and inverters
    def successors(self, module, net, inverted, depth=0):
        if depth > 64:
            raise TraceError(f"{module.name}: buffer path over 64 cells deep at {net}")
        found = []
        for cell, instance, pin, index, pins in self.loads(module).get(module.find(net), []):
            if cell is None:
                found.append(("port", pin, [], 0, inverted))
            elif SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                outputs = [(net, inverted) for net in pins.get("Q", [])]
                outputs += [(net, not inverted) for net in pins.get("Q_N", [])]
                found.append(("flop", instance, outputs, 1, inverted))
            elif BUFFER.fullmatch(cell) and pin == "A":
                for output in pins.get("X", []):
                    found += self.successors(module, output, inverted, depth + 1)
            elif INVERTER.fullmatch(cell) and pin == "A":
                for output in pins.get("Y", []):
                    found += self.successors(module, output, not inverted, depth + 1)
            elif cell in self.modules and self.modules[cell].direction.get(pin) == "input":
                inner = self.modules[cell]
                port_bit = inner.bits(pin)[index]
                segment = self.segment(inner, port_bit)
                if segment is not None:
                    flops, end, segment_inverted = segment
                    end_name = split_bit(end)[0]
                    out_bits = pins.get(end_name, [])
                    position = inner.bits(end_name).index(end)
                    if position >= len(out_bits):
                        raise TraceError(f"{module.name}: {instance}.{end} is not connected")
                    outputs = [(out_bits[position], inverted != segment_inverted)]
                    found.append(("block", f"{instance}.{port_bit}", outputs, flops, inverted))
        return found

    # Flop count, end port and inversion from one input port bit of a block
    def segment(self, module, port_bit):
        key = (module.name, port_bit)
        if key not in self.segments:
            self.segments[key] = None
            try:
                if self.successors(module, port_bit, False):
                    self.segments[key] = self.trace(module, port_bit)
            except TraceError as error:
                self.segments[key] = error
        if isinstance(self.segments[key], TraceError):
            raise self.segments[key]
        return self.segments[key]

    def trace(self, module, start):
        outputs = [(start, False)]
        flops = 0
        visited = set()
        while True:
            found = []
            for net, inverted in outputs:
                found += self.successors(module, net, inverted)
            if not found:
                nets = ", ".join(net for net, _ in outputs)
                raise TraceError(f"{module.name}: chain from {start} ends at net {nets} after {flops} flops")
            if len(found) > 1:
                names = ", ".join(element[1] for element in found)
                raise TraceError(f"{module.name}: chain from {start} branches after {flops} flops, to {names}")
            kind, name, outputs, count, inverted = found[0]
            if kind == "port":
                return flops, name, inverted
            if name in visited:
                raise TraceError(f"{module.name}: chain from {start} loops at {name}")
            visited.add(name)
            if kind == "flop":
                self.chained.setdefault(module.name, set()).add(name)
            flops += count


def split_bit(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="table of chain, flops and inversion to write")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlists)
    except TraceError as error:
        sys.exit(f"trace_chains: {error}")
    if arguments.top not in modules:
        sys.exit(f"trace_chains: no module {arguments.top}")
    top = modules[arguments.top]
    tracer = Tracer(modules)

    scan_in = sorted(top.bits("scan_in"), key=lambda bit: split_bit(bit)[1] or 0)
    rows = []
    failures = 0
    for bit in scan_in:
        chain = split_bit(bit)[1]
        try:
            flops, end, inverted = tracer.trace(top, bit)
            if end != f"scan_out[{chain}]":
                raise TraceError(f"chain from {bit} ends at {end}")
            rows.append((chain, flops, int(inverted)))
            print(f"trace chain {chain}: {flops} flops{', inverted' if inverted else ''}")
        except TraceError as error:
            print(f"trace chain {chain}: FAIL {error}")
            failures += 1

    # Every scan flop of the level and its blocks on a chain
    for module in modules.values():
        flops = {instance for cell, instance, pins in module.instances if SCAN_FLOP.fullmatch(cell)}
        chained = tracer.chained.get(module.name, set())
        # A spare flop that a change has stitched into a chain counts as a
        # scan flop; the others are apart
        spares = {instance for instance in flops if instance.startswith(SPARE_PREFIX) and instance not in chained}
        used = {instance for instance in flops if instance.startswith(SPARE_PREFIX) and instance in chained}
        unchained = flops - spares - chained
        if flops and (module is top or module.name in {cell for cell, _, _ in top.instances}):
            print(f"trace {module.name}: {len(flops) - len(spares)} scan flops, {len(unchained)} on no chain, "
                  f"{len(spares)} spare flops apart" + (f", {len(used)} spare flops in use on a chain" if used else ""))
            if unchained:
                print(f"trace {module.name}: FAIL on no chain: {', '.join(sorted(unchained)[:5])}")
                failures += 1

    if not scan_in:
        print(f"trace: FAIL {arguments.top} has no scan_in port")
        failures += 1

    with open(arguments.chains, "w") as table:
        for row in rows:
            table.write(" ".join(str(value) for value in row) + "\n")
    if failures:
        sys.exit(f"trace_chains: {failures} failures")


if __name__ == "__main__":
    main()
