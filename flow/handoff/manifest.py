"""Write the MANIFEST of the hand-off folder, with what made each file and what it was made from."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

# What made each kind of file; {level}, {second} (the corner or mode in the name) and the rest are filled in
MADE_BY = [
    (r"(\w+)\.gds", "final layout of the level's flow, checked against its DEF and each merged block's own GDS "
                    "(flow/handoff/check_gds.py); the top's holds the four partitions and the SRAMs"),
    (r"(\w+)\.lef", "write_abstract_lef -bloat_occupied_layers on the final database (flow/handoff/timing_view.tcl), "
                    "checked against the netlist's ports and the supply pins (flow/handoff/check_lef.py)"),
    (r"(\w+)_(slow|typ|fast)\.lib", "write_timing_model at the {second} corner alone, on that corner's SPEF, from "
                                    "{constraints} at the 140 MHz grade without set_driving_cell "
                                    "(flow/handoff/timing_view.tcl); its arcs serve both grades"),
    (r"(\w+)_power\.v", "write_verilog -include_pwr_gnd on the final database, fill cells left out and decap and "
                        "antenna cells kept, for LVS at the chip"),
    (r"(\w+)\.v", "write_verilog on the final database, fill, decap and antenna cells left out; the same "
                  "instances as the signed-off netlist"),
    (r"(tsb_top_hier)_(slow|fast)\.sdf", "write_sdf at the {second} corner, without case analysis, of the top netlist "
                                          "with the partition netlist linked in at u_group0 to u_group3 and the layout "
                                          "flows' {second} parasitics read at each (flow/timed/sdf.tcl), with the SRAMs' "
                                          "BIST clock paths at the functional clock's values (flow/timed/bist_paths.py); "
                                          "the file to simulate the top with; serves both grades"),
    (r"(\w+)_(slow|fast)\.sdf", "write_sdf at the {second} corner, without case analysis, of the level's final "
                                "netlist on the layout flow's {second} parasitics (flow/timed/sdf.tcl){abstract}, with "
                                "the SRAMs' BIST clock paths at the functional clock's values (flow/timed/bist_paths.py); "
                                "serves both grades"),
    (r"(\w+)_(slow|typ|fast)\.spef", "extract_parasitics with the kit's OpenRCX rules on the final DEF "
                                     "(flow/handoff/extract.tcl), {scaling}"),
    (r"(\w+)_(func|shift|capture|bist)\.sdc", "write_sdc after reading constraints/{level}_{second}.sdc at the "
                                              "140 MHz grade on the final layout with the clock tree built "
                                              "(flow/handoff/mode_sdc.tcl)"),
    (r"(\w+)_(func|shift|capture|bist)_120\.sdc", "write_sdc after reading constraints/{level}_{second}.sdc at the "
                                                  "120 MHz grade on the final layout with the clock tree built "
                                                  "(flow/handoff/mode_sdc.tcl)"),
    (r"view_check\.rpt", "the top's timing view in a board-side wrapper against flat timing of the routed top "
                         "(flow/handoff/port_slack.tcl, view_table.py)"),
    (r"ir_(func|shift)\.rpt", "power and static drop at the typical corner (flow/handoff/ir.tcl, ir_summary.py)"),
    (r"ir_(func|shift)_(VDD|VSS)\.png", "drop map at Metal1, openroad save_image with the IR heat map"),
    (r"(\w+)_spares\.tsv", "every spare cell of the level with its cell, island, lower-left corner in um and state, "
                           "free or used, read from the final DEF (flow/handoff/spare_inventory.tcl)"),
]

SCALING = {"slow": "resistance and capacitance scaled by 1.11 (adjust_rc), with the slow corner",
           "typ": "nominal", "fast": "resistance and capacitance scaled by 0.89 (adjust_rc), with the fast corner"}
ABSTRACT = {"link_group": "", "tsb_top": ", timed on the partition's timing view with the four link_group cells "
                                        "of that view taken out"}
CONSTRAINTS = {"link_group": "constraints/link_group_flow.sdc (every mode's paths on clk, test_mode held at 0)",
               "tsb_top": "constraints/tsb_top_flow.sdc (clk and the five shift clocks, mode and test pins free)"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(level, name):
    for pattern, text in MADE_BY:
        match = re.fullmatch(pattern, name)
        if match:
            second = match.group(2) if match.re.groups >= 2 else ""
            return text.format(level=level, second=second, scaling=SCALING.get(second, ""),
                               constraints=CONSTRAINTS[level], abstract=ABSTRACT[level])
    return None


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="layout files the views were made from")
    parser.add_argument("--note", action="append", default=[], help="a line to add under Notes")
    parser.add_argument("--checks", nargs="*", default=[], help="logs of the GDS and LEF checks, quoted under Checks")
    args = parser.parse_args()

    lines = ["Analcime-TSB hand-off views", ""]
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines.append(f"made by make handoff on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC from commit "
                 f"{commit}" + (" with local changes" if changed else ""))
    lines += ["", "Notes", "-----"] + [f"- {note}" for note in args.note] + [""]
    lines += ["Checks", "------"]
    for path in args.checks:
        with open(path) as stream:
            lines += [f"    {line.rstrip()}" for line in stream if line.strip()]
    lines.append("")

    faults = []
    for level in ("link_group", "tsb_top"):
        folder = os.path.join(args.build, level)
        lines += [level, "-" * len(level), f"{'file':<28} {'bytes':>11}  sha256", ""]
        names = sorted(os.listdir(folder))
        for name in names:
            path = os.path.join(folder, name)
            size = os.path.getsize(path)
            text = describe(level, name)
            if text is None:
                faults.append(f"{path}: no description")
                continue
            if size == 0:
                faults.append(f"{path}: empty")
            lines.append(f"{name:<28} {size:>11}  {sha256(path)}")
            lines.append(f"    {text}")
        lines.append("")

    lines += ["Made from", "---------", ""]
    for path in args.inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path}: input missing or empty")
            continue
        lines.append(f"{path:<66} {sha256(path)}")
    for fault in faults:
        print(f"MANIFEST FAULT: {fault}")
    if faults:
        sys.exit(1)
    with open(os.path.join(args.build, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{os.path.join(args.build, 'MANIFEST')}: {sum(len(os.listdir(os.path.join(args.build, level))) for level in ('link_group', 'tsb_top'))} files")


if __name__ == "__main__":
    main()
