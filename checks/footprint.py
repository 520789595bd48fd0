#!/usr/bin/env python3
"""Macro places and supply pin shapes of a speed grade's DEF, against the final DEF of the 1.45 GHz block."""

import argparse
from collections import Counter

from common import Unreadable, run
from retention import PLACEMENTS, is_macro, read_placements

SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_LAYER = "M9"

# corner of a pin shape around the pin's origin, for each DEF orientation
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("reference_def", help="final DEF of the 1.45 GHz block")
parser.add_argument("grade_def", help="floorplan, placed or final DEF of the grade")
parser.add_argument("--macros-only", action="store_true",
                    help="leave the supply pins out, for a DEF written before the power grid")
arguments = parser.parse_args()


def require_end(path):
    """A DEF cut short after the sections read here would still compare, so its last line is checked too."""
    with open(path, "rb") as stream:
        stream.seek(0, 2)
        stream.seek(max(0, stream.tell() - 256))
        if b"END DESIGN" not in stream.read():
            raise Unreadable(f"{path} does not end with END DESIGN")


def read_pin_statements(path):
    """DEF units and the words of every statement in PINS."""
    units = None
    declared = None
    statements = []
    statement = []
    with open(path) as stream:
        for line in stream:
            if declared is None:
                if line.startswith("UNITS "):
                    units = int(line.split()[3])
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                continue

            words = line.split()
            if not words:
                continue
            if not statement and words[0] == "END":
                break
            for word in words:
                if word == ";":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(word)
        else:
            raise Unreadable(f"{path} has no complete PINS section")

    if units is None:
        raise Unreadable(f"{path} has no UNITS")
    if declared != len(statements):
        raise Unreadable(f"{path} declares {declared} pins and lists {len(statements)}")
    return units, statements


def point(words, path, name):
    if len(words) != 4 or words[0] != "(" or words[3] != ")":
        raise Unreadable(f"{path}: cannot read a point of pin {name}: '{' '.join(words)}'")
    return int(words[1]), int(words[2])


def parse_supply_pin(clauses, path, name):
    """Net, use and ports of a supply pin. Each port holds its shapes and its placement."""
    attributes = {}
    ports = []
    for clause in clauses:
        keyword = clause[0]
        if keyword in ("NET", "DIRECTION", "USE") and len(clause) == 2:
            attributes[keyword] = clause[1]
        elif keyword == "SPECIAL" and len(clause) == 1:
            continue
        elif keyword == "PORT" and len(clause) == 1:
            ports.append({"shapes": [], "placement": None})
        elif keyword == "LAYER" and len(clause) >= 10:
            # + LAYER M9 [MASK n] [SPACING d] ( x y ) ( x y )
            if not ports:
                ports.append({"shapes": [], "placement": None})
            layer, extras = clause[1], tuple(clause[2:-8])
            corners = point(clause[-8:-4], path, name), point(clause[-4:], path, name)
            ports[-1]["shapes"].append((layer, extras, corners))
        elif keyword in PLACEMENTS and len(clause) == 6 and clause[5] in TRANSFORMS:
            if not ports or ports[-1]["placement"] is not None:
                raise Unreadable(f"{path}: pin {name} has a placement without shapes")
            ports[-1]["placement"] = (keyword, point(clause[1:5], path, name), clause[5])
        else:
            # A polygon, via or anything else unread would drop out of the comparison.
            raise Unreadable(f"{path}: cannot read '+ {' '.join(clause)}' of pin {name}")
    return attributes, ports


def supply_pins(path):
    """DEF units and every pin of USE POWER or GROUND, by name."""
    units, statements = read_pin_statements(path)
    pins = {}
    for words in statements:
        if len(words) < 2 or words[0] != "-" or (len(words) > 2 and words[2] != "+"):
            raise Unreadable(f"{path}: unexpected '{' '.join(words[:4])}' in PINS")
        name = words[1]
        clauses = []
        for word in words[2:]:
            if word == "+":
                clauses.append([])
            else:
                clauses[-1].append(word)
        if any(not clause for clause in clauses):
            raise Unreadable(f"{path}: empty '+' in pin {name}")
        uses = [clause[1] for clause in clauses if clause[0] == "USE" and len(clause) == 2]
        if not any(use in SUPPLY_USES for use in uses):
            continue
        if name in pins:
            raise Unreadable(f"{path} lists supply pin {name} twice")
        pins[name] = parse_supply_pin(clauses, path, name)
    return units, pins


def shapes_in_die(pins, path):
    """Every supply pin shape as (pin, layer, rule words, rectangle in the die), counted."""
    shapes = Counter()
    for name, (_, ports) in pins.items():
        for port in ports:
            if port["placement"] is None:
                raise Unreadable(f"{path}: a port of pin {name} is not placed")
            _, (origin_x, origin_y), orientation = port["placement"]
            for layer, extras, corners in port["shapes"]:
                xs, ys = zip(*(TRANSFORMS[orientation](x, y) for x, y in corners))
                rectangle = (origin_x + min(xs), origin_y + min(ys), origin_x + max(xs), origin_y + max(ys))
                shapes[(name, layer, extras, rectangle)] += 1
    return shapes


def pair_moves(missing, added):
    """Each missing shape paired with the nearest added shape of the same pin, layer and size."""
    def size(shape):
        x0, y0, x1, y1 = shape[3]
        return shape[:3] + (x1 - x0, y1 - y0)

    moves = []
    unpaired = []
    left = list(added)
    for shape in missing:
        candidates = [other for other in left if size(other) == size(shape)]
        if not candidates:
            unpaired.append(shape)
            continue
        nearest = min(candidates, key=lambda other: abs(other[3][0] - shape[3][0]) + abs(other[3][1] - shape[3][1]))
        left.remove(nearest)
        moves.append((shape, nearest))
    return moves, unpaired, left


