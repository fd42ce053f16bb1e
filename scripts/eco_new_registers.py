"""Registers of a synthesized netlist that a routed layout lacks, by name, as
the ECO's target script takes them (database names, brackets escaped).

usage: eco_new_registers.py START_SCAN SYNTHESIZED_NETLIST"""
import re
import sys


def plain(name):
    return name.strip("{}").lstrip("\\").replace("\\", "")


def main():
    scan, netlist = sys.argv[1:3]
    start = set()
    for line in open(scan):
        if line.startswith("REG "):
            start.add(plain(line.split(" ", 2)[1]))
    text = open(netlist).read()
    found = re.findall(r"^\s*(?:DFF|DLL|SDF)\w*\s+(\S+)\s*\(", text, re.M)
    new = [plain(name) for name in found if plain(name) not in start]
    if not new:
        raise SystemExit("no new registers: the netlist is not the changed design")
    print(" ".join("{" + name.replace("[", "\\[").replace("]", "\\]") + "}" for name in new))


main()
