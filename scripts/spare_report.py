#!/usr/bin/env python3
"""Spare cells of one level's final DEF: what there is, where it stands, and its ties."""

import argparse
import json
import re
import sys
from collections import defaultdict

from scan_chains import Error, Level, plain, read_def, read_lefs

# cluster contents as the insertion places them, flops apart
CLUSTER_CELLS = {
    "TIELOx1": 1,
    "TIEHIx1": 1,
    "INVx1": 1,
    "INVx3": 1,
    "BUFx4": 1,
    "NAND2x2": 2,
    "NOR2x2": 2,
    "AOI22x1": 2,
    "OAI22x1": 1,
    "XOR2x2": 2,
}
SPARE_FLOP = "SDFHx2"
SPARE_FLAVOR = "_ASAP7_75t_SL"
SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
FLOP_TIED_PINS = ("CLK", "SI", "SE", "D")

PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL", "FEEDTHRU"}
PHYSICAL_NAMES = re.compile(r"^(DECAP|FILLER|TAPCELL)")
LEVELS = ("qht_tile", "qht_top")

# The banks are the entries of both banks with their valid and major bits.
BANK_REGISTER = re.compile(r"^u_readout\.entry(_valid|_major)?\[")
BANK_REACH_UM = 30.0

VERSION_BITS = (28, 29, 30, 31)
VERSION_BUFFER = "BUFx2_ASAP7_75t_R"


class Unreadable(Exception):
    pass


# drive strength from the master's name, INVx3_ASAP7_75t_SL for one
def drive(master):
    match = re.search(r"x(\d+(p\d+)?)_ASAP7", master)
    return "x" + match.group(1) if match else "-"


def tie_net(cluster):
    return f"spare_{cluster}_tie_low"


class Checks:
    def __init__(self):
        self.items = []

    def add(self, name, ok, figure):
        self.items.append({"name": name, "ok": bool(ok), "figure": figure})

    def failed(self):
        return [item for item in self.items if not item["ok"]]

    def lines(self):
        return [f"{'PASS' if item['ok'] else 'FAIL'} {item['name']}: {item['figure']}" for item in self.items]


def read_level(def_path, lef_paths):
    try:
        masters = read_lefs(lef_paths)
    except OSError as error:
        raise Unreadable(f"can't read LEF {error.filename}: {error.strerror}")
    except (ValueError, IndexError) as error:
        raise Unreadable(f"can't parse the LEF files: {error}")
    if not masters:
        raise Unreadable("no macro in the LEF files")

    try:
        design = read_def(def_path)
    except OSError as error:
        raise Unreadable(f"can't read DEF {def_path}: {error.strerror}")
    except (ValueError, IndexError, KeyError, TypeError) as error:
        raise Unreadable(f"can't parse DEF {def_path}: {error!r}")
    if design.get("name") not in LEVELS:
        raise Unreadable(f"DEF {def_path}: design {design.get('name')} is neither of {', '.join(LEVELS)}")
    for section in ("COMPONENTS", "NETS"):
        if section not in design["ended"]:
            raise Unreadable(f"DEF {def_path}: no complete {section} section")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if len(design[key]) != design["declared"][section]:
            raise Unreadable(f"DEF {def_path}: {len(design[key])} {key} read, the section declares "
                             f"{design['declared'][section]}")

    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise Unreadable(f"DEF {def_path}: master {component['master']} of {plain(name)} is in no LEF given")
    try:
        return Level(design, masters)
    except Error as error:
        raise Unreadable(f"DEF {def_path}: {error}")
    except KeyError as error:
        raise Unreadable(f"DEF {def_path}: a net names the unknown component {plain(str(error.args[0]))}")


# Kind of each component: macro, physical (fill, decap, tap, end cap) or cell
def kind_of(master, masters):
    kind = masters[master].get("class", [])
    if not kind:
        raise Unreadable(f"LEF macro {master} has no CLASS")
    if kind[0] == "BLOCK":
        return "macro"
    subclass = kind[1] if len(kind) > 1 else ""
    if kind[0] in ("ENDCAP", "PAD", "COVER") or subclass in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
        return "physical"
    return "cell"


