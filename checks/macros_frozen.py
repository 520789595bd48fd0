#!/usr/bin/env python3
"""Every macro of the frozen DEF in the ECO DEF with its master, origin and orientation, FIXED, and none added."""

import argparse

from common import Unreadable, run
from retention import is_macro, read_placements

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("frozen_def", help="routed DEF of the frozen design")
parser.add_argument("eco_def", help="final DEF of the ECO")
arguments = parser.parse_args()


def macros(path):
    units, components = read_placements(path)
    return units, {name: placement for name, placement in components.items() if is_macro(placement[0])}


def check():
    frozen_units, frozen = macros(arguments.frozen_def)
    eco_units, eco = macros(arguments.eco_def)
    if frozen_units != eco_units:
        raise Unreadable(f"DEF units differ: {frozen_units} and {eco_units} per micron")
    if not frozen:
        raise Unreadable(f"{arguments.frozen_def} holds no macros")

    faults = {kind: 0 for kind in ("missing", "of another master", "moved", "rotated", "not FIXED", "added")}
    changed = set()

    def fault(name, kind, detail):
        print(f"{kind}: {name} {detail}")
        faults[kind] += 1
        changed.add(name)

    for name, (master, _, origin, orientation) in sorted(frozen.items()):
        if name not in eco:
            fault(name, "missing", f"({master})")
            continue
        eco_master, eco_status, eco_origin, eco_orientation = eco[name]
        if eco_master != master:
            fault(name, "of another master", f"{master} became {eco_master}")
        if eco_origin != origin:
            fault(name, "moved", f"from {origin} to {eco_origin}")
        if eco_orientation != orientation:
            fault(name, "rotated", f"from {orientation} to {eco_orientation}")
        if eco_status != "FIXED":
            fault(name, "not FIXED", f"but {eco_status}")
    for name in sorted(set(eco) - set(frozen)):
        fault(name, "added", f"({eco[name][0]})")

    print(f"frozen macros: {len(frozen)}, ECO macros: {len(eco)}")
    if changed:
        summary = ", ".join(f"{count} {kind}" for kind, count in faults.items() if count)
        return False, f"macros differ from the frozen design: {summary}"
    return True, f"{len(frozen)} macros each at the frozen master, origin and orientation, FIXED, none added"


run("macros_frozen", check)
