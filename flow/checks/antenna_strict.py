"""Strict antenna check of a GDS.

The kit's antenna deck decides once per net whether a diode protects a gate, with every layer joined, so
a driver's diffusion that only a higher metal reaches also counts for the lower layers, which are etched
before that metal exists. The partition's abstract has no antenna values, so at the top such nets can
break the rule while the flow's check and sign-off pass. This check writes a copy of the kit's deck into
the build folder in which each layer's ratio counts a diode only where the layers joined up to that one
reach it, and in which every ratio is held to the limit without a diode; the kit's file is not changed.

Usage: antenna_strict.py --gds G --top CELL --work DIR [--threads N] [--expect-cells A,B]
Without --expect-cells it fails on any marker. With it (the bad case) it fails unless every named cell
has a marker.
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# (pattern, replacement) of each edit; the copy is refused unless each matches exactly once
EDITS = [
    # the diode joins each layer's ratio, which is zero on a net that it reaches through the layers so far
    (r"\{ var => eval\(layer\.to_s\) \}", "{ 'd' => diode, var => eval(layer.to_s) }"),
    (r"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)",
     "put('#{ratio_name}', (area(d) > 0.16 ? 0 : area(#{var})) / area)"),
    # no net counts as protected as a whole, so the limit without a diode judges every ratio
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)"),
    # the copy reads its rule values from the kit's folder
    (r"script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)", None),
]


def fail(message):
    print("ANTENNA STRICT FAILED: " + message)
    sys.exit(1)


def write_deck(kit_deck, out):
    with open(kit_deck) as stream:
        text = stream.read()
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = "script_dir = '%s'" % os.path.dirname(kit_deck)
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            fail("the kit's deck %s has %d places for the edit %r, not one" % (kit_deck, count, pattern))
    with open(out, "w") as stream:
        stream.write(text)


def read_markers(report):
    if not os.path.exists(report):
        fail("no report %s" % report)
    root = ElementTree.parse(report).getroot()
    if root.find("categories") is None or root.find("items") is None:
        fail("the report %s has no categories or items" % report)
    markers = collections.Counter()
    cells = collections.Counter()
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "").strip("'")
        markers[category] += 1
        cells[cell] += 1
    return markers, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect-cells", default="")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.exists(kit_deck):
        fail("no antenna deck at " + kit_deck)
    if not os.path.exists(args.gds):
        fail("no GDS at " + args.gds)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    write_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(args.gds), "-rd", "topcell=" + args.top,
               "-rd", "report=" + os.path.abspath(report), "-rd", "threads=%d" % args.threads]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("the deck ended with %d, see %s" % (result.returncode, log))
    with open(log) as stream:
        text = stream.read()
    if "Evaluating diode presence" not in text or "Executing Ant.b_TopMetal2" not in text:
        fail("the deck did not reach the cumulative ratios, see " + log)

    markers, cells = read_markers(report)
    total = sum(markers.values())
    for category, count in sorted(markers.items()):
        print("%-24s %d" % (category, count))
    for cell, count in sorted(cells.items()):
        print("cell %-19s %d" % (cell, count))

    if args.expect_cells:
        missing = [cell for cell in args.expect_cells.split(",") if cells[cell] == 0]
        if missing:
            fail("no marker in " + ", ".join(missing))
        print("antenna-strict: %d markers, in every expected cell" % total)
        return
    if total:
        fail("%d markers in %s" % (total, args.gds))
    print("antenna-strict: 0 markers in %s (%s)" % (args.gds, args.top))


if __name__ == "__main__":
    main()