def centre(level, name):
    component = level.design["components"][name]
    width, height = level.masters[component["master"]]["size"]
    if component.get("orient") in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = level.dbu
    return component["x"] / dbu + width / 2, component["y"] / dbu + height / 2


def expected_cells(cluster, flops):
    cells = dict(CLUSTER_CELLS, **{SPARE_FLOP: flops})
    return {f"spare_{cluster}_{cell}_{index}": cell
            for cell, count in cells.items() for index in range(count)}


def input_pins(level, name):
    pins = level.masters[level.master(name)]["pins"]
    return sorted(pin for pin, direction in pins.items() if direction == "INPUT")


def output_pins(level, name):
    pins = level.masters[level.master(name)]["pins"]
    return sorted(pin for pin, direction in pins.items() if direction == "OUTPUT")


def sample(names, count=3):
    return "[" + ", ".join(names[:count]) + (", ..." if len(names) > count else "") + "]"


def check_clusters(level, spares, expected_clusters, flops, checks):
    found = sorted({cluster for cluster, _, _ in spares.values()})
    extra_clusters = [cluster for cluster in found if cluster >= expected_clusters]
    missing_count = expected_clusters - (len(found) - len(extra_clusters))
    missing_clusters = []
    cluster = 0
    while len(missing_clusters) < min(missing_count, 4):
        if cluster not in found:
            missing_clusters.append(cluster)
        cluster += 1
    missing = []
    wrong_master = []
    unplaced = []
    present = set()
    for cluster in found:
        for name, cell in expected_cells(cluster, flops).items():
            if name not in spares:
                missing.append(name)
                continue
            present.add(name)
            if level.master(name) != cell + SPARE_FLAVOR:
                wrong_master.append(f"{name}:{level.master(name)}")
            if "orient" not in level.design["components"][name]:
                unplaced.append(name)
    extra = sorted(name for name in spares if name not in present)
    checks.add("spares/clusters",
               not (missing_count or extra_clusters or missing or wrong_master or unplaced or extra),
               f"{len(found)} clusters of {expected_clusters} expected with {flops} spare "
               f"flop{'' if flops == 1 else 's'} each, {len(spares):,} cells; "
               f"clusters missing {max(missing_count, 0)} {sample([str(c) for c in missing_clusters])}, "
               f"cells missing {len(missing)} {sample(missing)}, of another master {len(wrong_master)} "
               f"{sample(wrong_master)}, unplaced {len(unplaced)}, not expected {len(extra)} {sample(extra)}")
    return found


def check_ties(level, spares, clusters, checks):
    inputs = 0
    open_inputs = []
    tie_faults = []
    for name, (cluster, _, _) in sorted(spares.items()):
        for pin in input_pins(level, name):
            inputs += 1
            net = level.net_of.get((name, pin))
            if net != tie_net(cluster):
                open_inputs.append(f"{name}/{pin} on {plain(net) if net else 'no net'}")
    for cluster in clusters:
        net = tie_net(cluster)
        tie = f"spare_{cluster}_TIELOx1_0"
        if net not in level.design["nets"]:
            tie_faults.append(f"no net {net}")
            continue
        drivers = level.drivers.get(net, [])
        if drivers != [(tie, "L")]:
            named = sample([f"{plain(inst)}/{pin}" for inst, pin in drivers]) if drivers else "nothing"
            tie_faults.append(f"{net} driven by {named}")
        foreign = [f"{plain(inst)}/{pin}" for inst, pin in level.loads.get(net, [])
                   if spares.get(inst, (None,))[0] != cluster]
        if foreign:
            tie_faults.append(f"{net} also reaches {sample(foreign)}")
    checks.add("spares/ties", inputs > 0 and not open_inputs and not tie_faults,
               f"{inputs:,} spare inputs, {len(open_inputs)} off their cluster's tie net {sample(open_inputs)}; "
               f"{len(clusters)} tie nets, {len(tie_faults)} not driven by their own TIELOx1 alone "
               f"{sample(tie_faults)}")


