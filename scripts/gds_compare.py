#!/usr/bin/env python3
"""Compares two GDS files by their content: cells, layers, shapes,
instances and texts, leaving out the dates that a GDS header carries.
Exit 0 if they are the same, 1 if not, 2 if a file can't be read.

    $PYTHON_EXE scripts/gds_compare.py A.gds B.gds
"""
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_compare: can't read {path}: {error}")
            sys.exit(2)
        if layout.cells() == 0:
            print(f"gds_compare: {path} has no cell")
            sys.exit(2)
        layouts.append(layout)
    diff = kdb.LayoutDiff()
    same = diff.compare(layouts[0], layouts[1], 0)
    cells = [layout.cells() for layout in layouts]
    if same:
        print(f"gds_compare: SAME {sys.argv[1]} and {sys.argv[2]} ({cells[0]} cells)")
        sys.exit(0)
    print(f"gds_compare: DIFFER {sys.argv[1]} ({cells[0]} cells) and {sys.argv[2]} ({cells[1]} cells)")
    sys.exit(1)


if __name__ == "__main__":
    main()
