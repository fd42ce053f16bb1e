#!/usr/bin/env python3
"""Write a mode's constraints as one file, with every project file it sources inlined.

usage: sdc_flatten.py [--drop COMMAND] IN.sdc OUT.sdc
"""
import argparse
import os
import re
import sys
from pathlib import Path

# The sign-off helper is sourced where it is installed, so its line stays.
KEPT_SOURCES = {"/opt/signoff/sdc.tcl"}

SET_DIR = re.compile(r"^\s*set\s+constraint_dir\s+\[file\s+dirname\s+\[info\s+script\]\]\s*$")
SOURCE = re.compile(r"^(\s*)source\s+(\S+)\s*$")


def fail(message):
    sys.exit(f"sdc_flatten: {message}")


def flatten(path, drop, stack):
    path = path.resolve()
    if path in stack:
        fail(f"{path} sources itself")
    if not path.is_file():
        fail(f"missing file {path}")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if SET_DIR.match(line):
            continue
        if line.rstrip().endswith("\\"):
            fail(f"{where}: continued lines are not read")
        if any(re.match(rf"^\s*{command}\b", line) for command in drop):
            continue
        match = SOURCE.match(line)
        if match:
            indent, target = match.groups()
            if target in KEPT_SOURCES:
                lines.append(line)
                continue
            if not target.startswith("$constraint_dir/"):
                fail(f"{where}: source of {target}, which is neither the helper nor under $constraint_dir")
            sourced = path.parent / target[len("$constraint_dir/"):]
            lines.append(f"{indent}# {os.path.relpath(sourced)}")
            lines.extend(indent + text if text else text
                         for text in flatten(sourced, drop, stack + [path]))
            lines.append(f"{indent}# end of {os.path.relpath(sourced)}")
            continue
        if "constraint_dir" in line or "info script" in line:
            fail(f"{where}: the file's own folder is used other than to source a file")
        if re.match(r"^\s*source\b", line):
            fail(f"{where}: unread source line")
        if re.match(r"^\s*return\b", line):
            fail(f"{where}: a return would end the whole file once inlined")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop", action="append", default=[],
                        help="leave out every line that starts with this command")
    parser.add_argument("input", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    lines = flatten(args.input, args.drop, [])
    title = f"# {os.path.relpath(args.input)}, with the files it sources inlined"
    if args.drop:
        title += ", without " + " and ".join(args.drop)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join([title] + lines) + "\n")


if __name__ == "__main__":
    main()
