#!/usr/bin/env python3
"""CI gate on the routed design: router DRC, overflow, unrouted nets, placement, supplies and slack, unless signoff/pending lists them."""

import argparse
import pathlib
import re

from common import Unreadable, run

# report line, pending key, what passes
ITEMS = [
    ("router DRC markers", "route_drc", "zero"),
    ("global route overflow", "route_overflow", "zero"),
    ("unrouted nets", "route_unrouted", "zero"),
    ("placement violations", "route_placement", "zero"),
    ("unconnected supply pins", "route_supply", "zero"),
]
SLACK_PATTERN = re.compile(r"^(\w+ (?:setup|hold) at \w+), WNS\s+(-?[\d.]+) ps$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="the flow's route report")
parser.add_argument("pending", help="signoff/pending")
arguments = parser.parse_args()


def pending_keys():
    path = pathlib.Path(arguments.pending)
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def check():
    lines = pathlib.Path(arguments.report).read_text().splitlines()
    figures = {}
    slacks = {}
    for line in lines:
        line = line.strip()
        found = SLACK_PATTERN.match(line)
        if found:
            slacks[found.group(1)] = float(found.group(2))
            continue
        for label, _, _ in ITEMS:
            if line.startswith(label):
                figures[label] = int(line[len(label):].split()[0])

    missing = [label for label, _, _ in ITEMS if label not in figures]
    if missing:
        raise Unreadable(f"no line for {', '.join(missing)} in {arguments.report}")
    if not slacks:
        raise Unreadable(f"no slack lines in {arguments.report}")

    listed = pending_keys()
    misses = []
    for label, key, _ in ITEMS:
        if figures[label] != 0 and key not in listed:
            misses.append(f"{label} {figures[label]}")
    for name, slack in slacks.items():
        if slack < 0 and "route_slack" not in listed:
            misses.append(f"{name} {slack:g} ps")

    summary = ", ".join(f"{label} {figures[label]}" for label, _, _ in ITEMS)
    worst = min(slacks.values())
    if misses:
        return False, f"unlisted misses: {'; '.join(misses)}"
    return True, f"{summary}, worst slack {worst:g} ps over {len(slacks)} figures"


run("route gate", check)
