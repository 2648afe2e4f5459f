#!/usr/bin/env python3
# Routed wire between the block's scan ports and the partitions' chains

import argparse
import re
import sys

PARTITIONS = 4
CHAINS_PER_PARTITION = 4
PARTITION_INSTANCE = re.compile(r"u_part\d+$")
BUFFER_MASTER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
DIODE_MASTER = "sg13g2_antennanp"
BUFFER_INPUT = "A"
BUFFER_OUTPUTS = ("X", "Y")

SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
    "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS",
    "BEGINEXT",
}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_PROPERTIES = {
    "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP",
    "XTALK", "ORIGINAL", "FIXEDBUMP", "FREQUENCY", "PROPERTY", "SHIELDNET",
}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMMENT = re.compile(r"(^|\s)#.*")
NAME = re.compile(r"[A-Za-z_\\][^\s()*;+]*$")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "") if "\\" in name else name


class Design:
    def __init__(self):
        self.units = None
        self.busbit = "[]"
        self.masters = {}
        self.pin_nets = {}
        self.connections = {}
        self.wire_length = {}
        self.buffer_pins = {}


# Net statement parser

class NetParser:
    def __init__(self, design):
        self.design = design
        self.net = None
        self.state = "between"
        self.count = 0

    def start_net(self, name):
        self.net = name
        self.pins = []
        self.length = 0
        self.wired = False
        self.previous = None
        self.state = "connections"

    def end_net(self):
        design = self.design
        design.connections[self.net] = self.pins
        if self.wired:
            design.wire_length[self.net] = self.length
        for instance, pin in self.pins:
            if instance in design.buffer_pins:
                design.buffer_pins[instance][pin] = self.net
        self.net = None
        self.count += 1
        self.state = "between"

    def point(self, words, i):
        close = i + 1
        while close < len(words) and close < i + 5 and words[close] != ")":
            close += 1
        if words[close : close + 1] != [")"]:
            raise CheckError("point not closed on its line")
        values = words[i + 1 : close]
        if len(values) == 3:
            int(values[2])
        elif len(values) != 2:
            raise CheckError(f"point '( {' '.join(values)} )' needs two coordinates")
        point = []
        for position, word in enumerate(values[:2]):
            if word == "*":
                if self.previous is None:
                    raise CheckError("'*' with no point before it")
                point.append(self.previous[position])
            else:
                point.append(int(word))
        return (point[0], point[1]), close + 1

    def line(self, words):
        i = 0
        count = len(words)
        while i < count:
            word = words[i]

            if self.state == "between":
                if word != "-" or i + 1 >= count:
                    raise CheckError("expected '- netName'")
                self.start_net(plain(words[i + 1]))
                i += 2
                continue

            if word == ";":
                self.end_net()
                i += 1
                continue

            if word == "+":
                if i + 1 >= count:
                    raise CheckError("'+' at the end of the line")
                keyword = words[i + 1]
                i += 2
                if keyword in WIRING:
                    self.wired = True
                    self.state = "layer"
                elif keyword in NET_PROPERTIES:
                    self.state = "property"
                else:
                    raise CheckError(f"unsupported net keyword '{keyword}'")
                continue

            if self.state == "connections":
                if word == "MUSTJOIN":
                    i += 1
                    continue
                if word != "(":
                    raise CheckError(f"unexpected '{word}' in the connections")
                close = i + 3
                if close + 1 < count and words[close] == "+" and words[close + 1] == "SYNTHESIZED":
                    close += 2
                if close >= count or words[close] != ")":
                    raise CheckError("connection not closed on its line")
                instance = words[i + 1]
                if instance == "*":
                    raise CheckError("wildcard connections are not supported")
                self.pins.append((plain(instance), plain(words[i + 2])))
                i = close + 1
                continue

            if self.state == "property":
                i += 1
                continue

            if self.state == "layer":
                if not NAME.match(word):
                    raise CheckError(f"expected a layer name, found '{word}'")
                self.previous = None
                self.state = "points"
                i += 1
                continue

            # Routing points, vias and patches
            # Only steps from one point to the next add length, so vias, RECT
            # patches, jumps to a VIRTUAL point and extension values count zero.
            if word == "(":
                point, i = self.point(words, i)
                if self.previous is not None:
                    self.length += abs(point[0] - self.previous[0]) + abs(point[1] - self.previous[1])
                self.previous = point
            elif word == "NEW":
                self.state = "layer"
                i += 1
            elif word == "TAPER":
                i += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                if i + 1 >= count:
                    raise CheckError(f"'{word}' without a value")
                i += 2
            elif word == "VIRTUAL":
                if words[i + 1 : i + 2] != ["("]:
                    raise CheckError("VIRTUAL without a point")
                self.previous, i = self.point(words, i + 1)
            elif word == "RECT":
                if self.previous is None:
                    raise CheckError("RECT with no point before it")
                if words[i + 1 : i + 2] != ["("] or words[i + 6 : i + 7] != [")"]:
                    raise CheckError("RECT not closed on its line")
                for value in words[i + 2 : i + 6]:
                    int(value)
                i += 7
            elif NAME.match(word) and self.previous is not None:
                i += 1
                if i < count and words[i] in ORIENTATIONS:
                    i += 1
            else:
                raise CheckError(f"unexpected '{word}' in the routing")


