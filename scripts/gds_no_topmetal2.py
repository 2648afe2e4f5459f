# No TopMetal2 shape in a GDS, looked for flat through every cell

import os
import sys

import klayout.db as db


def topmetal2_layers(layer_map):
    numbers = set()
    with open(layer_map) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "TopMetal2":
                numbers.add(int(fields[2]))
    return numbers


def main():
    if len(sys.argv) != 2:
        print("usage: gds_no_topmetal2.py LAYOUT.gds", file=sys.stderr)
        return 2
    path = sys.argv[1]

    # Layer number from the kit's own map
    layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
    numbers = topmetal2_layers(layer_map)
    if len(numbers) != 1:
        print(f"FAIL no single TopMetal2 layer in {layer_map}: {sorted(numbers)}")
        return 1
    number = numbers.pop()

    # Layout
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1
    tops = layout.top_cells()
    if not tops:
        print(f"FAIL {path} holds no cell")
        return 1

    # Every datatype of the layer, every shape kind, through the hierarchy
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    count = 0
    first = None
    for top in tops:
        for index in indexes:
            shapes = db.RecursiveShapeIterator(layout, top, index)
            while not shapes.at_end():
                count += 1
                if first is None:
                    box = shapes.shape().dbox.transformed(shapes.dtrans())
                    datatype = layout.get_info(index).datatype
                    first = (top.name, layout.cell(shapes.cell_index()).name, datatype, box)
                shapes.next()

    cells = sum(1 for cell in layout.each_cell())
    if count:
        top_name, cell_name, datatype, box = first
        print(f"FAIL {count} TopMetal2 shapes (layer {number}) in {path}; "
              f"first on {number}/{datatype} in cell {cell_name} at "
              f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um in {top_name}")
        return 1
    print(f"PASS no TopMetal2 shape (layer {number}, any datatype) in {path}, "
          f"{cells} cells under {', '.join(top.name for top in tops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
