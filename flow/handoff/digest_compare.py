#!/usr/bin/env python3
"""Compares two layer-by-layer GDS digests (flow/handoff/gds_digest.py).

With --same, any layer, or the placements, that differs or is missing on one side fails. Without it, the
table of layers that changed and that did not is written, and the run fails only if the placements or a
layer outside --may-change differs.
"""
import argparse
import sys


def read(path):
    rows = {}
    header = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header[:5] != ["cell", "layer", "name", "shapes", "sha256"]:
                sys.exit(f"digest_compare: {path} is not a digest table")
            continue
        if len(fields) != 5:
            sys.exit(f"digest_compare: unreadable line in {path}: {line.rstrip()}")
        rows[fields[1]] = fields
    if not rows or "placements" not in rows:
        sys.exit(f"digest_compare: {path} holds no placements row")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("digest")
    parser.add_argument("--same", action="store_true", help="every layer must be equal")
    parser.add_argument("--may-change", default="", help="layer names, comma-separated, such as Metal1,Via1")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    reference, digest = read(args.reference), read(args.digest)
    allowed = {name for name in args.may_change.split(",") if name}
    rows, faults = [], []
    for key in sorted(set(reference) | set(digest), key=lambda k: (k != "placements", k)):
        before, after = reference.get(key), digest.get(key)
        name = (before or after)[2]
        if before is None or after is None:
            state = "added" if before is None else "removed"
        else:
            state = "same" if before[4] == after[4] else "changed"
        rows.append((key, name, before[3] if before else "-", after[3] if after else "-", state))
        if state != "same" and (args.same or name.split(".")[0] not in allowed or key == "placements"):
            faults.append(f"{key} {name} {state}")

    if args.output:
        with open(args.output, "w") as out:
            out.write(f"# {args.digest} against {args.reference}, written by flow/handoff/digest_compare.py\n")
            out.write("layer\tname\tshapes before\tshapes after\tdigest\n")
            for row in rows:
                out.write("\t".join(row) + "\n")
    changed = [row for row in rows if row[4] != "same"]
    print(f"{len(rows)} layers and placements, {len(changed)} differ: " + ", ".join(row[1] for row in changed))
    if faults:
        sys.exit("digest_compare: " + "; ".join(faults))


if __name__ == "__main__":
    main()
