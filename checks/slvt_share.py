#!/usr/bin/env python3
"""SLVT share of the final DEF: masters ending in _SL over all standard cells but fill, decap and taps (limit 25%)."""

import argparse

from common import Unreadable, is_fill, is_standard_cell, is_tap, read_def, run

LIMIT_PCT = 25.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="final DEF")
arguments = parser.parse_args()


def check():
    masters = [master for _, master in read_def(arguments.def_file)["components"]]
    logic = [master for master in masters if is_standard_cell(master) and not is_fill(master) and not is_tap(master)]
    if not logic:
        raise Unreadable(f"{arguments.def_file} holds no standard cells")

    slvt = sum(master.endswith("_SL") for master in logic)
    share = 100.0 * slvt / len(logic)
    text = (f"{share:.2f}% SLVT ({slvt:,} of {len(logic):,} standard cells, "
            f"fill, decap and taps not counted), limit {LIMIT_PCT:g}%")
    return share <= LIMIT_PCT, text


run("slvt_share", check)
