#!/usr/bin/env python3
"""Writes the equivalence job of tsu and the copy of the netlist that it reads."""

import argparse
import pathlib
import re
import sys


def remove_output_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"equivalence_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equivalence_job: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # The port's nets still join the chain ends to their buffers, so the
    # declaration becomes a wire unless the netlist declares one already.
    output_line = re.compile(r"^[ \t]*output\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;[ \t]*\n", re.M)
    wire_line = re.compile(r"^[ \t]*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    declaration = output_line.search(text)
    if declaration is None:
        sys.exit(f"equivalence_job: no output declaration of {port}")
    if wire_line.search(text):
        replacement = ""
    else:
        replacement = f" wire {declaration.group(1) or ''}{port};\n"
    return text[:declaration.start()] + replacement + text[declaration.end():]


def remove_empty_instances(text):
    # taps, fill and decaps: instances without a single connection
    empty = re.compile(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\(\s*\)[ \t]*;[ \t]*\n", re.M)
    return empty.subn("", text)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    inputs = args.folder / "in"
    if not (inputs / "ref.v").is_file() or not (inputs / "ref.v.boxes").is_file():
        sys.exit(f"equivalence_job: no reference in {inputs}")

    text = args.netlist.read_text()
    for port in args.remove_port:
        text = remove_output_port(text, args.top, port)
    text, dropped = remove_empty_instances(text)
    (inputs / f"{args.top}.v").write_text(text)

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (constant.split("=", 1) for constant in args.constant))
    lines = [
        f"# written by tools/equivalence_job.py from {args.netlist}",
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{args.top}.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
        "control_rule: off",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {yaml_list(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    (args.folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equivalence_job: {args.netlist} less {', '.join(args.remove_port) or 'no port'} "
          f"and {dropped} empty instances, job in {args.folder}")


if __name__ == "__main__":
    main()
