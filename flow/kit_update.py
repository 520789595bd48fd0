#!/usr/bin/env python3
"""Updated ASAP7 kit for the kit-update ECO, written from the installed platform at build time."""

import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# Liberty files that the layout flow reads, by group and its release date
LIBERTY_GROUPS = {"SEQ": "220123", "INVBUF": "220122", "AO": "211120", "OA": "211120", "SIMPLE": "211120"}
LIBERTY_VTS = ("LVT", "RVT", "SLVT")
LIBERTY_CORNERS = ("SS", "TT", "FF")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"

# wire capacitance per unit length
CAP_SCALE = {"M2": 1.08, "M3": 1.08, "M4": 1.08, "M5": 1.08, "M6": 1.05, "M7": 1.05}

BANNED_SEQUENTIAL_VT = "SLVT"
BANNED_XOR_DRIVES = ("xp5", "x1")


class KitError(Exception):
    pass


def liberty_names():
    names = []
    for group, date in LIBERTY_GROUPS.items():
        suffix = ".lib" if group == "SEQ" else ".lib.gz"
        for vt in LIBERTY_VTS:
            for corner in LIBERTY_CORNERS:
                names.append(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{suffix}")
    return names


def read_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rt", newline="") as stream:
        return stream.read()


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&|+^])")


def function_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise KitError(f"function '{text}' has an unknown character at {position}")
        # Liberty reads a space between two operands as AND.
        if tokens and match.group(0)[0].isspace() and is_operand_end(tokens[-1]) and is_operand_start(match.group(1)):
            tokens.append("*")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def is_operand_end(token):
    return token not in "!*&|+^("


def is_operand_start(token):
    return token not in "*&|+^)'"


