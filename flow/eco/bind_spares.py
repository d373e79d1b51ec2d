#!/usr/bin/env python3
"""Binds the cells of a metal-only change to free spare cells of the released layout.

The cells of the mapped cones and the new registers are first placed freely, with the released pins that they
meet held, so that their wire is least; each then goes to the nearest free spare of its kind, scarcest kind
first, and a few passes move each one to a free spare where its nets are shorter. The run stops when a kind runs out, or when the nearest free spare of a
kind lies beyond the reach. It writes the map and the connections that flow/eco/rewire.tcl makes.
"""
import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\w+?)_(flop\d|nand\d|nor\d|aoi|oai|xor|mux|inv\d|buf|delay|diode|tielo|tiehi)$")
FLOP = "sg13g2_sdfrbp_1"
INPUT_PINS = {"A", "B", "A1", "A2", "B1", "A0", "S", "D"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Placed instances of the DEF: name -> (master, x, y) in microns, at the cell's origin."""
    units = 1000
    places = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[unescape(name)] = (master, int(x) / units, int(y) / units)
    return places


def read_cones(path):
    """Cells of the mapped cones: list of (name, master, {pin: net})."""
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("bind_spares: the mapped cones hold an assign; map them again so that every net has a driver cell")
    cells = []
    for master, name, body in re.findall(r"(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((name, master, pins))
    return cells


def read_points(path):
    registers, ports, critical = [], {}, set()
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "register":
            registers.append((fields[1], fields[2], fields[3]))
        elif fields[0] in ("q", "net", "move"):
            ports[fields[1]] = (fields[0], fields[2])
            if fields[3:] == ["critical"]:
                critical.add(fields[1])
        else:
            sys.exit(f"bind_spares: unknown row kind {fields[0]!r} in {path}")
    return registers, ports, critical


def find_instance(places, reference):
    """An instance by exact name, or by the register name before its '$' suffix."""
    if reference in places:
        return reference
    if reference.endswith("$"):
        hits = [name for name in places if name.startswith(reference)]
    else:
        hits = [name for name in places if name.startswith(reference + "$")]
    hits = [name for name in hits if not places[name][0].startswith("sg13g2_tie")]
    if len(hits) != 1:
        sys.exit(f"bind_spares: {reference} names {len(hits)} instances of the released layout")
    return hits[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cones", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--reach", type=float, required=True, help="farthest spare from a cell's target, um")
    parser.add_argument("--prefix", default="eco_", help="prefix of new nets")
    parser.add_argument("--buffer-length", type=float, default=500.0,
                        help="a net of the change longer than this, um, gets a spare buffer")
    parser.add_argument("--max-fanout", type=int, default=6, help="loads of the change on one net")
    parser.add_argument("--map", required=True)
    parser.add_argument("--connections", required=True)
    args = parser.parse_args()

    places = read_def(args.def_file)
    cells = read_cones(args.cones)
    registers, ports, critical = read_points(args.points)

    # Free spares by kind: a spare is free while every input is still tied, which holds in a released layout
    free = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and match.group(2) not in ("tielo", "tiehi", "diode", "delay"):
            free[master].append(name)

    # Objects to bind: cones cells and new registers, with the nets they touch
    objects = {}
    for name, master, pins in cells:
        objects[name] = {"master": master, "pins": pins}
    register_of_port = {}
    for register, q_port, d_port in registers:
        objects[register] = {"master": FLOP, "pins": {"Q": q_port, "D": d_port}, "register": True}
        register_of_port[q_port] = register
        register_of_port[d_port] = register

    # Fixed anchors: ports that meet released instances
    anchors = {}
    for port, (kind, reference) in ports.items():
        instance = find_instance(places, reference.split("/")[0])
        anchors[port] = instance
        ports[port] = (kind, reference, instance)

    net_objects = defaultdict(set)
    for name, item in objects.items():
        for pin, net in item["pins"].items():
            net_objects[net].add(name)

    # Nets of critical points pull their cells twenty times as hard, and those cells are bound first
    weight = {net: (20.0 if net in critical else 1.0) for net in net_objects}

    def is_critical(name):
        return any(net in critical for net in objects[name]["pins"].values())

    def centre(instance):
        master, x, y = places[instance]
        return x, y

    bound = {}

    def neighbours(name):
        points = []
        for net in objects[name]["pins"].values():
            if net in anchors:
                points.append(centre(anchors[net]))
            for other in net_objects[net]:
                if other != name and other in bound:
                    points.append(centre(bound[other]))
        return points

    def nearest(master, target, taken):
        best = None
        for spare in free[master]:
            if spare in taken:
                continue
            x, y = centre(spare)
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, spare)
        return best

    def target_of(points):
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        return xs[len(xs) // 2], ys[len(ys) // 2]

    # Quadratic placement of the change with the released pins fixed, then each object, scarcest kind first,
    # to the nearest free spare of its kind
    position = {}
    anchor_points = [centre(instance) for instance in anchors.values()]
    start = (sum(p[0] for p in anchor_points) / len(anchor_points), sum(p[1] for p in anchor_points) / len(anchor_points))
    for name in objects:
        position[name] = start
    for _ in range(300):
        for name in sorted(objects):
            points = []
            for net in objects[name]["pins"].values():
                if net in anchors:
                    points.append((centre(anchors[net]), weight[net]))
                for other in net_objects[net]:
                    if other != name:
                        points.append((position[other], weight[net]))
            total = sum(w for p, w in points)
            position[name] = (sum(p[0] * w for p, w in points) / total, sum(p[1] * w for p, w in points) / total)

    def scarcity(name):
        master = objects[name]["master"]
        needed = sum(1 for other in objects if objects[other]["master"] == master)
        return needed / max(len(free[master]), 1)

    distances = {}
    for name in sorted(objects, key=lambda n: (not is_critical(n), -scarcity(n), n)):
        choice = nearest(objects[name]["master"], position[name], set(bound.values()))
        if choice is None:
            sys.exit(f"bind_spares: no free spare {objects[name]['master']} is left for {name}")
        bound[name] = choice[1]
        distances[name] = choice[0]

    # Refinement: move an object to another free spare of its kind when that shortens its nets
    def wire(name, spare):
        total = 0.0
        x0, y0 = centre(spare)
        for net in objects[name]["pins"].values():
            xs, ys = [x0], [y0]
            if net in anchors:
                x, y = centre(anchors[net])
                xs.append(x)
                ys.append(y)
            for other in net_objects[net]:
                if other != name:
                    x, y = centre(bound[other])
                    xs.append(x)
                    ys.append(y)
            total += (max(xs) - min(xs) + max(ys) - min(ys)) * weight[net]
        return total

    for _ in range(4):
        for name in sorted(objects):
            taken = set(bound.values())
            best = (wire(name, bound[name]), bound[name])
            for spare in free[objects[name]["master"]]:
                if spare not in taken:
                    length = wire(name, spare)
                    if length < best[0] - 1e-6:
                        best = (length, spare)
            bound[name] = best[1]

    # Long or heavily loaded nets of the change get a spare buffer in front of their farthest loads
    buffers = 0
    done = set()
    for _ in range(100):
        candidates = []
        for net, members in sorted(net_objects.items()):
            if net in ports and ports[net][0] != "q" or net in critical:
                continue
            drivers = [n for n in members if any(pin in ("Y", "X", "Q") and value == net
                                                 for pin, value in objects[n]["pins"].items())]
            loads = [(n, pin) for n in members for pin, value in objects[n]["pins"].items()
                     if value == net and pin in INPUT_PINS]
            sinks = [(n, pin) for n, pin in loads if not objects[n].get("buffer")]
            if net in ports:
                driver_point = centre(anchors[net])
            elif len(drivers) == 1:
                driver_point = centre(bound[drivers[0]])
            else:
                continue
            points = [driver_point] + [centre(bound[n]) for n, pin in loads]
            length = max(p[0] for p in points) - min(p[0] for p in points) + \
                max(p[1] for p in points) - min(p[1] for p in points)
            if len(loads) > 1 and length > 2 * args.buffer_length and (net, "spread") not in done:
                candidates.append((length, net, driver_point, loads, "spread"))
            elif len(sinks) > 1 and (length > args.buffer_length or len(loads) > args.max_fanout) \
                    and (net, "far") not in done:
                candidates.append((length, net, driver_point, sinks, "far"))
        if not candidates:
            break
        length, net, driver_point, sinks, rule = max(candidates)
        done.add((net, rule))

        # A net that spans the band gets a buffer beside its driver for the loads on its longer side, and a
        # long one a buffer among its farther half of loads; each rule acts once on a net
        if rule == "spread":
            west = [(n, pin) for n, pin in sinks if centre(bound[n])[0] < driver_point[0]]
            east = [(n, pin) for n, pin in sinks if centre(bound[n])[0] >= driver_point[0]]
            extent = lambda group: max((abs(centre(bound[n])[0] - driver_point[0]) for n, pin in group), default=0)
            far = west if extent(west) > extent(east) else east
            if len(far) == len(sinks):
                far = sorted(sinks, key=lambda item: abs(centre(bound[item[0]])[0] - driver_point[0]))[len(sinks) // 2:]
            target = driver_point
        else:
            far = sorted(sinks, key=lambda item: -(abs(centre(bound[item[0]])[0] - driver_point[0]) +
                                                  abs(centre(bound[item[0]])[1] - driver_point[1])))
            far = far[:max(1, len(far) // 2)]
            target = target_of([centre(bound[n]) for n, pin in far])
        choice = nearest("sg13g2_buf_2", target, set(bound.values()))
        if choice is None:
            sys.exit(f"bind_spares: no free spare buffer is left for {net}")
        buffers += 1
        name = f"buffer{buffers}"
        branch = f"{net}_buffer{buffers}"
        objects[name] = {"master": "sg13g2_buf_2", "pins": {"A": net, "X": branch}, "buffer": True}
        bound[name] = choice[1]
        distances[name] = choice[0]
        net_objects[net].add(name)
        weight[branch] = 1.0
        for other, pin in far:
            objects[other]["pins"][pin] = branch
            net_objects[branch].add(other)
            if not any(value == net for value in objects[other]["pins"].values()):
                net_objects[net].discard(other)
    else:
        sys.exit("bind_spares: buffering did not settle")

    worst = max(distances.values())
    with open(args.map, "w") as out:
        out.write("# Spare binding of the metal-only change, written by flow/eco/bind_spares.py\n")
        out.write("function\tkind\tspare\tx_um\ty_um\treach_um\n")
        for name in sorted(objects, key=lambda n: (not objects[n].get("register"), n)):
            spare = bound[name]
            master, x, y = places[spare]
            role = name if objects[name].get("register") else \
                "cones " + name + " -> " + ",".join(net for pin, net in sorted(objects[name]["pins"].items())
                                                    if pin not in INPUT_PINS)
            out.write(f"{role}\t{objects[name]['master']}\t{spare}\t{x:.2f}\t{y:.2f}\t{distances[name]:.1f}\n")

    # Connections for the rewiring script
    def net_reference(net):
        if net in ports:
            kind, reference, instance = ports[net]
            if kind == "q":
                return f"{{q {{{instance}}}}}"
            if kind == "net":
                return f"{{pin {{{instance}}} {reference.split('/')[1]}}}"
            return f"{{new {args.prefix}{clean(net)}}}"
        if net in register_of_port and objects[register_of_port[net]]["pins"]["Q"] == net:
            return f"{{q {{{bound[register_of_port[net]]}}}}}"
        return f"{{new {args.prefix}{clean(net)}}}"

    with open(args.connections, "w") as out:
        out.write("# Connections of the metal-only change, written by flow/eco/bind_spares.py\n")
        out.write("set eco_connections {\n")
        for name in sorted(objects):
            for pin, net in sorted(objects[name]["pins"].items()):
                if objects[name].get("register") and pin == "Q":
                    continue
                out.write(f"    {{{{{bound[name]}}} {pin} {net_reference(net)}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for port, (kind, reference, instance) in sorted(ports.items()):
            if kind == "move":
                out.write(f"    {{{{{instance}}} {reference.split('/')[1]} {{new {args.prefix}{clean(port)}}}}}\n")
        out.write("}\n")

    used = defaultdict(int)
    for name in objects:
        used[objects[name]["master"]] += 1
    for master in sorted(used):
        print(f"{master}: {used[master]} used of {len(free[master])}")
    print(f"spare buffers on long or heavily loaded nets: {buffers}")
    print(f"farthest spare from the free place of its cell when bound: {worst:.1f} um (reach {args.reach:.0f} um)")
    if worst > args.reach:
        sys.exit("bind_spares: a kind runs out within reach")


def clean(net):
    return re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")


if __name__ == "__main__":
    main()
