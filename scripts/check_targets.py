#!/usr/bin/env python3
"""Targets of the requirements that the sign-off command does not measure."""

import argparse
import json
import re
import sys

SLVT_MAX = 0.35
HOLD_AREA_MAX = 0.07
IR_DROP_MAX_PCT = 3.0
IR_POWER_SCALE = 1.25

SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL", "FEEDTHRU"}
PHYSICAL_NAMES = re.compile(r"^(DECAP|FILLER|TAPCELL)")
LOGIC_CLASSES = {"", "TIEHIGH", "TIELOW"}
HOLD_NAME = re.compile(r"(^|[/.])hold\d+$")
SPARE_NAME = re.compile(r"^spare_\d+_")
SCAN_FLOP = re.compile(r"^SDF")


class Unreadable(Exception):
    pass


class Verdicts:
    def __init__(self, pending):
        self.listed = set()
        self.failed = 0
        if pending:
            try:
                with open(pending) as handle:
                    for line in handle:
                        if line.strip() and not line.startswith("#"):
                            self.listed.add(line.split()[0])
            except OSError as error:
                raise Unreadable(f"pending list {pending}: {error.strerror}")

    def item(self, key, ok, figure):
        if ok:
            print(f"PASS {key}: {figure}")
        elif key in self.listed:
            print(f"OPEN {key}: {figure}")
        else:
            print(f"FAIL {key}: {figure}")
            self.failed += 1


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]*);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise Unreadable(f"LEF {path}: macro {name} has no CLASS or SIZE")
            masters[name] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    if not masters:
        raise Unreadable("no macro was read from the LEF files")
    return masters


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise Unreadable(f"DEF {path}: no DESIGN statement or COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"DEF {path}: can't read the component statement '{statement.strip()[:80]}'")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"DEF {path}: {len(components)} components read, the section declares {section.group(1)}")
    return design.group(1), components


def count_level(components, masters, path):
    level = {"cells": 0, "slvt": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "scan_flops": 0,
             "spares": 0, "spare_slvt": 0, "spare_area": 0.0, "spare_flops": 0, "macros": {}, "hold_masters": {}}
    for name, master in components:
        if master not in masters:
            raise Unreadable(f"DEF {path}: master {master} of {name} is in no LEF given")
        kind, area = masters[master]
        if kind[0] == "BLOCK":
            level["macros"][master] = level["macros"].get(master, 0) + 1
            continue
        subclass = kind[1] if len(kind) > 1 else ""
        if kind[0] == "ENDCAP" or subclass in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            continue
        if kind[0] != "CORE" or subclass not in LOGIC_CLASSES:
            raise Unreadable(f"DEF {path}: master {master} has the unexpected class {' '.join(kind)}")
        level["cells"] += 1
        level["area"] += area
        if master.endswith(SLVT_SUFFIX):
            level["slvt"] += 1

        # Spares count among the cells and in the SLVT share, and never as hold
        # buffers or scan flops, whatever their names or masters.
        if SPARE_NAME.match(name):
            level["spares"] += 1
            level["spare_area"] += area
            level["spare_slvt"] += int(master.endswith(SLVT_SUFFIX))
            level["spare_flops"] += int(bool(SCAN_FLOP.match(master)))
            continue
        if SCAN_FLOP.match(master):
            level["scan_flops"] += 1
        if HOLD_NAME.search(name):
            level["hold"] += 1
            level["hold_area"] += area
            level["hold_masters"][master] = level["hold_masters"].get(master, 0) + 1
    if level["cells"] == 0:
        raise Unreadable(f"DEF {path}: no logic cell")
    return level


def judge_cells(verdicts, name, level):
    slvt = level["slvt"] / level["cells"]
    hold = level["hold_area"] / level["area"]
    verdicts.item(f"targets/{name}/slvt", slvt <= SLVT_MAX,
                  f"{100 * slvt:.1f}% SLVT, {level['slvt']:,} of {level['cells']:,} cells with {level['spare_slvt']:,} "
                  f"SLVT spares among them (at most {100 * SLVT_MAX:.0f}%)")
    verdicts.item(f"targets/{name}/hold_area", hold < HOLD_AREA_MAX,
                  f"{100 * hold:.2f}% of cell area is hold buffers, {level['hold_area']:.1f} of {level['area']:.1f} um2 "
                  f"in {level['hold']:,} cells (under {100 * HOLD_AREA_MAX:.0f}%)")


def cells(arguments, verdicts):
    masters = read_lefs(arguments.lef)
    levels = {}
    for path in arguments.def_files:
        design, components = read_components(path)
        levels[design] = count_level(components, masters, path)
        level = levels[design]
        print(f"{design}: {level['cells']:,} cells, {level['area']:.1f} um2, from {path}")
        print(f"{design}: {level['spares']:,} spare cells ({level['spare_area']:.1f} um2, "
              f"{level['spare_slvt']:,} SLVT, {level['spare_flops']:,} flops) among them, apart from "
              f"{level['hold']:,} hold buffers and {level['scan_flops']:,} scan flops")
        for master, count in sorted(level["macros"].items()):
            print(f"{design}: {count} x {master}, left out as macros")
        for master, count in sorted(level["hold_masters"].items(), key=lambda entry: -entry[1]):
            print(f"{design}: hold buffers {count:,} x {master}")

    for design, level in levels.items():
        judge_cells(verdicts, design, level)

    # whole block: each level once, and each hardened level as often as it is placed
    parents = [design for design, level in levels.items() if set(level["macros"]) & set(levels)]
    if len(parents) == 1:
        block = {"cells": 0, "slvt": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "scan_flops": 0,
                 "spares": 0, "spare_slvt": 0, "spare_area": 0.0, "spare_flops": 0}
        parent = levels[parents[0]]
        for design, level in levels.items():
            copies = 1 if design == parents[0] else parent["macros"].get(design, 0)
            print(f"block: {copies} x {design}")
            for key in block:
                block[key] += copies * level[key]
        print(f"block: {block['spares']:,} spare cells ({block['spare_area']:.1f} um2), "
              f"{block['hold']:,} hold buffers, {block['scan_flops']:,} scan flops")
        judge_cells(verdicts, "block", block)
    elif len(levels) > 1:
        raise Unreadable("the DEF files given do not form one hierarchy with a single top")


def figure_of(report, name):
    figure = report.get("figures", {}).get(name)
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get(name)
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)) or isinstance(figure, bool):
        return None
    return float(figure)


