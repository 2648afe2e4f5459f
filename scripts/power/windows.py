#!/usr/bin/env python3
# Power windows of a bench run, from the edges that the probe printed
import argparse
import sys

SIGNALS = {
    "map": "MAP",
    "capture": "AFE",
    "readout": "READOUT",
    "clear": "CLEAR",
    "bist": "BIST",
}
BUSY = ["AFE", "CAPTURE", "MAP", "CLEAR", "READOUT", "BIST"]


def fail(message):
    print(f"FAIL window: {message}")
    sys.exit(1)


# Lines such as "MAP_WINDOW start_ns 15165.625", in order of time
def read_edges(path):
    edges = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0].endswith("_WINDOW") and fields[1] in ("start_ns", "end_ns"):
            try:
                edges.append((fields[0][:-7], fields[1] == "start_ns", float(fields[2])))
            except ValueError:
                fail(f"{path}: cannot parse {line}")
    ends = [time for signal, _, time in edges if signal == "RUN"]
    if len(ends) != 1:
        fail(f"{path}: no end of run")
    return edges, ends[0]


def high_intervals(edges, signal, end):
    intervals = []
    start = None
    for name, level, time in edges:
        if name != signal:
            continue
        if level and start is None:
            start = time
        elif not level and start is not None:
            intervals.append((start, time))
            start = None
    if start is not None:
        intervals.append((start, end))
    return intervals


# Longest stretch after reset in which nothing is busy and no sample comes
def idle_window(edges, end):
    resets = [time for signal, _, time in edges if signal == "RESET"]
    if not resets:
        fail("the core reset never ends")
    busy = sorted(interval for signal in BUSY for interval in high_intervals(edges, signal, end))
    best = (0.0, 0.0)
    free_from = resets[0]
    for start, stop in busy + [(end, end)]:
        if start > free_from and start - free_from > best[1] - best[0]:
            best = (free_from, start)
        free_from = max(free_from, stop)
    if best[1] <= best[0]:
        fail("no stretch of the run is idle")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edges")
    parser.add_argument("windows", nargs="+", help="run, idle, a name in SIGNALS, or NAME=START:END in ns")
    parser.add_argument("--output", required=True)
    parser.add_argument("--times", required=True)
    arguments = parser.parse_args()

    edges, end = read_edges(arguments.edges)
    windows = []
    for window in arguments.windows:
        if "=" in window:
            name, span = window.split("=", 1)
            try:
                start, stop = (float(value) for value in span.split(":"))
            except ValueError:
                fail(f"{window} is not NAME=START:END")
        elif window == "run":
            name, start, stop = window, 0.0, end
        elif window == "idle":
            name = window
            start, stop = idle_window(edges, end)
        elif window in SIGNALS:
            intervals = high_intervals(edges, SIGNALS[window], end)
            if not intervals:
                fail(f"no {window} in the run")
            name, (start, stop) = window, intervals[0]
        else:
            fail(f"unknown window {window}")
        if not 0.0 <= start < stop <= end:
            fail(f"{name} from {start:.3f} to {stop:.3f} ns lies outside the run (0 to {end:.3f} ns)")
        windows.append((name, start, stop))

    # Activity files are written at each start and stop, and at the end
    with open(arguments.output, "w") as output:
        for name, start, stop in windows:
            stop_label = "end" if stop == end else f"{stop:.3f}"
            output.write(f"{name} {start:.3f} {stop:.3f} {start:.3f} {stop_label}\n")
            print(f"window {name}: {start:.3f} to {stop:.3f} ns ({(stop - start) / 1000.0:.3f} us)")
    times = sorted({start for _, start, _ in windows} | {stop for _, _, stop in windows if stop != end} | {0.0})
    with open(arguments.times, "w") as output:
        output.write("".join(f"{time:.3f}\n" for time in times))


if __name__ == "__main__":
    main()
