"""Gather the IR runs of one level and workload into the hand-off report, with the drop maps of the worst run."""

import argparse
import os
import shutil
import sys


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.rstrip("\n").partition(" ")
            figures[key] = value
    for key in ("power_mw", "VDD_pct", "VDD_mv", "VDD_at", "VSS_pct", "VSS_mv", "VSS_at"):
        if not figures.get(key):
            sys.exit(f"{path}: no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="folders of the runs, one for each copy of the level")
    parser.add_argument("--output", required=True, help="folder of the level's hand-off files")
    args = parser.parse_args()

    runs = []
    for folder in args.runs:
        label = os.path.basename(os.path.normpath(folder))
        runs.append((label, folder, read_figures(os.path.join(folder, "ir.figures"))))
    worst = max(runs, key=lambda run: max(float(run[2]["VDD_pct"]), float(run[2]["VSS_pct"])))
    label, folder, figures = worst

    lines = []
    with open(os.path.join(folder, "ir.rpt")) as stream:
        lines += [line.rstrip("\n") for line in stream]
    if len(runs) > 1:
        lines += ["", f"Each placed copy of {args.level}, fed where the top joins it; the lines above and the maps are "
                  f"those of {label}, whose drop is the largest:", ""]
        lines.append(f"{'copy':<10} {'power mW':>9} {'VDD %':>7} {'VDD mV':>7} {'VSS %':>7} {'VSS mV':>7}")
        for copy, _, copy_figures in runs:
            lines.append(f"{copy:<10} {float(copy_figures['power_mw']):9.2f} {float(copy_figures['VDD_pct']):7.3f} "
                         f"{float(copy_figures['VDD_mv']):7.2f} {float(copy_figures['VSS_pct']):7.3f} "
                         f"{float(copy_figures['VSS_mv']):7.2f}")
    report = os.path.join(args.output, f"ir_{args.workload}.rpt")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for rail in ("VDD", "VSS"):
        picture = os.path.join(folder, f"{label}_{args.workload}_{rail}.png")
        if not os.path.getsize(picture):
            sys.exit(f"{picture} is empty")
        shutil.copyfile(picture, os.path.join(args.output, f"ir_{args.workload}_{rail}.png"))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
