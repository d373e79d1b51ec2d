#!/usr/bin/env python3
"""Chain position of every scan flop, and the SRAM probes, for the at-speed capture benches.

The chains are traced in the final netlists along the scan inputs, from each scan_out back to its scan_in,
and must hold the lengths that scan_plan.py takes from the stitch reports.
"""

import argparse
import os
import re
import subprocess
import sys

CHAINS = 8
WORD = 32
TOP_SLOT = 4

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
RANGE = re.compile(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]")
READ_DATA = re.compile(r"(.*)\.read_data\[(\d+)\]\$_DFF\w*$")


def fail(message):
    sys.exit(f"capture_plan: {message}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []


def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bits_of(name, ranges):
    """Scalar nets of a whole-bus reference, most significant first."""
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_netlist(path):
    """Modules of a flat structural netlist: ports with their ranges, and every instance's pin nets."""
    words = tokens_of(path)
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            fail(f"{path}: expected '{word}', found '{words[position]}' (token {position})")
        position += 1

    def expression(module):
        nonlocal position
        if words[position] == ")":
            return []
        if words[position] == "{":
            position += 1
            nets = []
            while True:
                nets += expression(module)
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return nets
        name = words[position]
        position += 1
        if position < len(words) and RANGE.fullmatch(words[position]):
            match = RANGE.fullmatch(words[position])
            position += 1
            if match.group(2) is not None:
                fail(f"{path}: part-select {name}{words[position - 1]} is not handled")
            return [f"{name}[{int(match.group(1))}]"]
        if "'" in name:
            return [name]
        return bits_of(name, module.ranges)

    while position < len(words):
        if words[position] != "module":
            fail(f"{path}: expected 'module', found '{words[position]}'")
        module = Module(words[position + 1])
        position += 2
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if RANGE.fullmatch(words[position]):
                    match = RANGE.fullmatch(words[position])
                    bus = (int(match.group(1)), int(match.group(2)))
                    position += 1
                while True:
                    name = words[position]
                    position += 1
                    if bus:
                        module.ranges[name] = bus
                    if word != "wire":
                        module.ports[name] = (word, bus)
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            cell, name = words[position], words[position + 1]
            position += 2
            expect("(")
            pins = {}
            while words[position] != ")":
                expect(".")
                pin = words[position]
                position += 1
                expect("(")
                pins[pin] = expression(module)
                expect(")")
                if words[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    if not modules:
        fail(f"{path} holds no module")
    return modules


def cell_outputs(paths):
    """Output pins of every cell model in the kit's Verilog files."""
    outputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.MULTILINE):
                names.update(part.strip() for part in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    if not outputs:
        fail("no cell models read")
    return outputs


def plain(name):
    return name[1:] if name.startswith("\\") else name


def pin_net(pins, pin, instance):
    nets = pins.get(pin)
    if not nets or len(nets) != 1:
        fail(f"{plain(instance)}: pin {pin} has {len(nets) if nets else 0} nets, one expected")
    return nets[0]


class Level:
    """One module of a netlist: the driver of each net, its scan flops, macros and link_group instances."""

    def __init__(self, module, outputs, submodules):
        self.module = module
        self.pins = {}
        self.driver = {}
        self.flops = []
        self.macros = []
        self.children = []
        for cell, name, pins in module.instances:
            self.pins[name] = pins
            if cell in submodules:
                self.children.append(name)
                pin_outputs = [pin for pin, (direction, _) in submodules[cell].ports.items() if direction == "output"]
            elif cell in outputs:
                pin_outputs = outputs[cell]
            else:
                fail(f"{module.name}: no model of cell {cell} ({plain(name)})")
            for pin in pin_outputs:
                nets = pins.get(pin, [])
                for index, net in enumerate(nets):
                    if net in self.driver:
                        fail(f"{module.name}: net {plain(net)} has two drivers")
                    self.driver[net] = (cell, name, pin, len(nets) - 1 - index)
            if cell.startswith("sg13g2_sdf"):
                self.flops.append(name)
            elif cell.startswith("RM_IHPSG13"):
                self.macros.append(name)

    def back(self, net):
        """Follow a net back through buffers, delay cells and inverters: (net, its driver, inversions)."""
        inversions = 0
        while True:
            source = self.driver.get(net)
            if source is None:
                return net, None, inversions
            cell, name, pin, _ = source
            if re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "X":
                net = pin_net(self.pins[name], "A", name)
            elif re.match(r"sg13g2_inv", cell) and pin == "Y":
                net = pin_net(self.pins[name], "A", name)
                inversions += 1
            else:
                return net, source, inversions

    def bus_net(self, instance, pin, index):
        nets = self.pins[instance][pin]
        return nets[len(nets) - 1 - index]


def trace_chain(level, index, inner=None):
    """Chain index from its scan_out back to its scan_in: the flops from scan_out backwards, each with the
    inversions between the bit it holds and the next scan input (or scan_out), and the inversions between
    scan_in and the first flop. inner holds the same for the chains of a link_group instance."""
    stages = []
    pending = 0
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        net, source, inversions = level.back(net)
        inversions += pending
        pending = 0
        if source is None:
            if net != f"scan_in[{index}]":
                fail(f"{level.module.name} chain {index}: the scan path ends at net {plain(net)}, not at scan_in[{index}]")
            return stages, inversions
        cell, name, pin, bit = source
        if cell.startswith("sg13g2_sdf") and pin in ("Q", "Q_N"):
            if name in seen:
                fail(f"{level.module.name} chain {index}: the scan path loops at {plain(name)}")
            seen.add(name)
            stages.append((plain(name), inversions + (pin == "Q_N")))
            net = pin_net(level.pins[name], "SCD", name)
        elif inner is not None and name in level.children and pin == "scan_out":
            if bit != index:
                fail(f"{level.module.name} channel {index} runs through scan_out[{bit}] of {plain(name)}")
            child_stages, child_in = inner[index]
            for number, (flop, after) in enumerate(child_stages):
                stages.append((f"{plain(name)}/{flop}", after + (inversions if number == 0 else 0)))
            pending = child_in
            net = level.bus_net(name, "scan_in", index)
        else:
            fail(f"{level.module.name} chain {index}: the scan path meets {cell} {plain(name)} at pin {pin}")


def forward(stages, first_inversions):
    """Flops from scan_in on, each with the parity of the inversions between scan_in and the bit it holds, and
    between that bit and scan_out."""
    total = first_inversions + sum(after for _, after in stages)
    flops = []
    parity = first_inversions
    for name, after in reversed(stages):
        flops.append((name, parity % 2, (total - parity) % 2))
        parity += after
    return flops


def read_flops(level, prefix):
    """The 32 read-data flops of each macro, found from the macro's B_DOUT pins to the flops' D pins."""
    by_source = {}
    for flop in level.flops:
        net, source, inversions = level.back(pin_net(level.pins[flop], "D", flop))
        if source and source[1] in level.macros and source[2] == "B_DOUT":
            if inversions:
                fail(f"{plain(flop)} takes B_DOUT of {plain(source[1])} inverted")
            by_source.setdefault((source[1], source[3]), []).append(flop)
    macros = []
    for macro in level.macros:
        wrapper = re.sub(r"\.u_macro$", "", plain(macro))
        flops = []
        for bit in range(WORD):
            found = by_source.get((macro, bit), [])
            names = [plain(flop) for flop in found]
            match = READ_DATA.fullmatch(names[0]) if len(names) == 1 else None
            if not match or match.group(1) != wrapper or int(match.group(2)) != bit:
                fail(f"B_DOUT[{bit}] of {plain(macro)} reaches flops {names or 'none'}, expected {wrapper}.read_data[{bit}]")
            flops.append(prefix + names[0])
        macros.append((prefix + wrapper, macro, flops))
    return macros


def read_report_ends(path, kind):
    """First and last flop of each chain or segment in a stitch report, with the escapes taken out."""
    ends = {}
    for line in open(path).read().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(rf"{kind} (\d+): .*; first (\S+), last (\S+)", line.strip())
        if not match:
            fail(f"{path}: cannot parse '{line}'")
        ends[int(match.group(1))] = (match.group(2).replace("\\", ""), match.group(3).replace("\\", ""))
    return ends


def sv_path(scope, name):
    """Hierarchical name of a flop or macro given as instance/name, with the netlist's escaped names."""
    parts = name.split("/")
    words = [scope] + parts[:-1] + [("\\" + parts[-1] + " ") if re.search(r"[^\w]", parts[-1]) else parts[-1]]
    return ".".join(words)


def write_module(path, macros, slots, positions, scope, limits):
    """The bench's view of the macros: access pins, stored words, read-data flops with their positions and
    their D checks from the SDF."""
    count = len(macros)
    lines = ["`timescale 1ns/1ps", "", f"// Written by capture_plan.py for {scope}", "module capture_macros;", "",
             f"  localparam int COUNT = {count};", ""]
    lines.append("  localparam int SLOT [COUNT] = '{" + ", ".join(str(slot) for slot in slots) + "};")
    for table, column in (("READ_CHAIN", 0), ("READ_POSITION", 1), ("READ_PARITY", 2)):
        rows = []
        for name, _, flops in macros:
            rows.append("'{" + ", ".join(str(positions[flop][column]) for flop in flops) + "}")
        lines.append(f"  localparam int {table} [COUNT][{WORD}] = '{{\n    " + ",\n    ".join(rows) + "};")
    for table, key in (("READ_SETUP_RISE", ("SETUP", "posedge")), ("READ_SETUP_FALL", ("SETUP", "negedge")),
                       ("READ_HOLD_RISE", ("HOLD", "posedge")), ("READ_HOLD_FALL", ("HOLD", "negedge"))):
        rows = []
        for name, _, flops in macros:
            rows.append("'{" + ", ".join(f"{limits[flop][key]:.4f}" for flop in flops) + "}")
        lines.append(f"  localparam real {table} [COUNT][{WORD}] = '{{\n    " + ",\n    ".join(rows) + "};")
    lines.append("")

    def case(header, body):
        lines.append(f"  function automatic {header};")
        lines.append("    case (m)")
        for index, (name, macro, flops) in enumerate(macros):
            lines.append(f"      {index}: return {body(name, macro, flops)};")
        lines.append("      default: return 'x;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    def pins(name):
        return sv_path(scope, name + ".u_macro")

    def core(name):
        return pins(name) + ".i_SRAM_2P_behavioral_bm_bist"

    lines.append("  function automatic string name(int m);")
    lines.append("    case (m)")
    for index, (name, _, _) in enumerate(macros):
        lines.append(f"      {index}: return \"{name}\";")
    lines.append("      default: return \"\";")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    # Port A writes and port B reads, as the model decides after its BIST multiplexers
    case("logic write(int m)", lambda name, _, __: f"{core(name)}.A_MEN_MUX & {core(name)}.A_WEN_MUX")
    case("logic read(int m)",
         lambda name, _, __: f"{core(name)}.B_MEN_MUX & {core(name)}.B_REN_MUX & !{core(name)}.B_WEN_MUX")
    case("logic [8:0] write_address(int m)", lambda name, _, __: f"{core(name)}.A_ADDR_MUX")
    case("logic [8:0] read_address(int m)", lambda name, _, __: f"{core(name)}.B_ADDR_MUX")
    case("logic [31:0] write_word(int m, logic [31:0] old)",
         lambda name, _, __: f"(old & ~{core(name)}.A_BM_MUX) | ({core(name)}.A_DIN_MUX & {core(name)}.A_BM_MUX)")
    case("logic [31:0] stored(int m, logic [8:0] address)", lambda name, _, __: f"{core(name)}.mem_arr[address]")
    case("logic [31:0] read_data(int m)",
         lambda _, __, flops: "{" + ", ".join(sv_path(scope, flop) + ".Q" for flop in reversed(flops)) + "}")
    case("logic [31:0] read_output(int m)", lambda name, _, __: f"{pins(name)}.B_DOUT")
    # Both ports' BIST selects, and the writes that either side of the select would make
    case("logic [1:0] select(int m)", lambda name, _, __: f"{{{core(name)}.A_BIST_EN, {core(name)}.B_BIST_EN}}")
    case("logic functional_write(int m)", lambda name, _, __: f"{core(name)}.A_MEN & {core(name)}.A_WEN")
    case("logic [8:0] functional_address(int m)", lambda name, _, __: f"{core(name)}.A_ADDR")
    case("logic bist_write(int m)", lambda name, _, __: f"{core(name)}.A_BIST_MEN & {core(name)}.A_BIST_WEN")
    case("logic [8:0] bist_address(int m)", lambda name, _, __: f"{core(name)}.A_BIST_ADDR")

    lines.append("  function automatic void load(int m, int address, logic [31:0] word);")
    lines.append("    case (m)")
    for index, (name, _, _) in enumerate(macros):
        lines.append(f"      {index}: {core(name)}.mem_arr[address] = word;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    # When each port's clock last rose inside the model, and the first rise of each read-data flop's clock pin
    # and the first change of its D pin from the time in watch_from on
    lines.append("  realtime write_clock [COUNT];")
    lines.append("  realtime read_clock [COUNT];")
    lines.append("  realtime watch_from = 1.0e18;")
    lines.append(f"  realtime clock_rise [COUNT][{WORD}];")
    lines.append(f"  realtime input_change [COUNT][{WORD}];")
    lines.append(f"  logic input_value [COUNT][{WORD}];")
    for index, (name, _, flops) in enumerate(macros):
        lines.append(f"  always @(posedge {core(name)}.A_CLK_MUX) write_clock[{index}] = $realtime;")
        lines.append(f"  always @(posedge {core(name)}.B_CLK_MUX) read_clock[{index}] = $realtime;")
        for bit, flop in enumerate(flops):
            pin = sv_path(scope, flop)
            lines.append(f"  always @(posedge {pin}.CLK) if (clock_rise[{index}][{bit}] < watch_from) "
                         f"clock_rise[{index}][{bit}] = $realtime;")
            lines.append(f"  always @({pin}.D) if (input_change[{index}][{bit}] < watch_from) begin "
                         f"input_change[{index}][{bit}] = $realtime; input_value[{index}][{bit}] = {pin}.D; end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def read_sdf(path, corner, flops):
    """One pass over the SDF: the longest delay from the scan_en port through its buffer tree at the SDF's min
    or max values (delay, the pin it reaches last, the number of scan flop SCE pins reached), and the setup and
    hold of D against the rising CLK of each flop in flops, by edge of D."""
    number = r"\(([-\d.]*)::([-\d.]*)\)"
    interconnect = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) " + number + " " + number + r"\)")
    iopath = re.compile(r"\s*\(IOPATH (\S+) (\S+) " + number + " " + number + r"\)")
    check = re.compile(r"\s*\((SETUP|HOLD) \((posedge|negedge) D\) \(posedge CLK\) " + number + r"\)")
    field = 0 if corner == "min" else 1
    edges = {}
    cell_of = {}
    limits = {}
    cell = instance = plain_instance = None
    try:
        sdf = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in sdf:
        if "(CELLTYPE" in line:
            cell = line.split('"')[1]
            continue
        if "(INSTANCE" in line:
            instance = line.strip()[len("(INSTANCE"):-1].strip()
            plain_instance = instance.replace("\\", "")
            cell_of[instance] = cell
            continue
        if plain_instance in flops and "(posedge CLK)" in line:
            match = check.match(line)
            if match:
                value = match.group(3 + field)
                if not value:
                    fail(f"{path}: no {corner} value in '{line.strip()}' of {plain_instance}")
                limits.setdefault(plain_instance, {})[(match.group(1), match.group(2))] = float(value)
                continue
        match = interconnect.match(line) or iopath.match(line)
        if not match:
            continue
        source, sink = match.group(1), match.group(2)
        if line.lstrip().startswith("(IOPATH"):
            # The tree is buffers and inverters, and at the top the AND gate of the shift clock select
            if not re.match(r"sg13g2_(buf|inv|dlygate|and2)", cell):
                continue
        if instance:
            source, sink = f"{instance}/{source}", f"{instance}/{sink}"
        values = [match.group(3 + field), match.group(5 + field)]
        delay = max(float(value) for value in values if value)
        edges.setdefault(source, []).append((sink, delay))

    wanted = [(kind, edge) for kind in ("SETUP", "HOLD") for edge in ("posedge", "negedge")]
    for flop in flops:
        missing = [f"{kind} {edge} D" for kind, edge in wanted if (kind, edge) not in limits.get(flop, {})]
        if missing:
            fail(f"{path}: read-data flop {flop} lacks {', '.join(missing)} against posedge CLK")

    arrival = {"scan_en": 0.0}
    pending = ["scan_en"]
    while pending:
        node = pending.pop()
        for sink, delay in edges.get(node, []):
            if arrival[node] + delay > arrival.get(sink, -1.0):
                arrival[sink] = arrival[node] + delay
                pending.append(sink)
    ends = [(delay, pin) for pin, delay in arrival.items() if pin not in edges and pin != "scan_en"]
    if not ends:
        fail(f"{path}: nothing is reached from scan_en")
    reached = sum(1 for _, pin in ends if pin.endswith("/SCE") and cell_of.get(pin.rsplit("/", 1)[0], "").startswith("sg13g2_sdf"))
    delay, pin = max(ends)
    return (delay, pin.replace("\\", ""), reached), limits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the link_group flow")
    parser.add_argument("--group-netlist", required=True, help="final link_group netlist")
    parser.add_argument("--segments", help="scan_segments.txt of the tsb_top flow; the plan is then the top's")
    parser.add_argument("--top-netlist", help="final tsb_top netlist")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell and SRAM Verilog models")
    parser.add_argument("--scope", required=True, help="hierarchical name of the netlist in the bench")
    parser.add_argument("--out", required=True, help="folder for flops.txt and capture_macros.sv")
    parser.add_argument("--sdf", required=True, help="SDF of the timed run: the scan_en tree and the read-data flops' checks")
    parser.add_argument("--corner", choices=["min", "max"], default="max", help="which SDF values the run takes")
    args = parser.parse_args()
    if bool(args.segments) != bool(args.top_netlist):
        fail("--segments and --top-netlist go together")

    # Lengths and flop counts as the shift benches take them
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_plan.py"),
               "--chains", args.chains, "--group-netlist", args.group_netlist]
    if args.segments:
        command += ["--segments", args.segments, "--top-netlist", args.top_netlist]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"scan_plan.py failed: {result.stderr.strip()}")
    expected = {}
    for word in result.stdout.split():
        match = re.fullmatch(r"\+(length\d|flops)=(\d+)", word)
        if not match:
            fail(f"scan_plan.py gave '{word}'")
        expected[match.group(1)] = int(match.group(2))
    if len(expected) != CHAINS + 1:
        fail(f"scan_plan.py gave {result.stdout.strip()}")

    outputs = cell_outputs(args.models)
    group_modules = parse_netlist(args.group_netlist)
    if "link_group" not in group_modules:
        fail(f"{args.group_netlist} has no module link_group")
    group = Level(group_modules["link_group"], outputs, {})
    group_chains = {index: trace_chain(group, index) for index in range(CHAINS)}
    chain_ends = read_report_ends(args.chains, "chain")
    for index, (stages, first_inversions) in group_chains.items():
        flops = forward(stages, first_inversions)
        if (flops[0][0], flops[-1][0]) != chain_ends[index]:
            fail(f"link_group chain {index} runs from {flops[0][0]} to {flops[-1][0]}, the report says "
                 f"{chain_ends[index][0]} to {chain_ends[index][1]}")

    if args.segments:
        top_modules = parse_netlist(args.top_netlist)
        if "tsb_top" not in top_modules:
            fail(f"{args.top_netlist} has no module tsb_top")
        level = Level(top_modules["tsb_top"], outputs, {"link_group": group_modules["link_group"]})
        if len(level.children) != 4:
            fail(f"{args.top_netlist} instantiates link_group {len(level.children)} times, not 4")
        chains = {index: trace_chain(level, index, group_chains) for index in range(CHAINS)}
        segment_ends = read_report_ends(args.segments, "segment")
        for index, (stages, first_inversions) in chains.items():
            top_flops = [flop[0] for flop in forward(stages, first_inversions) if "/" not in flop[0]]
            if (top_flops[0], top_flops[-1]) != segment_ends[index]:
                fail(f"top segment {index} runs from {top_flops[0]} to {top_flops[-1]}, the report says "
                     f"{segment_ends[index][0]} to {segment_ends[index][1]}")
        macros = []
        slots = []
        for child in level.children:
            slot = int(re.fullmatch(r"u_group(\d)", plain(child)).group(1))
            for entry in read_flops(group, plain(child) + "/"):
                macros.append(entry)
                slots.append(slot)
        for entry in read_flops(level, ""):
            macros.append(entry)
            slots.append(TOP_SLOT)
    else:
        chains = group_chains
        macros = read_flops(group, "")
        slots = [0] * len(macros)

    # Every scan flop on exactly one chain, at the lengths of the stitch reports
    positions = {}
    total = 0
    for index, (stages, first_inversions) in chains.items():
        flops = forward(stages, first_inversions)
        if len(flops) != expected[f"length{index}"]:
            fail(f"chain {index} holds {len(flops)} flops, scan_plan.py expects {expected[f'length{index}']}")
        for position, (name, parity, out_parity) in enumerate(flops):
            if name in positions:
                fail(f"{name} is on two chains")
            positions[name] = (index, position, parity, out_parity)
        total += len(flops)
    if total != expected["flops"]:
        fail(f"the chains hold {total} flops, the netlists {expected['flops']} scan flops")

    # The scan_en tree of the SDF, which the bench leaves time for before the launch edge, and the read-data
    # flops' own D checks
    read_data_flops = {flop for _, _, flops in macros for flop in flops}
    (delay, pin, reached), limits = read_sdf(args.sdf, args.corner, read_data_flops)
    if reached != expected["flops"]:
        fail(f"{args.sdf}: scan_en reaches {reached} scan flops through its tree, the netlists hold {expected['flops']}")
    print(f"scan_en tree: {delay:.3f} ns to the last of its pins ({pin}) at the SDF's {args.corner} values, "
          f"{reached} scan flops reached", file=sys.stderr)

    os.makedirs(args.out, exist_ok=True)
    flop_map = os.path.join(args.out, "flops.txt")
    with open(flop_map, "w") as out:
        for name, (index, position, parity, out_parity) in sorted(positions.items(), key=lambda item: item[1]):
            out.write(f"{index} {position} {parity} {out_parity} {name}\n")
    write_module(os.path.join(args.out, "capture_macros.sv"), macros, slots, positions, args.scope, limits)

    lengths = " ".join(f"+length{index}={expected[f'length{index}']}" for index in range(CHAINS))
    print(f"{lengths} +flops={expected['flops']} +flop_map={flop_map} +scan_en_ns={delay:.4f}")


if __name__ == "__main__":
    main()