def check_outputs(level, spares, checks):
    outputs = 0
    driving = []
    for name, (_, cell, _) in sorted(spares.items()):
        for pin in output_pins(level, name):
            if cell == "TIELOx1" and pin == "L":
                continue
            outputs += 1
            net = level.net_of.get((name, pin))
            loads = level.loads.get(net, []) if net else []
            if loads:
                driving.append(f"{name}/{pin} to {plain(loads[0][0])}/{loads[0][1]}")
    checks.add("spares/outputs", outputs > 0 and not driving,
               f"{outputs:,} spare outputs (the tie cells' L apart), {len(driving)} drive a load {sample(driving)}")


def check_flops(level, spares, checks):
    flops = [name for name, (_, cell, _) in sorted(spares.items()) if cell == SPARE_FLOP]
    faults = []
    for name in flops:
        cluster = spares[name][0]
        for pin in FLOP_TIED_PINS:
            net = level.net_of.get((name, pin))
            if net != tie_net(cluster):
                faults.append(f"{name}/{pin} on {plain(net) if net else 'no net'}")
        net = level.net_of.get((name, "QN"))
        if net and level.loads.get(net):
            load = level.loads[net][0]
            faults.append(f"{name}/QN drives {plain(load[0])}/{load[1]}")
    checks.add("spares/flops", bool(flops) and not faults,
               f"{len(flops)} spare flops, {len(faults)} with CLK, SI, SE or D off the tie net or QN "
               f"driving a load {sample(faults)}")


# IDCODE version field: each bit a buffer on one of its own two tie cells
def check_version(level, expected, checks):
    by_plain = {plain(name): name for name in level.design["components"]}
    faults = []
    value = 0
    bits = {}
    for bit in VERSION_BITS:
        prefix = f"u_tap.u_version_{bit}"
        buffer = by_plain.get(f"{prefix}.u_buffer")
        ties = {"low": by_plain.get(f"{prefix}.u_tie_low"), "high": by_plain.get(f"{prefix}.u_tie_high")}
        if buffer is None or None in ties.values():
            faults.append(f"bit {bit}: cells missing")
            continue
        if level.master(buffer) != VERSION_BUFFER:
            faults.append(f"bit {bit}: buffer is {level.master(buffer)}")
        if not (level.master(ties["low"]).startswith("TIELOx1_") and level.master(ties["high"]).startswith("TIEHIx1_")):
            faults.append(f"bit {bit}: tie cells {level.master(ties['low'])}, {level.master(ties['high'])}")
            continue
        outputs = {"low": (ties["low"], "L"), "high": (ties["high"], "H")}
        net = level.net_of.get((buffer, "A"))
        drivers = level.drivers.get(net, []) if net else []
        held = [side for side, pin in outputs.items() if drivers == [pin]]
        if not held:
            faults.append(f"bit {bit}: buffer input on {plain(net) if net else 'no net'}, not on a tie cell of its own")
            continue
        side = held[0]
        other = "high" if side == "low" else "low"
        other_net = level.net_of.get(outputs[other])
        if other_net and level.loads.get(other_net):
            faults.append(f"bit {bit}: the unused tie cell {plain(ties[other])} drives a load")
        out_net = level.net_of.get((buffer, "Y"))
        if not out_net or not level.loads.get(out_net):
            faults.append(f"bit {bit}: buffer output drives nothing")
        bits[bit] = int(side == "high")
        value |= bits[bit] << (bit - VERSION_BITS[0])
    read = len(bits) == len(VERSION_BITS)
    checks.add("version/field", not faults and read and value == expected,
               f"bits 31 to 28 read {''.join(str(bits.get(bit, '?')) for bit in reversed(VERSION_BITS))}"
               f"{f', version {value}' if read else ''} ({expected} expected), {len(faults)} faults "
               f"{sample(faults, 4)}")
    return {"bits": {str(bit): state for bit, state in bits.items()}, "value": value if read else None}


