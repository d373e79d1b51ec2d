#!/usr/bin/env python3
"""Broken copies of the top's fast SDF for the timed shift runs: one cross-group hop with a late capture clock.

The hop is the scan path of one channel from the last flop of u_group0's chain to the first flop of u_group1's,
traced through the netlists' Q and SCD pins and checked against the stitch report. `hop` prints it, and with
--probe writes a probe, bound into the shift bench, that prints when the two flops' pins change within the shift
cycle. `write` reads those times from the log of a good fast run and the capturing flop's SCD limits from the
SDF, and adds a delay to the INTERCONNECT that ends at that flop's CLK pin in a copy of the SDF:

race: the capture edge lands well after the data launched by g0 in the same cycle, so the flop takes the new
bit and the channel comes out one shift early, with no timing check;
hold: the capture edge lands so that a data change falls inside the flop's SCD setup and hold window (both
directions where their windows overlap, else one, with the other after its window so that the flop keeps the
previous bit), so its check fires and the bit it captures goes X.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
FLOP = re.compile(r"sg13g2_sdf\w*$")
PROBE_LINE = re.compile(r"hop probe: (launch|capture) (\S+) (CLK|Q|SCD|D|SCE|RESET_B) ([01xz])->([01xz]) "
                        r"at (-?\d+\.\d+) ns into the cycle, first in shift (\d+)")
TRIPLE = re.compile(r"\((-?\d+(?:\.\d+)?)?:(-?\d+(?:\.\d+)?)?:(-?\d+(?:\.\d+)?)?\)")

# Margin of the race twin's capture edge behind the latest data change, many times the SCD window
RACE_MARGIN_NS = 1.0


def fail(message):
    sys.exit(f"shift_twin: {message}")


def name_of(token):
    return token[1:].strip() if token.startswith("\\") else token.strip()


class Netlist:
    """Instances of one flat module, with each pin's net, and the loads and driver of each net."""

    def __init__(self, path, block_outputs=()):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.path = path
        self.cells = {}
        self.loads = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, instance = match.group(1), name_of(match.group(2))
            if cell in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {}
            for pin, value in PIN.findall(match.group(3)):
                if value.startswith("{"):
                    nets = [name_of(net) for net in value[1:-1].split(",")]
                    pins[pin] = [net for net in reversed(nets)]
                else:
                    pins[pin] = name_of(value) if value else ""
            self.cells[instance] = (cell, pins)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets if isinstance(nets, list) else [nets]):
                    if not net:
                        continue
                    end = (instance, pin if not isinstance(nets, list) else f"{pin}[{bit}]")
                    if (pin in OUTPUTS if cell.startswith("sg13g2_") else pin in block_outputs):
                        self.driver[net] = end
                    else:
                        self.loads.setdefault(net, []).append(end)
        if not self.cells:
            fail(f"{path} holds no instances")
        self.outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.MULTILINE))

    def net(self, instance, pin, bit=None):
        try:
            nets = self.cells[instance][1][pin]
        except KeyError:
            fail(f"{self.path}: no pin {pin} on {instance}")
        return nets[bit] if bit is not None else nets

    def follow_forward(self, net, stop):
        """Loads reached from net through buffers, until stop(instance, pin) says where to end."""
        path = []
        while True:
            loads = self.loads.get(net, [])
            ends = [load for load in loads if stop(*load)]
            buffers = [load for load in loads if BUFFER.match(self.cells[load[0]][0]) and load[1] == "A"]
            if len(ends) == 1 and not buffers and len(loads) == 1:
                return ends[0], path
            if len(buffers) == 1 and len(loads) == 1:
                path.append(buffers[0][0])
                net = self.net(buffers[0][0], "X")
                continue
            fail(f"{self.path}: net {net} has loads {loads}, not one scan load or one buffer")

    def follow_back(self, net):
        """The scan flop driving net through buffers, and the buffers."""
        path = []
        while True:
            if net not in self.driver:
                fail(f"{self.path}: net {net} has no cell driving it")
            instance, pin = self.driver[net]
            cell = self.cells[instance][0]
            if FLOP.match(cell) and pin == "Q":
                return instance, path
            if BUFFER.match(cell):
                path.insert(0, instance)
                net = self.net(instance, "A")
                continue
            fail(f"{self.path}: net {net} is driven by {cell} {instance}/{pin}, not a buffer or a scan flop's Q")


