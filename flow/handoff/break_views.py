"""Write broken copies of hand-off files, on which the checks must fail."""

import argparse
import re
import sys


def clear_cell(source, target, cell_name):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"{source}: no cell {cell_name}")
    for index in layout.layer_indexes():
        cell.shapes(index).clear()
    layout.write(target)


def drop_pin(source, target, pin):
    text = open(source).read()
    broken, count = re.subn(r"^\s*PIN\s+%s\s*$.*?^\s*END\s+%s\s*$\n" % (re.escape(pin), re.escape(pin)), "", text,
                            flags=re.S | re.M)
    if count != 1:
        sys.exit(f"{source}: pin {pin} found {count} times")
    open(target, "w").write(broken)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["clear-cell", "drop-pin"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("name", help="the cell to clear or the pin to drop")
    args = parser.parse_args()
    if args.kind == "clear-cell":
        clear_cell(args.source, args.target, args.name)
    else:
        drop_pin(args.source, args.target, args.name)


if __name__ == "__main__":
    main()