def evaluate(tokens, values):
    """Value of a Liberty function. Precedence from high to low: ' and !, ^, * & and space, + |."""
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise KitError(f"unbalanced function {' '.join(tokens)}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise KitError(f"function {' '.join(tokens)} names {token}, which is no input pin")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise KitError(f"function {' '.join(tokens)} has text after its end")
    return result


def two_input_parity(inputs, function):
    """'XOR' or 'XNOR' when the function of the two inputs is one of them, else None."""
    tokens = function_tokens(function)
    table = [evaluate(tokens, {inputs[0]: a, inputs[1]: b}) for a in (False, True) for b in (False, True)]
    if table == [False, True, True, False]:
        return "XOR"
    if table == [True, False, False, True]:
        return "XNOR"
    return None


# Liberty cells

CELL_HEADER = re.compile(r'^([ \t]*)cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[ \t]*$', re.M)
LIBRARY_HEADER = re.compile(r'^\s*library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.M)
PIN_HEADER = re.compile(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
STORAGE_GROUP = re.compile(r"\b(ff|latch|ff_bank|latch_bank)\s*\(")
CLOCK_GATE = re.compile(r"\bclock_gating_integrated_cell\s*:")
DONT_USE = re.compile(r"\bdont_use\s*:\s*true\b")
DRIVE = re.compile(r"^[A-Z][A-Z0-9]*?(x(?:p\d+|\d+(?:p\d+)?))[A-Za-z]*_")


def cell_reason(name, body, vt):
    """Why the update bans a cell, or None."""
    storage = STORAGE_GROUP.search(body)
    if vt == BANNED_SEQUENTIAL_VT:
        if CLOCK_GATE.search(body):
            return "SLVT clock gate"
        if storage:
            return "SLVT latch" if storage.group(1).startswith("latch") else "SLVT flip-flop"

    pins = []
    headers = list(PIN_HEADER.finditer(body))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
        text = body[header.end():end]
        direction = DIRECTION.search(text)
        function = FUNCTION.search(text)
        pins.append((header.group(1), direction.group(1) if direction else None, function.group(1) if function else None))
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
    if storage or len(inputs) != 2 or len(outputs) != 1 or outputs[0][1] is None:
        return None
    parity = two_input_parity(inputs, outputs[0][1])
    drive = DRIVE.match(name)
    if parity and drive and drive.group(1) in BANNED_XOR_DRIVES:
        return f"{parity}2 at {drive.group(1)}: {outputs[0][0]} = {outputs[0][1]}"
    return None


def update_liberty(job):
    """Query one Liberty file for banned cells and write its copy with dont_use on them."""
    source, target = job
    text = read_text(source)
    library = LIBRARY_HEADER.search(text)
    if not library:
        raise KitError(f"{source} has no library group")
    vt = next((token for token in library.group(1).split("_") if token in LIBERTY_VTS), None)
    if vt is None:
        raise KitError(f"{source}: library {library.group(1)} names no Vt")

    headers = list(CELL_HEADER.finditer(text))
    if not headers:
        raise KitError(f"{source} has no cells")
    banned = {}
    already = []
    pieces = []
    start = 0
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        name = header.group(2)
        body = text[header.end():end]
        reason = cell_reason(name, body, vt)
        if reason is None:
            continue
        banned[name] = reason
        if DONT_USE.search(body):
            already.append(name)
            continue
        pieces.append(text[start:header.end()])
        pieces.append(f"\n{header.group(1)}  dont_use : true;")
        start = header.end()
    pieces.append(text[start:])
    updated = "".join(pieces)

    # The copy must differ from the platform's file by the added lines alone.
    added = len(banned) - len(already)
    if len(updated.splitlines()) != len(text.splitlines()) + added or len(DONT_USE.findall(updated)) != len(DONT_USE.findall(text)) + added:
        raise KitError(f"{target.name}: the copy does not differ by exactly {added} dont_use lines")

    if target.name.endswith(".gz"):
        # no name or date in the gzip header, so that the same content gives the same file
        with open(target, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as stream:
            stream.write(updated.encode())
    else:
        with open(target, "w", newline="") as stream:
            stream.write(updated)
    return source.name, library.group(1), len(headers), banned, already


# technology layers

def routing_levels(tech_lef):
    """Routing level of each routing layer, in the order of the technology LEF, from 1."""
    levels = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:3] == ["TYPE", "ROUTING", ";"] and layer not in levels:
            levels[layer] = len(levels) + 1
    return levels


def scaled(value, factor):
    return f"{float(value) * factor:.9g}"


def update_set_rc(source, target):
    """Scale -capacitance of the set_layer_rc lines of the scaled layers, and nothing else."""
    found = {}
    lines = source.read_text().splitlines(keepends=True)
    for number, line in enumerate(lines):
        match = re.match(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$", line, re.S)
        if not match or match.group(2) not in CAP_SCALE:
            continue
        layer = match.group(2)
        if layer in found:
            raise KitError(f"{source} sets {layer} twice")
        value = scaled(match.group(3), CAP_SCALE[layer])
        found[layer] = (match.group(3), value)
        lines[number] = match.group(1) + value + match.group(4)
    missing = sorted(set(CAP_SCALE) - set(found))
    if missing:
        raise KitError(f"{source} has no set_layer_rc -capacitance for {' '.join(missing)}")
    target.write_text("".join(lines))
    return found


RULES_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$")


# Every row of a "Metal N" section is a capacitance per unit length of a wire
# on layer N, charged to that wire's net, so the section's own layer sets the
# factor, also for its terms to the layers above and below (OVER, UNDER,
# DIAGUNDER). The other layer's sections hold that layer's own terms, so
# scaling a pair by both factors would count the update twice.
def update_rules(source, target, levels):
    """Scale the coupling and fringe columns of every capacitance table of the scaled layers."""
    factor_of_level = {levels[layer]: factor for layer, factor in CAP_SCALE.items()}
    layer_of_level = {level: layer for layer, level in levels.items()}
    lines = source.read_text().splitlines(keepends=True)
    counts = {}
    kind = None
    level = None
    in_table = False
    layer_count = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LayerCount"]:
            layer_count = int(words[1])
        section = RULES_SECTION.match(line.strip())
        if section:
            level = int(section.group(1))
            rest = section.group(3).split()
            kind = section.group(2)
            if kind == "OVER" and "UNDER" in rest:
                kind = "OVERUNDER"
            continue
        if words[:1] == ["DIST"]:
            in_table = True
            continue
        if words[:2] == ["END", "DIST"]:
            in_table = False
            continue
        if not in_table:
            continue

        # A row is the distance to the neighbour, coupling, fringe (with the
        # area term) and resistance. RESOVER rows hold resistance alone.
        if len(words) != 4:
            raise KitError(f"{source}:{number + 1}: a table row of {len(words)} numbers")
        if kind == "RESOVER" or level not in factor_of_level:
            continue
        factor = factor_of_level[level]
        tally = counts.setdefault((layer_of_level[level], kind), [0, 0])
        parts = re.split(r"(\s+)", line)
        numbers = [index for index, part in enumerate(parts) if part and not part.isspace()]
        for column in (1, 2):
            index = numbers[column]
            if float(parts[index]) == 0.0:
                tally[1] += 1
                continue
            parts[index] = scaled(parts[index], factor)
            tally[0] += 1
        lines[number] = "".join(parts)
    if layer_count != len(levels):
        raise KitError(f"{source} counts {layer_count} layers, the technology LEF {len(levels)} routing layers")
    missing = sorted(set(CAP_SCALE) - {layer for layer, _ in counts})
    if missing:
        raise KitError(f"{source} has no capacitance table for {' '.join(missing)}")
    target.write_text("".join(lines))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path, help="installed ASAP7 platform")
    parser.add_argument("--out", required=True, type=Path, help="folder of the updated kit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--inputs", action="store_true", help="print the platform files that are read, and stop")
    arguments = parser.parse_args()

    platform = arguments.platform
    sources = [platform / "lib" / "NLDM" / name for name in liberty_names()]
    if arguments.inputs:
        print(" ".join(str(path) for path in [platform / TECH_LEF, platform / "setRC.tcl", platform / "rcx_patterns.rules"] + sources))
        return

    for path in sources:
        if not path.exists():
            raise KitError(f"no {path}")
        if path.is_symlink():
            print(f"kit: {path.name} is a link to {os.path.realpath(path)}, written under the name that the flow reads")
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    library_dir = out / "lib"
    shutil.rmtree(library_dir, ignore_errors=True)
    library_dir.mkdir()

    # banned cells
    jobs = [(path, library_dir / path.name) for path in sources]
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(update_liberty, jobs))
    banned = {}
    by_library = {}
    for name, library, cell_count, cells, already in results:
        for cell, reason in cells.items():
            banned.setdefault(cell, reason)
        group_vt = re.sub(r"_(SS|TT|FF)_", "_*_", name)
        by_library.setdefault(group_vt, []).append((name, set(cells)))
        note = f", {len(already)} already dont_use" if already else ""
        print(f"kit: {name} ({library}): {cell_count} cells, {len(cells)} banned{note}")

    # Each cell must be banned at every corner of its library, or the query
    # read one corner's file differently.
    for group_vt, corners in sorted(by_library.items()):
        cell_sets = {frozenset(cells) for _, cells in corners}
        if len(cell_sets) != 1 or len(corners) != len(LIBERTY_CORNERS):
            raise KitError(f"{group_vt}: the corners ban different cells")

    kinds = {}
    for cell, reason in banned.items():
        kinds.setdefault(reason.split(":")[0], []).append(cell)
    for kind in ("SLVT flip-flop", "SLVT latch", "SLVT clock gate"):
        if kind not in kinds:
            raise KitError(f"the query found no {kind}")
    for vt_suffix in ("_L", "_R", "_SL"):
        for parity in ("XOR2", "XNOR2"):
            for drive in BANNED_XOR_DRIVES:
                if f"{parity} at {drive}" not in {banned[cell].split(":")[0] for cell in banned if cell.endswith(vt_suffix)}:
                    raise KitError(f"the query found no {parity} at {drive} in {vt_suffix[1:]}")

    print(f"kit: {len(banned)} banned cells")
    for kind in sorted(kinds):
        cells = sorted(kinds[kind])
        print(f"kit:   {kind} ({len(cells)}): {' '.join(cells)}")
    for cell in sorted(banned):
        if "=" in banned[cell]:
            print(f"kit:   matched {cell}: {banned[cell]}")

    names = sorted(banned)
    with open(out / "banned_cells.txt", "w") as stream:
        stream.write(f"# {len(names)} cells banned by the kit update, written by flow/kit_update.py\n")
        stream.write("".join(f"{name}\n" for name in names))
    with open(out / "dont_use.tcl", "w") as stream:
        stream.write(f"# {len(names)} cells banned by the kit update, written by flow/kit_update.py\n")
        stream.write("set kit_banned_cells {\n")
        stream.write("".join(f"    {name}\n" for name in names))
        stream.write("}\n")
    print(f"kit: Liberty copies in {library_dir} keep the platform's file names, gzip-compressed where the platform's are;"
          f" only 'dont_use : true;' is added to banned cells. The LEF is not copied and stays as installed.")

    # placement RC
    found = update_set_rc(platform / "setRC.tcl", out / "setRC.tcl")
    for layer, (old, new) in sorted(found.items()):
        print(f"kit: setRC.tcl {layer} capacitance {old} -> {new} (x{CAP_SCALE[layer]:g})")
    print("kit: setRC.tcl set_wire_rc -signal and -clock are averages over all layers, not a layer's term, and are left as installed")

    # extraction rules
    levels = routing_levels(platform / TECH_LEF)
    counts = update_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules", levels)
    print("kit: rcx_patterns.rules, numbers scaled (nonzero) and zeros left, by layer and table:")
    for layer in CAP_SCALE:
        row = [f"{kind} {counts[(layer, kind)][0]}/{counts[(layer, kind)][1]}"
               for kind in ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER") if (layer, kind) in counts]
        total = sum(counts[(layer, kind)][0] for kind in ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER") if (layer, kind) in counts)
        print(f"kit:   {layer} x{CAP_SCALE[layer]:g} (Metal {levels[layer]}): {', '.join(row)}, {total} scaled")
    print("kit: RESOVER tables, distances, widths, resistance columns and the layers not named are left as installed")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError, ValueError) as error:
        print(f"kit: FAIL {error}")
        sys.exit(1)
