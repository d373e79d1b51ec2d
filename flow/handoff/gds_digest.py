#!/usr/bin/env python3
"""Layer-by-layer digest of a level's GDS.

For each layer and datatype the digest covers the level's own wiring (shapes of the top cell and of its via
cells, flattened) and the drawn content of every placed cell, and a separate row covers the placements
themselves. GDS time stamps and the order of shapes do not enter, so a rebuild of the same layout gives the
same digest. Layer names are read from the kit's layer properties file when it is given.
"""
import argparse
import hashlib
import re

import klayout.db as db


def layer_names(lyp):
    names = {}
    if lyp:
        text = open(lyp).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
            names.setdefault(source, name)
    return names


def cell_digest(layout, cell, layer):
    items = []
    iterator = cell.begin_shapes_rec(layer)
    while not iterator.at_end():
        items.append(str(iterator.shape().polygon.transformed(iterator.trans())) if not iterator.shape().is_text()
                     else str(iterator.shape().text.transformed(iterator.trans())))
        iterator.next()
    items.sort()
    return items


def digest(path, opaque=()):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    placed = sorted({inst.cell_index for inst in top.each_inst()
                     if not layout.cell(inst.cell_index).name.startswith("VIA_")},
                    key=lambda index: layout.cell(index).name)
    rows = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = f"{info.layer}/{info.datatype}"
        hasher = hashlib.sha256()

        # The level's own wiring, with the via cells flattened into it
        items = []
        iterator = top.begin_shapes_rec(layer)
        iterator.unselect_cells(placed)
        while not iterator.at_end():
            shape = iterator.shape()
            items.append(str(shape.text.transformed(iterator.trans())) if shape.is_text()
                         else str(shape.polygon.transformed(iterator.trans())))
            iterator.next()
        items.sort()
        count = len(items)
        hasher.update(b"wiring\0" + "\n".join(items).encode())

        # Placed cells' own drawing, but for cells taken as opaque, whose placements alone count
        for index in placed:
            if layout.cell(index).name in opaque:
                continue
            cell_items = cell_digest(layout, layout.cell(index), layer)
            if cell_items:
                hasher.update(layout.cell(index).name.encode() + b"\0" + "\n".join(cell_items).encode())
                count += len(cell_items)
        if count:
            rows[key] = (count, hasher.hexdigest())

    items = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in top.each_inst()
                   if inst.cell_index in set(placed))
    rows["placements"] = (len(items), hashlib.sha256("\n".join(items).encode()).hexdigest())
    return top.name, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--lyp", help="the kit's layer properties, for layer names")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--note", default="", help="a first comment line, such as where the GDS came from")
    parser.add_argument("--opaque", nargs="*", default=[], help="placed cells whose drawing is left out")
    args = parser.parse_args()
    names = layer_names(args.lyp)
    top, rows = digest(args.gds, set(args.opaque))
    order = sorted(rows, key=lambda k: (k != "placements", tuple(int(x) for x in k.split("/")) if "/" in k else ()))
    with open(args.output, "w") as out:
        if args.note:
            out.write(f"# {args.note}\n")
        out.write("cell\tlayer\tname\tshapes\tsha256\n")
        for key in order:
            out.write(f"{top}\t{key}\t{names.get(key, 'placements' if key == 'placements' else '-')}\t"
                      f"{rows[key][0]}\t{rows[key][1]}\n")


if __name__ == "__main__":
    main()