def trace_hop(top_path, group_path, channel):
    group = Netlist(group_path)
    top = Netlist(top_path, group.outputs)

    # Last flop of the chain inside u_group0, first flop inside u_group1
    launch, launch_buffers = group.follow_back(f"scan_out[{channel}]")
    (capture, pin), capture_buffers = group.follow_forward(
        f"scan_in[{channel}]", lambda instance, pin: FLOP.match(group.cells[instance][0]) and pin == "SCD")

    # The top's wire between the two partitions
    for instance in ("u_group0", "u_group1"):
        if top.cells.get(instance, ("",))[0] != "link_group":
            fail(f"{top_path}: {instance} is not a link_group")
    start = top.net("u_group0", "scan_out", channel)
    (end, end_pin), top_buffers = top.follow_forward(
        start, lambda instance, pin: top.cells[instance][0] == "link_group")
    if (end, end_pin) != ("u_group1", f"scan_in[{channel}]"):
        fail(f"u_group0/scan_out[{channel}] reaches {end}/{end_pin}, not u_group1/scan_in[{channel}]")
    return {
        "launch": launch,
        "capture": capture,
        "path": [f"u_group0/{name}" for name in launch_buffers] + top_buffers
                + [f"u_group1/{name}" for name in capture_buffers],
    }


def check_report(path, hop, channel):
    """The stitch report must name the same two flops as the netlists' scan connections."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^chain {channel}: .*; first (\S+), last (\S+)$", text, re.MULTILINE)
    if not match:
        fail(f"{path}: no line for chain {channel}")
    first, last = (name.replace("\\", "") for name in match.groups())
    if (first, last) != (hop["capture"], hop["launch"]):
        fail(f"{path}: chain {channel} runs from {first} to {last}, the netlists from {hop['capture']} to {hop['launch']}")
    print(f"hop of channel {channel}: the stitch report names the same first and last flops")


def sdf_name(instance, name):
    return instance + "/" + re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def print_hop(hop, channel):
    print(f"hop of channel {channel}: launch u_group0/{hop['launch']} Q, "
          f"capture u_group1/{hop['capture']} SCD")
    print(f"hop of channel {channel}: through {' '.join(hop['path']) or 'a plain wire'}")


def write_probe(path, bench, hop):
    pins = [("launch", "u_group0", hop["launch"], "CLK"), ("launch", "u_group0", hop["launch"], "Q"),
            ("capture", "u_group1", hop["capture"], "CLK"), ("capture", "u_group1", hop["capture"], "SCD")]

    # The capturing flop's other inputs print only if they change during the shift, which they must not, so
    # that every setup or hold row at that flop is its SCD check
    pins += [("capture", "u_group1", hop["capture"], pin) for pin in ("D", "SCE", "RESET_B")]
    lines = [
        "// Generated by shift_twin.py: change times of one cross-group scan hop within the shift cycle",
        "module timed_scan_pin_watch #(parameter string ROLE = \"\", parameter string PIN = \"\") (input logic pin);",
        "",
        "  logic last = 1'bx;",
        "  bit seen [string];",
        "",
        "  always @(pin) begin",
        f"    if ({bench}.shift_from >= 0.0) begin",
        f"      automatic realtime offset = $realtime - {bench}.shift_from;",
        f"      automatic int cycle = $rtoi(offset / {bench}.PERIOD_NS);",
        f"      automatic string change = $sformatf(\"%b->%b at %0.3f\", last, pin, offset - cycle * {bench}.PERIOD_NS);",
        "      if (!seen.exists(change)) begin",
        "        seen[change] = 1;",
        "        $display(\"hop probe: %s %s %s ns into the cycle, first in shift %0d\", ROLE, PIN, change, cycle);",
        "      end",
        "    end",
        "    last = pin;",
        "  end",
        "",
        "endmodule",
        "",
        "module timed_scan_hop_probe;",
    ]
    for index, (role, instance, name, pin) in enumerate(pins):
        label = f"{instance}/{name} {pin}"
        reference = f"{bench}.dut.{instance}.{verilog_name(name)}.{pin}"
        lines.append(f"  timed_scan_pin_watch #(.ROLE(\"{role}\"), .PIN(\"{label}\")) watch{index} (.pin({reference}));")
    lines += ["endmodule", "", f"bind {bench} timed_scan_hop_probe hop_probe();", ""]
    try:
        open(path, "w").write("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def read_probe(path, hop):
    """In-cycle times of each pin change that the good run's probe printed, by (role, pin, before, after)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    times = {}
    for line in lines:
        if not line.startswith("hop probe:"):
            continue
        match = PROBE_LINE.fullmatch(line)
        if not match:
            fail(f"{path}: cannot parse '{line}'")
        role, name, pin, before, after, when = match.group(1, 2, 3, 4, 5, 6)
        expected = f"u_group0/{hop['launch']}" if role == "launch" else f"u_group1/{hop['capture']}"
        if name != expected:
            fail(f"{path}: the probe watched {name}, not the hop's {expected}")
        times.setdefault((role, pin, before, after), []).append(float(when))
    return times


