#!/usr/bin/env python3
"""Copy of an SDF with the SRAMs' BIST clock paths to DOUT at their functional clock's values."""
import argparse
import re
import sys

# The wrapper ties A_BIST_CLK and B_BIST_CLK to the functional clock, and the kit model gives each a fixed
# 1.0 ns path to DOUT that the Liberty has no arc for. Left so, DOUT would move 1.0 ns after the clock.
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
WIDTH = 32
CLOCK_PATH = re.compile(r"^(\s*)\(IOPATH ([AB])_CLK ([AB])_DOUT\[(\d+)\] (.*)\)\s*$")


def bist_lines(instance, paths):
    """The BIST clock's paths of one macro, each bit with its functional clock's values."""
    if len(paths) != 2 * WIDTH:
        sys.exit(f"bist_paths: {instance} has {len(paths)} clock-to-DOUT paths, expected {2 * WIDTH}")
    lines = []
    for port in "AB":
        for bit in range(WIDTH):
            if (port, bit) not in paths:
                sys.exit(f"bist_paths: {instance} has no IOPATH {port}_CLK {port}_DOUT[{bit}]")
            indent, values = paths[(port, bit)]
            lines.append(f"{indent}(IOPATH {port}_BIST_CLK {port}_DOUT[{bit}] {values})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf")
    parser.add_argument("output")
    args = parser.parse_args()

    output = []
    macros = 0
    seen = 0
    cell_type = instance = None
    paths = {}
    with open(args.sdf) as source:
        for line in source:
            line = line.rstrip("\n")

            # Origin, ahead of the first cell
            if cell_type is None and re.match(r"^\s*\(CELL\s*$", line):
                output.append(f"// BIST clock paths of the SRAMs added by flow/timed/bist_paths.py to {args.sdf}")
                cell_type = ""

            match = re.match(r'^\s*\(CELLTYPE "([^"]+)"\)', line)
            if match:
                cell_type = match.group(1)
                seen += cell_type == MACRO
                paths = {}
            match = re.match(r"^\s*\(INSTANCE (.*)\)\s*$", line)
            if match:
                instance = match.group(1)

            # The new paths follow the last functional one
            if cell_type == MACRO:
                match = CLOCK_PATH.match(line)
                if match:
                    indent, clock_port, dout_port, bit, values = match.groups()
                    if clock_port != dout_port:
                        sys.exit(f"bist_paths: {instance}: unexpected path {line.strip()}")
                    paths[(clock_port, int(bit))] = (indent, values)
                elif "_BIST_CLK" in line and "IOPATH" in line:
                    sys.exit(f"bist_paths: {instance} already has a BIST clock path: {line.strip()}")
                elif paths or "TIMINGCHECK" in line:
                    output.extend(bist_lines(instance, paths))
                    macros += 1
                    cell_type = ""
            output.append(line)

    if macros == 0 or macros != seen:
        sys.exit(f"bist_paths: {seen} {MACRO} cells in {args.sdf}, {macros} with their clock-to-DOUT paths")
    with open(args.output, "w") as target:
        target.write("\n".join(output) + "\n")
    print(f"bist_paths: {2 * WIDTH * macros} IOPATH added, {2 * WIDTH} on each of {macros} SRAMs, in {args.output}")


if __name__ == "__main__":
    main()
