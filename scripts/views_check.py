#!/usr/bin/env python3
"""Verdicts on the read-back of the hand-off views: one PASS or FAIL line a step.

usage: views_check.py gds|log|netlist|wrapper ...
"""
import argparse
import re
import sys
from pathlib import Path

# Lines of openroad that end a read-back, unless a step allows them.
COMPLAINT = re.compile(r"^\s*(\[(WARNING|ERROR|CRITICAL)\b|Error\b|Warning\b)", re.IGNORECASE)


def verdict(name, problems, figures=""):
    if problems:
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        return 1
    print(f"PASS {name}{': ' + figures if figures else ''}")
    return 0


def lef_size(path, macro):
    text = Path(path).read_text()
    block = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if not block:
        raise ValueError(f"no MACRO {macro} in {path}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", block.group(1), re.M)
    if not size:
        raise ValueError(f"MACRO {macro} in {path} has no SIZE")
    x, y = (float(value) for value in origin.groups()) if origin else (0.0, 0.0)
    return -x, -y, -x + float(size.group(1)), -y + float(size.group(2))


def check_gds(args):
    import klayout.db as db

    problems = []
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        return verdict(args.name, [f"{args.gds} not read: {error}"])
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        problems.append(f"top cells {tops}, expected [{args.cell}]")
    top = layout.cell(args.cell)
    if top is None:
        return verdict(args.name, problems)

    box = top.dbbox()
    drawn = (box.left, box.bottom, box.right, box.top)
    try:
        expected = lef_size(args.lef, args.cell)
    except (OSError, ValueError) as error:
        return verdict(args.name, problems + [str(error)])
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(drawn, expected)):
        problems.append(f"bounding box {drawn} against the LEF's {expected}")
    figures = f"top cell {args.cell}, {box.width():.3f} x {box.height():.3f} um as in the LEF"

    if args.block:
        # A second copy of the block would come back from the merge under a
        # changed name (qht_tile$1), so every cell of the block's name counts.
        copies = [cell.name for cell in layout.each_cell()
                  if re.fullmatch(rf"{re.escape(args.block)}(\$\d+)?", cell.name)]
        if copies != [args.block]:
            problems.append(f"cells of the block: {copies}")
        else:
            block = layout.cell(args.block)
            placed = sum(instance.size() for instance in top.each_inst()
                         if instance.cell_index == block.cell_index())
            elsewhere = sum(1 for parent in block.each_parent_cell() if parent != top.cell_index())
            if placed != args.count or elsewhere:
                problems.append(f"{args.block} placed {placed} times in {args.cell} "
                                f"and in {elsewhere} other cells, expected {args.count}")
            figures += f", {args.block} drawn once and placed {placed} times"
        if args.block_gds:
            # The block's own cells must be in the merge under the names of the
            # block's GDS, or the merge took another version of it.
            own = db.Layout()
            own.read(args.block_gds)
            missing = sorted({cell.name for cell in own.each_cell()} - {cell.name for cell in layout.each_cell()})
            if missing:
                problems.append(f"{len(missing)} cells of {args.block_gds} not in the merge, "
                                f"such as {', '.join(missing[:3])}")
            else:
                figures += f", all {own.cells()} cells of its GDS present"
    return verdict(args.name, problems, figures)


