#!/usr/bin/env python3
"""Timing exceptions of the SDCs, each with a comment, and every multicycle path with both multipliers, reason and enable."""

# The rule. Each set_multicycle_path, set_false_path, set_max_delay and
# set_min_delay must be a top-level command with a comment directly above it,
# or follow one of its own kind that has one, with no blank line between.
# Above a multicycle path that comment must hold the lines "# reason: TEXT"
# and "# enable: REGISTER". Each multicycle path (the same -from, -through and
# -to words) needs one command with -setup N (N at least 1) and one with
# -hold M (M at least 0). The check also fails, as unreadable, on an unknown
# option, a value that is not a number, a path without -from, -through or -to,
# an exception inside another command, set_clock_groups, set_disable_timing or
# reset_path, and a sourced SDC that was not given. Other sourced Tcl files
# are not read.

import argparse
import os
import re
from collections import defaultdict

from common import Unreadable, run

PATH_OPTIONS = {f"-{edge}{point}" for edge in ("", "rise_", "fall_") for point in ("from", "to", "through")}
FORMS = {
    # command: (kind, flags, number of positional values)
    "set_multicycle_path": ("multicycle", {"-setup", "-hold", "-rise", "-fall", "-start", "-end"}, 1),
    "set_false_path": ("false path", {"-setup", "-hold", "-rise", "-fall", "-reset_path"}, 0),
    "set_max_delay": ("max delay", {"-rise", "-fall", "-ignore_clock_latency", "-reset_path", "-probe"}, 1),
    "set_min_delay": ("min delay", {"-rise", "-fall", "-ignore_clock_latency", "-reset_path", "-probe"}, 1),
}
VALUE_OPTIONS = PATH_OPTIONS | {"-comment"}
UNREAD = ("set_clock_groups", "set_disable_timing", "reset_path")
EXCEPTION_WORD = re.compile(r"(?<![\w-])(" + "|".join(list(FORMS) + list(UNREAD)) + r")(?!\w)")
NUMBER = re.compile(r"-?\d+(\.\d*)?$")
REASON = re.compile(r"#\s*reason:\s*\S")
ENABLE = re.compile(r"#\s*enable:\s*\S+\s*$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdc", nargs="+", help="SDC files")
arguments = parser.parse_args()


def scan(text, path):
    """Comments, commands and blank lines of a Tcl file, in order, with their line numbers."""
    items = []
    position, line = 0, 1
    length = len(text)
    after_command = False
    while position < length:
        while position < length and text[position] in " \t":
            position += 1
        if position >= length:
            break
        character = text[position]

        if character == "\n":
            if not after_command:
                items.append(("blank", "", line))
            after_command = False
            position += 1
            line += 1
        elif character == ";":
            position += 1
        elif character == "#":
            start, first = position, line
            while position < length and text[position] != "\n":
                if text[position] == "\\" and position + 1 < length and text[position + 1] == "\n":
                    line += 1
                    position += 1
                position += 1
            # a comment after a command on its own line belongs to that command
            items.append(("trailing" if after_command else "comment", text[start:position], first))
            after_command = False
            position += 1
            line += 1
        else:
            start, first = position, line
            braces = brackets = 0
            quoted = False
            while position < length:
                character = text[position]
                if character == "\\":
                    if position + 1 < length and text[position + 1] == "\n":
                        line += 1
                    position += 2
                    continue
                if character == "\n":
                    if braces == 0 and brackets == 0 and not quoted:
                        break
                    line += 1
                elif character == ";" and braces == 0 and brackets == 0 and not quoted:
                    break
                elif character == '"' and braces == 0:
                    quoted = not quoted
                elif character == "{" and not quoted:
                    braces += 1
                elif character == "}" and not quoted:
                    braces -= 1
                elif character == "[":
                    brackets += 1
                elif character == "]":
                    brackets -= 1
                position += 1
            if braces or brackets or quoted:
                raise Unreadable(f"{path}:{first}: unbalanced braces, brackets or quotes")
            items.append(("command", text[start:position], first))
            after_command = True
    return items


def words_of(command):
    """Top-level words of a command, with braces, brackets and quotes kept."""
    command = command.replace("\\\n", " ")
    words, current = [], []
    braces = brackets = 0
    quoted = False
    position = 0
    while position < len(command):
        character = command[position]
        if character == "\\" and position + 1 < len(command):
            current.append(command[position:position + 2])
            position += 2
            continue
        if character in " \t\n" and braces == 0 and brackets == 0 and not quoted:
            if current:
                words.append("".join(current))
                current = []
        else:
            if character == '"' and braces == 0:
                quoted = not quoted
            elif character == "{" and not quoted:
                braces += 1
            elif character == "}" and not quoted:
                braces -= 1
            elif character == "[":
                brackets += 1
            elif character == "]":
                brackets -= 1
            current.append(character)
        position += 1
    if current:
        words.append("".join(current))
    return words


