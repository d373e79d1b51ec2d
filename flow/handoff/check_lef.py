"""Check an abstract LEF against the block's netlist and for its supply pins and obstructions."""

import argparse
import collections
import re
import sys

from board_wrapper import read_ports


def read_macro(path, name):
    """{pin: (direction, use, {layer: shapes})} and {layer: obstruction shapes} of one macro."""
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no macro {name}")
    body = match.group(1)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", layer_shapes(pin_body))
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return pins, layer_shapes(obstructions.group(1)) if obstructions else {}


def layer_shapes(text):
    shapes = collections.Counter()
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
            shapes[layer] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--supply-layer", required=True, help="layer that every supply pin must have shapes on")
    args = parser.parse_args()
    faults = []

    pins, obstructions = read_macro(args.lef, args.module)
    expected = {}
    for direction, width, name in read_ports(args.netlist, args.module):
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                expected[f"{name}[{bit}]"] = direction.upper()
        else:
            expected[name] = direction.upper()

    for port, direction in sorted(expected.items()):
        if port not in pins:
            faults.append(f"port {port} has no pin")
        elif pins[port][0] != direction:
            faults.append(f"pin {port} is {pins[port][0]}, the netlist has {direction}")
        elif not pins[port][2]:
            faults.append(f"pin {port} has no shape")
    for pin, (direction, use, shapes) in sorted(pins.items()):
        if use == "SIGNAL" and pin not in expected:
            faults.append(f"pin {pin} is not a port of the netlist")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            faults.append(f"no {supply} pin")
            continue
        direction, found_use, shapes = pins[supply]
        if found_use != use:
            faults.append(f"{supply} is USE {found_use}, not {use}")
        if not shapes.get(args.supply_layer):
            faults.append(f"{supply} has no shape on {args.supply_layer}")
        print(f"{supply}: USE {found_use}, " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(shapes.items())))
    if not obstructions:
        faults.append("no obstructions")

    signal_layers = collections.Counter(layer for port in expected if port in pins for layer in pins[port][2])
    print(f"{args.module}: {len(expected)} port bits, {len(pins)} pins; signal pins on "
          + ", ".join(f"{layer} ({count})" for layer, count in sorted(signal_layers.items()))
          + "; obstructions on " + ", ".join(sorted(obstructions)))
    for fault in faults[:20]:
        print(f"LEF FAULT: {fault}")
    if faults:
        sys.exit(f"{args.lef}: {len(faults)} faults")


if __name__ == "__main__":
    main()