def check():
    faults = Counter()

    def fault(noun, kind, detail):
        print(f"{noun} {kind}: {detail}")
        faults[(noun, kind)] += 1

    require_end(arguments.reference_def)
    require_end(arguments.grade_def)

    # macros, compared as macros_frozen.py does (that script runs on import)
    reference_units, reference_components = read_placements(arguments.reference_def)
    grade_units, grade_components = read_placements(arguments.grade_def)
    if reference_units != grade_units:
        raise Unreadable(f"DEF units differ: {reference_units} and {grade_units} per micron")
    units = reference_units
    reference = {name: place for name, place in reference_components.items() if is_macro(place[0])}
    grade = {name: place for name, place in grade_components.items() if is_macro(place[0])}
    if not reference:
        raise Unreadable(f"{arguments.reference_def} holds no macros")

    def microns(value):
        return f"{value / units:.3f}"

    def where(origin):
        return f"({microns(origin[0])}, {microns(origin[1])})" if origin else "(unplaced)"

    def placed(port):
        if port["placement"] is None:
            return "UNPLACED"
        status, origin, orientation = port["placement"]
        return f"{status} {where(origin)} {orientation}"

    for name, (master, _, origin, orientation) in sorted(reference.items()):
        if name not in grade:
            fault("macro", "missing", f"{name} ({master})")
            continue
        grade_master, grade_status, grade_origin, grade_orientation = grade[name]
        if grade_master != master:
            fault("macro", "of another master", f"{name} {master} became {grade_master}")
        if grade_origin != origin:
            fault("macro", "moved", f"{name} from {where(origin)} to {where(grade_origin)}")
        if grade_orientation != orientation:
            fault("macro", "rotated", f"{name} from {orientation} to {grade_orientation}")
        if grade_status != "FIXED":
            fault("macro", "not FIXED", f"{name} but {grade_status}")
    for name in sorted(set(grade) - set(reference)):
        fault("macro", "added", f"{name} ({grade[name][0]})")
    print(f"macros: {len(reference)} in the reference, {len(grade)} in the grade")

    if arguments.macros_only:
        print("supply pins not checked (--macros-only)")
    else:
        _, reference_pins = supply_pins(arguments.reference_def)
        _, grade_pins = supply_pins(arguments.grade_def)
        if not reference_pins:
            raise Unreadable(f"{arguments.reference_def} has no supply pins")

        for name, (attributes, ports) in sorted(reference_pins.items()):
            if name not in grade_pins:
                fault("supply pin", "missing", f"{name} ({attributes.get('USE')})")
                continue
            grade_attributes, grade_ports = grade_pins[name]
            for keyword in ("NET", "USE"):
                if grade_attributes.get(keyword) != attributes.get(keyword):
                    fault("supply pin", f"of another {keyword.lower()}",
                          f"{name} {attributes.get(keyword)} became {grade_attributes.get(keyword)}")
            placements = sorted(placed(port) for port in ports)
            grade_placements = sorted(placed(port) for port in grade_ports)
            if placements != grade_placements:
                fault("supply pin", "placed differently",
                      f"{name} {', '.join(placements)} became {', '.join(grade_placements)}")
        for name in sorted(set(grade_pins) - set(reference_pins)):
            fault("supply pin", "added", f"{name} ({grade_pins[name][0].get('USE')})")

        reference_shapes = shapes_in_die(reference_pins, arguments.reference_def)
        grade_shapes = shapes_in_die(grade_pins, arguments.grade_def)
        shape_count = sum(reference_shapes.values())
        off_layer = sorted({shape[1] for shape in reference_shapes} - {SUPPLY_LAYER})
        if off_layer:
            print(f"note: the reference has supply pin shapes on {', '.join(off_layer)} as well as {SUPPLY_LAYER}")

        def describe(shape):
            name, layer, extras, (x0, y0, x1, y1) = shape
            rules = f" {' '.join(extras)}" if extras else ""
            return f"{name} {layer}{rules} ({microns(x0)} {microns(y0)}) ({microns(x1)} {microns(y1)})"

        missing = sorted((reference_shapes - grade_shapes).elements())
        added = sorted((grade_shapes - reference_shapes).elements())
        moves, missing, added = pair_moves(missing, added)
        for shape, new in moves:
            step_x, step_y = new[3][0] - shape[3][0], new[3][1] - shape[3][1]
            fault("supply pin shape", "moved", f"{describe(shape)} by ({microns(step_x)}, {microns(step_y)}) um")
        for shape in missing:
            fault("supply pin shape", "missing", describe(shape))
        for shape in added:
            fault("supply pin shape", "added", describe(shape))

        for pins, side in ((reference_pins, "reference"), (grade_pins, "grade")):
            layers = Counter((name, layer) for name, (_, ports) in pins.items()
                             for port in ports for layer, _, _ in port["shapes"])
            listed = ", ".join(f"{name} {count} on {layer}" for (name, layer), count in sorted(layers.items()))
            print(f"supply pin shapes in the {side}: {listed or 'none'}")

    if faults:
        summary = ", ".join(f"{count} {noun if count == 1 else noun + 's'} {kind}"
                            for (noun, kind), count in faults.items())
        return False, f"{summary} against {arguments.reference_def}"
    if arguments.macros_only:
        return True, (f"{len(reference)} macros as in {arguments.reference_def}, FIXED, none added or missing, "
                      f"supply pins not checked")
    return True, (f"{len(reference)} macros and {shape_count} supply pin shapes as in {arguments.reference_def}, "
                  f"macros FIXED, none added or missing")


run("footprint", check)
