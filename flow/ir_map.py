#!/usr/bin/env python3
"""Coarse map of the static drop from the sign-off's per-pin voltage table."""

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the voltage itself")
parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
parser.add_argument("--width", type=float, default=250.128)
parser.add_argument("--height", type=float, default=156.330)
arguments = parser.parse_args()

columns = int(arguments.width // arguments.tile) + 1
rows = int(arguments.height // arguments.tile) + 1
worst = [[0.0] * columns for _ in range(rows)]
total = [[0.0] * columns for _ in range(rows)]
count = [[0] * columns for _ in range(rows)]
read = 0
with open(arguments.voltages, newline="") as file:
    for record in csv.DictReader(file):
        x = float(record["X location"])
        y = float(record["Y location"])
        volts = float(record["Voltage"])
        drop = volts if arguments.ground else arguments.supply - volts
        column = min(int(x // arguments.tile), columns - 1)
        row = min(int(y // arguments.tile), rows - 1)
        worst[row][column] = max(worst[row][column], drop)
        total[row][column] += drop
        count[row][column] += 1
        read += 1
if not read:
    sys.exit(f"ir_map: no pins in {arguments.voltages}")

print(f"worst drop per {arguments.tile:g} um tile in % of {arguments.supply} V, north at the top, "
      f"{read} pins; x from 0 at the left")
print("   y \\ x " + "".join(f"{column * arguments.tile:7.0f}" for column in range(columns)))
for row in reversed(range(rows)):
    cells = "".join(f"{100 * worst[row][column] / arguments.supply:7.2f}" if count[row][column] else "      -"
                    for column in range(columns))
    print(f"{row * arguments.tile:8.0f} {cells}")
peak = max(max(line) for line in worst)
print(f"worst pin: {100 * peak / arguments.supply:.2f}%")
