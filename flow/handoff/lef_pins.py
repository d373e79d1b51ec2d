#!/usr/bin/env python3
"""Pins of a LEF macro: a table of each pin in file order, and a comparison of two such tables.

    lef_pins.py table LEF -o PINS.tsv [--note TEXT]   the table: order, name, direction, use, shapes
    lef_pins.py compare REFERENCE.tsv LEF             fails unless every pin has the reference's place,
                                                      layer, shape and order
    lef_pins.py move LEF OUT NAME DX                  a copy of LEF with one pin's shapes moved by DX um,
                                                      the bad input that the comparison must refuse

Signal pins list their shapes as LAYER x0 y0 x1 y1, in file order; supply pins, whose grid straps run to
thousands of shapes, give the count and a SHA-256 of the same text.
"""
import argparse
import hashlib
import re
import sys


def read_pins(path):
    pins = []
    current = None
    layer = None
    in_port = False
    macro_seen = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro_seen:
                    sys.exit(f"{path}:{number}: more than one MACRO")
                macro_seen = True
            elif words[0] == "PIN" and current is None:
                current = {"name": words[1], "direction": "", "use": "", "shapes": []}
            elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                pins.append(current)
                current = None
                in_port = False
            elif current is not None:
                if words[0] == "DIRECTION":
                    current["direction"] = words[1]
                elif words[0] == "USE":
                    current["use"] = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and in_port:
                    in_port = False
                elif in_port and words[0] == "LAYER":
                    layer = words[1]
                elif in_port and words[0] == "RECT":
                    numbers = re.findall(r"-?[0-9.]+", line)
                    if len(numbers) != 4 or layer is None:
                        sys.exit(f"{path}:{number}: cannot read the shape {line.strip()}")
                    current["shapes"].append(" ".join([layer] + [f"{float(value):.3f}" for value in numbers]))
                elif in_port and words[0] == "VIA":
                    current["shapes"].append(" ".join(["VIA"] + words[1:]).rstrip(" ;"))
                elif in_port and words[0] not in ("WIDTH", "CLASS"):
                    sys.exit(f"{path}:{number}: unexpected line in a port: {line.strip()}")
    if current is not None:
        sys.exit(f"{path}: pin {current['name']} has no END")
    if not macro_seen or not pins:
        sys.exit(f"{path}: no macro or no pins")
    return pins


def rows(pins):
    table = []
    for order, pin in enumerate(pins):
        if not pin["shapes"]:
            sys.exit(f"pin {pin['name']} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            text = "; ".join(pin["shapes"])
            shapes = f"{len(pin['shapes'])} shapes sha256 {hashlib.sha256(text.encode()).hexdigest()}"
        else:
            shapes = "; ".join(pin["shapes"])
        table.append([str(order), pin["name"], pin["direction"], pin["use"], shapes])
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("lef")
    table.add_argument("-o", "--output", required=True)
    table.add_argument("--note", default="")
    compare = commands.add_parser("compare")
    compare.add_argument("reference")
    compare.add_argument("lef")
    move = commands.add_parser("move")
    move.add_argument("lef")
    move.add_argument("output")
    move.add_argument("name")
    move.add_argument("dx", type=float)
    args = parser.parse_args()

    if args.command == "table":
        with open(args.output, "w") as out:
            if args.note:
                out.write(f"# {args.note}\n")
            out.write("order\tname\tdirection\tuse\tshapes\n")
            for row in rows(read_pins(args.lef)):
                out.write("\t".join(row) + "\n")
        print(f"wrote {args.output}")
    elif args.command == "compare":
        reference = []
        with open(args.reference) as stream:
            for line in stream:
                if line.startswith("#") or line.startswith("order\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"{args.reference}: unreadable row {line.strip()}")
                reference.append(fields)
        current = rows(read_pins(args.lef))
        differences = []
        by_name = {row[1]: row for row in current}
        for row in reference:
            other = by_name.get(row[1])
            if other is None:
                differences.append(f"pin {row[1]} is missing")
            elif other != row:
                for label, index in (("order", 0), ("direction", 2), ("use", 3), ("shapes", 4)):
                    if other[index] != row[index]:
                        differences.append(f"pin {row[1]}: {label} {row[index]} became {other[index]}")
        known = {row[1] for row in reference}
        differences += [f"pin {row[1]} is new" for row in current if row[1] not in known]
        for difference in differences[:50]:
            print(difference)
        if differences:
            print(f"PINS DIFFER: {len(differences)} differences against {args.reference}")
            sys.exit(1)
        print(f"PINS EQUAL: {len(current)} pins in place, layer, shape and order as in {args.reference}")
    else:
        moved = 0
        inside = False
        with open(args.lef) as stream, open(args.output, "w") as out:
            for line in stream:
                words = line.split()
                if words[:2] == ["PIN", args.name]:
                    inside = True
                elif inside and words[:2] == ["END", args.name]:
                    inside = False
                elif inside and words and words[0] == "RECT":
                    values = [float(value) for value in re.findall(r"-?[0-9.]+", line)]
                    values[0] += args.dx
                    values[2] += args.dx
                    line = re.sub(r"RECT.*;", "RECT  " + " ".join(f"{value:g}" for value in values) + " ;", line)
                    moved += 1
                out.write(line)
        if not moved:
            sys.exit(f"{args.lef}: no shape of pin {args.name}")
        print(f"moved {moved} shapes of {args.name} by {args.dx} um")


if __name__ == "__main__":
    main()
