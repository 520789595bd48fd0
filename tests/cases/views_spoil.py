#!/usr/bin/env python3
"""Spoiled copies of the hand-off views, which the views checks must fail."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
lef = commands.add_parser("lef", help="move one pin to the west edge and drop another")
lef.add_argument("source")
lef.add_argument("out")
lef.add_argument("--move", required=True)
lef.add_argument("--drop", required=True)
direction = commands.add_parser("direction", help="flip the direction of one Liberty pin")
direction.add_argument("source")
direction.add_argument("out")
direction.add_argument("--pin", required=True)
arc = commands.add_parser("arc", help="add a delay to every clock-to-output table of one Liberty pin")
arc.add_argument("source")
arc.add_argument("out")
arc.add_argument("--pin", required=True)
arc.add_argument("--add", type=float, required=True, help="ps")
sdc = commands.add_parser("sdc", help="drop the lines of an SDC that hold a text")
sdc.add_argument("source")
sdc.add_argument("out")
sdc.add_argument("--drop", required=True)
arguments = parser.parse_args()


def pin_block(lines, start_pattern, end_pattern):
    """Index range of the first block from a line matching start to the next matching end."""
    start = next((index for index, line in enumerate(lines) if re.match(start_pattern, line)), None)
    if start is None:
        sys.exit(f"views_spoil: no line matches {start_pattern}")
    end = next(index for index in range(start, len(lines)) if re.match(end_pattern, lines[index]))
    return start, end


with open(arguments.source) as stream:
    lines = stream.read().split("\n")
changed = 0

if arguments.command == "lef":
    # the moved pin keeps its shape, now against the west edge
    start, end = pin_block(lines, rf"^  PIN {re.escape(arguments.move)}$", rf"^  END {re.escape(arguments.move)}$")
    for index in range(start, end):
        match = re.match(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$", lines[index])
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
            lines[index] = f"{match.group(1)}0 {y0:g} {x1 - x0:g} {y1:g}{match.group(6)}"
            changed += 1
    start, end = pin_block(lines, rf"^  PIN {re.escape(arguments.drop)}$", rf"^  END {re.escape(arguments.drop)}$")
    del lines[start:end + 1]
    changed += 1

elif arguments.command == "direction":
    start, end = pin_block(lines, rf'^\s*pin\("{re.escape(arguments.pin)}"\)', r"^\s*timing\(\)")
    for index in range(start, end):
        flipped = {"input": "output", "output": "input"}
        match = re.match(r"^(\s*direction : )(input|output)(;.*)$", lines[index])
        if match:
            lines[index] = f"{match.group(1)}{flipped[match.group(2)]}{match.group(3)}"
            changed += 1

elif arguments.command == "arc":
    start, end = pin_block(lines, rf'^\s*pin\("{re.escape(arguments.pin)}"\)', r"^    \}$")
    inside = False
    for index in range(start, end):
        if re.match(r"^\s*cell_(rise|fall)\(", lines[index]):
            inside = True
        elif inside and "}" in lines[index]:
            inside = False
        elif inside:
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?",
                                  lambda match: f"{float(match.group(0)) + arguments.add:g}", lines[index])
            changed += 1

else:
    kept = [line for line in lines if arguments.drop not in line]
    changed = len(lines) - len(kept)
    lines = kept

if not changed:
    sys.exit(f"views_spoil: {arguments.command} changed nothing in {arguments.source}")
with open(arguments.out, "w") as out:
    out.write("\n".join(lines))
print(f"views_spoil: {arguments.command}, {changed} lines changed, written to {arguments.out}")
