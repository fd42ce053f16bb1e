#!/usr/bin/env python3
"""Delay ratio of a kit cell between corners, as a derate for a view that has the typical corner only."""

import argparse
import gzip
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!*\[\]]+|[(){};,:]')
TABLES = ("cell_rise", "cell_fall")


class LibertyError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise LibertyError(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: {error}") from None


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # A simple attribute may end at the line's end, without its semicolon.
    text = re.sub(r"^(\s*\w+\s*:[^;\n]*?)\s*$", r"\1;", text, flags=re.M)
    return TOKEN.findall(text)


def group_span(text, kind, name):
    """Text of the first group 'kind (name) { ... }', braces matched."""
    match = re.search(rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*{{", text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():position + 1]
    raise LibertyError(f"{kind} {name}: no closing brace")


def parse_group(items, at):
    """Group starting at items[at] (its name). Returns ({name, args, attrs, groups}, next index)."""
    name = items[at]
    if items[at + 1] != "(":
        raise LibertyError(f"group {name}: '(' expected")
    close = items.index(")", at + 2)
    args = [item.strip('"') for item in items[at + 2:close] if item != ","]
    if items[close + 1] != "{":
        raise LibertyError(f"group {name}: '{{' expected")
    group = {"name": name, "args": args, "attrs": {}, "groups": []}
    at = close + 2
    while at < len(items):
        item = items[at]
        if item == "}":
            return group, at + 1
        if items[at + 1] == ":":
            end = items.index(";", at + 2)
            group["attrs"][item] = " ".join(items[at + 2:end]).strip('"')
            at = end + 1
            continue
        if items[at + 1] != "(":
            raise LibertyError(f"group {name}: cannot parse at '{item}'")
        close = items.index(")", at + 2)
        if items[close + 1] == "{":
            child, at = parse_group(items, at)
            group["groups"].append(child)
            continue
        # complex attribute such as index_1 ("...") or values ("...", "...")
        group["attrs"][item] = [value.strip('"') for value in items[at + 2:close] if value != ","]
        at = close + 2 if items[close + 1] == ";" else close + 1
    raise LibertyError(f"group {name}: unterminated")


def numbers(rows, what):
    try:
        return [[float(value) for value in row.split(",")] for row in rows]
    except (AttributeError, ValueError) as error:
        raise LibertyError(f"{what}: {error}") from None


def time_scale(text, path):
    """Library time unit in ps."""
    match = re.search(r'\btime_unit\s*:\s*"?\s*(\d+)\s*(ps|ns)\s*"?\s*;', text)
    if not match:
        raise LibertyError(f"{path}: no time_unit")
    return int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)


def delay_tables(paths, cell):
    """{(related pin, timing type, sense, table): (index_1, index_2, values in ps)} of one cell."""
    found = [(path, text) for path, text in ((path, read_text(path)) for path in paths)
             if group_span(text, "cell", cell)]
    if len(found) != 1:
        where = ", ".join(str(path) for path, _ in found) or "none of " + " ".join(map(str, paths))
        raise LibertyError(f"cell {cell} must be in exactly one file, found in {where}")
    path, text = found[0]
    scale = time_scale(text, path)
    group, _ = parse_group(tokens(group_span(text, "cell", cell)), 0)

    tables = {}
    for pin in (child for child in group["groups"] if child["name"] == "pin"):
        for arc in (child for child in pin["groups"] if child["name"] == "timing"):
            key = (pin["args"][0], arc["attrs"].get("related_pin"), arc["attrs"].get("timing_type", "combinational"),
                   arc["attrs"].get("timing_sense", ""))
            for table in (child for child in arc["groups"] if child["name"] in TABLES):
                what = f"{path}: {cell} {'/'.join(map(str, key))} {table['name']}"
                attrs = table["attrs"]
                if "values" not in attrs or "index_1" not in attrs or "index_2" not in attrs:
                    raise LibertyError(f"{what}: index_1, index_2 or values missing")
                index_1 = numbers(attrs["index_1"], what)[0]
                index_2 = numbers(attrs["index_2"], what)[0]
                values = numbers(attrs["values"], what)
                if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
                    raise LibertyError(f"{what}: values do not fit the indices")
                tables[key + (table["name"],)] = (index_1, index_2, [[value * scale for value in row] for row in values])
    for name in TABLES:
        if not any(key[-1] == name for key in tables):
            raise LibertyError(f"{path}: {cell} has no {name} table")
    return tables


def ratios(corner, typical, label):
    if corner.keys() != typical.keys():
        raise LibertyError(f"{label}: the corners have different arcs or tables")
    found = []
    for key, (index_1, index_2, values) in typical.items():
        other_1, other_2, other = corner[key]
        if other_1 != index_1 or other_2 != index_2:
            raise LibertyError(f"{label}: {'/'.join(map(str, key))} is indexed differently at the two corners")
        for row, other_row in zip(values, other):
            for value, other_value in zip(row, other_row):
                if value <= 0:
                    raise LibertyError(f"{label}: typical delay {value} is not positive")
                found.append(other_value / value)
    return min(found), max(found), len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--tt", nargs="+", required=True, help="Liberty files of the typical corner")
    parser.add_argument("--ss", nargs="+", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--ff", nargs="+", required=True, help="Liberty files of the fast corner")
    parser.add_argument("--out", help="file for the derate lines, read by the timing script")
    args = parser.parse_args()

    try:
        typical = delay_tables(args.tt, args.cell)
        lines = []
        for corner, paths in (("ss", args.ss), ("ff", args.ff)):
            low, high, count = ratios(delay_tables(paths, args.cell), typical, f"{corner}/tt")
            lines.append(f"derate {corner} {low:.4f} {high:.4f}")
            print(f"{args.cell} {corner.upper()}/TT over {count} cell_rise and cell_fall entries: "
                  f"lowest {low:.3f}, highest {high:.3f}")
    except (LibertyError, ValueError, IndexError) as error:
        print(f"ERROR sram corner derate: {error}", file=sys.stderr)
        return 1

    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
