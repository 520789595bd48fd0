#!/usr/bin/env python3
"""Die outline and starting utilization (cells, taps and macros over the core) of the floorplan DEF."""

import argparse

from common import Unreadable, is_fill, read_def, run

RATIO = 1.6
RATIO_TOLERANCE = 0.001
UTILIZATION_PCT = 62.0
UTILIZATION_POINTS = 2.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="floorplan DEF")
parser.add_argument("lef_files", nargs="+", help="cell and macro LEF files that give the sites and sizes")
arguments = parser.parse_args()


def read_sizes(paths):
    """Width and height in um of every site and macro in the LEF files."""
    sizes = {}
    for path in paths:
        current = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    current = words[1]
                elif words[:1] == ["SIZE"] and current and current not in sizes:
                    sizes[current] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:] == [current]:
                    current = None
    return sizes


def check():
    layout = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef_files)
    units = layout["units"]

    # die
    x0, y0, x1, y1 = layout["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    ratio = width / height
    ratio_ok = abs(ratio / RATIO - 1) <= RATIO_TOLERANCE
    east_west = width > height

    # core as the box around every row
    if not layout["rows"]:
        raise Unreadable(f"{arguments.def_file} has no rows")
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in layout["rows"]:
        if site not in sizes:
            raise Unreadable(f"no LEF gives the site {site}")
        site_width, site_height = sizes[site]
        boxes.append((x, y, x + (columns - 1) * step_x + site_width * units, y + (rows - 1) * step_y + site_height * units))
    core_width = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) / units
    core_height = (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / units

    # cells, taps and macros
    masters = [master for _, master in layout["components"] if not is_fill(master)]
    unknown = sorted(set(masters) - sizes.keys())
    if unknown:
        raise Unreadable(f"no LEF gives {len(unknown)} masters, such as {', '.join(unknown[:3])}")
    area = sum(sizes[master][0] * sizes[master][1] for master in masters)
    utilization = 100.0 * area / (core_width * core_height)
    utilization_ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_POINTS

    text = (f"die {width:.3f} x {height:.3f} um, ratio {ratio:.4f}:1 (target {RATIO:g} within {100 * RATIO_TOLERANCE:g}%), "
            f"long side {'east-west' if east_west else 'north-south'}, "
            f"utilization {utilization:.2f}% of a {core_width:.3f} x {core_height:.3f} um core "
            f"(target {UTILIZATION_PCT:g}% within {UTILIZATION_POINTS:g} points)")
    misses = [word for word, ok in (("ratio", ratio_ok), ("orientation", east_west), ("utilization", utilization_ok)) if not ok]
    if misses:
        text += ", missed: " + ", ".join(misses)
    return not misses, text


run("outline", check)
