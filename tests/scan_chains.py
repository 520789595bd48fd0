#!/usr/bin/env python3
"""Traces every scan chain of a flat netlist and writes what the shift bench must see."""

import argparse
import collections
import fnmatch
import gzip
import pathlib
import re
import sys


# Liberty functions

TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def tokens(text):
    """Liberty function as tokens, with the implicit AND of two adjacent operands made explicit."""
    result = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        token = match.group(1)
        if result and token not in "*&+|^)'" and result[-1] not in "!*&+|^(":
            result.append("*")
        result.append(token)
        position = match.end()
    return result


def evaluate(text, values):
    """Value (0 or 1) of a Liberty function for the given pin values."""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = 1 - operand()
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = operand()
        while peek() in ("*", "&"):
            take()
            value &= operand()
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value |= differ()
        return value

    value = either()
    if position != len(items):
        raise ValueError(f"cannot read function {text!r}")
    return value


def quoted(line):
    return line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')


def read_liberty(paths):
    """Pins, directions, functions, flop groups and clock-gate styles of every cell."""
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            for line in library:
                line = line.strip()
                if line.startswith("cell ("):
                    name = line[6:line.index(")")].strip().strip('"')
                    cell = cells[name] = {"pins": {}, "functions": {}, "ff": None, "gate": None}
                    pin = None
                elif cell is None:
                    continue
                elif line.startswith("pg_pin"):
                    pin = None
                elif line.startswith("pin ("):
                    pin = line[5:line.index(")")].strip().strip('"')
                elif line.startswith("ff ") or line.startswith("ff("):
                    states = line[line.index("(") + 1:line.index(")")].split(",")
                    cell["ff"] = {"states": [state.strip() for state in states]}
                elif line.startswith("next_state") and cell["ff"] is not None:
                    cell["ff"]["next"] = quoted(line)
                elif line.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = quoted(line)
                elif pin is not None and line.startswith("direction"):
                    cell["pins"][pin] = quoted(line)
                elif pin is not None and line.startswith("function"):
                    cell["functions"][pin] = quoted(line)
    return cells


