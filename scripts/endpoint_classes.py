#!/usr/bin/env python3
"""Setup end points grouped in classes of start and end register, from the
paths that flat timing writes (ENDPOINTS_JSON)."""

import argparse
import json
import re
import sys


def register_class(pin):
    # Bit indices and copies fold into one class, the pin name stays for macros and ports
    instance, _, pin_name = pin.rpartition("/")
    if not instance:
        return re.sub(r"\[\d+\]", "[*]", pin)
    name = re.sub(r"\$_[A-Z0-9_]+$", "", instance)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"^u_part\d", "u_part*", name)
    if "u_macro" in name or name.startswith("u_part*") and "/" not in name:
        return name + "/" + re.sub(r"\[\d+\]", "[*]", pin_name)
    return name


def path_figures(check):
    launch_path = check.get("source_clock_path") or [{"arrival": 0.0}]
    capture_path = check.get("target_clock_path") or [{"arrival": 0.0}]
    launch = launch_path[-1]["arrival"]
    capture = capture_path[-1]["arrival"]
    points = check["source_path"]
    cell = 0.0
    wire = 0.0
    depth = 0
    slowest = (0.0, 0.0)
    previous = None
    for point in points:
        if previous is None:
            # Clock to output of the start register, or the input's delay at a port
            if "/" in point["pin"]:
                cell += point["arrival"] - launch
                slowest = (point["arrival"] - launch, point.get("capacitance", 0.0))
            previous = point
            continue
        step = point["arrival"] - previous["arrival"]
        if point.get("instance") and point.get("instance") == previous.get("instance"):
            cell += step
            depth += 1
            if step > slowest[0]:
                slowest = (step, point.get("capacitance", 0.0))
        else:
            wire += step
        previous = point
    return {"depth": depth, "cell": cell, "wire": wire, "skew": capture - launch, "slowest": slowest}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="JSON paths of report_checks -format json")
    parser.add_argument("--below", type=float, required=True, help="slack bound in ns; classes count end points under it")
    parser.add_argument("--min-count", type=int, default=0, help="fail when fewer end points are read")
    args = parser.parse_args()

    with open(args.paths) as file:
        checks = json.load(file).get("checks")
    if checks is None:
        print(f"FAIL endpoint classes: no checks in {args.paths}")
        return 1

    classes = {}
    for check in checks:
        slack = check["slack"] * 1e9
        if slack >= args.below:
            continue
        key = (register_class(check["startpoint"]), register_class(check["endpoint"]))
        entry = classes.setdefault(key, {"count": 0, "negative": 0, "worst": None})
        entry["count"] += 1
        entry["negative"] += slack < 0
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, check)

    if len(checks) < args.min_count:
        print(f"FAIL endpoint classes: {len(checks)} paths read, at least {args.min_count} expected")
        return 1

    header = f"{'worst ns':>9} {'ends':>5} {'neg':>4} {'depth':>5} {'cell %':>6} {'wire %':>6} {'skew ns':>7} {'stage ns':>8} {'load fF':>7}  start -> end"
    print(header)
    for key, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, check = entry["worst"]
        figures = path_figures(check)
        total = figures["cell"] + figures["wire"]
        cell_share = 100.0 * figures["cell"] / total if total > 0 else 0.0
        print(f"{slack:9.3f} {entry['count']:5d} {entry['negative']:4d} {figures['depth']:5d} {cell_share:6.1f} "
              f"{100.0 - cell_share if total > 0 else 0.0:6.1f} {figures['skew'] * 1e9:7.3f} "
              f"{figures['slowest'][0] * 1e9:8.3f} {figures['slowest'][1] * 1e15:7.1f}  {key[0]} -> {key[1]}")
    ends = sum(entry["count"] for entry in classes.values())
    print(f"{ends} end points under {args.below} ns in {len(classes)} classes, "
          f"{sum(entry['negative'] for entry in classes.values())} negative")
    return 0


if __name__ == "__main__":
    sys.exit(main())
