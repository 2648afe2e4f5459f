#!/usr/bin/env python3
"""Per-instance power of a level summed by register group, unit and class."""

import argparse
import re
import sys
from collections import defaultdict

CLASSES = ["clock tree", "clock gates", "flops", "memories", "hold buffers", "repair buffers",
           "port buffers", "spare cells", "logic"]
MACROS = {"RM_IHPSG13_1P_256x64_c2_bm_bist": "A_DOUT"}


class InputError(Exception):
    pass


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    if not outputs:
        raise InputError("no output pin found in the Liberty files")
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"^\s*module\s+\w+.*?;(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        raise InputError(f"{path}: no module")
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?:,|\s*$)", re.S)
    for match in statement.finditer(body.group(1)):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in connection.findall(pins)})
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells


def register_name(instance):
    name = re.sub(r"\$_\w+_$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(group):
    name = re.sub(r"\[\d+\]", "[*]", group)
    name = re.sub(r"^u_strip_[ab]\.", "u_strip_*.", name)
    return name


def classify(name, cell, is_flop):
    if cell in MACROS:
        return "memories"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if is_flop:
        return "flops"
    if name.startswith("clkbuf_") or name.startswith("clkload") or "_clock_delay" in name:
        return "clock tree"
    if name.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if re.match(r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d+", name):
        return "repair buffers"
    if re.match(r"(input|output)\d+|\w+_port\d+$", name):
        return "port buffers"
    return "logic"


def parse_activity(path):
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    if not toggles:
        raise InputError(f"{path}: no pin activity")
    return toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--activity", nargs="*", default=[], help="PHASE=FILE, pin activity of a run or window")
    parser.add_argument("--clock-ns", type=float, required=True)
    parser.add_argument("--groups", required=True, help="TSV by register group")
    parser.add_argument("--units", required=True, help="TSV by unit, generate indices folded")
    parser.add_argument("--classes", required=True, help="TSV by class")
    parser.add_argument("--source", required=True, help="what the figures come from, for the first line")
    args = parser.parse_args()

    power = read_instances(args.instances)
    outputs = liberty_outputs(args.liberty)
    cells = read_netlist(args.netlist)
    missing = [name for name, (cell, _) in cells.items() if cell.startswith("sg13g2") and name not in power
               and not cell.startswith("sg13g2_fill") and not cell.startswith("sg13g2_decap")]
    if missing:
        raise InputError(f"{len(missing)} netlist cells have no power, first {missing[0]}")

    # drivers and loads
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) or (cell in MACROS and pin.startswith(MACROS[cell])):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    flops = {name for name, (cell, _) in cells.items()
             if "CLK" in cells[name][1] and not cell.startswith("sg13g2_slgcp") and cell not in MACROS}

    # gated flops: clock net traced back through buffers to a gate
    def clock_source(net):
        seen = 0
        while net in driver and seen < 64:
            name = driver[net]
            cell, pins = cells[name]
            if cell.startswith("sg13g2_slgcp"):
                return name
            if not re.match(r"sg13g2_(buf|inv)_", cell):
                return None
            net = pins.get("A")
            seen += 1
        return None

    group_of = {}
    gated = {}
    for name in flops:
        if name.startswith("spare_"):
            group_of[name] = "spare_flops"
        else:
            group_of[name] = register_name(name)
        gated[name] = clock_source(cells[name][1]["CLK"])

    # logic cells charged to the register whose input cone holds them
    owner = {}
    stack = []
    for name in sorted(flops) + sorted(n for n, (c, _) in cells.items() if c in MACROS):
        cell, pins = cells[name]
        root = group_of.get(name, name)
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) or pin == "CLK" or pin.startswith("A_DOUT"):
                continue
            stack.append((net, root))
        while stack:
            net, root = stack.pop()
            source = driver.get(net)
            if source is None or source in owner or source in flops or cells[source][0] in MACROS:
                continue
            owner[source] = root
            scell, spins = cells[source]
            for pin, inet in spins.items():
                if pin not in outputs.get(scell, ()):
                    stack.append((inet, root))

    # leaf clock power shared among the sinks of each clock net
    sinks = defaultdict(int)
    for name in flops:
        sinks[cells[name][1]["CLK"]] += 1
    def leaf_share(name):
        net = cells[name][1]["CLK"]
        source = driver.get(net)
        if source is None or source not in power:
            return 0.0
        return power[source][4] / sinks[net]

    # sums
    phases = [item.split("=", 1) for item in args.activity]
    activity = {phase: parse_activity(path) for phase, path in phases}
    hertz = 1e9 / args.clock_ns
    groups = defaultdict(lambda: defaultdict(float))
    classes = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or cell == "upam_part":
            continue
        kind = classify(name, cell, name in flops)
        classes[kind]["cells"] += 1
        classes[kind]["mw"] += total * 1e3
        if name in flops:
            group = groups[group_of[name]]
            group["flops"] += 1
            group["gated"] += 1 if gated[name] else 0
            group["flop_mw"] += total * 1e3
            group["leaf_mw"] += leaf_share(name) * 1e3
            for phase, toggles in activity.items():
                group[f"q_{phase}"] += toggles.get(f"{name}.Q", 0.0) / hertz
        elif kind == "logic" and name in owner:
            groups[owner[name]]["logic_mw"] += total * 1e3
        elif kind == "memories":
            groups[name]["macro_mw"] += total * 1e3

    columns = ["flops", "gated", "flop_mw", "leaf_mw", "logic_mw", "macro_mw"] + [f"q_{phase}" for phase, _ in phases]
    heading = f"# Generated by scripts/power_groups.py from {args.source}\n"
    with open(args.groups, "w") as table:
        table.write(heading)
        table.write("group\tunit\t" + "\t".join(columns) + "\n")
        for name in sorted(groups):
            values = groups[name]
            row = [f"{values[column] / (max(values['flops'], 1) if column.startswith('q_') else 1):.6g}"
                   for column in columns]
            table.write(f"{name}\t{unit_of(name)}\t" + "\t".join(row) + "\n")

    units = defaultdict(lambda: defaultdict(float))
    for name, values in groups.items():
        for column in columns:
            units[unit_of(name)][column] += values[column]
    with open(args.units, "w") as table:
        table.write(heading)
        table.write("unit\t" + "\t".join(columns) + "\n")
        for name in sorted(units, key=lambda unit: -(units[unit]["flop_mw"] + units[unit]["logic_mw"])):
            values = units[name]
            row = []
            for column in columns:
                value = values[column]
                if column.startswith("q_") and values["flops"]:
                    value /= values["flops"]
                row.append(f"{value:.6g}")
            table.write(f"{name}\t" + "\t".join(row) + "\n")

    with open(args.classes, "w") as table:
        table.write(heading)
        table.write("class\tcells\tmw\n")
        for kind in CLASSES:
            table.write(f"{kind}\t{classes[kind]['cells']:.0f}\t{classes[kind]['mw']:.4f}\n")
    total = sum(values["mw"] for values in classes.values())
    print(f"power_groups: {len(groups)} groups, {len(flops)} flops, {total:.3f} mW in {len(power)} instances")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)