def repeater_inversion(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell["functions"] or cell["ff"]:
        return None
    function = cell["functions"][outputs[0]]
    low = evaluate(function, {inputs[0]: 0})
    high = evaluate(function, {inputs[0]: 1})
    if low == high:
        return None
    return low


def shift_inversion(name, cell):
    """1 where the flop's QN after a shift edge is the complement of SI, 0 where it repeats SI."""
    ff = cell["ff"]
    if not ff or "next" not in ff or not {"SI", "SE", "QN"} <= set(cell["pins"]):
        sys.exit(f"scan_chains: {name} is no scan flop with SI, SE and QN")
    seen = set()
    for data in (0, 1):
        for scan in (0, 1):
            state = evaluate(ff["next"], {"D": data, "SE": 1, "SI": scan})
            values = {ff["states"][0]: state}
            if len(ff["states"]) > 1:
                values[ff["states"][1]] = 1 - state
            output = evaluate(cell["functions"]["QN"], values)
            seen.add((scan, output))
    if seen == {(0, 1), (1, 0)}:
        return 1
    if seen == {(0, 0), (1, 1)}:
        return 0
    sys.exit(f"scan_chains: {name} does not shift SI to QN with SE high")


# Netlist

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def read_netlist(path, cells):
    text = path.read_text()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = []
    for match in STATEMENT.finditer(text):
        if match.group(1) in cells:
            name = match.group(2).lstrip("\\")
            instances.append((name, match.group(1), dict(CONNECTION.findall(match.group(3)))))
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path, help="chain table of the stitching step")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--sync-first-stage", required=True, help="name pattern of a synchronizer's first flop")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    ports, instances = read_netlist(args.netlist, cells)

    repeaters = {name: inversion for name, cell in cells.items()
                 if (inversion := repeater_inversion(cell)) is not None}
    driver = {}
    loads = collections.defaultdict(list)
    for index, (name, cell, connections) in enumerate(instances):
        for pin, net in connections.items():
            if cells[cell]["pins"].get(pin) == "output":
                driver[net] = (index, pin)
            elif cells[cell]["pins"].get(pin) == "input":
                loads[net].append((index, pin))

    def reached(net):
        """Nets that a net reaches through buffers and inverters, each with its inversion."""
        found = {net: 0}
        frontier = [net]
        for _ in range(32):
            further = []
            for hop in frontier:
                for index, pin in loads[hop]:
                    cell = instances[index][1]
                    if cell not in repeaters:
                        continue
                    for output, target in instances[index][2].items():
                        if cells[cell]["pins"].get(output) == "output" and target not in found:
                            found[target] = found[hop] ^ repeaters[cell]
                            further.append(target)
            if not further:
                break
            frontier = further
        return found

    clock_roots = {}
    gates = set()

    def clock_root(net):
        """Input port at the root of a clock net, through buffers, inverters and clock gates."""
        trail = []
        root = None
        for _ in range(64):
            if net in clock_roots:
                root = clock_roots[net]
                break
            trail.append(net)
            if ports.get(net) == "input":
                root = net
                break
            if net not in driver:
                root = "undriven"
                break
            index, _pin = driver[net]
            cell = instances[index][1]
            connections = instances[index][2]
            if cell in repeaters:
                net = next(source for pin, source in connections.items() if cells[cell]["pins"].get(pin) == "input")
            elif cells[cell]["gate"]:
                gates.add(index)
                net = connections.get("CLK")
            else:
                root = f"{instances[index][0]} ({cell})"
                break
        for hop in trail:
            clock_roots[hop] = root
        return root

    report = {}
    for line in args.report.read_text().splitlines()[1:]:
        if line.strip():
            chain, clock, flops, first, last = line.split("\t")
            report[int(chain)] = {"clock": clock, "flops": int(flops), "first": first, "last": last}

    faults = []
    rows = []
    chained = set()
    shift_inversions = {}
    for chain in sorted(report):
        net = f"scan_in[{chain}]"
        out_port = f"scan_out[{chain}]"
        if ports.get(net) != "input" or ports.get(out_port) != "output":
            faults.append(f"chain {chain} has no scan ports")
            continue
        flops = []
        inversion = 0
        inverters = 0
        closed = False
        while True:
            hops = reached(net)
            next_flops = [(index, hops[hop]) for hop in hops for index, pin in loads[hop]
                          if pin == "SI" and cells[instances[index][1]]["ff"]]
            if len(next_flops) > 1:
                faults.append(f"chain {chain} forks after {len(flops)} flops")
                break
            if not next_flops:
                if out_port in hops:
                    inversion ^= hops[out_port]
                    inverters += hops[out_port]
                    closed = True
                else:
                    faults.append(f"chain {chain} is open after {len(flops)} flops")
                break
            index, wire_inversion = next_flops[0]
            if index in chained:
                faults.append(f"chain {chain} meets {instances[index][0]} a second time")
                break
            chained.add(index)
            flops.append(index)
            name, cell, connections = instances[index]
            if cell not in shift_inversions:
                shift_inversions[cell] = shift_inversion(cell, cells[cell])
            inversion ^= wire_inversion ^ shift_inversions[cell]
            inverters += wire_inversion
            net = connections.get("QN")
            if net is None:
                faults.append(f"chain {chain} stops at {name}, whose QN is open")
                break

        wanted = report[chain]
        roots = sorted({clock_root(instances[index][2].get("CLK")) for index in flops})
        names = [instances[index][0] for index in flops]
        if closed and len(flops) != wanted["flops"]:
            faults.append(f"chain {chain} holds {len(flops)} flops where stitching reports {wanted['flops']}")
        if names and (names[0] != wanted["first"] or names[-1] != wanted["last"]):
            faults.append(f"chain {chain} runs from {names[0]} to {names[-1]}, not as stitching reports")
        if roots != [wanted["clock"]]:
            faults.append(f"chain {chain} is clocked from {', '.join(roots)} where {wanted['clock']} is wanted")
        if names and fnmatch.fnmatchcase(names[-1], args.sync_first_stage):
            faults.append(f"chain {chain} ends on the synchronizer stage {names[-1]}")
        rows.append((chain, "/".join(roots), len(flops), inverters, inversion,
                     names[-1] if names else "-"))

    scan_flops = sum(1 for _name, cell, _connections in instances if cells[cell]["ff"] and "SI" in cells[cell]["pins"])
    if len(chained) != scan_flops:
        faults.append(f"{scan_flops - len(chained)} scan flops are on no chain")

    print(f"{'chain':>5} {'clock':>5} {'flops':>6} {'inverters':>9} {'inversion':>9}  last flop")
    for chain, roots, length, inverters, inversion, last in rows:
        print(f"{chain:>5} {roots:>5} {length:>6} {inverters:>9} {inversion:>9}  {last}")
    print(f"scan_chains: {len(rows)} chains, {len(chained)} of {scan_flops} scan flops, "
          f"{len(gates)} clock gates on their clocks")

    if faults:
        for fault in faults:
            print(f"scan_chains: {fault}")
        sys.exit(1)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as table:
        table.write("# chain flops inversion, written by tests/scan_chains.py\n")
        for chain, _roots, length, _inverters, inversion, _last in rows:
            table.write(f"{chain} {length} {inversion}\n")


if __name__ == "__main__":
    main()