# One pass over the DEF

def read_def(path):
    design = Design()
    nets = NetParser(design)
    section = None
    declared = {}
    read = {"COMPONENTS": 0, "PINS": 0}
    seen = set()
    statement = []

    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    with handle:
        number = 0
        try:
            for number, text in enumerate(handle, 1):
                if "#" in text:
                    text = COMMENT.sub("", text)
                words = text.split()
                if not words:
                    continue
                first = words[0]

                if section is None:
                    if first in SECTIONS:
                        section = first
                        seen.add(section)
                        if len(words) > 1 and words[1].isdigit():
                            declared[section] = int(words[1])
                    elif first == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        design.units = int(words[3])
                    elif first == "BUSBITCHARS":
                        design.busbit = words[1].strip('"')
                    continue

                if first == "END" and len(words) > 1 and words[1] == section:
                    if section == "NETS" and nets.state != "between":
                        raise CheckError(f"net {nets.net} not closed before END NETS")
                    section = None
                    continue

                if section == "NETS":
                    nets.line(words)

                elif section == "COMPONENTS":
                    if first == "-":
                        name = plain(words[1])
                        master = words[2]
                        design.masters[name] = master
                        if BUFFER_MASTER.match(master):
                            design.buffer_pins[name] = {}
                        read["COMPONENTS"] += 1

                # Pin statements can span lines
                elif section == "PINS":
                    statement.extend(words)
                    if statement[-1] != ";":
                        continue
                    if statement[0] != "-" or len(statement) < 2:
                        raise CheckError("expected '- pinName'")
                    net = None
                    for k in range(len(statement) - 1):
                        if statement[k] == "+" and statement[k + 1] == "NET":
                            net = plain(statement[k + 2])
                    design.pin_nets[plain(statement[1])] = net
                    read["PINS"] += 1
                    statement = []

        except CheckError as error:
            raise CheckError(f"{path}:{number}: {error}")
        except UnicodeDecodeError:
            raise CheckError(f"{path}:{number + 1}: not text")
        except (ValueError, IndexError) as error:
            raise CheckError(f"{path}:{number}: cannot parse the line ({error})")

    # Completeness
    if section is not None:
        raise CheckError(f"{path} ends inside {section}")
    if design.units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in seen:
            raise CheckError(f"{path} has no {name} section")
    read["NETS"] = nets.count
    for name, count in read.items():
        if declared.get(name, count) != count:
            raise CheckError(f"{path} declares {declared[name]} {name} but holds {count}")
    return design


# Path from a port to its partition pin

