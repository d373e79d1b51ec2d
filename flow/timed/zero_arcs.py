#!/usr/bin/env python3
"""Fails an SDF whose IOPATH or INTERCONNECT entries hold 0 where the arc has a delay."""
import argparse
import sys
from collections import Counter

from arc_count import leaf_instances, read_liberty, read_netlists, read_sdf, sdf_design

TIE_CELLS = {"sg13g2_tiehi", "sg13g2_tielo"}


def least_delays(cell, source, sink, condition):
    """The Liberty's least rise and fall delays of an arc, over its conditions where this one has no table."""
    if cell is None:
        return {}
    if (source, sink, condition) in cell.delays:
        return cell.delays[(source, sink, condition)]
    least = {}
    for key, value in cell.delays.items():
        if key[:2] == (source, sink):
            for transition, delay in value.items():
                least[transition] = min(delay, least.get(transition, delay))
    return least


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--lib", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--component", choices=("min", "max"), required=True,
                        help="the triple's value that the run takes")
    parser.add_argument("--report", help="file for every annulled entry")
    args = parser.parse_args()

    cells = read_liberty(args.lib.split())
    top = sdf_design(args.sdf)
    instances = {path: (cell, unloaded) for path, cell, unloaded in
                 leaf_instances(read_netlists(args.netlist), top, cells)}

    annulled = []
    by_cell = Counter()
    apart = Counter()
    checked = Counter()
    for path, cell_type, entries in read_sdf(args.sdf, args.component):
        name = "/".join(path)
        for entry in entries:
            kind = entry[0]
            # Every wire with a load gets its delay from the parasitics, at least 0.0001 ns on the final layouts,
            # so a wire at 0 has lost it to a constant or a disabled arc. Wires from tie cells are listed apart.
            if kind == "INTERCONNECT":
                checked[kind] += 1
                source, load, rise_fall = entry[1], entry[2], entry[4]
                if 0.0 not in rise_fall:
                    continue
                driver = instances.get(path + source[:-1], (None, None))[0]
                if driver in TIE_CELLS:
                    apart[f"wires from {driver}"] += 1
                    continue
                annulled.append(f"{'/'.join(path + source)} to {'/'.join(path + load)}: INTERCONNECT {rise_fall}")
                by_cell["INTERCONNECT"] += 1
            # An IOPATH fails at 0 where the Liberty's least delay over the arc's table is above 0, and also
            # where the Liberty has no such arc
            elif kind == "IOPATH":
                checked[kind] += 1
                source, sink, condition, rise_fall = entry[1:5]
                if 0.0 not in rise_fall:
                    continue
                unloaded = instances.get(path, (cell_type, set()))[1]
                if sink in unloaded:
                    apart["arcs into unloaded outputs"] += 1
                    continue
                least = least_delays(cells.get(cell_type), source, sink, condition)
                for transition, value in zip(("rise", "fall"), rise_fall):
                    if value == 0.0 and (not least or least.get(transition, 0.0) > 0.0):
                        liberty = f"Liberty least {least[transition]:.4f}" if least else "no Liberty arc"
                        arc = f"{source} {sink}" + (f" COND {condition}" if condition else "")
                        annulled.append(f"{name} ({cell_type}): IOPATH {arc} {transition} 0, {liberty}")
                        by_cell[cell_type] += 1
                        break

    if args.report:
        with open(args.report, "w") as report:
            report.write("".join(line + "\n" for line in annulled))
    for line in annulled[:20]:
        print(f"annulled: {line}")
    if by_cell:
        print("annulled by cell: " + ", ".join(f"{count} {cell}" for cell, count in by_cell.most_common()))
    listed = ", ".join(f"{count} {what}" for what, count in sorted(apart.items())) or "none"
    verdict = "PASS" if not annulled else f"FAIL, {len(annulled)} annulled"
    print(f"zero_arcs {args.sdf} ({args.component}): {checked['IOPATH']} IOPATH and {checked['INTERCONNECT']} "
          f"INTERCONNECT read; at 0 and listed apart: {listed}; {verdict}")
    sys.exit(1 if annulled else 0)


if __name__ == "__main__":
    main()