def read_log(path):
    text = Path(path).read_text(errors="replace")
    figures = {}
    for line in text.splitlines():
        match = re.match(r"^views-check (\S+) ?(.*)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return text, figures


def check_log(args):
    problems = []
    try:
        text, figures = read_log(args.log)
    except OSError as error:
        return verdict(args.name, [f"no log: {error}"])
    if args.status != 0:
        problems.append(f"openroad ended with status {args.status}")
    allowed = [re.compile(pattern) for pattern in args.allow]
    complaints = [line.strip() for line in text.splitlines()
                  if COMPLAINT.match(line) and not any(pattern.search(line) for pattern in allowed)]
    for line in complaints[:10]:
        problems.append(line)
    if len(complaints) > 10:
        problems.append(f"and {len(complaints) - 10} more warnings or errors")
    if "done" not in figures:
        problems.append("the session did not reach its end")

    shown = []
    if "instances" in figures:
        shown.append(f"{figures['instances']} instances linked")
    if args.macro:
        count = figures.get("macro", "").split()
        if len(count) != 2 or count[0] != args.macro or int(count[1]) != args.macro_count:
            problems.append(f"{args.macro} instances: {figures.get('macro', 'none')}, expected {args.macro_count}")
        else:
            shown.append(f"{count[1]} of {args.macro}")
    if args.unannotated_limit is not None:
        if "unannotated" not in figures:
            problems.append("no annotation count")
        elif int(figures["unannotated"]) > args.unannotated_limit:
            problems.append(f"{figures['unannotated']} nets with loads and no parasitics, "
                            f"limit {args.unannotated_limit}")
        else:
            shown.append(f"{figures['unannotated']} loaded nets unannotated")
    if args.report:
        for key in ("setup", "hold"):
            if key not in figures:
                problems.append(f"no worst {key} slack")
        if all(key in figures for key in ("setup", "hold")):
            shown.append(f"worst setup {figures['setup']} ps, hold {figures['hold']} ps"
                         + (f" ({args.note})" if args.note else ""))
    return verdict(args.name, problems, ", ".join(shown))


def check_netlist(args):
    """Instance counts of the netlists against the layout."""
    problems = []
    try:
        _, physical_log = read_log(args.physical_log)
        _, logical_log = read_log(args.logical_log)
        components = re.search(r"^COMPONENTS (\d+) ;", Path(args.def_file).read_text(), re.M)
        cells = {}
        for line in Path(args.physical_cells).read_text().splitlines():
            name, count = line.split()
            cells[name] = int(count)
    except (OSError, ValueError) as error:
        return verdict(args.name, [str(error)])
    if not components:
        return verdict(args.name, [f"no COMPONENTS in {args.def_file}"])
    if "instances" not in physical_log or "instances" not in logical_log:
        return verdict(args.name, ["an instance count is missing from the logs"])
    placed = int(components.group(1))
    physical = int(physical_log["instances"])
    logical = int(logical_log["instances"])
    removed = sum(cells.values())
    if physical != placed:
        problems.append(f"{physical} instances in the netlist with physical cells, {placed} in the DEF")
    if logical != physical - removed:
        problems.append(f"{logical} instances without physical cells, expected {physical} - {removed}")
    unexpected = [name for name in cells if not re.match(args.physical_pattern, name)]
    if unexpected:
        problems.append(f"masters taken for physical-only: {', '.join(unexpected)}")
    return verdict(args.name, problems, f"{physical} instances as in the DEF, {logical} once "
                   f"{removed} fill, decap and tap cells of {len(cells)} masters are removed")


def write_wrapper(args):
    """A module around the level with the same ports, so that its timing view is linked as a cell."""
    text = Path(args.netlist).read_text()
    header = re.search(rf"^module {re.escape(args.cell)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"views_check: no module {args.cell} in {args.netlist}")
    body = text[header.end():text.index("endmodule", header.end())]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", body, re.M)
    ports = [name.strip() for name in header.group(1).split(",")]
    if sorted(ports) != sorted(name for _, _, name in declarations):
        sys.exit(f"views_check: the ports of {args.cell} and their declarations differ")
    lines = [f"module {args.cell}_wrapper ({', '.join(ports)});"]
    lines += [f" {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f" {args.cell} u_{args.cell} ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return verdict(args.name, [], f"{len(ports)} ports of {args.cell}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--name", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--cell", required=True)
    gds.add_argument("--block")
    gds.add_argument("--count", type=int, default=0)
    gds.add_argument("--block-gds")

    log = commands.add_parser("log")
    log.add_argument("--name", required=True)
    log.add_argument("--log", required=True)
    log.add_argument("--status", type=int, required=True)
    log.add_argument("--allow", action="append", default=[])
    log.add_argument("--macro")
    log.add_argument("--macro-count", type=int, default=0)
    log.add_argument("--unannotated-limit", type=int)
    log.add_argument("--report", action="store_true")
    log.add_argument("--note", help="said of the slack figures")

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--name", required=True)
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--physical-log", required=True)
    netlist.add_argument("--logical-log", required=True)
    netlist.add_argument("--physical-cells", required=True)
    netlist.add_argument("--physical-pattern", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--name", required=True)
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--out", required=True)

    args = parser.parse_args()
    handler = {"gds": check_gds, "log": check_log, "netlist": check_netlist, "wrapper": write_wrapper}
    sys.exit(handler[args.command](args))


if __name__ == "__main__":
    main()
