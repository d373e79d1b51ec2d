"""Write a board-side wrapper that instantiates a block by its ports, read from the block's netlist."""

import argparse
import re
import sys


def read_ports(netlist, module):
    """Ports of the module, in declaration order, as (direction, range, name)."""
    text = open(netlist).read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        sys.exit(f"{netlist}: no module {module}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", match.group(2), re.M):
        ports.append((direction, width.strip(), name))
    declared = [name.strip() for name in match.group(1).split(",")]
    if sorted(declared) != sorted(name for _, _, name in ports):
        sys.exit(f"{netlist}: the port list of {module} and its declarations differ")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    lines = [f"module {args.wrapper} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {args.module} u_block (\n{connections}\n  );", "endmodule"]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(ports)} ports of {args.module}")


if __name__ == "__main__":
    main()