def report(level, args, checks, result, lines):
    masters = level.masters
    spares = {}
    strays = []
    cells = []
    macros = 0
    physical = 0
    cell_area = 0.0
    for name, component in level.design["components"].items():
        kind = kind_of(component["master"], masters)
        if kind == "macro":
            macros += 1
            continue
        if kind == "physical":
            physical += 1
            continue
        width, height = masters[component["master"]]["size"]
        cell_area += width * height
        match = SPARE_NAME.match(plain(name))
        if match:
            spares[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
        elif plain(name).startswith("spare_"):
            strays.append(plain(name))
        else:
            cells.append(name)
    if not spares:
        raise Unreadable(f"no spare cell (spare_<cluster>_<cell>_<index>) in {args.def_file}")
    if strays:
        checks.add("spares/names", False, f"{len(strays)} cells named spare_ outside the naming rule {sample(strays)}")

    clusters = check_clusters(level, spares, args.clusters, args.flops, checks)
    check_ties(level, spares, clusters, checks)
    check_outputs(level, spares, checks)
    check_flops(level, spares, checks)
    if level.design["name"] == "qht_top":
        result["version"] = check_version(level, args.version, checks)

    # types
    types = defaultdict(lambda: {"count": 0, "area": 0.0})
    for name, (_, cell, _) in spares.items():
        master = level.master(name)
        width, height = masters[master]["size"]
        entry = types[(cell, master)]
        entry["count"] += 1
        entry["area"] += width * height
    spare_area = sum(entry["area"] for entry in types.values())
    result["types"] = [{"type": cell, "master": master, "drive": drive(master), "count": entry["count"],
                        "area": round(entry["area"], 3)} for (cell, master), entry in sorted(types.items())]
    result["spare_cells"] = len(spares)
    result["spare_area_um2"] = round(spare_area, 3)
    result["cell_area_um2"] = round(cell_area, 3)
    result["spare_share_pct"] = round(100 * spare_area / cell_area, 3)
    result["clusters"] = len(clusters)

    lines.append("")
    lines.append(f"{'type':10s} {'master':24s} {'drive':>5s} {'count':>6s} {'area um2':>9s}")
    for row in result["types"]:
        lines.append(f"{row['type']:10s} {row['master']:24s} {row['drive']:>5s} {row['count']:6d} {row['area']:9.2f}")
    lines.append(f"{'total':10s} {'':24s} {'':>5s} {len(spares):6d} {spare_area:9.2f}")
    lines.append("")
    lines.append(f"Spare area {spare_area:.2f} um2 is {result['spare_share_pct']:.2f}% of the level's "
                 f"{cell_area:,.2f} um2 of standard cells ({len(cells) + len(spares) + len(strays):,} cells: logic, "
                 f"tie cells and spares, without {physical:,} fill, decap, tap and end cap cells and {macros} macros).")

    # cluster centres and reach
    extents = defaultdict(list)
    for name, (cluster, _, _) in spares.items():
        extents[cluster].append(centre(level, name))
    centres = {}
    widest = (0.0, None)
    for cluster, points in extents.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        spread = (max(xs) - min(xs)) + (max(ys) - min(ys))
        if spread >= widest[0]:
            widest = (spread, cluster)
    result["cluster_centres_um"] = {str(cluster): [round(x, 3), round(y, 3)]
                                    for cluster, (x, y) in sorted(centres.items())}
    farthest = (-1.0, None, None)
    points = list(centres.items())
    for name in cells:
        x, y = centre(level, name)
        distance, cluster = min((abs(x - cx) + abs(y - cy), index) for index, (cx, cy) in points)
        if distance > farthest[0]:
            farthest = (distance, name, cluster)
    distance, farthest_cell, nearest = farthest
    result["farthest_um"] = round(distance, 3)
    result["farthest_cell"] = plain(farthest_cell) if farthest_cell else None
    result["farthest_cluster"] = nearest
    lines.append(f"{len(clusters)} clusters. The farthest logic cell from a cluster is {result['farthest_cell']}, "
                 f"{distance:.1f} um (Manhattan, cell centre to the centre of cluster {nearest}). The cells of "
                 f"cluster {widest[1]} spread the most, {widest[0]:.1f} um between centres.")

    if level.design["name"] == "qht_top":
        result["banks"] = bank_capacity(level, cells, spares, checks, lines)


# Spare capacity near the readout banks: spares whose centre is within reach of
# a bank register's centre, Manhattan
def bank_capacity(level, cells, spares, checks, lines):
    banks = [centre(level, name) for name in cells if BANK_REGISTER.match(plain(name))]
    checks.add("banks/found", bool(banks), f"{len(banks):,} readout bank registers match {BANK_REGISTER.pattern}")
    if not banks:
        return None
    xs = [x for x, _ in banks]
    ys = [y for _, y in banks]
    middle = (sum(xs) / len(banks), sum(ys) / len(banks))
    low = (min(xs) - BANK_REACH_UM, min(ys) - BANK_REACH_UM)
    high = (max(xs) + BANK_REACH_UM, max(ys) + BANK_REACH_UM)
    near = defaultdict(int)
    total = defaultdict(int)
    for name, (_, cell, _) in spares.items():
        total[cell] += 1
        x, y = centre(level, name)
        if not (low[0] <= x <= high[0] and low[1] <= y <= high[1]):
            continue
        if any(abs(x - bx) + abs(y - by) <= BANK_REACH_UM for bx, by in banks):
            near[cell] += 1
    lines.append("")
    lines.append(f"Readout banks: {len(banks):,} registers match {BANK_REGISTER.pattern}, centre "
                 f"({middle[0]:.1f}, {middle[1]:.1f}) um, from ({min(xs):.1f}, {min(ys):.1f}) to "
                 f"({max(xs):.1f}, {max(ys):.1f}) um. Spares within {BANK_REACH_UM:.0f} um of a bank register:")
    lines.append(f"{'type':10s} {'near':>5s} {'of':>5s}")
    for cell in sorted(total):
        lines.append(f"{cell:10s} {near[cell]:5d} {total[cell]:5d}")
    return {"pattern": BANK_REGISTER.pattern, "registers": len(banks),
            "centre_um": [round(middle[0], 3), round(middle[1], 3)],
            "extent_um": [round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3)],
            "reach_um": BANK_REACH_UM, "near": dict(sorted(near.items()))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clusters", type=int, required=True, help="clusters expected")
    parser.add_argument("--flops", type=int, required=True, help="spare flops expected in each cluster")
    parser.add_argument("--version", type=int, help="IDCODE version expected (the top)")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--json", required=True, help="figures")
    args = parser.parse_args()

    checks = Checks()
    result = {"def": args.def_file, "expected_clusters": args.clusters, "flops_per_cluster": args.flops}
    lines = []
    try:
        level = read_level(args.def_file, args.lef)
        name = level.design["name"]
        result["level"] = name
        if name == "qht_top" and args.version is None:
            raise Unreadable("the top's version field needs the expected version (--version)")
        if name != "qht_top" and args.version is not None:
            raise Unreadable(f"{name} has no version field, so --version does not apply")
        report(level, args, checks, result, lines)
    except Unreadable as error:
        checks.add("spares/input", False, str(error))

    result["checks"] = checks.items
    result["pass"] = not checks.failed()
    verdict = "pass" if result["pass"] else f"FAIL, {len(checks.failed())} failing"
    text = ([f"spare cells of {result.get('level', 'an unread level')} from {args.def_file}"] + checks.lines()
            + lines + [f"spare report of {result.get('level', args.def_file)}: {verdict}"])
    with open(args.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    print("\n".join(text))
    return 0 if result["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
