#!/usr/bin/env python3
"""Copy an SDF with one SRAM macro's read data made later.

Every IOPATH from B_CLK and from B_BIST_CLK to B_DOUT of the named instance gets --add ns on each of its
values, rise and fall. The instance is named as in the SDF, with '/' between levels and without escapes
(u_lane0_fifo.u_sram_high.u_macro, u_group2/g_link[1].u_sram.u_macro). The copy is kept only when all 32
bits from both clock pins were changed.
"""

import argparse
import os
import re
import sys

CLOCKS = ("B_CLK", "B_BIST_CLK")
BITS = 32

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*)\s*\)\s*$")
CELL = re.compile(r"^\s*\(CELL\s*$")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE\s+(\S+)\s*\)\s*$")
DOUT_PATH = re.compile(r"^(\s*)\(IOPATH\s+(\S+)\s+B_DOUT\[(\d+)\]\s+(.*)\)\s*$")
VALUE = re.compile(r"\(([^()]*)\)")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def unescape(name):
    return name.replace("\\", "")


def shift_triple(triple, add):
    # (min:typ:max) with any part empty, as the static timer writes (min::max)
    parts = triple.split(":")
    if len(parts) not in (1, 3) or all(part == "" for part in parts):
        raise ValueError(f"not a delay triple: ({triple})")
    shifted = []
    for part in parts:
        if part == "":
            shifted.append(part)
            continue
        if not NUMBER.match(part):
            raise ValueError(f"not a number: {part}")
        digits = len(part.split(".")[1]) if "." in part else 0
        shifted.append(f"{float(part) + add:.{max(digits, 3)}f}")
    return ":".join(shifted)


def shift_path(values, add):
    triples = VALUE.findall(values)
    if len(triples) != 2 or VALUE.sub("", values).strip():
        raise ValueError(f"expected a rise and a fall value: {values}")
    return " ".join(f"({shift_triple(triple, add)})" for triple in triples)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="SDF to copy")
    parser.add_argument("output", help="the copy")
    parser.add_argument("--instance", required=True, help="SRAM macro instance as named in the SDF")
    parser.add_argument("--add", type=float, required=True, help="ns added to each B_DOUT path")
    args = parser.parse_args()

    target = unescape(args.instance)
    found = 0
    inside = False
    timescale = None
    changed = {clock: set() for clock in CLOCKS}
    partial = args.output + ".part"

    try:
        with open(args.source) as source, open(partial, "w") as output:
            for number, line in enumerate(source, 1):
                match = TIMESCALE.match(line)
                if match:
                    timescale = match.group(1)
                if CELL.match(line):
                    inside = False
                match = INSTANCE.match(line)
                if match:
                    inside = unescape(match.group(1)) == target
                    found += inside
                if inside:
                    match = DOUT_PATH.match(line)
                    if match:
                        indent, clock, bit, values = match.groups()
                        if clock in CLOCKS:
                            if timescale != "1ns":
                                sys.exit(f"slow_dout: {args.source}: TIMESCALE {timescale}, expected 1ns")
                            try:
                                values = shift_path(values, args.add)
                            except ValueError as error:
                                sys.exit(f"slow_dout: {args.source}:{number}: {error}")
                            if int(bit) in changed[clock]:
                                sys.exit(f"slow_dout: {args.source}:{number}: {clock} to B_DOUT[{bit}] given twice")
                            changed[clock].add(int(bit))
                            line = f"{indent}(IOPATH {clock} B_DOUT[{bit}] {values})\n"
                output.write(line)
    except OSError as error:
        sys.exit(f"slow_dout: {error}")

    if found != 1:
        sys.exit(f"slow_dout: instance {target} found {found} times in {args.source}, expected once")
    for clock in CLOCKS:
        if changed[clock] != set(range(BITS)):
            sys.exit(f"slow_dout: {target}: {clock} to B_DOUT has {len(changed[clock])} of {BITS} bits in {args.source}")
    os.replace(partial, args.output)

    entries = sum(len(bits) for bits in changed.values())
    print(f"slow_dout: {target}: {entries} IOPATH entries to B_DOUT made {args.add:.3f} ns longer, "
          + ", ".join(f"{len(changed[clock])} from {clock}" for clock in CLOCKS))


if __name__ == "__main__":
    main()
