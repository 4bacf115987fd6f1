"""Streamed GDS of a block against its DEF"""

import re
import sys

import klayout.db as db

# V1 to V4 in the platform's layer map
CUT_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0)}


def def_counts(path):
    components = 0
    nets = 0
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^COMPONENTS (\d+)", line)
            if found:
                components = int(found.group(1))
            found = re.match(r"^NETS (\d+)", line)
            if found:
                nets = int(found.group(1))
    return components, nets


def main():
    gds, def_file, top_name, black_boxes = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    errors = []
    layout = db.Layout()
    layout.read(gds)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        errors.append(f"top cells {tops}, expected only {top_name}")
    top = layout.cell(top_name)
    if top is None:
        print(f"gds: no cell {top_name}")
        return 1

    # Components are instances of their library cells, not flattened shapes
    components, nets = def_counts(def_file)
    placed = 0
    for instance in top.each_inst():
        if not layout.cell(instance.cell_index).name.startswith("VIA"):
            placed += instance.size()
    if placed != components:
        errors.append(f"{placed} cell instances for {components} DEF components")

    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in black_boxes:
            continue
        if cell.is_empty():
            errors.append(f"cell {cell.name} has no layout")

    # A .lyt whose LEF paths miss from the DEF's folder drops the vias
    # with a warning only.
    total = 0
    for name, (layer, datatype) in CUT_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        print(f"gds: {count} shapes on {name}")
        if count == 0:
            errors.append(f"no shapes on {name}")
        total += count
    if total < nets:
        errors.append(f"{total} cuts on V1 to V4 for {nets} nets")

    print(f"gds: {placed} instances, {components} DEF components, {nets} nets")
    for error in errors:
        print(f"gds: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
