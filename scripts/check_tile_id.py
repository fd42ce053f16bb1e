#!/usr/bin/env python3
"""Check that every tile's tile_id is tied to its index in the top's netlist.

The tile's constraints give the paths from tile_id two cycles, which holds only if
tile_id never switches. This proves it for a netlist: each bit of u_tile_K's
tile_id must be driven by a tie cell (or a constant) of bit K, and by nothing else.

usage: check_tile_id.py NETLIST
"""
import re
import sys

TILES = 8


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    text = open(sys.argv[1]).read()

    # constant drivers: tie cells and their output nets
    ties = {}
    for cell, pin, net in re.findall(r"^\s*(TIE(?:HI|LO)\w*)\s+\S+\s*\(\s*\.(H|L)\((\S+?)\)\s*\);", text, re.M):
        ties[net] = 1 if pin == "H" else 0
    # every use of a tie net, so that one which also reaches another pin is caught
    uses = {}
    for net in ties:
        found = len(re.findall(r"(?<![\w\\$])%s(?![\w\[])" % re.escape(net), text))
        uses[net] = found - len(re.findall(r"^\s*wire\s+%s\s*;" % re.escape(net), text, re.M))

    failed = 0
    for index in range(TILES):
        match = re.search(r"qht_tile\s+u_tile_%d\s*\((.*?)\);" % index, text, re.S)
        if not match:
            print(f"FAIL u_tile_{index}: not in the netlist")
            failed += 1
            continue
        port = re.search(r"\.tile_id\(\{?([^)]*?)\}?\)", match.group(1), re.S)
        if not port:
            print(f"FAIL u_tile_{index}: tile_id not connected")
            failed += 1
            continue
        bits = [bit.strip() for bit in port.group(1).split(",")]
        if len(bits) == 1 and re.fullmatch(r"3'[bdh]\w+", bits[0]):
            value = int(bits[0][3:], {"b": 2, "d": 10, "h": 16}[bits[0][2]])
            bits = [str((value >> (2 - position)) & 1) for position in range(3)]
        if len(bits) != 3:
            print(f"FAIL u_tile_{index}: tile_id has {len(bits)} bits, not 3")
            failed += 1
            continue
        value = 0
        for position, bit in enumerate(bits):
            if bit in ("1'b0", "1'b1", "0", "1"):
                level = int(bit[-1])
            elif bit in ties and uses[bit] == 2:
                level = ties[bit]
            else:
                print(f"FAIL u_tile_{index}: tile_id bit {2 - position} on {bit}, which no lone tie cell drives")
                failed += 1
                break
            value = value * 2 + level
        else:
            if value == index:
                print(f"PASS u_tile_{index}: tile_id tied to {value}")
            else:
                print(f"FAIL u_tile_{index}: tile_id tied to {value}")
                failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
