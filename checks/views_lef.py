#!/usr/bin/env python3
"""The block's LEF abstract against its routed DEF: size, pins and obstructions."""

import argparse
import re

from common import Unreadable, run

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef", help="abstract of the block")
parser.add_argument("def_file", help="routed DEF of the block")
parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9",
                    help="layers that the abstract must obstruct")
parser.add_argument("--clearance", type=float, default=0.08,
                    help="opening allowed around a pin, in um (default: the pitch of M8 and M9)")
arguments = parser.parse_args()

NUMBER = r"-?\d+(?:\.\d+)?"


def sides(box, width, height):
    """Die edges that a pin shape touches, or 'inside'."""
    x0, y0, x1, y1 = box
    touched = [name for name, hit in (("west", x0 == 0), ("east", x1 == width),
                                      ("south", y0 == 0), ("north", y1 == height)) if hit]
    return "+".join(touched) or "inside"


def read_def_pins(path):
    """Die size and {pin: (direction, {(layer, box)})} in DEF units, with pins placed N only."""
    die = None
    pins = {}
    current = None
    shapes = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if numbers[:2] != [0, 0]:
                        raise Unreadable(f"{path}: the die does not start at 0 0")
                    die = (numbers[2], numbers[3])
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = words[1]
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                pins[current] = (direction, set())
                shapes = []
            elif words[:2] == ["+", "LAYER"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split(words[2], 1)[1])]
                shapes.append((words[2], numbers))
            elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                x, y = (int(value) for value in re.findall(r"-?\d+", line)[:2])
                if words[-2] != "N":
                    raise Unreadable(f"{path}: pin {current} is placed {words[-2]}, not N")
                for layer, (a, b, c, d) in shapes:
                    pins[current][1].add((layer, (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))))
                shapes = []
        else:
            raise Unreadable(f"{path} has no complete PINS section")
    if die is None:
        raise Unreadable(f"{path} has no DIEAREA")
    return die, pins


def read_lef(path, units):
    """Size, {pin: (direction, {(layer, box)})} and {layer: [box]} of obstructions, in DEF units."""
    size = None
    pins = {}
    supplies = set()
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False

    def box(line):
        values = [round(float(value) * units) for value in re.findall(NUMBER, line)]
        if len(values) != 4:
            raise Unreadable(f"{path}: cannot read {line.strip()!r}")
        return tuple(values)

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = [None, set()]
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                supplies.add(pin)
            elif words[0] == "OBS":
                in_obstructions = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if in_obstructions:
                    obstructions.setdefault(layer, []).append(box(line))
                elif pin:
                    pins[pin][1].add((layer, box(line)))
                else:
                    raise Unreadable(f"{path}: a RECT outside a pin or the obstructions")
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
    if size is None:
        raise Unreadable(f"{path} has no SIZE")
    return size, {name: tuple(value) for name, value in pins.items()}, supplies, obstructions


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check():
    die, def_pins = read_def_pins(arguments.def_file)
    size, lef_pins, supplies, obstructions = read_lef(arguments.lef, 1000)
    width, height = die
    faults = []

    # size
    if size != die:
        faults.append(f"size {size[0] / 1000} x {size[1] / 1000} um against the die {width / 1000} x {height / 1000} um")

    # pins by name, direction, layer, side and shape
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        faults.append(f"{len(missing)} pins missing, such as {', '.join(missing[:3])}")
    if extra:
        faults.append(f"{len(extra)} pins not in the DEF, such as {', '.join(extra[:3])}")
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if def_direction != lef_direction:
            faults.append(f"{name} is {lef_direction}, the DEF has {def_direction}")
        def_layers = sorted({layer for layer, _ in def_shapes})
        lef_layers = sorted({layer for layer, _ in lef_shapes})
        def_sides = sorted({sides(shape, width, height) for _, shape in def_shapes})
        lef_sides = sorted({sides(shape, width, height) for _, shape in lef_shapes})
        if def_layers != lef_layers:
            faults.append(f"{name} on {' '.join(lef_layers)}, the DEF has {' '.join(def_layers)}")
        elif def_sides != lef_sides:
            faults.append(f"{name} on the {' '.join(lef_sides)} side, the DEF has {' '.join(def_sides)}")
        elif def_shapes != lef_shapes:
            faults.append(f"{name} moved on its side")

    # Every listed layer is obstructed over the die, open only within the
    # allowed distance of the pins on it, and never over a pin shape.
    clearance = round(arguments.clearance * 1000)
    open_area = {}
    for layer in arguments.layers.split():
        boxes = obstructions.get(layer, [])
        if not boxes:
            faults.append(f"no obstruction on {layer}")
            continue
        if any(box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height for box in boxes):
            faults.append(f"an obstruction on {layer} leaves the die")
        shapes = [(name, shape) for name, (_, pin_shapes) in lef_pins.items()
                  for pin_layer, shape in pin_shapes if pin_layer == layer]
        covered = [name for name, shape in shapes if any(overlap(shape, box) for box in boxes)]
        if covered:
            faults.append(f"obstructions on {layer} cover {len(covered)} pins, such as {', '.join(covered[:3])}")
        allowed = 0
        for name, (x0, y0, x1, y1) in shapes:
            # supply pins are open along their whole strap
            if name in supplies and y1 - y0 > x1 - x0:
                y0, y1 = 0, height
            elif name in supplies:
                x0, x1 = 0, width
            allowed += area((max(0, x0 - clearance), max(0, y0 - clearance),
                             min(width, x1 + clearance), min(height, y1 + clearance)))
        opened = width * height - sum(area(box) for box in boxes)
        open_area[layer] = opened / 1e6
        if opened > allowed:
            faults.append(f"{layer} is open over {opened / 1e6:.1f} um2, pins allow {allowed / 1e6:.1f} um2")

    text = (f"{len(lef_pins)} pins and a {size[0] / 1000} x {size[1] / 1000} um outline against {len(def_pins)} DEF pins; "
            f"open area by layer " + ", ".join(f"{layer} {value:.1f}" for layer, value in open_area.items()) + " um2")
    if faults:
        text += "; " + "; ".join(faults[:8]) + (f"; {len(faults) - 8} more" if len(faults) > 8 else "")
    return not faults, text


run("views abstract", check)
