#!/usr/bin/env python3
"""Compare the port traces of two builds of the bench, run by run."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\d+) (clk|reg_clk) (\d+\.\d{3}) ([0-9a-fxz]{31})$")
END = re.compile(r"^end (\d+) clk edges$")

# Port fields of the trace word, most significant first
FIELDS = [("scan_out", 24), ("map_data", 64), ("map_valid", 1), ("map_last", 1), ("reg_ack", 1), ("reg_rdata", 32)]


def read_trace(path):
    """Port changes of a trace, and its clk edges or None where its run did not finish."""
    lines = path.read_text().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    end = END.match(lines[-1])
    if end:
        lines = lines[:-1]
    changes = []
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path} line {number} is not read: {line!r}")
        changes.append(match.groups())
    return changes, int(end.group(1)) if end else None


def fields(word):
    bits = bin(int(word, 16))[2:].zfill(124)[1:] if "x" not in word and "z" not in word else None
    if bits is None:
        return {"unknown": word}
    values = {}
    position = 0
    for name, width in FIELDS:
        values[name] = hex(int(bits[position:position + width], 2))
        position += width
    return values


def compare(reference, candidate):
    (ref_changes, ref_edges), (new_changes, new_edges) = read_trace(reference), read_trace(candidate)
    for ref, new in zip(ref_changes, new_changes):
        if ref != new:
            ref_fields, new_fields = fields(ref[3]), fields(new[3])
            ports = [name for name in ref_fields if ref_fields.get(name) != new_fields.get(name)]
            return (f"differ at or before clk edge {min(int(ref[0]), int(new[0]))}, {min(float(ref[2]), float(new[2])):.3f} ns: "
                    + ", ".join(f"{port} {ref_fields.get(port)} against {new_fields.get(port)}" for port in ports))
    for path, edges in ((reference, ref_edges), (candidate, new_edges)):
        if edges is None:
            return f"{path} has no end line, so its run did not finish"
    if len(ref_changes) != len(new_changes) or ref_edges != new_edges:
        return f"differ in length: {len(ref_changes)} and {len(new_changes)} changes, {ref_edges} and {new_edges} clk edges"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder of the reference build's traces")
    parser.add_argument("candidate", type=Path, help="folder of the candidate build's traces")
    parser.add_argument("runs", nargs="+", help="trace file names, one per run")
    args = parser.parse_args()

    failed = 0
    for run in args.runs:
        try:
            difference = compare(args.reference / run, args.candidate / run)
        except (OSError, ValueError) as error:
            print(f"FAIL {run}: {error}")
            failed += 1
            continue
        if difference:
            print(f"FAIL {run}: {difference}")
            failed += 1
        else:
            changes, edges = read_trace(args.candidate / run)
            print(f"same {run}: {edges} clk edges, {len(changes)} port changes")

    if failed:
        print(f"PORT COMPARE FAIL: {failed} of {len(args.runs)} runs")
        return 1
    print(f"PORT COMPARE PASS: {len(args.runs)} runs, every port equal at every edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
