#!/usr/bin/env python3
"""Verdict of the register port reset timing sweep, from the bench logs and the timing violations."""

import argparse
import re
import sys

FIRST_STAGE = re.compile(r"(^|\.)u_\w+_sync\.stage1\$")
TRIAL = re.compile(r"^trial (\w+) offset (-?\d+) ps from ([\d.]+) to ([\d.]+) ns, "
                   r"reg_rst_n low from ([\d.]+) to ([\d.]+) ns$")
FAILURE = re.compile(r"^reg reset timing: FAIL (\w+) offset (-?\d+) ps:(.*)$")
OTHER_FAILURE = re.compile(r"^reg reset timing: FAIL (.*)$")
SWEEP = re.compile(r"^sweep from ([\d.]+) ns$")
CLOSING = re.compile(r"^bench: (\d+) trials, (\d+) failures$")


# A flop whose asynchronous clear is asserted ignores its data, so a data
# check on it while reg_rst_n is low is void: the clear overrides whatever
# the edge took. The flops that reg_rst_n clears are found in the netlist,
# through buffers, the reset multiplexers in functional mode (input A0) and
# flops that it clears in turn, whose outputs then hold their loads' clears.
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def cleared_flops(path, port):
    drivers, flops = {}, {}
    with open(path) as netlist:
        for statement in netlist.read().split(";"):
            match = STATEMENT.match(statement)
            if not match:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            pins = dict(CONNECTION.findall(match.group(3)))
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    drivers[net] = (cell, pins)
            if "RESET_B" in pins:
                flops[name] = pins["RESET_B"]

    known = {}

    def cleared(net):
        if net == port:
            return True
        if net in known:
            return known[net]
        known[net] = False
        cell, pins = drivers.get(net, ("", {}))
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            known[net] = cleared(pins.get("A", ""))
        elif re.match(r"sg13g2_mux2", cell):
            known[net] = cleared(pins.get("A0", ""))
        elif "RESET_B" in pins:
            known[net] = cleared(pins["RESET_B"])
        return known[net]

    return {name for name, net in flops.items() if cleared(net)}


def read_job(folder, kinds, failures, problems):
    """Trial windows of one run, in ns; its failures go in by offset."""
    windows = []
    start = None
    closed = False
    try:
        log = open(f"{folder}/sim.log")
    except OSError:
        problems.append(f"{folder}: no log")
        return windows, start
    for line in log:
        line = line.rstrip("\n")
        if match := TRIAL.match(line):
            kind, offset = match.group(1), int(match.group(2))
            windows.append((float(match.group(3)), float(match.group(4)), kind, offset,
                            float(match.group(5)), float(match.group(6))))
            kinds.setdefault(kind, set()).add(offset)
        elif match := FAILURE.match(line):
            failures.setdefault(int(match.group(2)), []).append(f"{match.group(1)}:{match.group(3)}")
        elif match := OTHER_FAILURE.match(line):
            problems.append(f"{folder}: {match.group(1)}")
        elif match := SWEEP.match(line):
            start = float(match.group(1))
        elif CLOSING.match(line):
            closed = True
    if not closed:
        problems.append(f"{folder}: the run did not finish")
    if start is None:
        problems.append(f"{folder}: the sweep did not start")
    return windows, start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first-ps", type=int, required=True)
    parser.add_argument("--last-ps", type=int, required=True)
    parser.add_argument("--step-ps", type=int, required=True)
    parser.add_argument("--kinds", default="grid,clear")
    parser.add_argument("--annotation-failures", type=int, required=True,
                        help="SDF entries that the simulator did not apply, or files it did not read")
    parser.add_argument("--netlist", required=True, help="netlist of the top, for the flops that reg_rst_n clears")
    parser.add_argument("jobs", nargs="+", help="CORNER=FOLDER, each folder holding sim.log and violations.tsv")
    args = parser.parse_args()

    problems = []
    if args.annotation_failures:
        problems.append(f"{args.annotation_failures} SDF annotation failures")
    corners = {}
    for job in args.jobs:
        corner, _, folder = job.partition("=")
        corners.setdefault(corner, []).append(folder)

    wanted = set(range(args.first_ps, args.last_ps + 1, args.step_ps))
    held = cleared_flops(args.netlist, "reg_rst_n")
    if not held:
        problems.append(f"no flop cleared by reg_rst_n in {args.netlist}")
    failing = 0
    for corner, folders in corners.items():
        kinds, failures = {}, {}
        startup = 0
        ignored = 0
        void = 0
        for folder in folders:
            windows, start = read_job(folder, kinds, failures, problems)
            try:
                rows = open(f"{folder}/violations.tsv").read().splitlines()
            except OSError:
                problems.append(f"{folder}: no violation list")
                continue
            for row in rows:
                fields = row.split("\t")
                if len(fields) != 3 or not fields[0].isdigit():
                    problems.append(f"{folder}: unread violation {row!r}")
                    continue
                time_ns = int(fields[0]) / 1000.0
                instance, check = fields[1], fields[2]
                if start is None or time_ns < start:
                    startup += 1
                    continue
                if FIRST_STAGE.search(instance):
                    ignored += 1
                    continue
                trial = next((window for window in windows if window[0] <= time_ns < window[1]), None)
                if trial is None:
                    problems.append(f"{folder}: {check} on {instance} at {time_ns:.3f} ns, outside every trial")
                    continue
                _, _, kind, offset, fall, rise = trial
                if check in ("$setup", "$hold") and instance in held and fall <= time_ns <= rise:
                    void += 1
                    continue
                text = f"{kind}: {check} on {instance} at {time_ns:.3f} ns"
                if text not in failures.setdefault(offset, []):
                    failures[offset].append(text)

        # Every offset of the sweep, for every kind of access
        for kind in args.kinds.split(","):
            missing = wanted - kinds.get(kind, set())
            if missing:
                problems.append(f"{corner} {kind}: {len(missing)} offsets not run, the first {min(missing)} ps")

        for offset in sorted(failures):
            print(f"reg reset timing: FAIL {corner} offset {offset} ps: {'; '.join(failures[offset])}")
        tested = sum(len(offsets & wanted) for offsets in kinds.values())
        print(f"reg reset timing {corner}: {tested} trials over {len(wanted)} offsets, {len(failures)} offsets failing, "
              f"{startup} violations before the sweep, {ignored} on synchronizer first stages, "
              f"{void} data checks void on flops held in clear")
        failing += len(failures)

    for problem in problems:
        print(f"reg reset timing: FAIL {problem}")
    if failing or problems:
        print("REG RESET TIMING FAIL")
        sys.exit(1)
    print("REG RESET TIMING PASS")


if __name__ == "__main__":
    main()
