#!/usr/bin/env python3
"""Design description of a patched copy of the tree, for sign-off from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("root", help="the copy's folder, from the project's root")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(arguments.root, path)
        if not os.path.exists(copied):
            raise SystemExit(f"eco_design: {copied} does not exist")
        return copied

    # Sources, bench and model come from the copy. The bench includes its
    # parts by their paths from the root, so the copy's root leads the bench's
    # include folders. It reads its case files from the project's root, which
    # the patch does not change.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [arguments.root] + [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
