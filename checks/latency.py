#!/usr/bin/env python3
"""Lookup latency in clk cycles, west request to east result, from the FIGURE lines of the testbench logs (limit 7)."""

import argparse
import pathlib
import re

from common import Unreadable, run

LIMIT_CYCLES = 7
FIGURES = {
    "latency_hot_cycles": "hot",
    "latency_cold_local_cycles": "local cold",
    "latency_cold_remote_cycles": "remote cold",
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("logs", nargs="+", help="bench logs, or folders of the sign-off command's run.*.log files")
arguments = parser.parse_args()


def check():
    logs = []
    for name in arguments.logs:
        path = pathlib.Path(name)
        logs += sorted(path.glob("run.*.log")) if path.is_dir() else [path]
    if not logs:
        raise Unreadable(f"no bench logs in {', '.join(arguments.logs)}")

    # the longest latency of each kind over all runs
    longest = {}
    for log in logs:
        for found in re.finditer(r"^FIGURE (latency_\w+_cycles) (\S+)\s*$", log.read_text(errors="replace"), re.M):
            name, value = found.group(1), float(found.group(2))
            longest[name] = max(value, longest.get(name, value))

    missing = [name for name in FIGURES if name not in longest]
    if missing:
        raise Unreadable(f"no FIGURE {' or '.join(missing)} line in {len(logs)} bench log{'s' * (len(logs) != 1)}")
    text = ", ".join(f"{kind} {longest[name]:g}" for name, kind in FIGURES.items())
    text += f" cycles at most over {len(logs)} bench log{'s' * (len(logs) != 1)}, limit {LIMIT_CYCLES}"
    return max(longest[name] for name in FIGURES) <= LIMIT_CYCLES, text


run("latency", check)
