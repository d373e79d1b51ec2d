#!/usr/bin/env python3
"""Lists the logic that a change alters, from the equivalence of the released netlist with the changed one.

Registers are paired, the changed netlist is the golden one so that the released spares are the
registers left over, and clock gates are compare points of their own, so an extra term on a gate's
enable shows as that gate alone. Each differing point is set against the points table of the change: new
registers must be exactly its registers, and every point that it moves must differ. Points that differ but
that the table does not name are listed as left out, and fail the step unless they are scan outputs.
"""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the equivalence report (JSON)")
    parser.add_argument("--points", required=True)
    parser.add_argument("--changed", choices=["golden", "candidate"], default="golden",
                        help="which design of the equivalence is the changed one")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    if report.get("verdict") == "EQUIVALENT":
        sys.exit("changed_points: the designs are equal, so the change alters nothing")
    diagnosis = report.get("diagnosis")
    if not diagnosis or diagnosis.get("undecided"):
        sys.exit("changed_points: the equivalence gave no complete list of differing points")
    if diagnosis["failing_found"] != len(diagnosis["failing"]):
        sys.exit(f"changed_points: {diagnosis['failing_found']} points differ but "
                 f"{len(diagnosis['failing'])} are listed; raise the number of reported differences")

    registers, moved = set(), {}
    for line in open(args.points):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "register":
            registers.add(fields[1])
        elif fields[0] == "move":
            instance, pin = fields[2].split("/")
            moved[(instance.rstrip("$"), pin)] = fields[1]

    rows = []
    new_registers = set()
    for item in diagnosis.get("unmatched", []):
        name = re.sub(r"\$[A-Z0-9_]+$", "", item["register"])
        if item["design"] == args.changed:
            new_registers.add(name)
            rows.append(("new register", item["register"], "register" if name in registers else "left out"))
        elif not item["register"].startswith("spare_"):
            rows.append(("released register without partner", item["register"], "left out"))

    found = set()
    for item in diagnosis["failing"]:
        point = item[args.changed]
        name, _, kind = point.rpartition(":")
        base = re.sub(r"\$[A-Z0-9_]+$", "", name)
        pin = {"input": "GATE", "data": "D"}.get(kind)
        if point.startswith("scan_out"):
            rows.append(("scan output", point, "stitched after synthesis"))
        elif (base, pin) in moved:
            found.add((base, pin))
            rows.append(("changed point", point, moved[(base, pin)]))
        else:
            rows.append(("changed point", point, "left out"))

    missing = sorted(set(moved) - found)
    absent = sorted(registers - new_registers)
    with open(args.output, "w") as out:
        out.write("# Logic that the change alters, written by flow/eco/changed_points.py\n")
        out.write("kind\tpoint\tcones port\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
        for instance, pin in missing:
            out.write(f"missing\t{instance}/{pin}\tthe table moves it, but it does not differ\n")
        for name in absent:
            out.write(f"missing\t{name}\tthe table adds it, but the changed netlist lacks it\n")

    left_out = [row for row in rows if row[2] == "left out"]
    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + 1
    print(", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    if missing or absent:
        sys.exit(f"changed_points: {len(missing)} moved points do not differ, {len(absent)} table registers are absent")
    if left_out:
        for row in left_out[:20]:
            print(f"left out: {row[0]} {row[1]}")
        sys.exit(f"changed_points: {len(left_out)} differing points are not in the change's table ({args.output})")


if __name__ == "__main__":
    main()
