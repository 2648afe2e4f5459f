#!/usr/bin/env python3
# A block's GDS read back against its LEF abstract, both in KLayout

import argparse
import os
import sys

import klayout.db as db


def fail(failures, message):
    failures.append(message)
    print(f"FAIL {message}")


def label_layers(map_file):
    """Label layer of each metal, from the NAME lines of the layer map"""
    labels = {}
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
                labels[fields[1].split("/")[0]] = (int(fields[2]), int(fields[3]))
    return labels


def read_abstract(path, technology, base, cell_name):
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(base, lefdef.map_file)
    lefdef.lef_files = []
    lefdef.produce_pin_names = True
    lefdef.pin_property_name = "pin"
    layout = db.Layout()
    layout.read(path, options)
    return layout, layout.cell(cell_name), lefdef.map_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--chip-layers", nargs="+", required=True, help="layers that the chip keeps")
    args = parser.parse_args()
    failures = []

    technology = db.Technology()
    technology.load(args.technology)
    base = os.path.dirname(os.path.abspath(args.technology))

    # Abstract
    try:
        abstract, macro, map_file = read_abstract(args.lef, technology, base, args.cell)
    except Exception as error:
        fail(failures, f"cannot read {args.lef}: {error}")
        return 1
    if macro is None:
        fail(failures, f"{args.lef} has no MACRO {args.cell}")
        return 1
    print(f"read {args.lef}")
    labels = label_layers(map_file)
    layer_names = {number: name for name, (number, _) in labels.items()}

    outline = None
    outline_layer = None
    pins = []
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        for shape in macro.shapes(index).each():
            if info.name == "OUTLINE":
                outline = shape.dbox
                outline_layer = (info.layer, info.datatype)
            elif shape.prop_id:
                name = dict(abstract.properties(shape.prop_id)).get("pin")
                if name and info.datatype != 0:
                    pins.append((name, info.layer, info.datatype, shape.dbox))
    if outline is None or not pins:
        fail(failures, f"{args.lef}: no outline or no pins in KLayout's reading")
        return 1

    # Layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(failures, f"cannot read {args.gds}: {error}")
        return 1
    print(f"read {args.gds}")
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [args.cell]:
        fail(failures, f"{args.gds}: top cells {[cell.name for cell in tops]}, not {args.cell} alone")
        return 1
    top = tops[0]
    scale = layout.dbu

    # Outline against the abstract's size
    die_index = layout.find_layer(*outline_layer)
    die = [shape.dbox for shape in top.shapes(die_index).each()] if die_index is not None else []
    if len(die) != 1 or die[0] != outline:
        fail(failures, f"die area {die} of the GDS differs from the abstract's outline {outline}")

    # Nothing on the chip's layers, in any cell
    chip_numbers = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and fields[0] in args.chip_layers:
                chip_numbers.add(int(fields[2]))
    if len(chip_numbers) != len(args.chip_layers):
        fail(failures, f"{map_file} does not name every one of {', '.join(args.chip_layers)}")
    chip_shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in chip_numbers:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                chip_shapes += 1
                iterator.next()
    if chip_shapes:
        fail(failures, f"{chip_shapes} shapes on {', '.join(args.chip_layers)}")

    # Every pin of the abstract drawn and labelled at its place
    texts = {}
    for name, (number, datatype) in labels.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            texts.setdefault(number, []).append((shape.dtext.string, db.DPoint(shape.dtext.x, shape.dtext.y)))
    unlabelled = []
    undrawn = []
    for name, number, datatype, box in pins:
        if not any(text == name and box.contains(position) for text, position in texts.get(number, [])):
            unlabelled.append(name)
        drawn = layout.find_layer(number, 0)
        window = box.to_itype(scale)
        metal = db.Region(top.begin_shapes_rec_touching(drawn, box)) & db.Region(window) if drawn is not None else db.Region()
        if (db.Region(window) - metal).area() > 0:
            undrawn.append(name)
    if unlabelled:
        fail(failures, f"{len(unlabelled)} pins without their label, for example {sorted(set(unlabelled))[:5]}")
    if undrawn:
        fail(failures, f"{len(undrawn)} pins not covered by drawn metal, for example {sorted(set(undrawn))[:5]}")

    names = sorted({pin[0] for pin in pins})
    by_layer = {}
    for name, number, _, _ in pins:
        by_layer[layer_names.get(number, number)] = by_layer.get(layer_names.get(number, number), 0) + 1
    print(f"  {args.cell}: outline {outline.width():.2f} x {outline.height():.2f} um, "
          f"{sum(1 for _ in top.each_child_cell())} child cells, {chip_shapes} shapes on {', '.join(args.chip_layers)}")
    print(f"  {len(pins)} pin shapes of {len(names)} pins ({', '.join(f'{count} on {layer}' for layer, count in sorted(by_layer.items()))}) "
          f"checked for drawn metal and a label in the GDS")
    if failures:
        print(f"READBACK FAIL gds: {len(failures)} problems")
        return 1
    print(f"READBACK PASS gds: {args.cell} layout against its abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
