#!/usr/bin/env python3
"""Placed instances (every standard cell and macro but fill and decap, taps included) against the planned size."""

import argparse
import re

from common import Unreadable, is_fill, read_def, run

PLANNED = 72000
HOT_TABLES_RANGE = (2, 4)

# Sizing rule: fail above 1.1 x 72,000 with HOT_TABLES above 2, or below 72,000 with HOT_TABLES below 4.
# A level built at a table count of its own (--fixed-tables N) has no count to
# move, so only its ceiling of 1.1 x its planned size holds, and its RTL must
# set exactly N.

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="final DEF")
parser.add_argument("rtl", help="top-level RTL that sets HOT_TABLES, as its parameter or on the block's instance")
parser.add_argument("--planned", type=int, default=PLANNED, help="planned placed instances")
parser.add_argument("--fixed-tables", type=int, metavar="N", help="the level is built at HOT_TABLES N")
arguments = parser.parse_args()


def hot_tables():
    with open(arguments.rtl) as stream:
        text = stream.read()
    found = (re.search(r"parameter\s+(?:int\s+)?HOT_TABLES\s*=\s*(\d+)", text)
             or re.search(r"\.HOT_TABLES\s*\(\s*(\d+)\s*\)", text))
    if not found:
        raise Unreadable(f"{arguments.rtl} sets no HOT_TABLES")
    return int(found.group(1))


def check():
    tables = hot_tables()
    low, high = HOT_TABLES_RANGE
    planned = arguments.planned
    count = sum(not is_fill(master) for _, master in read_def(arguments.def_file)["components"])

    if arguments.fixed_tables is not None:
        if tables != arguments.fixed_tables:
            raise Unreadable(f"{arguments.rtl} sets HOT_TABLES {tables}, not the level's {arguments.fixed_tables}")
        too_many = count > 1.1 * planned
        too_few = False
        position = "fixed for this level"
    else:
        too_many = count > 1.1 * planned and tables > low
        too_few = count < planned and tables < high
        position = "at the top of its range" if tables == high else f"below the top of its range {low} to {high}"
    text = (f"{count:,} placed instances (fill and decap not counted), {count / planned:.3f} of the planned {planned:,}, "
            f"HOT_TABLES {tables} {position}")
    if too_many:
        text += f", more than 1.1 x {planned:,}"
        if arguments.fixed_tables is None:
            text += f" with HOT_TABLES above {low}"
    if too_few:
        text += f", fewer than {planned:,} with HOT_TABLES below {high}"
    return not (too_many or too_few), text


run("instance_count", check)
