#!/usr/bin/env python3
"""Scan chains of one level, traced through its DEF, against the scan targets."""

import argparse
import heapq
import json
import re
import sys
from collections import defaultdict

# Chain and wiring targets of the requirements
CHAIN_COUNT = 32
MAX_CHAINS = 64
BALANCE_LIMIT_PCT = 2.0
WIRE_SHARE_LIMIT_PCT = 5.0
TILE_COUNT = 8

SCAN_FLOP = re.compile(r"^SDF[HL]")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
SYNC_FIRST = re.compile(r"\.sync_first(\[|\$|$)")
SPARE = re.compile(r"^spare_\d+_")


class Error(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF: pin directions, pin shapes and cell sizes
def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            pin = None
            layer = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "shapes": defaultdict(list), "size": (0.0, 0.0)}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = [word for word in words[1:] if word != ";"]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON") and pin is not None and words[-1] == ";":
                    values = words[1:-1]
                    if values[0] == "MASK":
                        values = values[2:]
                    values = [float(word) for word in values]
                    xs = values[0::2]
                    ys = values[1::2]
                    macro["shapes"][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif masters.get(words[1]) is macro:
                        macro = None
    return masters


# DEF: components, ports, net connections and routed length
def read_def(path, keep=None):
    design = {"components": {}, "pins": {}, "nets": {}, "routed": False, "dbu": 1000, "wires": {},
              "declared": {}, "ended": set()}
    section = None
    net = None
    entry = None
    in_wiring = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design["dbu"] = int(words[3])
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                    design["declared"][head] = int(words[1])
                elif head == "DESIGN":
                    design["name"] = words[1]
                elif head == "DIEAREA":
                    design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                design["ended"].add(section)
                section = None
                continue

            if section == "COMPONENTS":
                if head == "-":
                    entry = {"master": words[2], "x": 0, "y": 0}
                    design["components"][words[1]] = entry
                    words = words[3:]
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        entry["x"] = int(words[index + 2])
                        entry["y"] = int(words[index + 3])
                        entry["orient"] = words[index + 5]

            elif section == "PINS":
                if head == "-":
                    entry = {"net": None, "direction": None, "x": None, "y": None, "shapes": []}
                    design["pins"][words[1]] = entry
                for index, word in enumerate(words):
                    if word == "LAYER":
                        values = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
                        entry["shapes"].append((words[index + 1], *values[:4]))
                    elif word == "NET":
                        entry["net"] = words[index + 1]
                    elif word == "DIRECTION":
                        entry["direction"] = words[index + 1]
                    elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        entry["x"] = int(words[index + 2])
                        entry["y"] = int(words[index + 3])

            elif section == "NETS":
                if head == "-":
                    net = {"terms": [], "length": 0}
                    design["nets"][words[1]] = net
                    in_wiring = False
                    wires = None
                    if keep is not None and words[1] in keep:
                        wires = design["wires"].setdefault(words[1], [])
                    words = words[2:]
                if net is None:
                    continue
                if not in_wiring:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            net["terms"].append((words[index + 1], words[index + 2]))
                            index += 4
                            continue
                        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                            in_wiring = True
                            words = words[index + 1:]
                            break
                        index += 1
                if in_wiring:
                    if words and words[0] == "NEW":
                        words = words[1:]
                    net["length"] += wiring_length(words[1:])
                    if wires is not None and words:
                        wires.append(words)
                    if net["length"]:
                        design["routed"] = True
                if words and words[-1] == ";":
                    net = None
    return design


def wiring_length(words):
    length = 0
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
            last = None if word == "VIRTUAL" else last
            continue
        if word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            if last is None:
                point = (int(x), int(y))
            else:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index = close + 1
            continue
        index += 1
    return length


class Level:
    """One DEF with the LEF directions, as a graph of drivers and loads."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.dbu = design["dbu"]
        self.net_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, net in design["nets"].items():
            for inst, pin in net["terms"]:
                self.net_of[(inst, pin)] = name
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers[name].append((inst, pin))
                else:
                    self.loads[name].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design["pins"].get(pin, {}).get("direction")
            return "OUTPUT" if port == "INPUT" else "INPUT"
        master = self.masters.get(self.master(inst))
        if master is None:
            raise Error(f"no LEF for {self.master(inst)} of {plain(inst)}")
        direction = master["pins"].get(re.sub(r"\[\d+\]$", "", pin), master["pins"].get(pin))
        if direction is None:
            raise Error(f"no pin {pin} on {self.master(inst)}")
        return direction

    def place(self, inst, pin=None):
        if inst == "PIN":
            port = self.design["pins"][pin]
            return port["x"] or 0, port["y"] or 0
        component = self.design["components"][inst]
        width, height = self.masters[component["master"]]["size"]
        return component["x"] + width * self.dbu / 2, component["y"] + height * self.dbu / 2

    def output_net(self, inst, pin):
        return self.net_of.get((inst, pin))

    # Every chain sink reachable from a net through buffers and inverters, with
    # the inversions on the way and each net passed with the load it feeds
    def reach(self, net, is_sink):
        found = []
        stack = [(net, 0, [])]
        while stack:
            current, inversions, links = stack.pop()
            if len(links) > 64:
                raise Error(f"buffer tree deeper than 64 from {plain(net)}")
            for inst, pin in self.loads.get(current, []):
                if is_sink(inst, pin):
                    found.append(((inst, pin), inversions, links + [(current, (inst, pin))]))
                    continue
                if inst == "PIN":
                    continue
                master = self.master(inst)
                inverting = bool(INVERTER.match(master))
                if inverting or BUFFER.match(master):
                    out = self.output_net(inst, "Y")
                    if out is not None:
                        stack.append((out, inversions + int(inverting), links + [(current, (inst, pin))]))
        return found

    # Source of a pin's net, followed back through buffers, inverters and clock gates
    def source(self, net):
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("net", net)
            inst, pin = drivers[0]
            if inst == "PIN":
                return ("port", pin)
            master = self.master(inst)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of.get((inst, "A"))
            elif CLOCK_GATE.match(master):
                net = self.net_of.get((inst, "CLK"))
            else:
                return (plain(inst), pin)
            if net is None:
                return (plain(inst), "open input")
        return ("net", net)

    def scan_flops(self):
        return [name for name, component in self.design["components"].items()
                if SCAN_FLOP.match(component["master"])]

    def total_length(self):
        return sum(net["length"] for net in self.design["nets"].values())

    def net_length(self, name):
        return self.design["nets"][name]["length"]

    # Half perimeter of a net's pins, the estimate before routing
    def net_hpwl(self, name):
        points = [self.place(inst, pin) for inst, pin in self.design["nets"][name]["terms"]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys)) if points else 0


# Pins where a chain goes on: scan inputs, lockup latches, scan outputs and the
# tiles' scan inputs in the top
def chain_sink(level, inst, pin):
    if inst == "PIN":
        return pin.startswith("scan_out[")
    master = level.master(inst)
    if SCAN_FLOP.match(master):
        return pin == "SI"
    if LATCH.match(master):
        return pin == "D"
    return inst.startswith("u_tile_") and pin.startswith("scan_in[")


# One segment: from an input net through scan flops to a lockup latch, then on to
# the pin that ends the segment.
def trace_segment(level, start_net, is_end, label):
    flops = []
    links = []
    inverters = 0
    inversions = 0
    net = start_net
    latch = None
    visited = set()

    while True:
        found = level.reach(net, lambda inst, pin: chain_sink(level, inst, pin))
        if not found:
            where = plain(flops[-1]["name"]) if flops else "its input"
            raise Error(f"{label}: no scan input reached after {where}")
        if len(found) > 1:
            names = ", ".join(f"{plain(inst)}/{pin}" for (inst, pin), _, _ in found[:4])
            raise Error(f"{label}: the chain forks after {len(flops)} flops into {names}")
        (inst, pin), step_inversions, step_links = found[0]
        inverters += step_inversions
        inversions += step_inversions
        links.extend(step_links)
        if inst in visited:
            raise Error(f"{label}: the chain loops back to {plain(inst)}")
        visited.add(inst)

        if latch is not None:
            if not is_end(inst, pin):
                raise Error(f"{label}: lockup latch {plain(latch)} drives {plain(inst)}/{pin}")
            return {
                "flops": flops,
                "latch": plain(latch),
                "latch_instance": latch,
                "inverters": inverters,
                "parity": inversions % 2,
                "links": links,
                "end": (inst, pin),
            }
        if inst == "PIN" or not (SCAN_FLOP.match(level.master(inst)) or LATCH.match(level.master(inst))):
            raise Error(f"{label}: reaches {plain(inst)}/{pin} after {len(flops)} flops without a lockup latch")

        master = level.master(inst)
        if LATCH.match(master):
            if not flops:
                raise Error(f"{label}: lockup latch {plain(inst)} with no flop before it")
            latch = inst
            net = level.output_net(inst, "Q")
        else:
            flops.append({"name": inst, "inverted": inversions % 2})
            inversions += 1
            net = level.output_net(inst, "QN")
        if net is None:
            raise Error(f"{label}: {plain(inst)} drives no net")


def port_pin(name):
    def match(inst, pin):
        return inst == "PIN" and pin == name
    return match


def instance_pin(inst_name, pin_name):
    def match(inst, pin):
        return inst == inst_name and pin == pin_name
    return match


def port_net(level, name):
    net = level.design["pins"].get(name, {}).get("net")
    if net is None:
        raise Error(f"no port {name}")
    return net


# The chains of one level, from its ports to its ports (the tile) or to tile 0 (the top)
def trace_level(level, checks, errors, to_tile):
    segments = []
    for chain in range(CHAIN_COUNT):
        label = f"{level.design['name']} chain {chain}"
        try:
            start = port_net(level, f"scan_in[{chain}]")
            if to_tile:
                end = instance_pin("u_tile_0", f"scan_in[{chain}]")
            else:
                end = port_pin(f"scan_out[{chain}]")
            segments.append(trace_segment(level, start, end, label))
        except Error as error:
            errors.append(str(error))
            segments.append(None)
    return segments


# scan enable and clock of every chained flop, and scan flops left out
def check_flops(level, segments, checks):
    chained = set()
    roots = set()
    enable_faults = []
    for segment in segments:
        if segment is None:
            continue
        for flop in segment["flops"]:
            name = flop["name"]
            chained.add(name)
            roots.add(level.source(level.net_of.get((name, "CLK"))))
            enable = level.source(level.net_of.get((name, "SE")))
            if enable != ("port", "scan_en"):
                enable_faults.append(f"{plain(name)}: SE from {enable}")
    synchronizers = sorted(plain(name) for name in chained if SYNC_FIRST.search(plain(name)))
    chained_spares = sorted(plain(name) for name in chained if SPARE.match(plain(name)))
    left_out = []
    other_clocks = 0
    spares = 0
    for name in level.scan_flops():
        if name in chained:
            continue
        if SPARE.match(plain(name)):
            spares += 1
        elif level.source(level.net_of.get((name, "CLK"))) in roots:
            left_out.append(plain(name))
        else:
            other_clocks += 1
    latches = {segment["latch_instance"] for segment in segments if segment is not None}
    plain_flops = defaultdict(int)
    for name, component in level.design["components"].items():
        if PLAIN_FLOP.match(component["master"]) and name not in latches:
            plain_flops[plain(name).split(".")[0]] += 1
    name = level.design["name"]
    checks.append({
        "name": f"{name}/scan_enable",
        "ok": not enable_faults and bool(chained),
        "figure": f"{len(enable_faults)} chained flops without scan_en on SE {enable_faults[:3]}",
    })
    # Spare flops are tied off for a later metal fix, so they stay off the chains.
    checks.append({
        "name": f"{name}/flops_chained",
        "ok": not left_out and not chained_spares and bool(chained),
        "figure": f"{len(chained)} scan flops chained, {len(left_out)} on the chains' clock tree "
                  f"left out {left_out[:3]}, {other_clocks} on other clocks, {spares} spare flops off the chains "
                  f"and {len(chained_spares)} on them {chained_spares[:3]}",
    })
    # The first stage of a synchronizer samples an unrelated clock, so it stays off the chains.
    checks.append({
        "name": f"{name}/synchronizers",
        "ok": not synchronizers,
        "figure": f"{len(synchronizers)} synchronizer first stages on the chains {synchronizers[:3]}",
    })
    return {"chained": len(chained), "left_out": left_out, "other_clocks": other_clocks, "spares": spares,
            "plain_flops": dict(sorted(plain_flops.items())),
            "clock_roots": sorted(" ".join(root) for root in roots)}


# Routed wires of one net as a graph of (layer, x, y) nodes. Vias join the layers
# that their names give, and every wire is split where another wire or via of the
# net lands on it.
def route_graph(statements):
    wires = []
    vias = []
    for words in statements:
        layer = words[0]
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
                continue
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                if last is None:
                    point = (int(x), int(y))
                else:
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    wires.append((layer, last, point))
                last = point
                index = words.index(")", index) + 1
                continue
            cut = re.match(r"(?i)^via(\d)_?(\d)", word)
            if cut and last is not None:
                lower, upper = f"M{cut.group(1)}", f"M{cut.group(2)}"
                other = upper if layer == lower else lower
                vias.append(((layer,) + last, (other,) + last))
                layer = other
            index += 1

    on_layer = defaultdict(set)
    for layer, start, end in wires:
        on_layer[layer].update((start, end))
    for first, second in vias:
        on_layer[first[0]].add(first[1:])
        on_layer[second[0]].add(second[1:])

    edges = defaultdict(list)
    for layer, start, end in wires:
        if start[0] == end[0]:
            axis, fixed = 1, 0
        elif start[1] == end[1]:
            axis, fixed = 0, 1
        else:
            raise Error("a wire that is not horizontal or vertical")
        low, high = sorted((start[axis], end[axis]))
        stops = sorted({point[axis] for point in on_layer[layer]
                        if point[fixed] == start[fixed] and low <= point[axis] <= high})
        for a, b in zip(stops, stops[1:]):
            node_a = (layer, a, start[fixed]) if axis == 0 else (layer, start[fixed], a)
            node_b = (layer, b, start[fixed]) if axis == 0 else (layer, start[fixed], b)
            edges[node_a].append((node_b, b - a))
            edges[node_b].append((node_a, b - a))
    for first, second in vias:
        edges[first].append((second, 0))
        edges[second].append((first, 0))
    return edges


# Pin shapes of one net terminal in the level's coordinates, or None
def pin_shapes(level, inst, pin):
    if inst == "PIN":
        port = level.design["pins"].get(pin, {})
        if port.get("x") is None:
            return None
        return [(layer, port["x"] + x1, port["y"] + y1, port["x"] + x2, port["y"] + y2)
                for layer, x1, y1, x2, y2 in port["shapes"]]
    component = level.design["components"][inst]
    master = level.masters[component["master"]]
    dbu = level.dbu
    width = master["size"][0] * dbu
    height = master["size"][1] * dbu
    orient = component.get("orient", "N")
    if orient not in ("N", "S", "FN", "FS"):
        return None
    shapes = []
    for layer, x1, y1, x2, y2 in master["shapes"].get(pin, []):
        x1, y1, x2, y2 = x1 * dbu, y1 * dbu, x2 * dbu, y2 * dbu
        if orient in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orient in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        shapes.append((layer, component["x"] + x1, component["y"] + y1,
                       component["x"] + x2, component["y"] + y2))
    return shapes or None


# Length of the routed wires that serve the chain's load alone: the path from the
# driver to that load, less what the paths to the net's other loads also use.
def branch_length(level, name, statements, chain_load):
    edges = route_graph(statements)
    terms = {}
    for term in level.design["nets"][name]["terms"]:
        shapes = pin_shapes(level, *term)
        if shapes is None:
            return None
        nodes = [node for node in edges if any(
            node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2
            for layer, x1, y1, x2, y2 in shapes)]
        if not nodes:
            return None
        terms[term] = nodes
    drivers = [term for term in terms if level.direction(*term) == "OUTPUT"]
    if len(drivers) != 1 or chain_load not in terms:
        return None

    distance = {node: 0 for node in terms[drivers[0]]}
    previous = {}
    queue = [(0, node) for node in distance]
    heapq.heapify(queue)
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance.get(node, reached):
            continue
        for neighbor, length in edges[node]:
            if reached + length < distance.get(neighbor, float("inf")):
                distance[neighbor] = reached + length
                previous[neighbor] = (node, length)
                heapq.heappush(queue, (reached + length, neighbor))

    def path(term):
        node = min(terms[term], key=lambda candidate: distance.get(candidate, float("inf")))
        if node not in distance:
            return None
        steps = {}
        while node in previous:
            parent, length = previous[node]
            steps[(parent, node)] = length
            node = parent
        return steps

    shared = {}
    for term in terms:
        if term in drivers or term == chain_load:
            continue
        steps = path(term)
        if steps is None:
            return None
        shared.update(steps)
    own = path(chain_load)
    if own is None:
        return None
    return sum(length for step, length in own.items() if step not in shared)


# Scan wiring: for every net on a chain, the wires that serve the chain. A net
# with no other load counts whole. Before routing, a net counts at its half
# perimeter, or at the distance from the chain's load to the nearest other pin
# when it also feeds logic.
def wiring(level, path, links):
    chain_nets = {}
    for net, load in links:
        chain_nets[net] = load
    routed = level.design["routed"]
    statements = read_def(path, keep=set(chain_nets))["wires"] if routed else {}
    scan = 0
    estimated = 0
    for net, load in chain_nets.items():
        if len(level.loads[net]) == 1:
            scan += level.net_length(net) if routed else level.net_hpwl(net)
            continue
        length = branch_length(level, net, statements.get(net, []), load) if routed else None
        if length is None:
            estimated += 1
            here = level.place(*load)
            length = min(abs(here[0] - there[0]) + abs(here[1] - there[1])
                         for there in (level.place(*term) for term in level.design["nets"][net]["terms"]
                                       if term != load))
        scan += length
    if routed:
        total = level.total_length()
    else:
        total = sum(level.net_hpwl(name) for name in level.design["nets"])
    return {
        "source": "routed" if routed else "estimate",
        "scan_um": scan / level.dbu,
        "total_um": total / level.dbu,
        "share_pct": 100.0 * scan / total if total else 0.0,
        "nets": len(chain_nets),
        "shared_nets": sum(1 for net in chain_nets if len(level.loads[net]) > 1),
        "estimated_nets": estimated if routed else len(chain_nets),
    }


def segment_record(segment, prefix=""):
    if segment is None:
        return None
    flops = segment["flops"]
    return {
        "flops": len(flops),
        "first": prefix + plain(flops[0]["name"]),
        "last": prefix + plain(flops[-1]["name"]),
        "latch": prefix + segment["latch"],
        "inverters": segment["inverters"],
        "parity": segment["parity"],
        "order": [[prefix + plain(flop["name"]), flop["inverted"]] for flop in flops],
    }


# Tile to tile and tile 7 to the output port, through the top's buffers
def trace_links(top, chain, errors):
    links = []
    hops = []
    for tile in range(TILE_COUNT):
        out_net = top.output_net(f"u_tile_{tile}", f"scan_out[{chain}]")
        if tile + 1 < TILE_COUNT:
            target = (f"u_tile_{tile + 1}", f"scan_in[{chain}]")
        else:
            target = ("PIN", f"scan_out[{chain}]")
        if out_net is None:
            raise Error(f"qht_top chain {chain}: u_tile_{tile}/scan_out[{chain}] is open")
        found = top.reach(out_net, lambda inst, pin: chain_sink(top, inst, pin))
        if len(found) != 1 or found[0][0] != target:
            reached = ", ".join(f"{plain(inst)}/{pin}" for (inst, pin), _, _ in found) or "nothing"
            raise Error(f"qht_top chain {chain}: u_tile_{tile}/scan_out[{chain}] reaches {reached}")
        hops.append(found[0][1] % 2)
        links.extend(found[0][2])
    return links, hops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level")
    parser.add_argument("--tile-def", help="DEF of the tile, for the top's tile segments")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    checks = []
    errors = []
    result = {"def": args.def_file}
    try:
        level = Level(read_def(args.def_file), masters)
    except (OSError, Error, ValueError, IndexError) as error:
        level = None
        errors.append(f"{args.def_file}: {error}")

    tile = None
    if level is not None and level.design.get("name") == "qht_top":
        if not args.tile_def:
            errors.append("the top needs the tile's DEF (--tile-def)")
        else:
            try:
                tile = Level(read_def(args.tile_def), masters)
                result["tile_def"] = args.tile_def
            except (OSError, Error, ValueError, IndexError) as error:
                errors.append(f"{args.tile_def}: {error}")
    elif level is not None:
        tile = level

    lengths = []
    parities = []
    chains = []
    if level is not None and tile is not None:
        result["level"] = level.design["name"]
        is_top = level is not tile
        tile_segments = trace_level(tile, checks, errors, to_tile=False)
        result["tile_flops"] = check_flops(tile, tile_segments, checks)
        tile_path = args.tile_def if is_top else args.def_file
        result["tile_wiring"] = wiring(tile, tile_path, [link for segment in tile_segments
                                                         if segment for link in segment["links"]])
        top_segments = [None] * CHAIN_COUNT
        links = []
        if is_top:
            top_segments = trace_level(level, checks, errors, to_tile=True)
            result["top_flops"] = check_flops(level, top_segments, checks)

        for chain in range(CHAIN_COUNT):
            record = {"chain": chain, "segments": []}
            tile_segment = tile_segments[chain]
            length = None
            parity = None
            if is_top:
                top_segment = top_segments[chain]
                try:
                    chain_links, hops = trace_links(level, chain, errors)
                    links.extend(chain_links)
                    link_parity = sum(hops) % 2
                    record["link_parities"] = hops
                except Error as error:
                    errors.append(str(error))
                    link_parity = None
                if top_segment is not None:
                    record["segments"].append(dict(segment_record(top_segment), name="top"))
                if tile_segment is not None:
                    for index in range(TILE_COUNT):
                        record["segments"].append(dict(
                            segment_record(tile_segment, f"u_tile_{index}/"), name=f"u_tile_{index}"))
                if top_segment is not None and tile_segment is not None and link_parity is not None:
                    length = len(top_segment["flops"]) + TILE_COUNT * len(tile_segment["flops"])
                    parity = (top_segment["parity"] + TILE_COUNT * tile_segment["parity"] + link_parity) % 2
            elif tile_segment is not None:
                record["segments"].append(dict(segment_record(tile_segment), name="qht_tile"))
                length = len(tile_segment["flops"])
                parity = tile_segment["parity"]
            record["flops"] = length
            record["parity"] = parity
            chains.append(record)
            if length is not None:
                lengths.append(length)
                parities.append(parity)
        if is_top:
            result["top_wiring"] = wiring(level, args.def_file, links + [
                link for segment in top_segments if segment for link in segment["links"]])

    # targets
    traced = len(lengths)
    checks.append({"name": "chains/count", "ok": traced == CHAIN_COUNT and CHAIN_COUNT <= MAX_CHAINS,
                   "figure": f"{traced} of {CHAIN_COUNT} chains traced end to end"})
    if lengths:
        shortest = min(lengths)
        longest = max(lengths)
        balance = 100.0 * (longest - shortest) / shortest
        checks.append({"name": "chains/balance", "ok": balance <= BALANCE_LIMIT_PCT,
                       "figure": f"{shortest} to {longest} flops, {balance:.2f}% apart"})
        result["shortest"] = shortest
        result["longest"] = longest
        result["balance_pct"] = balance
    else:
        checks.append({"name": "chains/balance", "ok": False, "figure": "no chain traced"})
    share = result.get("tile_wiring")
    if share:
        checks.append({"name": "wiring/qht_tile", "ok": share["share_pct"] <= WIRE_SHARE_LIMIT_PCT,
                       "figure": f"{share['scan_um']:.0f} of {share['total_um']:.0f} um "
                                 f"({share['source']}), {share['share_pct']:.2f}%"})
    else:
        checks.append({"name": "wiring/qht_tile", "ok": False, "figure": "no tile wiring measured"})
    for text in errors:
        checks.append({"name": "trace", "ok": False, "figure": text})

    result["chains"] = chains
    result["checks"] = checks
    result["pass"] = all(check["ok"] for check in checks)
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)

    lines = [f"scan chains of {result.get('level', '?')} from {args.def_file}"]
    for check in checks:
        lines.append(f"{'PASS' if check['ok'] else 'FAIL'} {check['name']}: {check['figure']}")
    for record in chains:
        if record["flops"] is None:
            lines.append(f"chain {record['chain']:2d}: not traced")
            continue
        parts = " + ".join(str(segment["flops"]) for segment in record["segments"][:2])
        lines.append(f"chain {record['chain']:2d}: {record['flops']} flops ({parts}"
                     f"{' x 8' if len(record['segments']) > 2 else ''}), parity {record['parity']}")
    for key in ("tile_wiring", "top_wiring"):
        if key in result:
            share = result[key]
            lines.append(f"{key.replace('_', ' ')}: {share['nets']} chain nets ({share['shared_nets']} shared "
                         f"with logic, {share['estimated_nets']} estimated), {share['scan_um']:.0f} of "
                         f"{share['total_um']:.0f} um ({share['source']}), {share['share_pct']:.2f}%")
    lines.append("scan chains: " + ("pass" if result["pass"] else "FAIL"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("chain ")))
    return 0 if result["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
