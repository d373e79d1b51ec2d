#!/usr/bin/env python3
"""Writes a design description of the patched copy of the sources, with every source path moved into it."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description inside the patched copy")
    parser.add_argument("--root", required=True, help="the patched copy, relative to the repository")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    moved = lambda paths: [f"{args.root}/{path}" for path in paths]
    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    if design.get("bench"):
        for key in ("files", "inc", "data"):
            design["bench"][key] = moved(design["bench"][key])
    if design.get("model"):
        design["model"] = f"{args.root}/{design['model']}"
    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
