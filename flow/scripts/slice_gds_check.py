"""Streamed GDS of a block against its DEF"""

import re
import sys

import klayout.db as db

# V1 to V4 in the platform's layer map
CUT_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0)}


def read_def(path):
    """Component and net counts, and the vias that the wiring names"""
    components = 0
    nets = 0
    vias = set()
    section = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) (\d+)", line)
            if found:
                section = found.group(1)
                if section == "COMPONENTS":
                    components = int(found.group(2))
                elif section == "NETS":
                    nets = int(found.group(2))
                continue
            if line.startswith("END "):
                section = None
            elif section in ("NETS", "SPECIALNETS"):
                # A via follows a point: ( x y ) NAME
                for name in re.findall(r"\)\s+([A-Za-z_][\w.\[\]]*)", line):
                    if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                        vias.add(name)
    return components, nets, vias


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
    components, nets, vias = read_def(def_file)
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

    # A .lyt whose LEF paths miss from the DEF's folder drops the LEF's vias
    # with a warning only. KLayout names a via's cell after it, with or
    # without a VIA_ prefix.
    names = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
    for via in sorted(vias):
        if via not in names and f"VIA_{via}" not in names:
            errors.append(f"via {via} of the DEF has no layout")
    print(f"gds: {len(vias)} via kinds in the DEF")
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
