#!/usr/bin/env python3
"""Inputs of the scan shift simulation: netlists on the kit's cell models, chain table, file list."""

import argparse
import glob
import json
import os
import re
import sys

CHAINS = 32


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="JSON of the chain trace")
    parser.add_argument("--netlist", nargs="+", required=True, help="final netlists, the tile's first")
    parser.add_argument("--models", required=True, help="the platform's Verilog folder")
    parser.add_argument("--macro", nargs="*", default=[], help="simulation models of macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        trace = json.load(handle)
    chains = {record["chain"]: record for record in trace.get("chains", [])}
    missing = [chain for chain in range(CHAINS)
               if chains.get(chain, {}).get("flops") is None or chains[chain].get("parity") is None]
    if missing:
        print(f"chains not traced in {args.chains}: {missing}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "chains.txt")
    with open(table, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"{chain} {chains[chain]['flops']} {chains[chain]['parity']}\n")

    # The kit's models come in one threshold flavor, so every cell of the netlist is
    # renamed to it. The function is the same in all three.
    models = sorted(glob.glob(os.path.join(args.models, "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if len(models) < 5:
        print(f"cell models not found under {args.models}", file=sys.stderr)
        return 1
    flavor = re.compile(r"(_ASAP7_75t_)(L|SL)\b")
    netlists = []
    for index, path in enumerate(args.netlist):
        copy = os.path.join(args.out, f"netlist_{index}.v")
        with open(path) as source, open(copy, "w") as target:
            for line in source:
                target.write(flavor.sub(r"\1R", line))
        netlists.append(copy)

    files = models + [os.path.abspath(path) for path in args.macro] + netlists + [os.path.abspath(args.bench)]
    with open(os.path.join(args.out, "sim.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    print(f"{len(netlists)} netlists, {len(models)} model files, chain table {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