def one_time(times, key, what):
    if key not in times:
        fail(f"the good run's probe shows no {what}")
    values = times[key]
    if max(values) - min(values) > 0.0005:
        fail(f"the good run's probe shows {what} at {len(values)} different times {values}")
    return values[0]


def corner_value(text, corner):
    match = TRIPLE.search(text)
    if not match:
        fail(f"no delay triple in '{text.strip()}'")
    value = match.group(1) if corner == "min" else match.group(3)
    if value is None:
        fail(f"no {corner} value in '{text.strip()}'")
    return float(value)


def add_to_triples(text, delay):
    def shifted(match):
        return "(" + ":".join("" if value is None else f"{float(value) + delay:.4f}" for value in match.groups()) + ")"
    return TRIPLE.sub(shifted, text)


def write_twin(args, hop):
    capture = sdf_name("u_group1", hop["capture"])
    times = read_probe(args.measured, hop)

    # Measured in the good run, in ns into the shift cycle
    clock = one_time(times, ("capture", "CLK", "0", "1"), "rising edge at the capturing flop's CLK")
    data_rise = one_time(times, ("capture", "SCD", "0", "1"), "rising SCD at the capturing flop")
    data_fall = one_time(times, ("capture", "SCD", "1", "0"), "falling SCD at the capturing flop")
    launch = one_time(times, ("launch", "CLK", "0", "1"), "rising edge at the launching flop's CLK")
    moving = sorted({pin for _, pin, _, _ in times if pin in ("D", "SCE", "RESET_B")})
    if moving:
        fail(f"the capturing flop's {', '.join(moving)} change during the good run's shift")

    try:
        lines = open(args.sdf).readlines()
    except OSError as error:
        fail(f"cannot read {args.sdf}: {error}")

    # The capturing flop's SCD limits, and the wire that ends at its CLK pin
    limits = {}
    wires = []
    in_cell = False
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            in_cell = stripped == f"(INSTANCE {capture})"
        elif in_cell:
            match = re.match(r"\((SETUP|HOLD) \((posedge|negedge) SCD\) \(posedge CLK\) (.*)\)$", stripped)
            if match:
                limits[(match.group(1), match.group(2))] = corner_value(match.group(3), args.corner)
        if stripped.startswith("(INTERCONNECT") and stripped.split()[2] == f"{capture}/CLK":
            wires.append(number)
    if len(wires) != 1:
        fail(f"{args.sdf}: {len(wires)} INTERCONNECT entries end at {capture}/CLK, not one")
    if len(limits) != 4:
        fail(f"{args.sdf}: {capture} has {len(limits)} of the four SCD SETUP and HOLD entries")
    wire = lines[wires[0]]

    setup_rise, setup_fall = limits[("SETUP", "posedge")], limits[("SETUP", "negedge")]
    hold_rise, hold_fall = limits[("HOLD", "posedge")], limits[("HOLD", "negedge")]
    wire_delay = corner_value(wire[wire.index("/CLK") + 4:], args.corner)

    # A change of SCD at t violates where edge - setup < t < edge + hold for its own direction. A change at or
    # after edge + hold leaves the previous bit in the flop, as in the good run, and one at or before
    # edge - setup is taken in the same cycle, which is the race.
    changes = {"rising": (data_rise, setup_rise, hold_rise), "falling": (data_fall, setup_fall, hold_fall)}

    def effect(edge, direction):
        when, setup, hold = changes[direction]
        if edge - setup < when < edge + hold:
            return "inside its window"
        return "after its window, so the flop keeps the previous bit" if when >= edge + hold else \
            "before its window, so the flop takes the new bit"

    if args.kind == "race":
        edge = max(data_rise, data_fall) + RACE_MARGIN_NS
    else:
        # Both changes inside where the windows overlap, else one inside and the other after its window
        low = max(data_rise - hold_rise, data_fall - hold_fall)
        high = min(data_rise + setup_rise, data_fall + setup_fall)
        candidates = [(low + high) / 2.0] if low < high else []
        for when, setup, hold in changes.values():
            candidates.append(when + (setup - hold) / 2.0)
        for edge in candidates:
            edge = clock + round(edge - clock, 3)
            found = [effect(edge, direction) for direction in changes]
            if "inside its window" in found and not any("new bit" in text for text in found):
                break
        else:
            fail(f"no capture edge puts an SCD change ({data_rise:.3f}, {data_fall:.3f} ns) inside its window "
                 "without the other being taken early")
    delay = round(edge - clock, 3)
    edge = clock + delay

    print(f"{args.kind} twin of channel {args.channel}: capture u_group1/{hop['capture']}, "
          f"launch u_group0/{hop['launch']}")
    print(f"measured in the good fast run (ns into the cycle): launch CLK rises at {launch:.3f}, capture CLK rises "
          f"at {clock:.3f}, capture SCD rises at {data_rise:.3f} and falls at {data_fall:.3f}")
    print(f"SDF {args.corner} SCD limits of the capturing flop: setup {setup_rise:.4f} (rise) {setup_fall:.4f} (fall), "
          f"hold {hold_rise:.4f} (rise) {hold_fall:.4f} (fall) ns")
    print(f"added delay {delay:.3f} ns on the CLK wire ({wire_delay:.4f} ns in the SDF): capture edge "
          f"{clock:.3f} -> {edge:.3f} ns")
    for direction, (when, setup, hold) in changes.items():
        print(f"{direction} SCD change at {when:.3f} ns, window {edge - setup:.3f} to {edge + hold:.3f} ns: "
              f"{effect(edge, direction)}")
    found = [effect(edge, direction) for direction in changes]
    if args.kind == "race" and found != ["before its window, so the flop takes the new bit"] * 2:
        fail("the race edge does not take both changes in the same cycle")
    if args.kind == "race" and edge - max(data_rise, data_fall) < 0.5:
        fail("the race edge is not clear of the window")

    split = wire.index("/CLK") + 4
    lines[wires[0]] = wire[:split] + add_to_triples(wire[split:], delay)
    try:
        open(args.output, "w").writelines(lines)
    except OSError as error:
        fail(f"cannot write {args.output}: {error}")
    print(f"SDF line before: {wire.strip()}")
    print(f"SDF line after:  {lines[wires[0]].strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["hop", "write"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--group-netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the link_group flow")
    parser.add_argument("--channel", type=int, required=True)
    parser.add_argument("--probe", help="probe module to write, bound into the bench")
    parser.add_argument("--bench", default="timed_scan_top_tb", help="the bench's module name")
    parser.add_argument("--sdf", help="write: the good fast SDF of the top with its partitions")
    parser.add_argument("--corner", choices=["min", "max"], default="min", help="write: the SDF values the run takes")
    parser.add_argument("--measured", help="write: log of the good fast run, with the probe's lines")
    parser.add_argument("--kind", choices=["race", "hold"], help="write: which twin")
    parser.add_argument("--output", help="write: the broken SDF")
    args = parser.parse_args()

    if not 0 <= args.channel < 8:
        fail("the channel must be 0 to 7")
    hop = trace_hop(args.top_netlist, args.group_netlist, args.channel)
    print_hop(hop, args.channel)
    check_report(args.chains, hop, args.channel)
    if args.probe:
        write_probe(args.probe, args.bench, hop)
    if args.command == "write":
        if not (args.sdf and args.measured and args.kind and args.output):
            fail("write needs --sdf, --measured, --kind and --output")
        write_twin(args, hop)


if __name__ == "__main__":
    main()
