#!/usr/bin/env python3
"""Copy of an SDF without the CELL entry of one instance, for the annotation count's bad twin."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("instance", help="hierarchical name with / between levels, without SDF escapes")
    args = parser.parse_args()

    # CELL entries are written one per block, opened by a line of its own and closed at depth zero
    dropped = 0
    block = []
    depth = 0
    with open(args.sdf) as source, open(args.output, "w") as target:
        for line in source:
            if depth == 0 and re.match(r"^\s*\(CELL\s*$", line):
                block = [line]
                depth = 1
                continue
            if depth == 0:
                target.write(line)
                continue
            block.append(line)
            depth += line.count("(") - line.count(")")
            if depth > 0:
                continue
            instance = re.search(r"\(INSTANCE (.*)\)", "".join(block[:3]))
            if instance and re.sub(r"\\(.)", r"\1", instance.group(1)) == args.instance:
                dropped += len(block)
            else:
                target.writelines(block)
    if not dropped:
        sys.exit(f"timed_sdf_drop_cell: no CELL entry of {args.instance} in {args.sdf}")
    print(f"timed_sdf_drop_cell: {dropped} lines of {args.instance} left out of {args.output}")


if __name__ == "__main__":
    main()
