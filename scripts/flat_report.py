#!/usr/bin/env python3
"""Summary and verdict of the flat timing and the clock skew of qht_top."""

import argparse
import os
import statistics
import sys
from pathlib import Path


def read_inputs(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            lines.append(f"INFO input {os.path.relpath(fields[1])}: sha256 {fields[0][:16]}")
        elif fields:
            lines.append(f"INFO {line}")
    return lines


def timing(args):
    lines = []
    failed = 0
    for path in args.figures:
        path = Path(path)
        if not path.is_file():
            lines.append(f"FAIL flat/{path.stem}: no figures ({path} is missing)")
            failed += 1
            continue
        rows = [line.split() for line in path.read_text().splitlines() if line.strip()]
        if not rows:
            lines.append(f"FAIL flat/{path.stem}: the figures file is empty")
            failed += 1
        for fields in rows:
            if fields[0] == "annotation":
                mode, count = fields[1], int(fields[2])
                verdict = "PASS" if count == 0 else "FAIL"
                lines.append(f"{verdict} flat/{mode}/unannotated: {count} loaded nets without parasitics")
                failed += verdict == "FAIL"
                continue
            mode, corner, check, group, slack = fields[:5]
            key = f"flat/{mode}/{corner}/{check}/{group}"
            if slack == "none":
                lines.append(f"FAIL {key}: no path found")
                failed += 1
                continue
            start, end = fields[5:7]
            verdict = "PASS" if float(slack) >= 0 else "FAIL"
            failed += verdict == "FAIL"
            lines.append(f"{verdict} {key}: {float(slack):+.1f} ps ({start} -> {end})")
    return lines, failed


def skew(args):
    """Skew is the spread of the flops' arrivals, each taken midway between its
    early and late arrival so that the derates of on-chip variation stay out."""
    flops = {}
    pins = {}
    missing = {}
    path = Path(args.arrivals)
    if not path.is_file():
        return [f"FAIL skew: no clock arrivals ({path} is missing)"], 1
    for line in path.read_text().splitlines():
        corner, kind, owner, name, early, late = line.split()
        if early == "none":
            missing[corner] = missing.get(corner, 0) + 1
            continue
        arrival = ((float(early) + float(late)) / 2, float(early), float(late), name)
        if kind == "pin":
            pins.setdefault(corner, {})[owner] = arrival
        else:
            flops.setdefault(corner, {}).setdefault(owner, []).append(arrival)
    if not flops:
        return [f"FAIL skew: {path} holds no flop"], 1

    lines = []
    failed = 0

    def judge(key, entries, limit):
        nonlocal failed
        early, late = min(entries), max(entries)
        spread = late[0] - early[0]
        derated = max(entry[2] for entry in entries) - min(entry[1] for entry in entries)
        verdict = "PASS" if spread <= limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict} {key}: {spread:.1f} ps (limit {limit:g}), {derated:.1f} ps with derates, "
                     f"{len(entries)} flops from {early[0]:.1f} ps at {early[3]} to {late[0]:.1f} ps at {late[3]}")

    for corner in sorted(flops, reverse=True):
        owners = flops[corner]
        tiles = sorted((owner for owner in owners if owner != "top"), key=lambda name: int(name.rsplit("_", 1)[-1]))
        count = missing.get(corner, 0)
        verdict = "PASS" if count == 0 else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict} skew/{corner}/unclocked: {count} flops or tile clock pins without a clock arrival")

        # within each tile, and across the hierarchy
        for tile in tiles:
            judge(f"skew/{corner}/{tile}", owners[tile], args.tile_limit)
        judge(f"skew/{corner}/hierarchy", [entry for entries in owners.values() for entry in entries],
              args.hierarchy_limit)

        # tile clock pins against each other
        corner_pins = pins.get(corner, {})
        for tile in tiles:
            if tile not in corner_pins:
                lines.append(f"FAIL skew/{corner}/pin/{tile}: no clock arrival at the tile's clock pin")
                failed += 1
                continue
            mean = statistics.fmean(entry[0] for entry in owners[tile])
            lines.append(f"INFO skew/{corner}/pin/{tile}: {corner_pins[tile][0]:.1f} ps at the clock pin, "
                         f"{mean:.1f} ps at the tile's flops on average")
        steps = [(abs(corner_pins[east][0] - corner_pins[west][0]), west, east)
                 for west, east in zip(tiles, tiles[1:]) if west in corner_pins and east in corner_pins]
        if steps:
            step, west, east = max(steps)
            verdict = "PASS" if step <= args.adjacent_limit else "FAIL"
            failed += verdict == "FAIL"
            lines.append(f"{verdict} skew/{corner}/adjacent_pins: {step:.1f} ps (limit {args.adjacent_limit:g}), "
                         f"largest between {west} and {east}")

        # the top's own flops against the tiles'
        if "top" in owners:
            top_mean = statistics.fmean(entry[0] for entry in owners["top"])
            tile_mean = statistics.fmean(entry[0] for tile in tiles for entry in owners[tile])
            early, late = min(owners["top"]), max(owners["top"])
            lines.append(f"INFO skew/{corner}/top: {late[0] - early[0]:.1f} ps over the top's own "
                         f"{len(owners['top'])} flops, from {early[0]:.1f} to {late[0]:.1f} ps")
            lines.append(f"INFO skew/{corner}/balance: the top's flops {top_mean:.1f} ps and the tiles' "
                         f"{tile_mean:.1f} ps on average, {top_mean - tile_mean:+.1f} ps apart")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="summary file")
    parser.add_argument("--inputs", help="sha256 sums of the inputs, listed at the head of the summary")
    commands = parser.add_subparsers(dest="command", required=True)
    timing_parser = commands.add_parser("timing")
    timing_parser.add_argument("figures", nargs="+", help="MODE.figures of each mode")
    skew_parser = commands.add_parser("skew")
    skew_parser.add_argument("--arrivals", required=True)
    skew_parser.add_argument("--tile-limit", type=float, required=True)
    skew_parser.add_argument("--hierarchy-limit", type=float, required=True)
    skew_parser.add_argument("--adjacent-limit", type=float, required=True)
    args = parser.parse_args()

    lines, failed = timing(args) if args.command == "timing" else skew(args)
    if args.inputs:
        lines = read_inputs(args.inputs) + lines
    verdict = f"{args.command}: {'FAIL' if failed else 'PASS'}, {failed} failed"
    Path(args.out).write_text("\n".join(lines + [verdict]) + "\n")
    print("\n".join(line for line in lines if not line.startswith("PASS")))
    print(f"{verdict}, summary in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
