#!/usr/bin/env python3
"""Probes of one timed run, as a module of their own that reads the design by hierarchical names.

The module holds the annotated-arc probe on one flop (with that flop's clock-to-Q values of the corner's
component), the negative-limit probe on one SRAM pin (with its SDF setup and hold) and a DOUT check on every
SRAM of the SDF. The script prints the simulator arguments with the Liberty's least and greatest clock-to-DOUT.
"""

import argparse
import re
import sys

TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def fail(message):
    sys.exit(f"timed_probe_plan: {message}")


def sdf_cell(path, instance):
    """Lines of the CELL block of one instance (SDF spelling, divider /)."""
    wanted = f"(INSTANCE {instance})"
    block = []
    inside = False
    with open(path) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE"):
                celltype = stripped
                inside = False
            elif stripped == wanted:
                inside = True
                block = [celltype]
            elif inside:
                if stripped.startswith("(CELL") and not stripped.startswith("(CELLTYPE"):
                    break
                block.append(stripped)
    if not block:
        fail(f"{path} has no CELL block for {instance}")
    return block


def arc_values(block, source, sink, component):
    """Rise and fall of the unconditional IOPATH source -> sink in one component of the triple."""
    for line in block:
        match = re.fullmatch(rf"\(IOPATH {source} {sink} (\(\S*\)) (\(\S*\))\)", line)
        if match:
            values = []
            for text in match.groups():
                triple = TRIPLE.fullmatch(text)
                if not triple or not triple.group(component):
                    fail(f"cannot read '{text}' in '{line}'")
                values.append(float(triple.group(component)))
            return line, values
    fail(f"no IOPATH {source} {sink} in the block of {block[0]}")


def dout_range(liberty):
    """Least and greatest clock-to-DOUT value of the SRAM Liberty, over both ports and every table entry."""
    text = open(liberty).read()
    least = None
    greatest = None
    for port in "AB":
        bus = re.search(rf"bus\s*\(\s*\"?{port}_DOUT\"?\s*\)\s*\{{", text)
        if not bus:
            fail(f"{liberty} has no bus {port}_DOUT")
        body = text[bus.end():]
        body = body[:re.search(r"\n\s*bus\s*\(", body).start()] if re.search(r"\n\s*bus\s*\(", body) else body
        tables = 0
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)rise_transition", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            if not related or related.group(1) != f"{port}_CLK":
                continue
            for table in re.finditer(r"cell_(rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", group, re.S):
                values = re.search(r"values\s*\((.*?)\)\s*;", table.group(2), re.S)
                for number in re.findall(r"-?\d+\.\d+(?:[eE][-+]?\d+)?", values.group(1)):
                    least = float(number) if least is None else min(least, float(number))
                    greatest = float(number) if greatest is None else max(greatest, float(number))
                tables += 1
        if tables != 2:
            fail(f"{liberty}: {port}_DOUT has {tables} clock-to-output tables from {port}_CLK, expected rise and fall")
    return least, greatest


def sv_path(scope, sdf_instance):
    """Hierarchical name of an SDF instance; an escaped level is one identifier ending in a space."""
    levels = []
    for level in sdf_instance.split("/"):
        plain = level.replace("\\", "")
        levels.append(plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else f"\\{plain} ")
    return ".".join([scope] + levels)


def sram_instances(path):
    instances = []
    celltype = None
    with open(path) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE"):
                celltype = stripped
            elif stripped.startswith("(INSTANCE ") and celltype and "RM_IHPSG13_2P_512x32_c2_bm_bist" in celltype:
                instances.append(stripped[len("(INSTANCE "):-1])
    if not instances:
        fail(f"{path} has no SRAM macro")
    return instances


