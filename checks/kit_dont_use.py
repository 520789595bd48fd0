#!/usr/bin/env python3
"""dont_use as a tool reads it back from the updated Liberty: on every banned cell, on no other, and no new messages."""

import argparse
import collections
import re

from common import Unreadable, run

MESSAGE = re.compile(r"\b(WARNING|ERROR|Warning|Error)\b")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--banned", required=True, help="banned cells, one a line")
parser.add_argument("--reference", nargs=2, required=True, metavar=("REPORT", "LOG"),
                    help="the platform's Liberty as the tool read it")
parser.add_argument("--updated", nargs=2, required=True, metavar=("REPORT", "LOG"),
                    help="the updated Liberty as the tool read it")
parser.add_argument("--tool", required=True, help="name of the tool in the verdict")
arguments = parser.parse_args()


def read_banned(path):
    with open(path) as stream:
        names = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    if not names:
        raise Unreadable(f"{path} lists no cells")
    return names


def read_report(path):
    files = None
    cells = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["files"] and len(words) == 2:
                files = int(words[1])
            elif words[:1] == ["cell"] and len(words) == 4 and words[3] in ("0", "1"):
                cells[(words[1], words[2])] = words[3] == "1"
            else:
                raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
    if not files or not cells:
        raise Unreadable(f"{path} lists no files or cells")
    return files, cells


def messages(path):
    """Warnings and errors, with folders and line numbers taken out, since the copies have lines added."""
    found = collections.Counter()
    with open(path) as stream:
        for line in stream:
            if MESSAGE.search(line):
                line = re.sub(r"\S*/", "", line.strip())
                found[re.sub(r"\bline \d+", "line N", line)] += 1
    return found


def check():
    banned = read_banned(arguments.banned)
    reference_files, reference = read_report(arguments.reference[0])
    files, updated = read_report(arguments.updated[0])
    if files != reference_files or set(updated) != set(reference):
        raise Unreadable("the updated Liberty holds other files or cells than the platform's")

    missing = sorted({cell for (_, cell), flag in updated.items() if cell in banned and not flag})
    extra = sorted({cell for (_, cell), flag in updated.items() if cell not in banned and flag})
    unread = sorted(banned - {cell for _, cell in updated})
    new = messages(arguments.updated[1]) - messages(arguments.reference[1])
    seen = sum(messages(arguments.reference[1]).values())

    problems = []
    if missing:
        problems.append(f"{len(missing)} banned cells read without dont_use ({', '.join(missing[:4])} ...)")
    if extra:
        problems.append(f"{len(extra)} other cells read with dont_use ({', '.join(extra[:4])} ...)")
    if unread:
        problems.append(f"{len(unread)} banned cells in no library ({', '.join(unread[:4])} ...)")
    if new:
        problems.append(f"{sum(new.values())} new messages, first: {next(iter(new))}")
    if problems:
        return False, f"{arguments.tool}: " + "; ".join(problems)

    marked = sum(1 for (_, cell), flag in updated.items() if flag)
    return True, (f"{arguments.tool}: {len(banned)} banned cells read with dont_use in {marked} library cells of "
                  f"{files} files, {len(updated) - marked:,} other library cells without, "
                  f"no new messages ({seen:,} as with the platform's files)")


run("kit_dont_use", check)
