#!/usr/bin/env python3
"""Bad copies of a clock table, each of which the clock check must refuse."""

import sys
from pathlib import Path


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    lines = source.read_text().splitlines()
    head, rows = lines[:2], lines[2:]
    registers = [number for number, row in enumerate(rows) if row.startswith("register\t")]
    if len(registers) < 2:
        sys.exit(f"{source} lists fewer than two registers")
    first, middle = registers[0], registers[len(registers) // 2]

    moved = list(rows)
    kind, name, clock, time = moved[first].split("\t")
    moved[first] = "\t".join([kind, name, clock, f"{float(time) + 0.06:.4f}"])

    missing = rows[:middle] + rows[middle + 1:]

    kind, name, clock, time = rows[middle].split("\t")
    extra = rows + ["\t".join([kind, name + "_copy", clock, time])]

    unread = list(rows)
    unread[middle] = "\t".join([kind, name, time])

    cut = rows[:len(rows) // 2]

    for case, body in [("moved", moved), ("missing", missing), ("extra", extra), ("unread", unread), ("cut", cut)]:
        (folder / f"{case}.tsv").write_text("\n".join(head + body) + "\n")


if __name__ == "__main__":
    main()
