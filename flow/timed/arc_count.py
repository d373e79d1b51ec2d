#!/usr/bin/env python3
"""Looks up every Liberty timing arc and check of every instance of the netlists in an SDF, bit by bit."""
import argparse
import re
import sys
from collections import Counter

# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|(?:[^\s(){}:;,"\[\]]|\[[^\]]*\])+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif tokens[index + 1] == ":":
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                index = end + 1
        else:
            sys.exit(f"{path}: cannot parse the Liberty near {' '.join(tokens[index:index + 6])}")
    if len(stack) != 1:
        sys.exit(f"{path}: {len(stack) - 1} groups left open")
    return root


def least_value(table):
    numbers = [float(number) for text in table.attributes.get("values", []) for number in text.split(",")]
    if not numbers:
        sys.exit(f"Liberty table {table.kind} has no values")
    return min(numbers)


DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
               "preset", "clear", "three_state_enable", "three_state_disable", "three_state_enable_rise",
               "three_state_enable_fall", "three_state_disable_rise", "three_state_disable_fall"}
CHECK_TYPES = {"setup": "SETUP", "hold": "HOLD", "recovery": "RECOVERY", "removal": "REMOVAL",
               "non_seq_setup": "SETUP", "non_seq_hold": "HOLD", "skew": "SKEW", "nochange": "NOCHANGE"}
EDGES = {"rising": "posedge", "falling": "negedge", "high": "posedge", "low": "negedge"}


