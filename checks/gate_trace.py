#!/usr/bin/env python3
"""Row sites of a filled DEF that no instance covers, and the placement blockages over them."""

import argparse
import glob
import os
import re
from collections import defaultdict

from common import Unreadable, read_def, run
from retention import read_placements

SHOWN_RUNS = 8


def default_lefs():
    if not os.environ.get("FLOW_HOME"):
        raise Unreadable("FLOW_HOME is not set and no --lef was given")
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    cells = [os.path.join(directory, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    return cells + sorted(glob.glob(os.path.join(directory, "fakeram*.lef")))


def read_sizes(paths):
    """Width and height of every macro of the LEFs, in um."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words == ["END", master]:
                    master = None
    if not sizes:
        raise Unreadable("no macro sizes in " + ", ".join(paths))
    return sizes


def read_blockages(path):
    """Placement blockage boxes of the DEF, in DEF units."""
    boxes = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "BLOCKAGES":
                inside = True
            elif inside and words[:2] == ["END", "BLOCKAGES"]:
                return boxes
            elif inside and "PLACEMENT" in words:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: cannot read the blockage '{line.strip()}'")
                boxes.append(tuple(numbers))
    if inside:
        raise Unreadable(f"{path} ends inside BLOCKAGES")
    return boxes


def covered_spans(components, sizes, units, path):
    """Horizontal spans that placed instances cover, by the bottom y of each row they stand in."""
    spans = defaultdict(list)
    for name, (master, status, origin, orientation) in components.items():
        if origin is None:
            raise Unreadable(f"{path}: {name} is not placed")
        if master not in sizes:
            raise Unreadable(f"{path}: {name} has the master {master}, which no LEF gives")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = origin
        spans[(y, y + round(height * units))].append((x, x + round(width * units)))
    return spans


def empty_runs(layout, spans):
    """Runs of row sites that no instance covers, as (y, x1, x2, sites)."""
    # instance spans by the rows they overlap
    by_row = defaultdict(list)
    row_heights = {}
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if count_y != 1:
            raise Unreadable(f"row at {x} {y} has {count_y} rows in y")
        row_heights[y] = None
    row_ys = sorted(row_heights)
    for (bottom, top), placed in spans.items():
        for y in row_ys:
            if y >= top:
                break
            if y >= bottom:
                by_row[y].extend(placed)

    runs = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        placed = sorted(span for span in by_row[y] if span[1] > x and span[0] < x + count_x * step_x)
        cursor = x
        for left, right in placed + [(x + count_x * step_x, x + count_x * step_x)]:
            if left > cursor:
                runs.append((y, cursor, left, (left - cursor) // step_x))
            cursor = max(cursor, right)
    return runs


def check(args):
    layout = read_def(args.def_file)
    units, components = read_placements(args.def_file)
    if not layout["rows"]:
        raise Unreadable(f"{args.def_file} has no rows")
    sizes = read_sizes(args.lef or default_lefs())
    blockages = read_blockages(args.def_file)
    runs = empty_runs(layout, covered_spans(components, sizes, units, args.def_file))

    # An empty site leaves open the gate ends of the cells above and below it. The kit's cells end
    # their gates up to 2 nm apart, so a lone shorter gate there breaks the deck's gate pitch rule.
    total_sites = sum(row[3] for row in layout["rows"])
    if not runs:
        return True, (f"every one of the {total_sites} sites in {len(layout['rows'])} rows is covered, "
                      f"{len(blockages)} placement blockages")

    # empty runs under a blockage, by blockage, and those under none
    grouped = defaultdict(list)
    for stretch in runs:
        y, x1, x2, count = stretch
        owner = None
        for box in blockages:
            if box[0] <= x1 and x2 <= box[2] and box[1] <= y < box[3]:
                owner = box
                break
        grouped[owner].append(stretch)

    def um(value):
        return f"{value / units:.3f}"

    lines = [f"{sum(stretch[3] for stretch in runs)} empty sites in {len(runs)} runs over "
             f"{len({stretch[0] for stretch in runs})} rows, of {total_sites} sites"]
    under = [stretch for owner, items in grouped.items() if owner for stretch in items]
    if under:
        widths = defaultdict(int)
        for y, x1, x2, count in under:
            widths[(x1, x2)] += 1
        lines.append(f"  {sum(r[3] for r in under)} sites in {len(under)} runs under "
                     f"{sum(1 for owner in grouped if owner)} placement blockages:")
        for (x1, x2), rows in sorted(widths.items(), key=lambda item: -item[1]):
            lines.append(f"    x {um(x1)} to {um(x2)} um, {rows} rows")
    loose = grouped.get(None, [])
    if loose:
        lines.append(f"  {sum(r[3] for r in loose)} sites in {len(loose)} runs under no blockage, first ones:")
        for y, x1, x2, count in loose[:SHOWN_RUNS]:
            lines.append(f"    y {um(y)} um, x {um(x1)} to {um(x2)} um, {count} sites")
    return False, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="a filled DEF (final)")
    parser.add_argument("--lef", action="append", help="cell and macro LEFs (default: the kit's as installed)")
    args = parser.parse_args()
    run("empty row sites", lambda: check(args))


if __name__ == "__main__":
    main()
