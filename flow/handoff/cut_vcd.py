"""Cut a value-change dump to the window [from, to], both in the dump's time unit (1 ps unless told)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from-time", type=int, required=True)
    parser.add_argument("--to-time", type=int, required=True)
    parser.add_argument("--unit", default="1ps")
    args = parser.parse_args()

    first = None
    last = None
    passed = False
    changes = 0
    with open(args.source, "rb") as source, open(args.target, "wb") as target:
        header = b""
        for line in source:
            target.write(line)
            header += line if len(header) < 4096 else b""
            if line.startswith(b"$enddefinitions"):
                break
        else:
            sys.exit(f"{args.source}: no $enddefinitions")
        unit = re.search(rb"\$timescale\s+(\S+)\s*(\S*)\s+\$end", header)
        if not unit or (unit.group(1) + unit.group(2)).replace(b" ", b"") != args.unit.encode():
            sys.exit(f"{args.source}: the time unit is not {args.unit}")
        for line in source:
            if line.startswith(b"#"):
                time = int(line[1:])
                if first is None:
                    first = time
                if time > args.to_time:
                    passed = True
                    break
                last = time
            elif first is not None and not line.startswith(b"$"):
                changes += 1
            target.write(line)
        if first != args.from_time:
            sys.exit(f"{args.source}: the dump starts at {first}, not at {args.from_time}")
        if not passed:
            sys.exit(f"{args.source}: the dump ends at {last}, before {args.to_time}")
        if last != args.to_time:
            target.write(b"#%d\n" % args.to_time)
    print(f"{args.target}: {first} to {args.to_time}, {changes} value changes")


if __name__ == "__main__":
    main()
