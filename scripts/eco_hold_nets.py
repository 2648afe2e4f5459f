"""Hold every routed net of a metal-only ECO but the changed ones.

Reads the technology and cell LEFs and the ECO's edited DEF, turns each net
that has wires and is not listed in the changed-nets file into a special net
whose wires and vias become special shapes of the same size and place, and
writes the result. The router then sees those shapes as fixed and routes
the changed nets alone. Run with the router's Python:
    openroad -python -exit eco_hold_nets.py --lef A.lef ... --def IN.def
        --changed eco_nets.txt --out OUT.def
"""
import argparse
import re
import sys

import odb


RECT = re.compile(r"(?:ROUTED|NEW) (\w+)[^()\n]*\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def wire_patches(def_file):
    """The router's patches (RECT in a net's wiring) by net, from the DEF's
    text: the wire iterator of the database leaves them out."""
    text = open(def_file).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    patches = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        for match in RECT.finditer(entry):
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            patches.setdefault(name, []).append(
                (layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
    return patches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        sys.exit("eco_hold_nets: no changed net listed")

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()

    for name in changed:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco_hold_nets: changed net {name} is not in the DEF")
        if net.getWire() is not None:
            sys.exit(f"eco_hold_nets: changed net {name} still has wires")

    changed = set(changed)
    patches = wire_patches(args.def_file)
    tech = db.getTech()
    for name in patches:
        if block.findNet(name) is None:
            sys.exit(f"eco_hold_nets: patched net {name} of the DEF is not in the database")
    held = 0
    shapes = 0
    patched = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getName() in changed:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        path_itr = odb.dbWirePathItr()
        path_itr.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    point = path_shape.point
                    box = odb.dbSBox_create(swire, via, point.getX(), point.getY(), "NONE")
                    if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != \
                            (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                        sys.exit(f"eco_hold_nets: via of {net.getName()} at {point.getX()} {point.getY()} "
                                 "does not keep its place")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
        for layer_name, x1, y1, x2, y2 in patches.get(net.getName(), []):
            layer = tech.findLayer(layer_name)
            if layer is None:
                sys.exit(f"eco_hold_nets: no layer {layer_name}")
            odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
            patched += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        held += 1

    expected = sum(len(rects) for name, rects in patches.items() if name not in changed)
    if patched != expected:
        sys.exit(f"eco_hold_nets: {patched} of {expected} patches held")
    odb.write_def(block, args.out)
    print(f"eco_hold_nets: {held} nets held as {shapes} wire and via shapes and {patched} patches, "
          f"{len(changed)} nets left to route")


if __name__ == "__main__":
    main()
