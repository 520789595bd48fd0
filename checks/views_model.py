#!/usr/bin/env python3
"""Port slacks of a top that holds the block's timing model against those of the flat routed block."""

import argparse
import fnmatch
import math
import os
import re
import sys

from common import Unreadable, run

parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper", help="write a top with one instance of the block")
wrapper.add_argument("netlist", help="netlist of the block, for its port declarations")
wrapper.add_argument("out", help="Verilog of the top")
wrapper.add_argument("--cell", default="tsu")
wrapper.add_argument("--top", default="tsu_model_top")
compare = commands.add_parser("compare", help="compare the port slacks of one corner")
compare.add_argument("flat", help="port slacks of the flat block")
compare.add_argument("model", help="port slacks of the top with the model")
compare.add_argument("--tolerance", type=float, required=True, help="largest difference, in ps")
compare.add_argument("--skip", default="", help="port patterns left out of the comparison, each for a stated reason")
compare.add_argument("--worst", type=int, default=5, help="differences to list for each check")
arguments = parser.parse_args()

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;")


def write_wrapper():
    declarations = []
    with open(arguments.netlist) as stream:
        inside = False
        for line in stream:
            if re.match(rf"^\s*module\s+{arguments.cell}\b", line):
                inside = True
            elif inside and DECLARATION.match(line):
                declarations.append(DECLARATION.match(line).groups())
            elif inside and declarations and re.match(r"^\s*(wire|endmodule)\b", line):
                break
    if not declarations:
        sys.exit(f"views_model: {arguments.netlist} declares no ports of {arguments.cell}")
    names = [name for _, _, name in declarations]
    with open(arguments.out, "w") as out:
        out.write(f"// Top with one {arguments.cell} for the timing model, written by checks/views_model.py\n\n")
        out.write(f"module {arguments.top} ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"\n  {arguments.cell} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        out.write("endmodule\n")


def read_slacks(path):
    """{port: (direction, setup, hold)} with None for a port that nothing times."""
    ports = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise Unreadable(f"{path}: cannot read {line.strip()!r}")
            name, direction, setup, hold = words
            slacks = []
            for value in (setup, hold):
                if value == "untimed":
                    slacks.append(None)
                    continue
                slack = float(value)
                if not math.isfinite(slack):
                    raise Unreadable(f"{path}: slack {value} of {name}")
                slacks.append(slack)
            ports[name] = (direction, *slacks)
    if not ports:
        raise Unreadable(f"{path} lists no port")
    return ports


def compare_slacks():
    flat = read_slacks(arguments.flat)
    model = read_slacks(arguments.model)
    skipped = sorted(name for name in flat if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.skip.split()))
    faults = []
    if set(flat) != set(model):
        missing = sorted(set(flat) ^ set(model))
        faults.append(f"{len(missing)} ports on one side only, such as {', '.join(missing[:3])}")
    differences = {"setup": [], "hold": []}
    compared = 0
    for name in sorted(set(flat) & set(model)):
        if name in skipped:
            continue
        compared += 1
        for index, check in ((1, "setup"), (2, "hold")):
            flat_slack, model_slack = flat[name][index], model[name][index]
            if (flat_slack is None) != (model_slack is None):
                faults.append(f"{name} {check} is timed on one side only")
            elif flat_slack is not None:
                differences[check].append((model_slack - flat_slack, name, flat_slack, model_slack))

    print(f"{'check':6} {'port':28} {'flat ps':>9} {'model ps':>9} {'model - flat':>13}")
    worst = {}
    for check, items in differences.items():
        items.sort(key=lambda item: -abs(item[0]))
        worst[check] = items[0][0] if items else 0.0
        for difference, name, flat_slack, model_slack in items[:arguments.worst]:
            print(f"{check:6} {name:28} {flat_slack:9.2f} {model_slack:9.2f} {difference:13.2f}")
        beyond = [name for difference, name, _, _ in items if abs(difference) > arguments.tolerance]
        if beyond:
            faults.append(f"{len(beyond)} {check} slacks differ by more than {arguments.tolerance:g} ps, "
                          f"such as {', '.join(beyond[:3])}")
    def shown(value):
        return "untimed" if value is None else f"{value:.2f}"

    for name in skipped:
        _, setup, hold = flat[name]
        _, model_setup, model_hold = model.get(name, (None, None, None))
        print(f"left out: {name}, setup flat {shown(setup)} model {shown(model_setup)}, "
              f"hold flat {shown(hold)} model {shown(model_hold)}")
    text = (f"{compared} ports compared, worst difference setup {worst['setup']:+.2f} ps, hold {worst['hold']:+.2f} ps "
            f"(tolerance {arguments.tolerance:g} ps), {len(skipped)} left out as listed")
    if faults:
        text += "; " + "; ".join(faults[:6])
    return not faults, text


if arguments.command == "wrapper":
    write_wrapper()
else:
    corner = os.path.splitext(os.path.basename(arguments.flat))[0].rsplit("_", 1)[-1]
    run(f"views model {corner}", compare_slacks)
