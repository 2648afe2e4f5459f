#!/usr/bin/env python3
"""Power and drop figures of sign-off runs side by side, one column a run."""

import argparse
import json
import re
import sys

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]


class InputError(Exception):
    pass


def read_run(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") != "pass":
            raise InputError(f"{path}: check {name} did not pass")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise InputError(f"{path}: no figure {missing[0]}")
    values = {name: figures[name] for name in FIGURES}
    for item in checks["ir"].get("items", []):
        net = item["name"].split("/")[-1]
        match = re.match(r"([\d.]+) % ", item["text"])
        if not match:
            raise InputError(f"{path}: unread drop {item['text']}")
        values[f"drop_{net.lower()}_pct"] = float(match.group(1))
    for net in ("vdd", "vss"):
        if f"drop_{net}_pct" not in values:
            raise InputError(f"{path}: no drop of {net.upper()}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=report.json")
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    columns = []
    for item in args.runs:
        if "=" not in item:
            raise InputError(f"{item}: expected LABEL=report.json")
        label, path = item.split("=", 1)
        columns.append((label, read_run(path)))

    rows = FIGURES + ["drop_vdd_pct", "drop_vss_pct"]
    with open(args.tsv, "w") as table:
        table.write("figure\t" + "\t".join(label for label, _ in columns) + "\n")
        for row in rows:
            table.write(row + "\t" + "\t".join(f"{values[row]:.6g}" for _, values in columns) + "\n")
    width = max(len(label) for label, _ in columns)
    for label, values in columns:
        print(f"{label:{width}}  {values['power_mw']:8.3f} mW  drop {values['drop_vdd_pct']:.3f}% / "
              f"{values['drop_vss_pct']:.3f}%")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_measures: {error}", file=sys.stderr)
        sys.exit(1)
