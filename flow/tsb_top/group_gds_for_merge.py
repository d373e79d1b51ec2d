"""Copy of the partition's GDS for the top's merge, with the kit's cells left empty.

The partition's GDS carries its own copy of every kit cell that it uses (standard cells and the SRAM). The top's
merge reads the kit's GDS first and the partition's after it, and cells of one name add up, so every such cell
would hold its shapes twice. In this copy those cells are emptied, so that the merge takes them once, from the
kit. The partition's own cells (its top cell and its vias) stay as they are.

    $PYTHON_EXE group_gds_for_merge.py --gds GROUP.gds --kit KIT.gds [KIT.gds ...] --out OUT.gds
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True, help="the partition's final GDS")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's GDS files that the merge reads first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit_cells = {}
    for path in args.kit:
        kit = db.Layout()
        kit.read(path)
        for cell in kit.each_cell():
            if not cell.is_ghost_cell():
                kit_cells[cell.name] = path
    if not kit_cells:
        sys.exit("the kit's GDS files hold no cell")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"{args.gds}: top cells {tops}, expected one")
    if tops[0] in kit_cells:
        sys.exit(f"{args.gds}: its top cell {tops[0]} is a kit cell")

    # Kit cells that the partition's own cells place stay as empty cells; those placed only inside other kit
    # cells (the SRAM's parts) go, since the kit's copy of their parent brings them.
    own = [cell for cell in layout.each_cell() if cell.name not in kit_cells]
    placed = {layout.cell(index).name for cell in own for index in cell.each_child_cell()}
    kit_placed = sorted(name for name in placed if name in kit_cells)
    kit_inner = [cell.cell_index() for cell in layout.each_cell() if cell.name in kit_cells and cell.name not in placed]
    if not kit_placed:
        sys.exit(f"{args.gds}: no kit cell found, so nothing to leave out; check the kit's GDS files")
    for name in kit_placed:
        layout.cell(name).clear()
    layout.delete_cells(kit_inner)
    remaining = [cell.name for cell in layout.top_cells()]
    if remaining != tops:
        sys.exit(f"{args.out}: top cells {remaining} after emptying, expected {tops}")
    layout.write(args.out)
    print(f"{args.out}: {len(kit_placed)} kit cells placed by {tops[0]} left empty and {len(kit_inner)} inner kit cells "
          f"left out, to be taken from the kit at the merge; {len(own)} own cells kept")


if __name__ == "__main__":
    main()
