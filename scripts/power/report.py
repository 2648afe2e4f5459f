#!/usr/bin/env python3
# Power table of a bench run by window and instance, with the block's sum
import argparse
import json
import re
import sys

COLUMNS = ["total", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
GROUPS = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Burst at 800 Hz: 512 samples at 20 MS/s, then the map
BURST_US = 1250.0
CAPTURE_US = 25.6


def fail(message):
    print(f"FAIL power report: {message}")
    sys.exit(1)


def read_power(folder, window, instance):
    path = f"{folder}/{window}/{instance}.json"
    try:
        groups = json.load(open(path))
        counts = open(f"{path}.annotation").read()
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    row = {name: 1000.0 * groups["Total"][name] for name in ("total", "internal", "switching", "leakage")}
    for column, group in GROUPS.items():
        row[column] = 1000.0 * groups[group]["total"]
    annotated = re.search(r"saif\s+(\d+)", counts)
    missed = re.search(r"unannotated\s+(\d+)", counts)
    if not annotated or not missed:
        fail(f"no annotation counts in {path}.annotation")
    row["annotated"] = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(missed.group(1)))
    return row


def print_row(label, row):
    figures = " ".join(f"{row[column]:9.3f}" for column in COLUMNS)
    annotated = f"{row['annotated']:7.2f}" if "annotated" in row else "       "
    print(f"{label:<30} {figures} {annotated}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--signoff", nargs=2, metavar=("PARTITION_REPORT", "BLOCK_REPORT"))
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--burst", action="store_true")
    arguments = parser.parse_args()

    windows = []
    for line in open(f"{arguments.folder}/windows.txt"):
        name, start, stop = line.split()[:3]
        windows.append((name, float(start), float(stop)))

    # Each instance, and the block as the top's own cells plus every copy
    print(f"{'window / instance, mW':<30} " + " ".join(f"{column:>9}" for column in COLUMNS) + "  annot%")
    table = {}
    with open(arguments.tsv, "w") as tsv:
        tsv.write("window\tstart_ns\tend_ns\tinstance\t" + "\t".join(f"{column}_mw" for column in COLUMNS) + "\tannotated_percent\n")
        for name, start, stop in windows:
            rows = {instance: read_power(arguments.folder, name, instance) for instance in arguments.instances}
            if "top" in rows and all(partition in rows for partition in PARTITIONS):
                rows["block"] = {column: sum(rows[instance][column] for instance in ["top"] + PARTITIONS) for column in COLUMNS}
            for instance, row in rows.items():
                print_row(f"{name} / {instance}", row)
                figures = "\t".join(f"{row[column]:.4f}" for column in COLUMNS)
                tsv.write(f"{name}\t{start:.3f}\t{stop:.3f}\t{instance}\t{figures}\t{row.get('annotated', 0.0):.2f}\n")
            table[name] = (rows, (stop - start) / 1000.0)

    # Against sign-off's figures of the whole run, partitions counted as macros at the block
    failed = False
    if arguments.signoff:
        if "run" not in table or "block" not in table["run"][0]:
            fail("the comparison needs the run window of the top and every copy")
        rows = table["run"][0]
        block = dict(rows["top"])
        block["macro"] += sum(rows[partition]["total"] for partition in PARTITIONS)
        block["total"] = rows["block"]["total"]
        print("\nagainst sign-off, whole run, mW")
        for label, row, path in (("u_part0", rows["u_part0"], arguments.signoff[0]), ("block", block, arguments.signoff[1])):
            try:
                figures = json.load(open(path))["figures"]
            except (OSError, ValueError, KeyError) as error:
                fail(f"cannot read sign-off figures in {path}: {error}")
            reference = {column: figures[f"{column}_power_mw"] for column in COLUMNS if column != "total"}
            reference["total"] = figures["power_mw"]
            print_row(f"{label}, this script", row)
            print_row(f"{label}, sign-off", reference)
            difference = 100.0 * (row["total"] / reference["total"] - 1.0)
            verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} power agreement {label}: {difference:+.2f} % against sign-off (limit {arguments.tolerance} %)")

    # Mean over one burst period. The bench sends a sample every cycle and the
    # AFE one in eight, so the capture's power above idle is spread over 25.6 us.
    if arguments.burst:
        needed = ["capture", "map", "idle", "readout"]
        if any(name not in table for name in needed):
            fail(f"the burst needs the windows {', '.join(needed)}")
        map_us = table["map"][1]
        readout_us = table["readout"][1]
        bench_capture_us = table["capture"][1]
        print(f"\nburst of {BURST_US} us: capture {CAPTURE_US} us, map {map_us:.1f} us, readout {readout_us:.1f} us, idle the rest, mW")
        for instance in table["map"][0]:
            power = {name: table[name][0][instance]["total"] for name in needed}
            capture_energy = power["idle"] * CAPTURE_US + (power["capture"] - power["idle"]) * bench_capture_us
            for readout in (False, True):
                idle_us = BURST_US - CAPTURE_US - map_us - (readout_us if readout else 0.0)
                base = power["map"] * map_us + power["idle"] * idle_us + (power["readout"] * readout_us if readout else 0.0)
                spread = (base + capture_energy) / BURST_US
                dense = (base + power["capture"] * CAPTURE_US) / BURST_US
                label = "with readout" if readout else "no readout"
                print(f"{instance:<8} {label:<13} {spread:9.3f}  (capture at the bench's rate for {CAPTURE_US} us: {dense:.3f})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
