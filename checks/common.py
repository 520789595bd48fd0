"""DEF reading and the PASS or FAIL line shared by the target checks."""

import re
import sys

# physical-only masters of ASAP7 by name (the flow places TAPCELL as end cap too)
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)


class Unreadable(Exception):
    pass


def run(name, check):
    """Print one PASS or FAIL line and exit 1 on a failure or on an input that can't be read."""
    try:
        passed, text = check()
    except (OSError, ValueError, LookupError, TypeError, AttributeError, Unreadable) as error:
        passed, text = False, f"cannot run ({error})"
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    sys.exit(0 if passed else 1)


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def is_tap(master):
    return master.startswith(TAP_PREFIXES)


def is_standard_cell(master):
    return "_ASAP7_" in master


def read_def(path):
    """Units, die box, rows and component masters, read up to the end of the components."""
    layout = {"units": None, "die": None, "rows": [], "components": []}
    declared = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            if in_components:
                if keyword == "-":
                    layout["components"].append((words[1], words[2]))
                elif keyword == "END":
                    break
            elif keyword == "UNITS":
                layout["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                layout["rows"].append((words[2], int(words[3]), int(words[4]),
                                       int(words[7]), int(words[9]), int(words[11]), int(words[12])))
            elif keyword == "COMPONENTS":
                declared = int(words[1])
                in_components = True
        else:
            raise Unreadable(f"{path} has no complete COMPONENTS section")

    # A short count means a truncated file.
    if declared != len(layout["components"]):
        raise Unreadable(f"{path} declares {declared} components and lists {len(layout['components'])}")
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    return layout
