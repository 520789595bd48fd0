#!/usr/bin/env python3
"""Copies a stitched netlist with the scan inputs of two chains' first flops swapped, for the shift bench's bad case."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path, help="chain table of the stitching step")
    parser.add_argument("--chains", required=True, type=int, nargs=2)
    args = parser.parse_args()

    first = {}
    for line in args.report.read_text().splitlines()[1:]:
        if line.strip():
            fields = line.split("\t")
            first[int(fields[0])] = fields[3]

    text = args.netlist.read_text()
    spans = []
    for chain in args.chains:
        if chain not in first:
            sys.exit(f"cross_chains: chain {chain} is not in {args.report}")
        name = "\\" + first[chain] if not re.fullmatch(r"[A-Za-z_][\w$]*", first[chain]) else first[chain]
        statement = re.compile(r"^[ \t]*\w+[ \t]+" + re.escape(name) + r"\s*\(.*?\)\s*;", re.M | re.S)
        instance = statement.search(text)
        if not instance:
            sys.exit(f"cross_chains: no instance {first[chain]} in {args.netlist}")
        scan_input = re.compile(r"\.SI\(\s*([^()\s]+)\s*\)").search(text, instance.start(), instance.end())
        if not scan_input:
            sys.exit(f"cross_chains: {first[chain]} has no SI connection")
        spans.append((scan_input.start(1), scan_input.end(1), scan_input.group(1)))

    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    if net_a == net_b:
        sys.exit("cross_chains: both flops already share one SI net")
    args.output.write_text(text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:])
    print(f"cross_chains: SI of {first[args.chains[0]]} (chain {args.chains[0]}) and "
          f"{first[args.chains[1]]} (chain {args.chains[1]}) swapped")


if __name__ == "__main__":
    main()
