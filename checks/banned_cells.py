#!/usr/bin/env python3
"""Instances of the masters that the kit update bans, none allowed."""

import argparse
from collections import Counter

from common import Unreadable, read_def, run

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="DEF to count")
parser.add_argument("banned_list", help="banned masters, one a line, '#' starts a comment line")
parser.add_argument("--lef", nargs="+", default=[], help="cell LEFs that must define every banned master")
arguments = parser.parse_args()


def read_banned(path):
    names = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text.split()) != 1:
                raise Unreadable(f"{path} line {number} is not one master name: '{text}'")
            names.add(text)
    if not names:
        raise Unreadable(f"{path} names no master")
    return names


def lef_masters(paths):
    masters = set()
    for path in paths:
        with open(path) as stream:
            masters.update(line.split()[1] for line in stream if line.startswith("MACRO "))
    return masters


def check():
    banned = read_banned(arguments.banned_list)

    # A misspelt name would match nothing and pass, so every name must be a master of the kit.
    if arguments.lef:
        unknown = sorted(banned - lef_masters(arguments.lef))
        if unknown:
            raise Unreadable(f"{len(unknown)} banned names are no master of the given LEFs: {', '.join(unknown)}")

    found = [(name, master) for name, master in read_def(arguments.def_file)["components"] if master in banned]
    for name, master in found:
        print(f"banned: {name} {master}")
    by_master = Counter(master for _, master in found)
    for master, count in sorted(by_master.items()):
        print(f"{master}: {count}")

    listed = f"{len(banned)} masters listed in {arguments.banned_list}"
    if found:
        return False, f"banned instances {len(found)} (masters {len(by_master)}), none allowed ({listed})"
    return True, f"no banned instance ({listed})"


run("banned_cells", check)