def ir(arguments, verdicts):
    total = 0.0
    for level, path in (("qht_tile", arguments.tile), ("qht_top", arguments.top)):
        try:
            with open(path) as handle:
                report = json.load(handle)
        except OSError as error:
            raise Unreadable(f"report {path}: {error.strerror}")
        except json.JSONDecodeError as error:
            raise Unreadable(f"report {path}: not JSON ({error.msg})")
        drop = figure_of(report, "ir_drop_pct")
        if drop is None:
            raise Unreadable(f"report {path} has no figure ir_drop_pct (the ir check was not run or did not finish)")
        for item in report.get("checks", {}).get("ir", {}).get("items", []):
            print(f"{level}: {item.get('name')} {item.get('status')}: {item.get('text')}")
        print(f"{level}: worst rail {drop:.3f}% at the worst-case events' power, from {path}")
        total += IR_POWER_SCALE * drop

    verdicts.item("targets/block/ir_drop", total <= IR_DROP_MAX_PCT,
                  f"{total:.3f}% static drop on the worst rail of each level added, at {IR_POWER_SCALE:g} times "
                  f"the worst-case events' power (at most {IR_DROP_MAX_PCT:g}%)")


def simulation(arguments, verdicts):
    try:
        with open(arguments.log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise Unreadable(f"log {arguments.log}: {error.strerror}")
    verdict = [line for line in lines if re.match(r"^[A-Z]+ (PASS|FAIL)\b", line)]
    figures = [line for line in lines if arguments.figure and re.search(arguments.figure, line)]
    for line in lines:
        if re.match(r"^(ERROR|INFO|[A-Z]+ (PASS|FAIL))\b", line):
            print(line)
    failures = [line for line in lines if re.search(r"\b[A-Z]+ FAIL\b", line)]
    if arguments.status != 0:
        reason = "timed out" if arguments.status == 124 else f"ended with exit status {arguments.status}"
        verdicts.item(arguments.key, False, "; ".join([f"the simulation {reason}"] + failures[-1:] + [f"see {arguments.log}"]))
    elif not verdict:
        verdicts.item(arguments.key, False, f"the simulation printed no verdict, see {arguments.log}")
    else:
        ok = verdict[-1].startswith(arguments.passed) and not any(" FAIL" in line for line in verdict)
        verdicts.item(arguments.key, ok, "; ".join([verdict[-1]] + figures[-1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", help="open items; a miss listed there is reported as OPEN")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cells", help="SLVT share and hold-buffer area of final DEFs")
    command.add_argument("--def", action="append", required=True, dest="def_files", metavar="DEF")
    command.add_argument("lef", nargs="+", metavar="LEF")

    command = commands.add_parser("ir", help="static IR drop of both levels added")
    command.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    command.add_argument("--top", required=True, help="report.json of the top's sign-off run")

    command = commands.add_parser("simulation", help="verdict of a testbench run")
    command.add_argument("--key", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--passed", required=True, help="start of the bench's line for a pass")
    command.add_argument("--figure", help="pattern of a line to quote beside the verdict")
    command.add_argument("log")

    arguments = parser.parse_args()
    try:
        verdicts = Verdicts(arguments.pending)
        {"cells": cells, "ir": ir, "simulation": simulation}[arguments.command](arguments, verdicts)
    except Unreadable as error:
        print(f"FAIL targets/{arguments.command}: {error}")
        sys.exit(1)
    sys.exit(1 if verdicts.failed else 0)


if __name__ == "__main__":
    main()
