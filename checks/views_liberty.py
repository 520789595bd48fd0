#!/usr/bin/env python3
"""The block's Liberty timing models against its netlist: pins, directions and the arcs at every port."""

import argparse
import fnmatch
import re

from common import Unreadable, run

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="netlist of the block without supply pins")
parser.add_argument("pg_netlist", help="netlist of the block with supply pins")
parser.add_argument("models", nargs="+", help="Liberty models, one a corner")
parser.add_argument("--cell", default="tsu", help="cell of the block")
parser.add_argument("--clocks", default="clk hclk", help="clocks that the arcs refer to")
parser.add_argument("--untimed", default="", help="input patterns that have no checks, each for a stated reason")
parser.add_argument("--no-hold", default="", help="input patterns that have a setup check only")
arguments = parser.parse_args()

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;")
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')


def read_ports(path, module):
    """{bit: direction} of the module's ports, read from its declarations."""
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if re.match(rf"^\s*module\s+{module}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\w+\s+\S+\s*\(", line) and ports:
                break
    if not ports:
        raise Unreadable(f"{path} declares no ports of {module}")
    return ports


def read_model(path, cell):
    """{bit: direction}, {bit: [(related pin, timing type)]} and the supply pins of the cell."""
    directions = {}
    arcs = {}
    supplies = set()
    stack = []
    pin = None
    bus_direction = None
    found = False
    with open(path) as stream:
        for line in stream:
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                stack.append((kind, name))
                in_cell = len(stack) >= 2 and stack[1] == ("cell", cell)
                if kind == "cell" and name == cell:
                    found = True
                elif in_cell and kind == "pg_pin" and len(stack) == 3:
                    supplies.add(name)
                elif in_cell and kind == "bus" and len(stack) == 3:
                    bus_direction = None
                elif in_cell and kind == "pin" and len(stack) in (3, 4):
                    pin = name
                    directions[pin] = bus_direction if len(stack) == 4 else None
                    arcs[pin] = []
                elif in_cell and kind == "timing" and pin:
                    arcs[pin].append({})
                continue
            if re.match(r"^\s*\}\s*$", line):
                if not stack:
                    raise Unreadable(f"{path}: unbalanced braces")
                kind, _ = stack.pop()
                if kind == "pin":
                    pin = None
                continue
            match = ATTRIBUTE.match(line)
            if not match or not stack:
                continue
            key, value = match.groups()
            if stack[-1][0] == "bus" and key == "direction":
                bus_direction = value
            elif stack[-1][0] == "pin" and key == "direction" and pin:
                directions[pin] = value
            elif stack[-1][0] == "timing" and pin and key in ("related_pin", "timing_type"):
                arcs[pin][-1][key] = value
    if stack:
        raise Unreadable(f"{path} ends inside a group")
    if not found:
        raise Unreadable(f"{path} has no cell {cell}")
    return directions, {name: [(arc.get("related_pin"), arc.get("timing_type")) for arc in items]
                        for name, items in arcs.items()}, supplies


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns.split())


def check():
    ports = read_ports(arguments.netlist, arguments.cell)
    pg_ports = read_ports(arguments.pg_netlist, arguments.cell)
    supply_ports = set(pg_ports) - set(ports)
    clocks = arguments.clocks.split()
    faults = []
    summary = []
    for path in arguments.models:
        directions, arcs, supplies = read_model(path, arguments.cell)
        name = path.rsplit("/", 1)[-1]
        missing = sorted(set(ports) - set(directions))
        extra = sorted(set(directions) - set(ports))
        if missing:
            faults.append(f"{name}: {len(missing)} ports missing, such as {', '.join(missing[:3])}")
        if extra:
            faults.append(f"{name}: {len(extra)} pins not in the netlist, such as {', '.join(extra[:3])}")
        flipped = sorted(port for port in set(ports) & set(directions) if directions[port] != ports[port])
        if flipped:
            faults.append(f"{name}: direction of {', '.join(flipped[:3])} differs from the netlist"
                          + (f" and {len(flipped) - 3} more" if len(flipped) > 3 else ""))
        if supplies != supply_ports:
            faults.append(f"{name}: supply pins {' '.join(sorted(supplies))}, the netlist has {' '.join(sorted(supply_ports))}")

        # setup and hold at the inputs, clock to output at the outputs
        untimed = []
        short = []
        for port, direction in sorted(ports.items()):
            kinds = {kind for related, kind in arcs.get(port, []) if related in clocks}
            if direction == "input" and port not in clocks:
                if matches(port, arguments.untimed):
                    untimed.append(port)
                    continue
                wanted = {"setup_rising"} if matches(port, arguments.no_hold) else {"setup_rising", "hold_rising"}
                if not wanted <= kinds:
                    short.append(f"{port} lacks {' and '.join(sorted(wanted - kinds))}")
            elif direction == "output" and "rising_edge" not in kinds:
                short.append(f"{port} has no clock-to-output arc")
        if short:
            faults.append(f"{name}: {len(short)} ports short of arcs, such as {'; '.join(short[:3])}")
        timed = sum(1 for port, direction in ports.items() if direction == "input" and port not in clocks) - len(untimed)
        outputs = sum(1 for direction in ports.values() if direction == "output")
        summary.append(f"{name} {len(directions)} pins, {timed} inputs with checks, {outputs} outputs with arcs, "
                       f"{len(untimed)} inputs untimed as listed")
    text = f"{len(ports)} netlist ports; " + "; ".join(summary)
    if faults:
        text += "; " + "; ".join(faults)
    return not faults, text


run("views liberty", check)
