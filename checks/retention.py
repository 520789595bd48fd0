#!/usr/bin/env python3
DEFINITION = ("A standard cell of the frozen design is retained if the ECO design holds an instance of its name "
              "at the same origin and orientation, of any master, so a resized cell is retained and a moved or "
              "removed one is not. Fill and decap cells are left out, tap cells count, macros are checked "
              "by macros_frozen.py.")

import argparse

from common import Unreadable, is_fill, is_standard_cell, run

LIMIT_PCT = 95.0
MACRO_PREFIXES = ("fakeram",)
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


def is_macro(master):
    return master.startswith(MACRO_PREFIXES)


def parse_component(words, path):
    """Master, status, origin and orientation of one component statement."""
    if len(words) < 3:
        raise Unreadable(f"{path}: short component '{' '.join(words)}'")
    name, master = words[1], words[2]
    status, origin, orientation = "UNPLACED", None, None
    position = 3
    while position < len(words):
        if words[position] != "+":
            position += 1
            continue
        keyword = words[position + 1] if position + 1 < len(words) else ""
        if keyword in PLACEMENTS:
            # + PLACED ( x y ) N
            fields = words[position + 2:position + 7]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                raise Unreadable(f"{path}: cannot read the placement of {name}")
            status, origin, orientation = keyword, (int(fields[1]), int(fields[2])), fields[4]
            position += 7
        else:
            position += 2
    return name, (master, status, origin, orientation)


def read_placements(path):
    """DEF units and every component by name, with its master, status, origin and orientation."""
    units = None
    declared = None
    components = {}

    def take(statement):
        if not statement or statement[0] != "-":
            raise Unreadable(f"{path}: unexpected '{' '.join(statement[:4])}' in COMPONENTS")
        name, placement = parse_component(statement, path)
        if name in components:
            raise Unreadable(f"{path} lists {name} twice")
        components[name] = placement

    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            if declared is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue

            if not statement and words[0] == "END":
                break

            # Most statements take one line, others end at a lone semicolon further on.
            if not statement and words[-1] == ";" and words.count(";") == 1:
                take(words[:-1])
                continue
            for word in words:
                if word == ";":
                    take(statement)
                    statement = []
                else:
                    statement.append(word)
        else:
            raise Unreadable(f"{path} has no complete COMPONENTS section")

    if units is None:
        raise Unreadable(f"{path} has no UNITS")
    if declared != len(components):
        raise Unreadable(f"{path} declares {declared} components and lists {len(components)}")
    return units, components


def logic_cells(components, path):
    """Standard cells but fill and decap, by name. A master that is neither a cell nor a macro stops the check."""
    cells = {}
    for name, placement in components.items():
        master = placement[0]
        if is_standard_cell(master):
            if not is_fill(master):
                cells[name] = placement
        elif not is_macro(master):
            raise Unreadable(f"{path}: {name} has the unknown master {master}")
    return cells


def compare(frozen, eco):
    """Each frozen cell's kind of change (retained, resized, moved or removed), and the added cells."""
    kinds = {}
    largest_move = 0
    for name, (master, _, origin, orientation) in frozen.items():
        if name not in eco:
            kinds[name] = "removed"
            continue
        eco_master, _, eco_origin, eco_orientation = eco[name]
        if eco_origin != origin or eco_orientation != orientation:
            kinds[name] = "moved"
            if origin and eco_origin:
                distance = abs(eco_origin[0] - origin[0]) + abs(eco_origin[1] - origin[1])
                largest_move = max(largest_move, distance)
        elif eco_master != master:
            kinds[name] = "resized"
        else:
            kinds[name] = "retained"
    added = sorted(set(eco) - set(frozen))
    return kinds, added, largest_move


def main():
    parser = argparse.ArgumentParser(description=DEFINITION)
    parser.add_argument("frozen_def", help="routed DEF of the frozen design")
    parser.add_argument("eco_def", help="final DEF of the ECO")
    parser.add_argument("--changed", help="file for the moved, removed, resized and added instances")
    arguments = parser.parse_args()

    def check():
        print(DEFINITION)
        frozen_units, frozen_components = read_placements(arguments.frozen_def)
        eco_units, eco_components = read_placements(arguments.eco_def)
        if frozen_units != eco_units:
            raise Unreadable(f"DEF units differ: {frozen_units} and {eco_units} per micron")
        frozen = logic_cells(frozen_components, arguments.frozen_def)
        eco = logic_cells(eco_components, arguments.eco_def)
        if not frozen:
            raise Unreadable(f"{arguments.frozen_def} holds no standard cells")

        kinds, added, largest_move = compare(frozen, eco)
        count = {kind: 0 for kind in ("retained", "resized", "moved", "removed")}
        for kind in kinds.values():
            count[kind] += 1
        retained = count["retained"] + count["resized"]
        unplaced = sum(eco[name][2] is None for name, kind in kinds.items() if kind == "moved")
        share = 100.0 * retained / len(frozen)

        if arguments.changed:
            with open(arguments.changed, "w") as stream:
                stream.write(f"# changed instances, written by checks/retention.py from "
                             f"{arguments.frozen_def} and {arguments.eco_def}\n")
                for name, kind in sorted(kinds.items(), key=lambda item: (item[1], item[0])):
                    if kind != "retained":
                        stream.write(f"{name} {kind}\n")
                for name in added:
                    stream.write(f"{name} added\n")

        print(f"frozen standard cells (fill and decap not counted): {len(frozen):,}")
        print(f"retained: {retained:,} (of which resized {count['resized']:,})")
        print(f"moved: {count['moved']:,} (unplaced {unplaced:,}, largest move {largest_move / frozen_units:.3f} um)")
        print(f"removed: {count['removed']:,}")
        print(f"added: {len(added):,}")
        if arguments.changed:
            print(f"changed instances written to {arguments.changed}")

        passed = share >= LIMIT_PCT
        text = (f"{share:.2f}% of standard cells retained ({retained:,} of {len(frozen):,}), "
                f"{count['moved']:,} moved, {count['removed']:,} removed, {count['resized']:,} resized, "
                f"{len(added):,} added, {'limit' if passed else 'below the limit of'} {LIMIT_PCT:.1f}%")
        return passed, text

    run("retention", check)


if __name__ == "__main__":
    main()
