#!/usr/bin/env python3
"""Copies a flat netlist with one logic gate changed, for the equivalence check's bad case."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

# gate families that swap with the same pins
SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND",
         "XOR": "XNOR", "XNOR": "XOR", "AO": "OA", "OA": "AO", "AOI": "OAI", "OAI": "AOI"}
FAMILY = re.compile(r"^(AOI|OAI|AO|OA|NAND|NOR|XNOR|XOR|AND|OR)(\d.*)$")


def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state or are boxes."""
    pins = {}
    sequential = set()
    boxes = set()
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            for line in library:
                line = line.strip()
                if line.startswith("cell ("):
                    cell = line[6:line.index(")")].strip().strip('"')
                    pins[cell] = {}
                    pin = None
                elif cell is None:
                    continue
                elif line.startswith("pin ("):
                    pin = line[5:line.index(")")].strip().strip('"')
                elif line.startswith("bus ("):
                    boxes.add(cell)
                elif line.startswith(("ff (", "ff(", "latch (", "latch(")):
                    sequential.add(cell)
                elif line.startswith("direction") and pin is not None:
                    pins[cell][pin] = line.split(":")[1].strip(" ;")
    return pins, sequential, boxes


def read_instances(text, cells):
    statement = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in statement.finditer(text):
        if match.group(1) in cells:
            yield match, dict(connection.findall(match.group(3)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--start", required=True, help="output port bit whose cone is searched")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    pins, sequential, boxes = read_liberty(args.lib)
    text = args.netlist.read_text()

    instances = list(read_instances(text, pins))
    driver = {}
    for index, (match, connections) in enumerate(instances):
        for pin, net in connections.items():
            if pins[match.group(1)].get(pin) == "output":
                driver[net] = index

    # Search back from the port, through flops by their data pin, for the
    # nearest gate that has a partner with the same pins.
    queue = collections.deque([(args.start, 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        index = driver.get(net)
        if index is None or index in seen:
            continue
        seen.add(index)
        match, connections = instances[index]
        cell = match.group(1)
        if cell in boxes:
            continue
        family = FAMILY.match(cell)
        if family and cell not in sequential:
            partner = SWAPS[family.group(1)] + family.group(2)
            if partner in pins and pins[partner] == pins[cell]:
                break
        for pin, source in connections.items():
            if pins[cell].get(pin) != "input":
                continue
            if cell in sequential and pin != "D":
                continue
            queue.append((source, depth + 1))
    else:
        sys.exit(f"flip_gate: no gate to change in the cone of {args.start}")

    name = match.group(2).strip()
    args.output.write_text(text[:match.start(1)] + partner + text[match.end(1):])
    print(f"flip_gate: {name} changed from {cell} to {partner}, {depth} cells back from {args.start}")


if __name__ == "__main__":
    main()