def trace(design, port, target):
    if port not in design.pin_nets:
        raise CheckError("no such port in PINS")
    net = design.pin_nets[port]
    if net is None:
        raise CheckError("port has no NET in PINS")
    if net not in design.connections:
        raise CheckError(f"port net {net} not in NETS")
    inbound = port.startswith("scan_in")
    here = ("PIN", port)
    path = []
    buffers = 0

    while True:
        if net in path:
            raise CheckError(f"path loops back to net {net}")
        path.append(net)
        if net not in design.wire_length:
            raise CheckError(f"net {net} has no routing")

        if here not in design.connections[net]:
            raise CheckError(f"net {net} does not hold {' '.join(here)}")

        # Antenna diodes are not on the path
        others = []
        for instance, pin in design.connections[net]:
            if (instance, pin) == here:
                continue
            if design.masters.get(instance) == DIODE_MASTER and pin == "A":
                continue
            others.append((instance, pin))
        if len(others) != 1:
            listed = ", ".join(" ".join(other) for other in others) or "nothing"
            raise CheckError(f"net {net} reaches {listed}, expected one cell")
        instance, pin = others[0]

        if instance == "PIN":
            raise CheckError(f"path ends on port {pin}")
        master = design.masters.get(instance)
        if master is None:
            raise CheckError(f"net {net} names {instance}, which is not in COMPONENTS")
        if PARTITION_INSTANCE.match(instance):
            if (instance, pin) != target:
                raise CheckError(f"path ends on {instance} {pin}, expected {' '.join(target)}")
            length = sum(design.wire_length[name] for name in path)
            return path, buffers, length
        if not BUFFER_MASTER.match(master):
            raise CheckError(f"path meets {instance} ({master}), which is not a buffer or inverter")

        pins = design.buffer_pins[instance]
        if inbound:
            if pin != BUFFER_INPUT:
                raise CheckError(f"path enters {instance} ({master}) on {pin}")
            outputs = [name for name in BUFFER_OUTPUTS if name in pins]
            if len(outputs) != 1:
                raise CheckError(f"{instance} ({master}) has no connected output")
            here = (instance, outputs[0])
        else:
            if pin not in BUFFER_OUTPUTS:
                raise CheckError(f"path leaves {instance} ({master}) from {pin}")
            if BUFFER_INPUT not in pins:
                raise CheckError(f"{instance} ({master}) has no connected input")
            here = (instance, BUFFER_INPUT)
        net = pins[here[1]]
        buffers += 1


def main():
    parser = argparse.ArgumentParser(description="Routed length of the partitions' scan port nets")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--max-total", type=float, required=True, metavar="UM")
    parser.add_argument("--tsv", metavar="FILE")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
    except CheckError as error:
        print(f"scan_nets: {error}", file=sys.stderr)
        print("FAIL scan nets: not measured")
        return 1

    # Ports in chain order
    left, right = design.busbit[0], design.busbit[-1]
    rows = []
    errors = 0
    for kind in ("scan_in", "scan_out"):
        for chain in range(PARTITIONS * CHAINS_PER_PARTITION):
            partition, local = divmod(chain, CHAINS_PER_PARTITION)
            port = f"{kind}{left}{chain}{right}"
            target = (f"u_part{partition}", f"{kind}{left}{local}{right}")
            try:
                path, buffers, length = trace(design, port, target)
            except CheckError as error:
                print(f"{port:<13} error: {error}")
                errors += 1
                continue
            rows.append((kind, port, " ".join(target), len(path), buffers, length / design.units))

    if errors:
        print(f"scan_nets: {errors} of {2 * PARTITIONS * CHAINS_PER_PARTITION} ports not traced", file=sys.stderr)
        print("FAIL scan nets: not measured")
        return 1

    # Table and totals
    print(f"{'port':<13} {'partition pin':<22} {'nets':>4} {'buffers':>7} {'wire um':>10}")
    for kind, port, reached, nets, buffers, length in rows:
        print(f"{port:<13} {reached:<22} {nets:>4} {buffers:>7} {length:>10.2f}")
    totals = {}
    for kind in ("scan_in", "scan_out"):
        totals[kind] = sum(row[5] for row in rows if row[0] == kind)
    total = sum(totals.values())
    print()
    for kind, length in totals.items():
        print(f"{kind:<13} {length:>10.2f} um")
    print(f"{'all':<13} {total:>10.2f} um")

    if arguments.tsv:
        try:
            with open(arguments.tsv, "w") as handle:
                handle.write("port\tpartition_pin\tnets\tbuffers\twire_um\n")
                for kind, port, reached, nets, buffers, length in rows:
                    handle.write(f"{port}\t{reached}\t{nets}\t{buffers}\t{length:.3f}\n")
        except OSError as error:
            print(f"scan_nets: cannot write {arguments.tsv}: {error.strerror}", file=sys.stderr)
            print("FAIL scan nets: table not written")
            return 1

    if total > arguments.max_total:
        print(f"FAIL scan nets: {total:.1f} um, above {arguments.max_total:g} um")
        return 1
    print(f"PASS scan nets: {total:.1f} um, at most {arguments.max_total:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
