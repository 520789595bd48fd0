#!/usr/bin/env python3
"""The constraints handed over for a mode against those signed off, each as the timer wrote them back."""

import argparse
import difflib

from common import Unreadable, run

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("mode")
parser.add_argument("signed", help="signed-off constraints as written back")
parser.add_argument("handed", help="handed-over constraints as written back")
arguments = parser.parse_args()


def commands(path):
    with open(path) as stream:
        lines = [line.rstrip() for line in stream if line.strip() and not line.startswith("#")]
    if not any(line.startswith("create_clock") for line in lines):
        raise Unreadable(f"{path} creates no clock")
    return lines


def check():
    signed = commands(arguments.signed)
    handed = commands(arguments.handed)
    changes = [line for line in difflib.unified_diff(signed, handed, lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    text = f"{len(handed)} commands handed over, {len(signed)} signed off"
    if changes:
        text += f"; {len(changes)} lines differ, such as {changes[0]!r}"
    return not changes, text


run(f"views sdc {arguments.mode}", check)
