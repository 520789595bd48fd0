#!/usr/bin/env python3
"""Static IR drop of each supply net, read from the sign-off report, against the specification's 2.5% of the supply."""

import argparse
import json
import re

from common import Unreadable, run

LIMIT_PCT = 2.5
NETS = ("VDD", "VSS")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="report.json of a whole sign-off run")
arguments = parser.parse_args()


def check():
    with open(arguments.report) as stream:
        report = json.load(stream)
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        raise Unreadable(f"{arguments.report} has no ir section")
    texts = {item.get("name"): item.get("text", "") for item in items}

    # Each item reads "1.23 % (at most 2.5), 8.6 mV at INSTANCE (X, Y)".
    figures = []
    for net in NETS:
        text = texts.get(f"drop/{net}")
        if text is None:
            raise Unreadable(f"the ir section has no figure for {net}")
        share = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", text)
        if not share:
            raise Unreadable(f"the {net} figure can't be read: {text!r}")
        volts = re.search(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) mV", text)
        figures.append((net, float(share.group(1)), volts.group(1) + " mV" if volts else "no mV figure"))

    worst = max(share for _, share, _ in figures)
    text = ", ".join(f"{net} {share:.3g}% ({volts})" for net, share, volts in figures) + f", limit {LIMIT_PCT:g}% of the supply"
    return worst <= LIMIT_PCT, text


run("ir_drop", check)