def limit_values(block, pin, clock, component):
    """Setup and hold of one SRAM pin against its clock, rising and falling, from one CELL block."""
    values = {}
    pattern = re.compile(rf"\((SETUP|HOLD) (?:\((posedge|negedge) {re.escape(pin)}\)|{re.escape(pin)}) "
                         rf"\(posedge {clock}\) (\(\S*\))\)")
    for line in block:
        match = pattern.fullmatch(line)
        if not match:
            continue
        triple = TRIPLE.fullmatch(match.group(3))
        value = float(triple.group(component))
        for edge in ([match.group(2)] if match.group(2) else ["posedge", "negedge"]):
            values[(match.group(1), edge)] = value
    wanted = [(kind, edge) for edge in ("posedge", "negedge") for kind in ("SETUP", "HOLD")]
    if any(key not in values for key in wanted):
        fail(f"the SDF lacks setup or hold of {pin} against {clock}: found {sorted(values)}")
    if not any(values[(kind, edge)] < 0 for kind, edge in wanted):
        fail(f"{pin} has no negative limit to show")
    return [values[key] for key in wanted]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--scope", required=True, help="the bench's instance of the design, e.g. scan_top_tb.dut")
    parser.add_argument("--flop", required=True, help="probed flop, in the SDF's spelling")
    parser.add_argument("--limit-pin", default="A_DIN[0]", help="SRAM pin whose negative limit is shown")
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--out", required=True, help="probe module to write")
    args = parser.parse_args()

    component = 3 if args.corner == "slow" else 1
    entry, (rise, fall) = arc_values(sdf_cell(args.sdf, args.flop), "CLK", "Q", component)
    flop = sv_path(args.scope, args.flop)

    macros = sram_instances(args.sdf)
    pin = args.limit_pin
    match = re.fullmatch(r"(([AB])_(?:BIST_)?)\w+?\[(\d+)\]", pin)
    if not match:
        fail(f"cannot read the SRAM pin {pin}")
    base, index = pin.split("[")[0], match.group(3)
    clock = f"{match.group(1)}CLK"
    setup_rise, hold_rise, setup_fall, hold_fall = limit_values(sdf_cell(args.sdf, macros[0]), pin, clock, component)
    limit_macro = sv_path(args.scope, macros[0])

    def text(value):
        return value.replace("\\", "").replace('"', '\\"')

    lines = [f"// Generated by tests/gate/timed_probe_plan.py from {args.sdf}", "module timed_probes;", ""]
    lines += [f'  timed_arc_probe #(.FLOP("{text(flop).replace(" ", "")}"), .ENTRY("{text(entry)}"), .RISE_NS({rise}), .FALL_NS({fall}))',
              f"    u_arc (.clock({flop}.CLK), .out({flop}.Q));", ""]
    lines += [f'  timed_limit_probe #(.MACRO("{text(limit_macro).replace(" ", "")}"), .PIN("{pin}"), .CLOCK("{clock}"),',
              f"    .SETUP_RISE_NS({setup_rise}), .HOLD_RISE_NS({hold_rise}), .SETUP_FALL_NS({setup_fall}), "
              f".HOLD_FALL_NS({hold_fall}))",
              f"    u_limit (.clock({limit_macro}.{clock}), .clock_delayed({limit_macro}.{clock}_DELAY),",
              f"      .data({limit_macro}.{pin}), .data_delayed({limit_macro}.{base}_DELAY[{index}]));", ""]
    for number, macro in enumerate(macros):
        path = sv_path(args.scope, macro)
        lines += [f'  timed_dout_check #(.MACRO("{text(path).replace(" ", "")}")) u_dout_{number} (',
                  f"    .clock_a({path}.A_CLK), .clock_b({path}.B_CLK), .dout_a({path}.A_DOUT), .dout_b({path}.B_DOUT));"]
    lines += ["", "endmodule", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))

    least, greatest = dout_range(args.sram_liberty)
    print(f"+dout_least_ns={least:.4f} +dout_greatest_ns={greatest:.4f}")


if __name__ == "__main__":
    main()