def parse_exception(words, where):
    """Kind, flags, path and positional values of one exception, or Unreadable."""
    kind, flags, positional_count = FORMS[words[0]]
    given_flags, path, positional = set(), [], []
    position = 1
    while position < len(words):
        word = words[position]
        if word.startswith("-") and not NUMBER.match(word):
            if word in flags:
                given_flags.add(word)
            elif word in VALUE_OPTIONS:
                if position + 1 >= len(words):
                    raise Unreadable(f"{where}: {word} has no value")
                if word in PATH_OPTIONS:
                    path.append((word, words[position + 1]))
                position += 1
            else:
                raise Unreadable(f"{where}: unknown option {word} of {words[0]}")
        else:
            positional.append(word)
        position += 1

    if len(positional) != positional_count:
        raise Unreadable(f"{where}: {words[0]} takes {positional_count} values and has {len(positional)}")
    if any(not NUMBER.match(value) for value in positional):
        raise Unreadable(f"{where}: {words[0]} value {' '.join(positional)} is not a number")
    if not path:
        raise Unreadable(f"{where}: {words[0]} names no -from, -through or -to")
    return kind, given_flags, tuple(sorted(path)), positional


def read_sdc(path, given):
    """Exceptions of one file and the problems found in it."""
    with open(path) as stream:
        items = scan(stream.read(), path)
    name = os.path.relpath(path)
    counts = defaultdict(int)
    problems = []
    multicycles = defaultdict(lambda: {"-setup": 0, "-hold": 0})

    comments = []
    previous_kind, previous_comments = None, []
    for item_kind, text, line in items:
        where = f"{name}:{line}"
        if item_kind == "comment":
            comments.append(text)
            continue
        if item_kind == "trailing":
            continue
        if item_kind == "blank":
            comments, previous_kind, previous_comments = [], None, []
            continue

        words = words_of(text)
        command = words[0]
        if command == "source":
            for sourced in re.findall(r"[\w./-]+\.sdc\b", text):
                if os.path.basename(sourced) not in given:
                    raise Unreadable(f"{where}: sources {sourced}, which is not among the files given")
        if command in UNREAD:
            raise Unreadable(f"{where}: {command} is not read by this check")
        if command not in FORMS:
            if EXCEPTION_WORD.search(text):
                raise Unreadable(f"{where}: an exception inside a {command} command cannot be read")
            comments, previous_kind, previous_comments = [], None, []
            continue
        if EXCEPTION_WORD.search(" ".join(words[1:])):
            raise Unreadable(f"{where}: an exception inside a {command} command cannot be read")

        kind, flags, exception_path, positional = parse_exception(words, where)
        counts[kind] += 1
        block = comments or (previous_comments if previous_kind == kind else [])
        if not block:
            problems.append(f"{where}: {command} has no comment directly above it")

        if kind == "multicycle":
            if not any(REASON.match(comment) for comment in block):
                problems.append(f"{where}: multicycle path without a reason line (# reason: TEXT) directly above it")
            if not any(ENABLE.match(comment) for comment in block):
                problems.append(f"{where}: multicycle path without an enable line (# enable: REGISTER) directly above it")
            sides = flags & {"-setup", "-hold"}
            if len(sides) != 1:
                problems.append(f"{where}: multicycle path with {'both' if sides else 'neither'} of -setup and -hold")
            else:
                side = next(iter(sides))
                lowest = 1 if side == "-setup" else 0
                if not re.fullmatch(r"\d+", positional[0]) or int(positional[0]) < lowest:
                    problems.append(f"{where}: multicycle {side} multiplier {positional[0]} "
                                    f"is not an integer of {lowest} or more")
                entry = multicycles[exception_path]
                entry[side] += 1
                entry.setdefault("line", where)

        comments, previous_kind, previous_comments = [], kind, block

    for exception_path, entry in multicycles.items():
        for side in ("-setup", "-hold"):
            if entry[side] == 0:
                problems.append(f"{entry['line']}: multicycle path {' '.join(' '.join(pair) for pair in exception_path)} "
                                f"has no {side} multiplier")
    return counts, problems


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def check():
    given = {os.path.basename(path) for path in arguments.sdc}
    total = defaultdict(int)
    problems = []
    kinds = [form[0] for form in FORMS.values()]
    for path in arguments.sdc:
        counts, found = read_sdc(path, given)
        print(f"{path}: {counted(sum(counts.values()), 'exception')} ("
              + ", ".join(f"{counts[kind]} {kind}" for kind in kinds) + ")")
        for kind in kinds:
            total[kind] += counts[kind]
        problems += found

    for problem in problems:
        print(f"problem: {problem}")
    summary = (f"{counted(sum(total.values()), 'exception')} in {counted(len(arguments.sdc), 'SDC file')} ("
               + ", ".join(f"{total[kind]} {kind}" for kind in kinds) + ")")
    if problems:
        return False, f"{summary}, problems: " + ", ".join(problems)
    return True, f"{summary}, each with its comment, multicycle paths with both multipliers, reason and enable"


run("sdc_exceptions", check)
