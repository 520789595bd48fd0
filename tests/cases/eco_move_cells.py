#!/usr/bin/env python3
"""Bad case of checks/retention.py: a copy of the frozen DEF with one standard cell in twelve moved."""

import argparse
import re
import sys

MOVE_EVERY = 12
MOVE_BY = 108

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("frozen_def")
parser.add_argument("out_def")
arguments = parser.parse_args()

placement = re.compile(r"^(\s*- \S+ )(\S+)( .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ .*;\s*)$")
logic_seen = 0
removed = resized = False
moved = 0
in_components = False

with open(arguments.frozen_def) as source, open(arguments.out_def, "w") as target:
    for line in source:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            # one cell added in place of the removed one, so the count stays
            target.write("    - eco_added_buffer BUFx2_ASAP7_75t_R + PLACED ( 30024 48600 ) N ;\n")
            in_components = False

        found = placement.match(line) if in_components else None
        if in_components and line.lstrip().startswith("-") and not found:
            sys.exit(f"eco_move_cells: cannot read '{line.strip()}'")
        if not found or "_ASAP7_" not in found[2] or found[2].startswith(("FILLER", "DECAP")):
            target.write(line)
            continue

        logic_seen += 1
        head, master, middle, x, y, tail = found.groups()
        if not removed:
            removed = True
            continue
        if not resized and master.startswith("XOR2x1_"):
            resized = True
            master = master.replace("XOR2x1_", "XOR2x2_")
        elif logic_seen % MOVE_EVERY == 0:
            moved += 1
            x = str(int(x) + MOVE_BY)
        target.write(f"{head}{master}{middle}{x} {y}{tail}")

if not (removed and resized and moved):
    sys.exit("eco_move_cells: the frozen DEF gave no cell to remove, resize or move")
print(f"eco_move_cells: {logic_seen} standard cells, {moved} moved by {MOVE_BY} DEF units, "
      f"1 removed, 1 resized, 1 added, written to {arguments.out_def}")
