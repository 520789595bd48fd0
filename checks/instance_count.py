#!/usr/bin/env python3
"""Placed instances (every standard cell and macro but fill and decap, taps included) against the planned 72,000."""

import argparse
import re

from common import Unreadable, is_fill, read_def, run

PLANNED = 72000
HOT_TABLES_RANGE = (2, 4)

# Sizing rule: fail above 1.1 x 72,000 with HOT_TABLES above 2, or below 72,000 with HOT_TABLES below 4.

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="final DEF")
parser.add_argument("rtl", help="top-level RTL that sets HOT_TABLES")
arguments = parser.parse_args()


def hot_tables():
    with open(arguments.rtl) as stream:
        found = re.search(r"parameter\s+(?:int\s+)?HOT_TABLES\s*=\s*(\d+)", stream.read())
    if not found:
        raise Unreadable(f"{arguments.rtl} sets no HOT_TABLES")
    return int(found.group(1))


def check():
    tables = hot_tables()
    low, high = HOT_TABLES_RANGE
    count = sum(not is_fill(master) for _, master in read_def(arguments.def_file)["components"])

    too_many = count > 1.1 * PLANNED and tables > low
    too_few = count < PLANNED and tables < high
    position = "at the top of its range" if tables == high else f"below the top of its range {low} to {high}"
    text = (f"{count:,} placed instances (fill and decap not counted), {count / PLANNED:.3f} of the planned {PLANNED:,}, "
            f"HOT_TABLES {tables} {position}")
    if too_many:
        text += f", more than 1.1 x {PLANNED:,} with HOT_TABLES above {low}"
    if too_few:
        text += f", fewer than {PLANNED:,} with HOT_TABLES below {high}"
    return not (too_many or too_few), text


run("instance_count", check)
