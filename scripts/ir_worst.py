#!/usr/bin/env python3
"""Print the worst instances of a static drop run: ir_worst.py FOLDER [COUNT] [VOLTS].

FOLDER holds sign-off's VDD.voltage.csv and VSS.voltage.csv. Each instance is
listed once, at its worst terminal.
"""
import csv
import sys


def worst(path, net, volts, count):
    drops = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        expected = {"Instance", "X location", "Y location", "Voltage"}
        if not rows.fieldnames or not expected <= set(rows.fieldnames):
            sys.exit(f"ir_worst: {path} lacks the columns {sorted(expected)}")
        for row in rows:
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                sys.exit(f"ir_worst: unreadable line {rows.line_num} of {path}")
            drop = volts - voltage if net == "VDD" else voltage
            name = row["Instance"]
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        sys.exit(f"ir_worst: no instance in {path}")
    return sorted(drops.items(), key=lambda item: -item[1][0])[:count]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[0])
    folder = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    volts = float(sys.argv[3]) if len(sys.argv) > 3 else 0.7
    for net in ("VDD", "VSS"):
        print(f"{net}: worst {count} instances")
        print(f"  {'instance':44s} {'x um':>9s} {'y um':>8s} {'mV':>6s} {'%':>6s}")
        for name, (drop, x, y) in worst(f"{folder}/{net}.voltage.csv", net, volts, count):
            print(f"  {name:44s} {x:9.3f} {y:8.3f} {drop * 1000:6.2f} {drop / volts * 100:6.3f}")


if __name__ == "__main__":
    main()
