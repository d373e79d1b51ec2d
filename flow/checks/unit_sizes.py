#!/usr/bin/env python3
"""Cells, registers, cell area and layout power by unit of a flat gate-level netlist, or of two releases side by side,
as a reStructuredText table."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

PHYSICAL_ONLY = re.compile(r"fill|decap|tap", re.IGNORECASE)
ANTENNA = re.compile(r"antenna", re.IGNORECASE)
TIE = re.compile(r"tie(hi|lo)", re.IGNORECASE)
GENERATED_NAME = re.compile(r"^_\d+_$")
SPARE = re.compile(r"^spare_")
INDEX = re.compile(r"\[\d+\]")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="latin-1") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: cannot read: {error}") from None


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Liberty

LIBERTY_TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^(){};]*)\)\s*\{
  | (?P<close>\})
  | (?P<simple>[A-Za-z_][\w.]*)\s*:[ \t]*(?P<value>"[^"]*"|[^;{}"\n]*?)[ \t]*(?:;|(?=\n))
  | (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>(?:"[^"]*"|[^();{}"])*)\)\s*;
    """,
    re.VERBOSE,
)


def read_liberty(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    text = text.replace("\\\n", " \n")

    stack = []
    cell = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line_of(text, position)}: unreadable Liberty text")
        position = match.end()

        if match.group("group"):
            name = match.group("group")
            argument = match.group("group_args").strip().strip('"')
            stack.append((name, argument))
            if name == "cell" and len(stack) == 2:
                cell = {"area": None, "register": False, "macro": False, "clock_gate": False,
                        "outputs": set(), "clock_pins": set(), "library": path}
                cells[argument] = cell
            elif cell is not None and len(stack) == 3 and name in ("ff", "ff_bank"):
                cell["register"] = True
            elif cell is not None and len(stack) == 3 and name == "memory":
                cell["macro"] = True
        elif match.group("simple"):
            name = match.group("simple")
            value = match.group("value").strip().strip('"')
            if cell is not None and len(stack) == 2 and name == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif cell is not None and len(stack) == 3 and name in ("clock", "clock_gate_clock_pin") and value == "true":
                group, pin = stack[-1]
                if group in ("pin", "bus"):
                    cell["clock_pins"].add(pin)
            elif cell is not None and len(stack) == 2 and name == "area":
                try:
                    cell["area"] = float(value)
                except ValueError:
                    raise InputError(f"{path}:{line_of(text, match.start())}: area {value!r}") from None
            elif cell is not None and name == "direction" and len(stack) == 3 and value == "output":
                group, pin = stack[-1]
                if group in ("pin", "bus"):
                    cell["outputs"].add(pin)
        elif match.group("close"):
            if not stack:
                raise InputError(f"{path}:{line_of(text, match.start())}: unbalanced brace")
            stack.pop()
            if len(stack) < 2:
                cell = None

    if stack:
        raise InputError(f"{path}: file ends inside group {stack[-1][0]}")
    for name, found in cells.items():
        if found["area"] is None and found["library"] == path:
            raise InputError(f"{path}: cell {name} has no area")


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punctuation>[()\[\]{}.,;:=\#])
    """,
    re.VERBOSE | re.DOTALL,
)


def tokenize(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: cannot parse near {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    def fail(self, token, message):
        raise InputError(f"{self.path}:{token[2]}: {message}")


class Parser:
    def __init__(self, netlist, tokens):
        self.netlist = netlist
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            last = self.tokens[-1] if self.tokens else ("end", "", 0)
            self.netlist.fail(last, "unexpected end of file")
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.netlist.fail(token, f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token

    def accept(self, value):
        if self.index < len(self.tokens) and self.tokens[self.index][1] == value:
            self.index += 1
            return True
        return False

    def number(self):
        return int(self.take("number")[1])

    def range(self):
        if not self.accept("["):
            return None
        high = self.number()
        self.take(value=":")
        low = self.number()
        self.take(value="]")
        return high, low

    def parse(self):
        netlist = self.netlist
        if not self.tokens:
            raise InputError(f"{netlist.path}: empty netlist")
        self.take(value="module")
        netlist.module = self.take("name")[1]
        if self.accept("("):
            if not self.accept(")"):
                while True:
                    netlist.ports[self.take("name")[1]] = None
                    if self.accept(")"):
                        break
                    self.take(value=",")
        self.take(value=";")

        while True:
            token = self.peek()
            word = token[1] if token[0] == "name" else None
            if word == "endmodule":
                self.index += 1
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif token[0] == "name":
                self.instance()
            else:
                netlist.fail(token, f"cannot parse statement starting with {token[1]!r}")

        if self.index != len(self.tokens):
            netlist.fail(self.tokens[self.index], "text after endmodule (one flat module expected)")
        for port, direction in netlist.ports.items():
            if direction is None:
                raise InputError(f"{netlist.path}: port {port} has no direction")

    def declaration(self):
        direction = self.take("name")[1]
        self.accept("wire")
        width = self.range()
        while True:
            token = self.take("name")
            self.netlist.widths[token[1]] = width
            if direction != "wire":
                if token[1] not in self.netlist.ports:
                    self.netlist.fail(token, f"{token[1]} is not in the port list")
                self.netlist.ports[token[1]] = direction
            if self.accept(";"):
                return
            self.take(value=",")

    def assignment(self):
        self.take(value="assign")
        while True:
            left = self.expression()
            self.take(value="=")
            right = self.expression()
            if len(left) != len(right):
                self.netlist.fail(self.peek(), "assignment with sides of different widths")
            self.netlist.aliases.extend(zip(left, right))
            if self.accept(";"):
                return
            self.take(value=",")

    def instance(self):
        cell_token = self.take("name")
        if self.peek()[1] == "#":
            self.netlist.fail(cell_token, "parameterized instance in a gate-level netlist")
        name = self.take("name")[1]
        self.take(value="(")
        pins = {}
        if not self.accept(")"):
            while True:
                if self.peek()[1] != ".":
                    self.netlist.fail(self.peek(), f"instance {name}: connection by position")
                self.take(value=".")
                pin = self.take("name")[1]
                self.take(value="(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression()
                self.take(value=")")
                if self.accept(")"):
                    break
                self.take(value=",")
        self.take(value=";")
        self.netlist.instances.append((cell_token[1], name, pins, cell_token[2]))

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.index += 1
            bits = []
            while True:
                bits.extend(self.expression())
                if self.accept("}"):
                    return bits
                self.take(value=",")
        if token[0] in ("constant", "number"):
            self.index += 1
            return [None]
        if token[0] != "name":
            self.netlist.fail(token, f"cannot parse connection {token[1]!r}")
        self.index += 1
        name = token[1]
        if self.accept("["):
            high = self.number()
            low = high
            if self.accept(":"):
                low = self.number()
            self.take(value="]")
            step = 1 if low >= high else -1
            return [(name, bit) for bit in range(high, low + step, step)]
        width = self.netlist.widths.get(name)
        if width is None:
            return [(name, None)]
        high, low = width
        step = 1 if low >= high else -1
        return [(name, bit) for bit in range(high, low + step, step)]


def read_netlist(path):
    netlist = Netlist(path)
    Parser(netlist, tokenize(path, read_text(path))).parse()
    return netlist


# Units

def split_path(name):
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def unit_of(name, splits):
    # Generate blocks (g_ by the team's naming) are not instances, so they do not count as a level.
    scopes = split_path(name)[:-1]
    unit = []
    levels = 0
    wanted = 1
    for scope in scopes:
        unit.append(INDEX.sub("[*]", scope))
        if not scope.startswith("g_"):
            levels += 1
            if ".".join(unit) in splits:
                wanted += 1
        if levels == wanted:
            break
    if levels == 0:
        return None
    return ".".join(unit)


def cone_units(start_names, neighbours, unit, anonymous):
    # Units met first along the fan-out (or fan-in) of each unnamed cell, through other unnamed cells only
    reached = {}
    visited = set()
    for start in start_names:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            if not expanded:
                if name in visited:
                    continue
                visited.add(name)
                stack.append((name, True))
                stack.extend((other, False) for other in neighbours(name) if other in anonymous and other not in visited)
                continue
            units = set()
            for other in neighbours(name):
                if other is None:
                    units.add("glue")
                elif other in anonymous:
                    units |= reached.get(other) or set()
                else:
                    units.add(unit[other])
            reached[name] = units
    return reached


def without_ancestors(units):
    # The level itself (glue) is the ancestor of every unit
    kept = set()
    for candidate in units:
        prefix = "" if candidate == "glue" else candidate + "."
        if not any(other != candidate and (candidate == "glue" or other.startswith(prefix)) for other in units):
            kept.add(candidate)
    return kept


def net_roots(netlist):
    parent = {}

    def root(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)
    return root


def attribute(netlist, cells, black_boxes, splits):
    # Synthesis names combinational cells afresh (_123_), so we give such a cell to the unit whose registers,
    # macros or clock gates it feeds. A cell that feeds a unit and its parent goes to the deeper one, and one
    # that feeds several units goes to the unit that drives it, since it is then that unit's output logic.
    root = net_roots(netlist)

    sinks = defaultdict(list)
    drivers = defaultdict(list)
    inputs_of = {}
    outputs_of = {}
    unit = {}
    anonymous = set()
    for cell_type, name, pins, _ in netlist.instances:
        if GENERATED_NAME.match(name):
            anonymous.add(name)
        else:
            unit[name] = unit_of(name, splits) or "glue"
        box = cell_type in black_boxes
        outputs = set() if box else cells[cell_type]["outputs"]
        inputs_of[name] = []
        outputs_of[name] = []
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                net = root(bit)
                if box or pin in outputs:
                    drivers[net].append(name)
                    outputs_of[name].append(net)
                if box or pin not in outputs:
                    sinks[net].append(name)
                    inputs_of[name].append(net)

    for port, direction in netlist.ports.items():
        width = netlist.widths.get(port)
        bits = [(port, None)] if width is None else [(port, bit) for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            if direction == "input":
                drivers[root(bit)].append(None)
            else:
                sinks[root(bit)].append(None)

    order = sorted(anonymous)
    fanout = cone_units(order, lambda name: [s for net in outputs_of[name] for s in sinks[net]], unit, anonymous)
    fanin = cone_units(order, lambda name: [d for net in inputs_of[name] for d in drivers[net]], unit, anonymous)

    counts = {"fan-out": 0, "deeper unit": 0, "fan-in": 0, "shared": 0}
    for name in order:
        units = fanout[name] or {"glue"}
        if len(units) == 1:
            counts["fan-out"] += 1
        else:
            units = without_ancestors(units)
            if len(units) == 1:
                counts["deeper unit"] += 1
            else:
                sources = without_ancestors(fanin[name] or {"glue"})
                if len(units & sources) == 1:
                    units = units & sources
                    counts["fan-in"] += 1
                elif len(sources) == 1 and sources != {"glue"}:
                    units = sources
                    counts["fan-in"] += 1
                else:
                    units = {"glue"}
                    counts["shared"] += 1
        unit[name] = next(iter(units))
    return unit, counts


# Tables

# Row order of every table, and the key by which a before-and-after table pairs its rows. The spare cells
# stand below the standard-cell row, which compares with the plan's estimates and leaves them out.
SECTIONS = ["unit", "layout", "standard cells", "spare cells", "macro", "own cells", "black box", "total"]


def row_key(section, name=""):
    return SECTIONS.index(section), name


def table_row(key, label, cells, registers=None, area=None, copies=0,
              power=None, clock=None, sequential=None):
    return {"key": key, "label": label, "copies": copies, "cells": cells, "registers": registers, "area": area,
            "power": power, "clock": clock, "sequential": sequential}


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def whole(value):
    return f"{value:,}"


def square_microns(value):
    return f"{value:,.0f}"


def milliwatts(value):
    return f"{value * 1e3:,.3f}"


def size_columns(row):
    return [row["label"], whole(row["copies"]) if row["copies"] else "", whole(row["cells"]),
            "" if row["registers"] is None else whole(row["registers"]),
            "" if row["area"] is None else square_microns(row["area"])]


def power_columns(row):
    return size_columns(row) + [milliwatts(row[key]) for key in ("power", "clock", "sequential")]


def spare_note(cells, area):
    if not cells:
        return ""
    return (f" The {cells:,} spare cells ({area:,.0f} µm²) have a row of their own and are left out of the "
            f"standard-cell row, whose figures compare with the plan's estimates.")


def unit_summary(netlist, cells, black_boxes, splits):
    unit, counts = attribute(netlist, cells, black_boxes, splits)
    rows = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0, "copies": set()})
    macros = defaultdict(lambda: {"cells": 0, "area": 0.0})
    boxes = defaultdict(int)
    spares = {"cells": 0, "registers": 0, "area": 0.0}

    # Rows are filled by instance name, so a name used twice or a cell lost on the way shows in the total
    cell_of = {name: cell_type for cell_type, name, _, _ in netlist.instances}
    for name, cell_type in cell_of.items():
        if cell_type in black_boxes:
            boxes[cell_type] += 1
            continue
        cell = cells[cell_type]
        if cell["macro"]:
            macros[cell_type]["cells"] += 1
            macros[cell_type]["area"] += cell["area"]
            continue
        if SPARE.match(name):
            spares["cells"] += 1
            spares["registers"] += int(cell["register"])
            spares["area"] += cell["area"]
            continue
        row = rows[unit[name]]
        row["cells"] += 1
        row["registers"] += int(cell["register"])
        row["area"] += cell["area"]
        if not GENERATED_NAME.match(name) and unit[name] != "glue":
            row["copies"].add(".".join(split_path(name)[:len(split_path(unit[name]))]))

    table = []
    for name in sorted(rows, key=lambda key: (key == "glue", key)):
        row = rows[name]
        table.append(table_row(row_key("unit", (name == "glue", name)), name, row["cells"], row["registers"],
                               row["area"], len(row["copies"])))

    standard = {key: sum(row[key] for row in rows.values()) for key in ("cells", "registers", "area")}
    table.append(table_row(row_key("standard cells"), "standard cells", standard["cells"], standard["registers"],
                           standard["area"]))
    if spares["cells"]:
        table.append(table_row(row_key("spare cells"), "spare cells", spares["cells"], spares["registers"],
                               spares["area"]))
    for name in sorted(macros):
        table.append(table_row(row_key("macro", name), f"{name} (macro)", macros[name]["cells"],
                               area=macros[name]["area"]))
    for name in sorted(boxes):
        table.append(table_row(row_key("black box", name), f"{name} (black box)", boxes[name]))

    total_cells = (standard["cells"] + spares["cells"] + sum(row["cells"] for row in macros.values())
                   + sum(boxes.values()))
    total_area = standard["area"] + spares["area"] + sum(row["area"] for row in macros.values())
    whole_area = sum(cells[cell_type]["area"] for cell_type, _, _, _ in netlist.instances if cell_type not in black_boxes)
    if total_cells != len(netlist.instances) or abs(total_area - whole_area) > 1e-6 * max(whole_area, 1.0):
        raise InputError(f"{netlist.path}: rows add up to {total_cells} cells and {total_area:.3f} µm², "
                         f"the netlist holds {len(netlist.instances)} cells and {whole_area:.3f} µm²")
    table.append(table_row(row_key("total"), "total", total_cells, standard["registers"] + spares["registers"],
                           total_area))

    renamed = sum(counts.values())
    note = (f"{renamed:,} of {standard['cells']:,} standard cells carry no unit in their name. "
            f"Of these, {counts['fan-out']:,} feed one unit only, {counts['deeper unit']:,} feed a unit and its "
            f"parent and go to the deeper one, {counts['fan-in']:,} go to the unit that drives them, "
            f"and {counts['shared']:,} stay in glue.") + spare_note(spares["cells"], spares["area"])
    return table, note


def unit_report(netlist, cells, black_boxes, splits):
    table, note = unit_summary(netlist, cells, black_boxes, splits)
    header = ["Unit", "Copies", "Cells", "Registers", "Area (µm²)"]
    return rst_table(header, [size_columns(row) for row in table]) + "\n\n" + note

# Layout power

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Cells that the layout adds, by cell first and then by the name that the layout step gives them
LAYOUT_CELLS = [
    ("antenna diodes", ANTENNA),
    ("tie cells", TIE),
    ("fill, tap and decap cells", PHYSICAL_ONLY),
]
LAYOUT_NAMES = [
    ("clock tree buffers", re.compile(r"^(clkbuf|clkload|clkinv|cts)_")),
    ("shift clock delay cells", re.compile(r"^shift_top_delay_?\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan input buffers", re.compile(r"^scan_in_buffer_\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|buffer)\d+$")),
    ("gate clones", re.compile(r"^clone\d+$")),
    ("logic rebuilt by repair", re.compile(r"^remap\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
]
CLOCK_TREE = LAYOUT_NAMES[0][1]
BLACK_BOX_CLOCK_PIN = re.compile(r"clk|clock", re.IGNORECASE)


def read_power(path):
    text = read_text(path)
    if not text.endswith("\n"):
        raise InputError(f"{path}: file ends inside a line")
    lines = text[:-1].split("\n")
    if lines[0].split("\t") != POWER_HEADER:
        raise InputError(f"{path}:1: header is not {' '.join(POWER_HEADER)}")

    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(POWER_HEADER)}")
        name, cell_type = fields[:2]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read the power of {name}") from None
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise InputError(f"{path}:{number}: power of {name} is not a number")

        # The timer adds the parts in single precision, so a row may be off by a few parts in 10^8.
        parts = internal + switching + leakage
        if abs(total - parts) > 1e-6 * max(abs(internal) + abs(switching) + abs(leakage), abs(total)) + 1e-18:
            raise InputError(f"{path}:{number}: total {total:.6g} W of {name} is not the sum {parts:.6g} W of its parts")
        if name in power:
            raise InputError(f"{path}:{number}: instance {name} is listed twice")
        power[name] = (cell_type, total)
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def clock_drivers(netlist, cells, black_boxes):
    # Cells that drive a clock pin in the synthesized netlist (clock muxes and clock gates), so that they
    # count as clock power like the tree that the layout builds behind them
    root = net_roots(netlist)
    clock_nets = set()
    for cell_type, _, pins, _ in netlist.instances:
        for pin, bits in pins.items():
            if cell_type in black_boxes:
                clock = BLACK_BOX_CLOCK_PIN.search(pin)
            else:
                clock = pin in cells[cell_type]["clock_pins"]
            if clock:
                clock_nets.update(root(bit) for bit in bits if bit is not None)

    drivers = set()
    for cell_type, name, pins, _ in netlist.instances:
        if cell_type in black_boxes or cells[cell_type]["macro"]:
            continue
        outputs = cells[cell_type]["outputs"]
        if any(root(bit) in clock_nets for pin, bits in pins.items() if pin in outputs for bit in bits if bit is not None):
            drivers.add(name)
    return drivers


def power_class(name, cell_type, cells, clock_cells):
    cell = cells[cell_type]
    if cell["macro"]:
        return "macros"
    if cell["clock_gate"] or name in clock_cells or CLOCK_TREE.match(name):
        return "clock"
    if cell["register"]:
        return "sequential"
    return "combinational"


def black_box_power(path, cells):
    # A hardened partition counts with the power of its own run, split the same way
    power = read_power(path)
    split = defaultdict(float)
    for name, (cell_type, total) in power.items():
        if cell_type not in cells:
            raise InputError(f"{path}: cell {cell_type} of {name} is in no Liberty file")
        split[power_class(name, cell_type, cells, set())] += total
    if abs(sum(split.values()) - sum(total for _, total in power.values())) > 1e-9 * max(sum(split.values()), 1e-12):
        raise InputError(f"{path}: power classes do not add up to the file's power")
    return split


def power_summary(netlist, cells, black_boxes, splits, power_path, box_power):
    power = read_power(power_path)
    unit, _ = attribute(netlist, cells, black_boxes, splits)
    clock_cells = clock_drivers(netlist, cells, black_boxes)
    in_netlist = {name: cell_type for cell_type, name, _, _ in netlist.instances}

    # Repair renames nothing that it keeps, so a named instance missing from the layout means a cut file.
    removed = 0
    for name in in_netlist:
        if name not in power:
            if not GENERATED_NAME.match(name):
                raise InputError(f"{power_path}: instance {name} of the netlist is not in the layout")
            removed += 1

    def new_row():
        return {"cells": 0, "registers": 0, "area": 0.0, "copies": set(), "power": 0.0,
                "clock": 0.0, "sequential": 0.0}

    rows = defaultdict(new_row)
    layout = defaultdict(new_row)
    macros = defaultdict(new_row)
    boxes = defaultdict(new_row)
    spares = new_row()
    own = defaultdict(float)
    inside = defaultdict(float)
    added = 0
    for name, (cell_type, total) in power.items():
        if cell_type in black_boxes:
            row = boxes[cell_type]
            row["cells"] += 1
            row["power"] += total
            own["black boxes"] += total
            split = box_power.get(cell_type, {})
            row["power"] += sum(split.values())
            row["clock"] += split.get("clock", 0.0)
            row["sequential"] += split.get("sequential", 0.0)
            for kind, value in split.items():
                inside[kind] += value
            continue
        if cell_type not in cells:
            raise InputError(f"{power_path}: cell {cell_type} of {name} is in no Liberty file")
        cell = cells[cell_type]

        if cell["macro"]:
            row = macros[cell_type]
        elif SPARE.match(name):
            added += name not in in_netlist
            row = spares
        elif name in in_netlist:
            row = rows[unit[name]]
            if not GENERATED_NAME.match(name) and unit[name] != "glue":
                row["copies"].add(".".join(split_path(name)[:len(split_path(unit[name]))]))
        else:
            added += 1
            kind = next((kind for kind, pattern in LAYOUT_CELLS if pattern.search(cell_type)), None)
            kind = kind or next((kind for kind, pattern in LAYOUT_NAMES if pattern.match(name)), None)
            if kind is None:
                raise InputError(f"{power_path}: {name} ({cell_type}) is neither in the netlist "
                                 "nor named as a layout step names its cells")
            row = layout[kind]

        kind = power_class(name, cell_type, cells, clock_cells)
        own[kind] += total
        row["cells"] += 1
        row["registers"] += int(cell["register"])
        row["area"] += cell["area"]
        row["power"] += total
        if kind in ("clock", "sequential"):
            row[kind] += total

    def line(key, label, row, copies=0, cells_shown=True):
        if not cells_shown:
            return table_row(key, label, row["cells"], copies=copies, power=row["power"], clock=row["clock"],
                             sequential=row["sequential"])
        return table_row(key, label, row["cells"], row["registers"], row["area"], copies, row["power"],
                         row["clock"], row["sequential"])

    def add(rows_in):
        summed = new_row()
        for row in rows_in:
            for key in ("cells", "registers", "area", "power", "clock", "sequential"):
                summed[key] += row[key]
        return summed

    table = []
    for name in sorted(rows, key=lambda key: (key == "glue", key)):
        table.append(line(row_key("unit", (name == "glue", name)), name, rows[name], len(rows[name]["copies"])))
    kinds = [kind for kind, _ in LAYOUT_NAMES + LAYOUT_CELLS]
    for kind in sorted(layout, key=kinds.index):
        table.append(line(row_key("layout", kinds.index(kind)), f"{kind} (layout)", layout[kind]))
    standard = add(list(rows.values()) + list(layout.values()))
    table.append(line(row_key("standard cells"), "standard cells", standard))
    if spares["cells"]:
        table.append(line(row_key("spare cells"), "spare cells", spares))
    for name in sorted(macros):
        table.append(line(row_key("macro", name), f"{name} (macro)", macros[name]))
    for name in sorted(boxes):
        label = f"{name} (black box, own run)" if name in box_power else f"{name} (black box)"
        table.append(line(row_key("black box", name), label, boxes[name], cells_shown=False))
    total = add([standard, spares] + list(macros.values()) + list(boxes.values()))
    table.append(line(row_key("total"), "total", total))

    # Every instance goes to exactly one row, so the rows must give the file's own sum
    whole_file = sum(value for _, value in power.values())
    expected = whole_file + sum(inside.values())
    if total["cells"] != len(power) or abs(total["power"] - expected) > 1e-9 * max(abs(expected), 1e-12):
        raise InputError(f"{power_path}: rows add up to {total['cells']} instances and {total['power'] * 1e3:.6f} mW, "
                         f"the file holds {len(power)} instances and {expected * 1e3:.6f} mW")
    if abs(sum(own.values()) - whole_file) > 1e-9 * max(abs(whole_file), 1e-12):
        raise InputError(f"{power_path}: power classes add up to {sum(own.values()) * 1e3:.6f} mW, "
                         f"the file holds {whole_file * 1e3:.6f} mW")

    note = (f"{len(power) - added - sum(row['cells'] for row in boxes.values()) - sum(row['cells'] for row in macros.values()):,} "
            f"standard cells of the layout carry a name from the synthesized netlist, and {added:,} were added by "
            f"the layout. {removed:,} renamed cells of the netlist are no longer in the layout (buffers that repair "
            f"removed and logic that it rebuilt).") + spare_note(spares["cells"], spares["area"])

    classes = [("total", None), ("clock", "clock"), ("sequential", "sequential"), ("macros", "macros"),
               ("other cells", "combinational")]
    summary_header = [f"Power of {netlist.module}", "mW"]
    if boxes:
        classes.insert(4, ("black boxes", "black boxes"))
    if inside:
        summary_header = [f"Power of {netlist.module}", "Own cells (mW)", "With black boxes (mW)"]
    summary = []
    for label, kind in classes:
        value = sum(own.values()) if kind is None else own[kind]
        with_boxes = value + (sum(inside.values()) if kind is None else inside[kind])
        summary.append([label, milliwatts(value)] + ([milliwatts(with_boxes)] if inside else []))
    return table, note, rst_table(summary_header, summary)


def power_report(netlist, cells, black_boxes, splits, power_path, box_power):
    table, note, summary = power_summary(netlist, cells, black_boxes, splits, power_path, box_power)
    header = ["Unit", "Copies", "Cells", "Registers", "Area (µm²)", "Power (mW)", "Clock (mW)", "Sequential (mW)"]
    return rst_table(header, [power_columns(row) for row in table]) + "\n\n" + note + "\n\n" + summary


# Before and after

def with_own_cells(table):
    # A level with black boxes also gets the sum of its own cells, so that it can be set beside the other release
    if not any(row["key"][0] == SECTIONS.index("black box") for row in table):
        return table
    parts = [row for row in table
             if row["key"][0] in (SECTIONS.index("standard cells"), SECTIONS.index("spare cells"), SECTIONS.index("macro"))]
    with_power = parts[0]["power"] is not None
    own = table_row(row_key("own cells"), "own cells", sum(row["cells"] for row in parts),
                    area=sum(row["area"] for row in parts))
    if with_power:
        for key in ("power", "clock", "sequential"):
            own[key] = sum(row[key] for row in parts)
    return table + [own]


def check_sides(tables, paths):
    # Each side's rows below the standard cells must still give its total once they are paired
    counted = [SECTIONS.index(section) for section in ("unit", "layout", "spare cells", "macro", "black box")]
    for table, path in zip(tables, paths):
        total = next(row for row in table if row["key"] == row_key("total"))
        for field in ("cells", "area", "power"):
            if total[field] is None:
                continue
            summed = sum(row[field] or 0 for row in table if row["key"][0] in counted)
            if abs(summed - total[field]) > 1e-6 * max(abs(total[field]), 1e-9):
                raise InputError(f"{path}: {field} of the rows add up to {summed:,.6g}, "
                                 f"its total is {total[field]:,.6g}")


def compare_report(before, after, caption, paths):
    before_table, before_note = before
    after_table, after_note = after
    check_sides((before_table, after_table), paths)
    before_table = with_own_cells(before_table)
    after_table = with_own_cells(after_table)

    pairs = defaultdict(lambda: [None, None])
    for side, table in enumerate((before_table, after_table)):
        for row in table:
            pairs[row["key"]][side] = row
    with_power = after_table[0]["power"] is not None

    def value(row, field, form):
        if row is None:
            return "--"
        return "" if row[field] is None else form(row[field])

    lines = []
    for key in sorted(pairs):
        earlier, later = pairs[key]
        copies = {row["copies"] for row in (earlier, later) if row is not None}
        if len(copies) == 1:
            shown = copies.pop()
            copies_text = whole(shown) if shown else ""
        else:
            copies_text = f"{whole(earlier['copies'])}/{whole(later['copies'])}"
        line = [(later or earlier)["label"], copies_text, value(earlier, "cells", whole), value(later, "cells", whole),
                value(earlier, "area", square_microns), value(later, "area", square_microns)]
        if with_power:
            line += [value(earlier, "power", milliwatts), value(later, "power", milliwatts),
                     value(later, "clock", milliwatts), value(later, "sequential", milliwatts)]
        lines.append(line)

    header = ["Unit", "Copies", "Cells before", "Cells after", "Area before (µm²)", "Area after (µm²)"]
    if with_power:
        header += ["Power before (mW)", "Power after (mW)", "Clock after (mW)", "Sequential after (mW)"]
    return caption + "\n\n" + rst_table(header, lines) + "\n\nBefore: " + before_note + "\n\nAfter: " + after_note


# Placed cells

def read_def_components(path):
    text = read_text(path)
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not match:
        raise InputError(f"{path}: no COMPONENTS section")
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot parse component {statement.strip()[:60]!r}")
        components.append((words[2], words[1]))
    if len(components) != int(match.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {match.group(1)}, found {len(components)}")
    return components


def placed_report(path, cells, black_boxes):
    if path.endswith(".def"):
        components = read_def_components(path)
    else:
        components = [(cell_type, name) for cell_type, name, _, _ in read_netlist(path).instances]

    counts = defaultdict(int)
    area = defaultdict(float)
    for cell_type, name in components:
        if cell_type in black_boxes:
            kind = "black boxes"
        elif cell_type not in cells:
            raise InputError(f"{path}: cell {cell_type} of {name} is in no Liberty file")
        elif SPARE.match(name):
            kind = "spare cells"
        elif cells[cell_type]["macro"]:
            kind = "macros"
        elif ANTENNA.search(cell_type):
            kind = "antenna cells"
        elif PHYSICAL_ONLY.search(cell_type):
            kind = "fill, tap and decap cells"
        elif cells[cell_type]["register"]:
            kind = "registers"
        else:
            kind = "other standard cells"
        counts[kind] += 1
        area[kind] += cells[cell_type]["area"] if kind != "black boxes" else 0.0

    kinds = ["registers", "other standard cells", "spare cells", "antenna cells", "fill, tap and decap cells",
             "macros", "black boxes"]
    table = [[kind, whole(counts[kind]), f"{area[kind]:,.0f}"] for kind in kinds]
    logic = counts["registers"] + counts["other standard cells"]
    table.append(["standard cells without fill, tap, decap, antenna and spare cells", whole(logic),
                  f"{area['registers'] + area['other standard cells']:,.0f}"])
    table.append(["all cells", whole(len(components)), f"{sum(area.values()):,.0f}"])
    if sum(counts.values()) != len(components):
        raise InputError(f"{path}: kinds add up to {sum(counts.values())}, the file holds {len(components)}")
    report = rst_table(["Cells", "Count", "Area (µm²)"], table)
    if counts["spare cells"]:
        report += ("\n\nThe spare cells are left out of the registers, the other standard cells and the line without "
                   "fill, tap, decap, antenna and spare cells, which compares with the plan's estimates.")
    return report


def load_netlist(path, cells, black_boxes):
    netlist = read_netlist(path)
    for cell_type, name, _, line in netlist.instances:
        if cell_type not in cells and cell_type not in black_boxes:
            raise InputError(f"{netlist.path}:{line}: cell {cell_type} of {name} is in no Liberty file")
    return netlist


def box_powers(options, option_name, cells, black_boxes):
    powers = {}
    for option in options:
        module, _, box_path = option.partition("=")
        if module not in black_boxes or not box_path:
            raise InputError(f"{option_name} {option}: expected MODULE=FILE with a --black-box MODULE")
        powers[module] = black_box_power(box_path, cells)
    return powers


def inputs_named(netlist_path, power_path, box_options):
    # File names only, since the table goes into the documents
    sources = []
    if power_path:
        sources.append(f"power {os.path.basename(power_path)}")
    for option in box_options:
        module, _, box_path = option.partition("=")
        sources.append(f"{module} power {os.path.basename(box_path)}")
    name = os.path.basename(netlist_path)
    return f"{name} ({', '.join(sources)})" if sources else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist of one module, or with --placed also a DEF")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--black-box", action="append", default=[], help="module kept as a black box")
    parser.add_argument("--split", action="append", default=[],
                        help="unit shown one instance level deeper, as its path with [*] for indices")
    parser.add_argument("--placed", action="store_true",
                        help="count the cells of a placed netlist or DEF by kind instead")
    parser.add_argument("--power", metavar="INSTANCES.tsv",
                        help="instance power of the final layout; counts cells, area and power on the layout")
    parser.add_argument("--black-box-power", action="append", default=[], metavar="MODULE=INSTANCES.tsv",
                        help="instance power of a black box's own layout, added once for each of its instances")
    parser.add_argument("--before", metavar="NETLIST",
                        help="synthesized netlist of an earlier release, set beside NETLIST in one table")
    parser.add_argument("--before-power", metavar="INSTANCES.tsv", help="instance power of the earlier layout")
    parser.add_argument("--before-black-box-power", action="append", default=[], metavar="MODULE=INSTANCES.tsv",
                        help="instance power of a black box's own layout in the earlier release")
    arguments = parser.parse_args()
    if arguments.placed and arguments.power:
        parser.error("--power needs the synthesized netlist, not --placed")
    if arguments.black_box_power and not arguments.power:
        parser.error("--black-box-power needs --power")
    if arguments.before_black_box_power and not arguments.before_power:
        parser.error("--before-black-box-power needs --before-power")
    if arguments.before_power and not arguments.before:
        parser.error("--before-power needs --before")
    if arguments.before:
        if arguments.placed:
            parser.error("--before compares synthesized netlists, not --placed")
        if bool(arguments.power) != bool(arguments.before_power):
            parser.error("--before takes --power and --before-power together or neither")

        # A black box with power on one side only would show its whole power as a change
        modules = sorted(option.partition("=")[0] for option in arguments.black_box_power)
        before_modules = sorted(option.partition("=")[0] for option in arguments.before_black_box_power)
        if modules != before_modules:
            parser.error("--black-box-power and --before-black-box-power must name the same modules")

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        black_boxes = set(arguments.black_box)
        splits = set(arguments.split)
        if arguments.placed:
            report = placed_report(arguments.netlist, cells, black_boxes)
        elif arguments.before:
            sides = []
            modules = []
            for netlist_path, power_path, box_options, option_name in (
                    (arguments.before, arguments.before_power, arguments.before_black_box_power,
                     "--before-black-box-power"),
                    (arguments.netlist, arguments.power, arguments.black_box_power, "--black-box-power")):
                netlist = load_netlist(netlist_path, cells, black_boxes)
                modules.append(netlist.module)
                if power_path:
                    box_power = box_powers(box_options, option_name, cells, black_boxes)
                    table, note, _ = power_summary(netlist, cells, black_boxes, splits, power_path, box_power)
                else:
                    table, note = unit_summary(netlist, cells, black_boxes, splits)
                sides.append((table, note))
            if modules[0] != modules[1]:
                raise InputError(f"{arguments.before} holds module {modules[0]}, "
                                 f"{arguments.netlist} holds {modules[1]}")
            caption = (f"Size by unit of {modules[1]}, before from "
                       f"{inputs_named(arguments.before, arguments.before_power, arguments.before_black_box_power)}"
                       f" and after from "
                       f"{inputs_named(arguments.netlist, arguments.power, arguments.black_box_power)}.")
            report = compare_report(sides[0], sides[1], caption, (arguments.before, arguments.netlist))
        else:
            netlist = load_netlist(arguments.netlist, cells, black_boxes)
            if arguments.power:
                box_power = box_powers(arguments.black_box_power, "--black-box-power", cells, black_boxes)
                report = power_report(netlist, cells, black_boxes, splits, arguments.power, box_power)
            else:
                report = unit_report(netlist, cells, black_boxes, splits)
    except InputError as error:
        print(f"unit_sizes: {error}", file=sys.stderr)
        return 1

    sys.stdout.reconfigure(encoding="utf-8")
    print(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
