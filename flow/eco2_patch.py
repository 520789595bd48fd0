#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' cones of the resynthesized RTL, for the routed database."""

import argparse
import collections
import gzip
import pathlib
import random
import re
import sys


# Liberty: pin directions, output functions, and which cells hold state

def read_liberty(paths):
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            for line in library:
                line = line.strip()
                if re.match(r"cell\s*\(", line):
                    name = line[line.index("(") + 1:line.index(")")].strip().strip('"')
                    cell = cells[name] = {"pins": {}, "functions": {}, "state": False}
                    pin = None
                elif cell is None:
                    continue
                elif line.startswith(("pg_pin", "bundle")):
                    pin = None
                elif re.match(r"(pin|bus)\s*\(", line):
                    pin = line[line.index("(") + 1:line.index(")")].strip().strip('"')
                elif line.startswith(("ff ", "ff(", "latch ", "latch(", "clock_gating_integrated_cell")):
                    cell["state"] = True
                elif pin is not None and line.startswith("direction"):
                    cell["pins"][pin] = line.split(":", 1)[1].strip().rstrip(";").strip()
                elif pin is not None and line.startswith("function"):
                    cell["functions"][pin] = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def compile_function(text):
    """Python expression of a Liberty function over bit-parallel integers; MASK is all ones."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        token = match.group(1)
        if items and token not in "*&+|^)'" and items[-1] not in "!*&+|^(":
            items.append("*")
        items.append(token)
        position = match.end()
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
            value = f"(MASK ^ {operand()})"
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def both():
        value = operand()
        while peek() in ("*", "&"):
            take()
            value = f"({value} & {operand()})"
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {differ()})"
        return value

    expression = either()
    if position != len(items):
        raise ValueError(f"cannot read function {text!r}")
    return expression


# Flat structural Verilog, with buses of macro pins as concatenations

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){},]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, cells):
        text = pathlib.Path(path).read_text()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(high), int(low) - step, -step):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.instances = {}
        for match in STATEMENT.finditer(text):
            master = match.group(1)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in cells:
                sys.exit(f"eco2_patch: {path}: no Liberty cell {master}")
            name = match.group(2).lstrip("\\")
            pins = {}
            for pin, value in CONNECTION.findall(match.group(3)):
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif value:
                    pins[pin] = net_name(value)
            self.instances[name] = (master, pins)
        if "assign" in text.split():
            sys.exit(f"eco2_patch: {path}: assign statements are not read")

        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if direction_of(cells[master], pin) == "output":
                    if net in self.driver:
                        sys.exit(f"eco2_patch: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        if master.startswith("ICG"):
            return "gate"
        if cell["state"]:
            return "register"
        if not cell["functions"]:
            return "macro"
        return "logic"

    def leaf(self, net):
        """Identity of a cone's leaf net, the same in both netlists, or None inside a cone."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net, "")
        if net in ("1'b0", "1'b1"):
            return ("constant", net, "")
        if net not in self.driver:
            return ("undriven", net, "")
        name, pin = self.driver[net]
        if self.kind(name) in ("register", "macro", "gate"):
            return ("pin", name, pin)
        return None


def direction_of(cell, pin):
    base = pin.split("[", 1)[0]
    return cell["pins"].get(pin, cell["pins"].get(base, "input"))


# Bit-parallel random simulation of every cone from the same leaf values

