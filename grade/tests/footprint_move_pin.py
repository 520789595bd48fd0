#!/usr/bin/env python3
"""Bad case of checks/footprint.py: a copy of a DEF with one M9 shape of a supply pin moved east."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("good_def")
parser.add_argument("out_def")
parser.add_argument("--pin", default="VSS")
parser.add_argument("--shape", type=int, default=5, help="index of the shape among the pin's M9 shapes")
parser.add_argument("--east-um", type=float, default=21.6)
arguments = parser.parse_args()

shape = re.compile(r"^(\s*\+ LAYER M9 \( )(-?\d+)( -?\d+ \) \( )(-?\d+)( -?\d+ \)\s*)$")
units = None
in_pins = in_pin = False
seen = 0
moved = 0

with open(arguments.good_def) as source, open(arguments.out_def, "w") as target:
    for line in source:
        words = line.split()
        if line.startswith("UNITS "):
            units = int(words[3])
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        elif in_pins and words[:2] == ["-", arguments.pin]:
            in_pin = True

        found = shape.match(line) if in_pin else None
        if found and seen == arguments.shape:
            step = round(arguments.east_um * units)
            head, left, middle, right, tail = found.groups()
            line = f"{head}{int(left) + step}{middle}{int(right) + step}{tail}"
            moved += 1
        seen += bool(found)

        # The shapes sit in the pin's own frame, so only orientation N moves them east.
        if in_pin and words and words[-1] == ";":
            if words[-2] != "N":
                sys.exit(f"footprint_move_pin: {arguments.pin} is not placed at orientation N")
            in_pin = False
        target.write(line)

if moved != 1:
    sys.exit(f"footprint_move_pin: {arguments.pin} has no M9 shape {arguments.shape} ({seen} M9 shapes seen)")
print(f"footprint_move_pin: {arguments.pin} M9 shape {arguments.shape} of {seen} moved {arguments.east_um:g} um east "
      f"in {arguments.out_def}")