class Cell:
    """One Liberty cell: pin directions by bit, and its SDF entries with the Liberty's least delays."""

    def __init__(self, group, types):
        self.name = group.args[0]
        self.directions = {}
        self.delays = {}    # (from, to, condition) -> {"rise": least, "fall": least}
        self.checks = set()  # (kind, pin, edge, reference, reference edge)
        self.buses = {}
        types = dict(types)
        types.update({item.args[0]: item for item in group.find("type")})
        timings = []
        for bus in group.find("bus"):
            kind = types[bus.attributes["bus_type"]]
            low, high = sorted((int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])))
            bits = [f"{bus.args[0]}[{bit}]" for bit in range(low, high + 1)]
            self.buses[bus.args[0]] = bits
            for bit in bits:
                self.directions[bit] = bus.attributes.get("direction")
            timings += [(bits, timing) for timing in bus.find("timing")]
            for pin in bus.find("pin"):
                names = self.expand(pin.args)
                for name in names:
                    self.directions[name] = pin.attributes.get("direction", bus.attributes.get("direction"))
                timings += [(names, timing) for timing in pin.find("timing")]
        for pin in group.find("pin"):
            names = self.expand(pin.args)
            for name in names:
                self.directions[name] = pin.attributes.get("direction")
            timings += [(names, timing) for timing in pin.find("timing")]
        for names, timing in timings:
            for name in names:
                self.add_timing(name, timing)
        self.outputs = {pin for pin, direction in self.directions.items() if direction in ("output", "inout")}

    def expand(self, names):
        bits = []
        for name in names:
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if match:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                bits += [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits += self.buses.get(name, [name])
        return bits

    def add_timing(self, pin, timing):
        kind = timing.attributes.get("timing_type", "combinational")
        related = self.expand(timing.attributes.get("related_pin", "").split())
        tables = {table.kind: table for table in timing.groups}
        if kind in DELAY_TYPES:
            condition = normal_condition(timing.attributes.get("sdf_cond"))
            for source in related:
                least = self.delays.setdefault((source, pin, condition), {})
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        value = least_value(tables[f"cell_{transition}"])
                        least[transition] = min(value, least.get(transition, value))
        elif kind == "min_pulse_width":
            for transition, edge in (("rise", "posedge"), ("fall", "negedge")):
                if f"{transition}_constraint" in tables:
                    self.checks.add(("WIDTH", pin, edge, None, None))
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            return
        elif kind == "minimum_period":
            self.checks.add(("PERIOD", pin, None, None, None))
        else:
            prefix, _, clock = kind.rpartition("_")
            if prefix not in CHECK_TYPES or clock not in EDGES:
                sys.exit(f"{self.name}/{pin}: timing type {kind} is not known here")
            for source in related:
                for transition, edge in (("rise", "posedge"), ("fall", "negedge")):
                    if f"{transition}_constraint" in tables:
                        self.checks.add((CHECK_TYPES[prefix], pin, edge, source, EDGES[clock]))


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.find("library"):
            types = {item.args[0]: item for item in library.find("type")}
            for group in library.find("cell"):
                cells[group.args[0]] = Cell(group, types)
    return cells


def normal_condition(text):
    return None if text is None else " ".join(text.replace("(", " ( ").replace(")", " ) ").split())


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def net_names(tokens):
    """The net bits and whole nets named in one connection."""
    names = set()
    for position, token in enumerate(tokens):
        if token[0].isalpha() or token[0] in "_\\":
            name = token.lstrip("\\")
            if tokens[position + 1:position + 2] == ["["] and position + 2 < len(tokens):
                name += "[" + tokens[position + 2] + "]"
            names.add(name)
    return names


class Module:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.instances = []  # (name, type, {pin: nets})
        self.loads = set()


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        tokens = VERILOG_TOKEN.findall(text)
        module = None
        statement = []
        for token in tokens:
            if module is None:
                if token == "module":
                    statement = ["module"]
                    module = False
                continue
            if module is False:
                module = Module(token)
                modules[token] = module
                statement = []
                continue
            if token == "endmodule":
                module = None
                statement = []
                continue
            if token != ";":
                statement.append(token)
                continue
            if len(statement) > 1 and statement[0] not in DECLARATIONS and statement[0] != "(":
                add_instance(module, statement, path)
            elif statement and statement[0] == "output":
                module.outputs |= net_names(statement[1:])
            elif statement and statement[0] == "assign":
                module.loads |= net_names(statement[statement.index("=") + 1:])
            statement = []
    return modules


def add_instance(module, statement, path):
    cell, name = statement[0], statement[1].lstrip("\\")
    if statement[2] != "(" or statement[-1] != ")":
        sys.exit(f"{path}: cannot read the statement {' '.join(statement[:6])} ...")
    pins = {}
    depth = 0
    current = None
    for token in statement[3:-1]:
        if depth == 0 and token == ".":
            current = None
            continue
        if depth == 0 and current is None and token not in ",()":
            current = token
            pins[current] = []
            continue
        if token == "(":
            depth += 1
            if depth == 1:
                continue
        elif token == ")":
            depth -= 1
            if depth == 0:
                continue
        if depth > 0:
            pins[current].append(token)
    module.instances.append((name, cell, {pin: net_names(tokens) for pin, tokens in pins.items()}))


def leaf_instances(modules, top, cells):
    """Every leaf instance below top as (path, cell, unloaded output pins); path is a tuple of names."""
    for module in modules.values():
        loads = set(module.loads) | module.outputs
        for name, cell, pins in module.instances:
            library_cell = cells.get(cell)
            for pin, nets in pins.items():
                if library_cell is None or pin not in library_cell.outputs:
                    loads |= nets
        module.loads = loads

    def walk(module, prefix):
        for name, cell, pins in module.instances:
            if cell in modules:
                yield from walk(modules[cell], prefix + (name,))
                continue
            if cell not in cells:
                sys.exit(f"instance {'/'.join(prefix + (name,))}: cell {cell} is in no Liberty file given")
            unloaded = set()
            for pin in cells[cell].outputs:
                nets = pins.get(pin, set())
                if not any(net in module.loads or net.split("[")[0] in module.loads for net in nets):
                    unloaded.add(pin)
            yield prefix + (name,), cell, unloaded

    if top not in modules:
        sys.exit(f"module {top} is in no netlist given")
    yield from walk(modules[top], ())


# SDF

PORT = r"(?:\((posedge|negedge) (\S+?)\)|(\S+))"
VALUE = r"\((-?[\d.]*)(?::(-?[\d.]*):(-?[\d.]*))?\)"
SDF_LINES = [
    ("open", re.compile(r"^\s*\((DELAYFILE|CELL|DELAY|ABSOLUTE|INCREMENT|TIMINGCHECK)\s*$")),
    ("close", re.compile(r"^\s*\)+\s*$")),
    ("header", re.compile(r"^\s*\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE"
                          r"|TIMESCALE|DATE)\b.*\)\s*$")),
    ("comment", re.compile(r"^\s*//")),
    ("celltype", re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)\s*$')),
    ("instance", re.compile(r"^\s*\(INSTANCE ?(.*?)\)\s*$")),
    ("cond", re.compile(r"^\s*\(COND (.+?)\s*$")),
    ("iopath", re.compile(rf"^\s*\(IOPATH {PORT} (\S+) ((?:{VALUE}\s*)+)\)\)?\s*$")),
    ("interconnect", re.compile(rf"^\s*\(INTERCONNECT (\S+) (\S+) ((?:{VALUE}\s*)+)\)\s*$")),
    ("check", re.compile(rf"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|SKEW|NOCHANGE|SETUPHOLD|RECREM) {PORT} {PORT} "
                         rf"((?:{VALUE}\s*)+)\)\s*$")),
    ("width", re.compile(rf"^\s*\((WIDTH|PERIOD) {PORT} ((?:{VALUE}\s*)+)\)\s*$")),
]
VALUES = re.compile(VALUE)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_path(text):
    return tuple(unescape(part) for part in re.split(r"(?<!\\)/", text)) if text else ()


def port(match_groups):
    edge, edged, plain = match_groups
    return (edged, edge) if edged else (plain, None)


def values(text, component):
    """Rise and fall values of one entry in the triple's component (None where the entry is empty)."""
    found = []
    for match in VALUES.finditer(text):
        value = match.group(3) if component == "max" and match.group(3) is not None else match.group(1)
        found.append(float(value) if value else None)
    return found * 2 if len(found) == 1 else found


def read_sdf(path, component="max"):
    """The CELL entries of an SDF as (path, cell type, entries); every line must be of a known form."""
    cell_type = instance = None
    entries = []
    condition = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            if not line.strip():
                continue
            for kind, pattern in SDF_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                sys.exit(f"{path}:{number}: cannot read the line: {line.strip()}")
            if kind == "header" and match.group(1) == "DIVIDER" and "/" not in line:
                sys.exit(f"{path}: the divider is not /")
            elif kind == "open" and match.group(1) == "CELL":
                if cell_type is not None:
                    yield instance, cell_type, entries
                cell_type, instance, entries = None, None, []
            elif kind == "celltype":
                cell_type = match.group(1)
            elif kind == "instance":
                instance = split_path(match.group(1).strip())
            elif kind == "cond":
                condition = normal_condition(match.group(1))
            elif kind == "iopath":
                source, edge = port(match.groups()[0:3])
                entries.append(("IOPATH", unescape(source), unescape(match.group(4)), condition,
                                values(match.group(5), component), number))
                condition = None
            elif kind == "interconnect":
                entries.append(("INTERCONNECT", split_path(match.group(1)), split_path(match.group(2)), None,
                                values(match.group(3), component), number))
            elif kind == "check":
                data, data_edge = port(match.groups()[1:4])
                reference, reference_edge = port(match.groups()[4:7])
                pairs = {"SETUPHOLD": ("SETUP", "HOLD"), "RECREM": ("RECOVERY", "REMOVAL")}
                for check in pairs.get(match.group(1), (match.group(1),)):
                    entries.append((check, unescape(data), data_edge, unescape(reference), reference_edge, number))
            elif kind == "width":
                pin, edge = port(match.groups()[1:4])
                entries.append((match.group(1), unescape(pin), edge, None, None, number))
    if cell_type is not None:
        yield instance, cell_type, entries


def sdf_design(path):
    with open(path) as sdf:
        for line in sdf:
            match = re.match(r'^\s*\(DESIGN "([^"]+)"\)', line)
            if match:
                return match.group(1)
            if "(CELL" in line:
                break
    sys.exit(f"{path}: no DESIGN in the header")


# Count

def known_check(entry, library_checks):
    kind, pin, edge, reference, reference_edge = entry
    return any((kind, pin, each, reference, reference_edge) in library_checks
               for each in ([edge] if edge else ["posedge", "negedge", None]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--lib", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--netlist", action="append", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib.split())
    modules = read_netlists(args.netlist)
    top = sdf_design(args.sdf)
    instances = {path: (cell, unloaded) for path, cell, unloaded in leaf_instances(modules, top, cells)}

    misses = []
    found = Counter()
    apart = Counter()
    beyond = Counter()
    seen = set()
    for path, cell_type, entries in read_sdf(args.sdf):
        name = "/".join(path)
        if cell_type == top and path == ():
            continue
        if path not in instances:
            misses.append(f"{name}: SDF cell {cell_type} is not a leaf instance of the netlists")
            continue
        cell, unloaded = instances[path]
        if cell != cell_type:
            misses.append(f"{name}: SDF cell type {cell_type}, netlist cell {cell}")
            continue
        seen.add(path)
        library_cell = cells[cell]
        delays = {}
        checks = set()
        for entry in entries:
            if entry[0] == "IOPATH":
                delays.setdefault(entry[1:4], []).append(entry[4])
            elif entry[0] != "INTERCONNECT":
                checks.add(entry[:5])
        # IOPATHs match with their SDF condition, and an arc into an unloaded output may be missing
        for key, least in library_cell.delays.items():
            if key not in delays:
                if key[1] in unloaded:
                    apart["arcs to unloaded outputs not in the SDF"] += 1
                else:
                    condition = f" COND {key[2]}" if key[2] else ""
                    misses.append(f"{name} ({cell}): no IOPATH {key[0]} {key[1]}{condition}")
                continue
            rise, fall = delays[key][0]
            if ("rise" in least and rise is None) or ("fall" in least and fall is None):
                misses.append(f"{name} ({cell}): IOPATH {key[0]} {key[1]} lacks a value the Liberty has")
                continue
            found["IOPATH"] += 1
        # The writer merges a check's rising and falling entries where their values agree
        for key in library_cell.checks:
            kind, pin, edge, reference, reference_edge = key
            if key in checks or (kind, pin, None, reference, reference_edge) in checks:
                found[kind] += 1
            else:
                against = f" against {reference_edge} {reference}" if reference else ""
                misses.append(f"{name} ({cell}): no {kind} {edge or ''} {pin}{against}")
        beyond.update(re.sub(r"\[\d+\]", "[*]", f"IOPATH {key[0]} {key[1]}")
                      for key in delays if key not in library_cell.delays)
        beyond.update(re.sub(r"\[\d+\]", "[*]", f"{check[0]} {check[1]}")
                      for check in checks if not known_check(check, library_cell.checks))

    without = Counter()
    for path, (cell, unloaded) in instances.items():
        library_cell = cells[cell]
        if not library_cell.delays and not library_cell.checks:
            without[cell] += 1
        elif path not in seen:
            misses.append(f"{'/'.join(path)} ({cell}): no CELL entry in the SDF")
        apart["unloaded outputs"] += len(unloaded)

    counted = sum(found.values())
    listed = ", ".join(f"{count} {cell}" for cell, count in sorted(without.items())) or "none"
    extra = ", ".join(f"{count} {what}" for what, count in sorted(beyond.items())[:4]) or "none"
    if len(beyond) > 4:
        extra += f" and {len(beyond) - 4} more kinds"
    for miss in misses[:20]:
        print(f"miss: {miss}")
    verdict = "PASS" if not misses else f"FAIL, {len(misses)} misses"
    print(f"arc_count {args.sdf}: {len(seen)} instances, {counted} arcs and checks found "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(found.items()))}); without arcs: {listed}; "
          f"unloaded outputs {apart['unloaded outputs']} ({apart['arcs to unloaded outputs not in the SDF']} of their "
          f"arcs not in the SDF); entries beyond the Liberty: {sum(beyond.values())} ({extra}); {verdict}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