def simulate(netlist, width, seed, compiled):
    mask = (1 << width) - 1
    values = {}

    def leaf_value(identity):
        generator = random.Random(f"{seed}:{identity}")
        if identity[0] == "constant":
            return mask if identity[1] == "1'b1" else 0
        if identity[0] == "undriven":
            return 0
        return generator.getrandbits(width)

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            identity = netlist.leaf(current)
            if identity is not None:
                values[current] = leaf_value(identity)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            inputs = [pins[input_pin] for input_pin in cell["pins"]
                      if cell["pins"][input_pin] == "input" and input_pin in pins]
            missing = [input_net for input_net in inputs if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            pin_values = {input_pin: values[pins[input_pin]] for input_pin in cell["pins"]
                          if cell["pins"][input_pin] == "input" and input_pin in pins}
            for output_pin, output_net in pins.items():
                if output_pin in cell["functions"]:
                    expression = compiled.setdefault(cell["functions"][output_pin],
                                                     compile(compile_function(cell["functions"][output_pin]),
                                                             "<function>", "eval"))
                    values[output_net] = eval(expression, {"MASK": mask, "v": pin_values})
            stack.pop()
        return values[net]

    return value


def endpoints(netlist):
    """Every register's data and clock-gate enable, macro inputs and output ports, by identity."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        cell = netlist.cells[master]
        if kind == "register":
            points[("register", name, "D")] = pins["D"]
            clock = pins.get("CLK")
            if clock in netlist.driver and netlist.kind(netlist.driver[clock][0]) == "gate":
                gate = netlist.instances[netlist.driver[clock][0]][1]
                points[("register", name, "enable")] = gate["ENA"]
                points[("register", name, "gate_clock")] = gate["CLK"]
            else:
                points[("register", name, "clock")] = clock
        elif kind == "macro":
            for pin, net in pins.items():
                if direction_of(cell, pin) == "input":
                    points[("macro", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port, "")] = port
    return points


def cone(netlist, nets):
    """Logic cells behind the nets, up to registers, macros, clock gates and ports."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.leaf(net) is not None:
            continue
        name, _ = netlist.driver[net]
        if name in cells:
            continue
        cells.add(name)
        master, pins = netlist.instances[name]
        for pin, input_net in pins.items():
            if direction_of(netlist.cells[master], pin) == "input":
                stack.append(input_net)
    return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="synthesis netlist of the released RTL")
    parser.add_argument("--after", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", action="append", default=[],
                        help="a register whose data changes only under a condition that random rounds do not reach")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--width", type=int, default=1 << 16)
    parser.add_argument("--tcl", required=True, type=pathlib.Path, help="patch for the ECO stage")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    before = Netlist(args.before, cells)
    after = Netlist(args.after, cells)

    points_before = endpoints(before)
    points_after = endpoints(after)
    added = sorted(set(points_after) - set(points_before))
    removed = sorted(set(points_before) - set(points_after))
    shared = sorted(set(points_before) & set(points_after))
    added_registers = sorted({identity[1] for identity in added if identity[0] == "register"})
    if removed:
        sys.exit(f"eco2_patch: the patched RTL loses {len(removed)} endpoints, such as {removed[0]}")
    other_added = [identity for identity in added
                   if identity[0] != "register" or identity[2] not in ("D", "clock")]
    if other_added:
        sys.exit(f"eco2_patch: new endpoints that are not plain registers, such as {other_added[0]}")
    for name in added_registers:
        if points_after[("register", name, "clock")] not in after.ports:
            sys.exit(f"eco2_patch: the new register {name} is not clocked straight from a clock port")

    # Endpoints whose function differs in any round are changed.
    compiled = {}
    changed = set()
    for round_index in range(args.rounds):
        value_before = simulate(before, args.width, round_index, compiled)
        value_after = simulate(after, args.width, round_index, compiled)
        for identity in shared:
            if identity in changed:
                continue
            if value_before(points_before[identity]) != value_after(points_after[identity]):
                changed.add(identity)
    # A STATUS read behind a STATUS write needs some thirty port and register
    # bits at once, which random rounds never reach, so such registers are
    # named. The equivalence check of the finished netlist finds any that
    # is missing.
    named = []
    for name in args.register:
        identity = ("register", name, "D")
        if identity not in points_before or identity not in points_after:
            sys.exit(f"eco2_patch: the named register {name} is not in both netlists")
        if identity not in changed:
            named.append(name)
            changed.add(identity)
    not_data = sorted(identity for identity in changed if identity[0] != "register" or identity[2] != "D")
    if not_data:
        sys.exit(f"eco2_patch: a change reaches more than register data, such as {not_data[0]}")
    changed_registers = sorted(identity[1] for identity in changed)

    # the new cones, in the patched netlist's terms
    targets = changed_registers + added_registers
    logic = cone(after, [after.instances[name][1]["D"] for name in targets])
    new_nets = {}
    leaves = {}

    def patch_net(net):
        identity = after.leaf(net)
        if identity is None or (identity[0] == "pin" and identity[1] in added_registers):
            return new_nets.setdefault(net, f"eco2_net_{len(new_nets)}")
        if identity[0] in ("undriven", "constant"):
            sys.exit(f"eco2_patch: the cones read the {identity[0]} net {net}")
        leaves[net] = identity
        return None

    cell_lines = []
    for name in sorted(logic):
        master, pins = after.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            new = patch_net(net)
            connections.append(f"{pin} {tcl_word(new if new else 'leaf:' + net)}")
        cell_lines.append(f"    {{{tcl_word('eco2_' + name.strip('_'))} {master} {{{' '.join(connections)}}}}}")

    register_lines = []
    for name in targets:
        master, pins = after.instances[name]
        data = patch_net(pins["D"])
        data_word = tcl_word(data if data else "leaf:" + pins["D"])
        output = patch_net(pins["QN"]) if name in added_registers else ""
        register_lines.append(f"    {{{tcl_word(name)} {master} {data_word} {tcl_word(output)}}}")

    leaf_lines = []
    for net, (kind, owner, pin) in sorted(leaves.items()):
        leaf_lines.append(f"    {{{tcl_word('leaf:' + net)} {kind} {tcl_word(owner)} {tcl_word(pin)}}}")

    args.tcl.parent.mkdir(parents=True, exist_ok=True)
    with args.tcl.open("w") as patch:
        patch.write("# Generated by flow/eco2_patch.py from the two synthesis netlists; do not edit\n\n")
        patch.write("# registers whose data changed, then the new ones: name, master, data net, output net\n")
        patch.write("set eco2_changed_registers {\n" + "\n".join(register_lines[:len(changed_registers)]) + "\n}\n")
        patch.write("set eco2_new_registers {\n" + "\n".join(register_lines[len(changed_registers):]) + "\n}\n\n")
        patch.write("# logic cells of the new cones: name, master, pin and net pairs\n")
        patch.write("set eco2_cells {\n" + "\n".join(cell_lines) + "\n}\n\n")
        patch.write("# nets of the released netlist that the cones read: kind, instance or port, pin\n")
        patch.write("set eco2_leaves {\n" + "\n".join(leaf_lines) + "\n}\n")

    masters = collections.Counter(after.instances[name][0] for name in logic)
    with args.report.open("w") as report:
        report.write(f"endpoints compared: {len(shared)} over {args.rounds} rounds of {args.width} random patterns\n")
        report.write(f"registers with new data: {len(changed_registers)}, {len(named)} of them named only\n")
        for name in changed_registers:
            report.write(f"  {'named' if name in named else 'changed'} {name}\n")
        report.write(f"new registers: {len(added_registers)}\n")
        for name in added_registers:
            report.write(f"  added {name}\n")
        report.write(f"cone cells: {len(logic)}, new nets: {len(new_nets)}, leaves read: {len(leaves)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {count:4d} {master}\n")
    print(f"eco2_patch: {len(changed_registers)} registers changed, {len(added_registers)} added, "
          f"{len(logic)} cone cells, {len(leaves)} leaves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
