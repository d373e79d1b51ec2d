#!/usr/bin/env python3
"""Joins the path-class tables of one level and prints the worst path of each class and check.

Every mode and corner that is asked for must have its table, and every table its rows: a missing table, an
unreadable row or a class with no constrained path in any table fails the summary.
"""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows = []
    seen = set()
    failures = []
    for table in args.tables:
        try:
            with open(table) as stream:
                for row in csv.DictReader(stream, delimiter="\t"):
                    if None in row.values() or None in row:
                        failures.append(f"{table}: unreadable row {row}")
                        continue
                    rows.append(row)
                    seen.add((row["mode"], row["corner"]))
        except OSError as error:
            failures.append(str(error))
    for mode in args.modes.split():
        for corner in args.corners.split():
            if (mode, corner) not in seen:
                failures.append(f"no table for mode {mode} at corner {corner}")

    with open(args.output, "w", newline="") as out:
        fields = ["level", "mode", "corner", "class", "check", "slack_ns", "startpoint", "endpoint"]
        writer = csv.DictWriter(out, fieldnames=fields, delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)

    classes = []
    for row in rows:
        if (row["class"], row["check"]) not in classes:
            classes.append((row["class"], row["check"]))
    print(f"{'class':22} {'check':6} {'worst':>8}  {'modes/corners':24} path")
    for name, check in classes:
        timed = [row for row in rows if row["class"] == name and row["check"] == check and row["slack_ns"] != "none"]
        if not timed:
            print(f"{name:22} {check:6} {'none':>8}")
            failures.append(f"class {name} has no constrained {check} path in any mode or corner")
            continue
        try:
            worst = min(timed, key=lambda row: float(row["slack_ns"]))
        except ValueError as error:
            failures.append(f"class {name}: {error}")
            continue
        places = [f"{row['mode']}/{row['corner']}" for row in timed if row["slack_ns"] == worst["slack_ns"]]
        print(f"{name:22} {check:6} {worst['slack_ns']:>8}  {','.join(places):24} "
              f"{worst['startpoint']} -> {worst['endpoint']}")
    for failure in failures:
        print(f"PATH SUMMARY FAILED: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
