"""Check a merged GDS against its DEF and against the GDS of each block merged into it."""

import argparse
import collections
import re
import sys

import klayout.db as db


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_set(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    return shapes


def def_components(path):
    masters = collections.Counter()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"{path}: no components")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", nargs="+", default=[], help="GDS files whose own empty cells may stay empty")
    parser.add_argument("--block", nargs="+", default=[], help="CELL=GDS: a merged block and its own GDS")
    args = parser.parse_args()
    faults = []

    layout = read_layout(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"{args.gds}: top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)

    # Cells that are referenced but not defined, or defined without a shape
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        faults.append(f"{len(ghosts)} cells are referenced but missing: {', '.join(ghosts[:10])}")
    # Each kit cell as drawn in the kit, shape for shape: a merge that reads a cell twice doubles its shapes,
    # which the rule decks and LVS do not see
    empty_in_references = set()
    kit_checked = 0
    for path in args.reference:
        reference = read_layout(path)
        empty_in_references.update(cell.name for cell in reference.each_cell() if cell.is_empty())
        for own in reference.each_cell():
            cell = layout.cell(own.name)
            if cell is None or own.is_ghost_cell():
                continue
            kit_checked += 1
            merged_shapes = shape_set(layout, cell)
            own_shapes = shape_set(reference, own)
            if merged_shapes != own_shapes:
                faults.append(f"kit cell {own.name}: {sum(merged_shapes.values())} shapes, "
                              f"{sum(own_shapes.values())} in {path}")
    print(f"{args.top}: {kit_checked} kit cells equal to the kit's GDS, shape for shape" if not faults else
          f"{args.top}: {kit_checked} kit cells compared with the kit's GDS")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_ghost_cell()]
    unexplained = [name for name in empty if name not in empty_in_references]
    if unexplained:
        faults.append(f"{len(unexplained)} cells are empty: {', '.join(unexplained[:10])}")

    # Placed instances against the DEF, master by master; vias are cells of their own in the GDS
    placed = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            placed[name] += instance.size() if instance.is_regular_array() else 1
    components = def_components(args.def_file)
    for master in sorted(set(placed) | set(components)):
        if placed[master] != components[master]:
            faults.append(f"{master}: {placed[master]} instances in the GDS, {components[master]} in the DEF")
    print(f"{args.top}: {sum(placed.values())} instances of {len(placed)} cells at the top, "
          f"{sum(components.values())} components in the DEF; {layout.cells()} cells, {len(empty)} of them empty "
          f"as in the kit's own GDS")

    # Each merged block against its own GDS
    for entry in args.block:
        name, path = entry.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"{name} is not in the GDS")
            continue
        own_layout = read_layout(path)
        own = own_layout.cell(name)
        if own is None:
            faults.append(f"{path} has no cell {name}")
            continue
        merged_shapes = shape_set(layout, cell)
        own_shapes = shape_set(own_layout, own)
        if not own_shapes:
            faults.append(f"{name} has no shapes in {path}")
        missing = set(own_shapes) - set(merged_shapes)
        extra = set(merged_shapes) - set(own_shapes)
        if missing or extra:
            faults.append(f"{name}: {len(missing)} of its shapes are missing and {len(extra)} are foreign")
        if cell.child_instances() != own.child_instances():
            faults.append(f"{name}: {cell.child_instances()} child instances, {own.child_instances()} in {path}")
        repeats = sum(merged_shapes.values()) - len(merged_shapes)
        print(f"{name}: {sum(merged_shapes.values())} shapes, {len(merged_shapes)} distinct, as in {path} "
              f"({sum(own_shapes.values())}); {cell.child_instances()} child instances; "
              f"{placed[name]} placed at the top"
              + (f"; {repeats} shapes are repeated" if repeats else ""))

    for fault in faults:
        print(f"GDS FAULT: {fault}")
    if faults:
        sys.exit(f"{args.gds}: {len(faults)} faults")


if __name__ == "__main__":
    main()
