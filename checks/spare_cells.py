#!/usr/bin/env python3
"""Spare-cell clusters of a DEF: count, contents, ties, reach from the standard cells and density by region."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from common import Unreadable, is_fill, is_standard_cell, is_tap, read_def
from retention import read_placements

CLUSTER_CELLS = Counter({"INVx2": 2, "BUFx2": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI22x1": 1, "OAI22x1": 1,
                         "AND2x2": 1, "OR2x2": 1, "TIEHIx1": 1, "TIELOx1": 1})
SPARE_MASTER_SUFFIX = "_ASAP7_75t_L"
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^(spare_c\d{2,})_([A-Za-z0-9]+)_(\d+)$")
TIE_CELLS = {"TIEHIx1": "high", "TIELOx1": "low"}
FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
ROTATED = {"E", "W", "FE", "FW"}
REGION_NAMES = ("east band", "north-west corner", "elsewhere")

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = [os.path.join(REPOSITORY, "flow", "settings.tcl"), os.path.join(REPOSITORY, "flow", "grade", "settings.tcl")]


def default_lefs():
    if not os.environ.get("FLOW_HOME"):
        raise Unreadable("FLOW_HOME is not set and no --lef was given")
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    macros = sorted(glob.glob(os.path.join(directory, "fakeram*.lef")))
    return [os.path.join(directory, name) for name in names] + macros


def read_lefs(paths):
    """Sites, macros (class, size in um, signal pins) and vias (layers), and the layer order of the tech LEF."""
    library = {"sites": {}, "masters": {}, "vias": {}, "layers": []}
    for path in paths:
        block = None
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("MACRO", "SITE", "VIA", "LAYER", "VIARULE", "PROPERTYDEFINITIONS", "UNITS"):
                        kind = words[0]
                        block = (kind, words[1] if len(words) > 1 and kind != "PROPERTYDEFINITIONS" else kind)
                        if kind == "MACRO":
                            master = library["masters"].setdefault(words[1], {"class": None, "size": None, "pins": {}})
                        elif kind == "VIA":
                            library["vias"][words[1]] = []
                        elif kind == "LAYER":
                            library["layers"].append(words[1])
                    continue
                kind, name = block
                if words == ["END", name]:
                    block = master = pin = None
                    continue

                if kind == "MACRO":
                    if pin is None and words[0] == "PIN":
                        pin = words[1]
                        master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                    elif pin is not None and words == ["END", pin]:
                        pin = None
                    elif pin is not None and words[0] in ("DIRECTION", "USE"):
                        master["pins"][pin][words[0].lower()] = words[1]
                    elif pin is None and words[0] == "CLASS":
                        master["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif pin is None and words[0] == "SIZE":
                        master["size"] = (float(words[1]), float(words[3]))
                elif kind == "SITE" and words[0] == "SIZE":
                    library["sites"][name] = (float(words[1]), float(words[3]))
                elif kind == "VIA" and words[0] == "LAYER":
                    library["vias"][name].append(words[1])
        if block is not None:
            raise Unreadable(f"{path} ends inside {block[0]} {block[1]}")
    return library


def signal_pins(master_name, library):
    """Input and output signal pins of a master. A tie cell's pin carries no direction in the kit's LEF."""
    master = library["masters"][master_name]
    inputs, outputs = [], []
    for pin, attributes in master["pins"].items():
        if attributes["use"] in ("POWER", "GROUND"):
            continue
        direction = attributes["direction"]
        if direction is None and master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
            direction = "OUTPUT"
        if direction == "INPUT":
            inputs.append(pin)
        elif direction == "OUTPUT":
            outputs.append(pin)
        else:
            raise Unreadable(f"pin {pin} of {master_name} has the direction {direction}")
    return inputs, outputs


def read_settings(paths):
    """Numeric 'set NAME VALUE' lines of the layout settings, later files taking precedence."""
    values = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"^set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
                if found:
                    values[found.group(1)] = (float(found.group(2)), os.path.relpath(path, REPOSITORY))
    return values


def statements(stream, path, section):
    """Word lists of the statements of a DEF section, read up to its END line."""
    statement = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if not statement and words[0] == "END":
            if words[1:] != [section]:
                raise Unreadable(f"{path}: '{line.strip()}' inside {section}")
            return
        for word in words:
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word)
    raise Unreadable(f"{path} has no complete {section} section")


WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ELEMENT_KEYWORDS = {"SHAPE", "MASK", "STYLE"}
SHAPE_STARTS = {"RECT", "POLYGON", "VIA"}


def parse_net(words, path, wiring):
    """Pins of one net statement and, if asked, the text of each routing element of it."""
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{path}: unexpected '{' '.join(words[:4])}' in NETS")
    pins = []
    position = 2
    while position < len(words) and words[position] == "(":
        try:
            end = words.index(")", position)
        except ValueError:
            raise Unreadable(f"{path}: unclosed connection in net {words[1]}") from None
        if end - position < 3:
            raise Unreadable(f"{path}: short connection in net {words[1]}")
        pins.append((words[position + 1], words[position + 2]))
        position = end + 1
    if not wiring:
        return pins, []

    # A wire runs from + ROUTED to the next clause that is no part of it.
    # Each NEW, and each + RECT, POLYGON or VIA of a special net, starts an element.
    elements = []
    element = None
    in_wire = False
    while position < len(words):
        word = words[position]
        following = words[position + 1] if position + 1 < len(words) else ""
        if word == "+" and following in WIRE_STARTS:
            in_wire = True
            element = [following] if following != "ROUTED" else []
            elements.append(element)
            position += 2
            continue
        if word == "+" and in_wire and following in SHAPE_STARTS:
            element = [following]
            elements.append(element)
            position += 2
            continue
        if word == "+" and following not in ELEMENT_KEYWORDS:
            in_wire = False
            position += 2
            continue
        if in_wire and word == "NEW":
            element = []
            elements.append(element)
        elif in_wire:
            element.append(word)
        position += 1
    return pins, [" ".join(element) for element in elements]


def read_nets(path, wiring=False, special=False):
    """Every net of NETS (and SPECIALNETS if asked) by name with its pins and routing elements,
    and the layers of the vias defined in the DEF."""
    nets = {}
    special_nets = {}
    vias = {}
    seen = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] not in ("VIAS", "NETS", "SPECIALNETS"):
                continue
            section = words[0]
            declared = int(words[1])
            listed = 0
            for statement in statements(stream, path, section):
                listed += 1
                if section == "VIAS":
                    name = statement[1]
                    layers = []
                    for position, word in enumerate(statement):
                        if word == "LAYERS":
                            layers.extend(statement[position + 1:position + 4])
                        elif word in ("RECT", "POLYGON") and statement[position - 1] == "+":
                            layers.append(statement[position + 1])
                    if not layers:
                        raise Unreadable(f"{path}: via {name} names no layer")
                    vias[name] = sorted(set(layers))
                    continue
                if section == "SPECIALNETS" and not special:
                    continue
                pins, elements = parse_net(statement, path, wiring)
                target = nets if section == "NETS" else special_nets
                if statement[1] in target:
                    raise Unreadable(f"{path} lists net {statement[1]} twice in {section}")
                target[statement[1]] = {"pins": pins, "wiring": elements}
            if declared != listed:
                raise Unreadable(f"{path} declares {declared} statements in {section} and lists {listed}")
            seen.add(section)
    if "NETS" not in seen:
        raise Unreadable(f"{path} has no NETS section")
    if special and "SPECIALNETS" not in seen:
        raise Unreadable(f"{path} has no SPECIALNETS section")
    return nets, special_nets, vias


def box_of(origin, orientation, size):
    width, height = size
    if orientation in ROTATED:
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def open_area(box, blockages):
    """Area of a box not covered by any of the blockages, in square DEF units."""
    pieces = [clip(blockage, box) for blockage in blockages]
    pieces = [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]
    xs = sorted({box[0], box[2]} | {value for piece in pieces for value in (piece[0], piece[2])})
    ys = sorted({box[1], box[3]} | {value for piece in pieces for value in (piece[1], piece[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(p[0] <= x0 and x1 <= p[2] and p[1] <= y0 and y1 <= p[3] for p in pieces):
                area += (x1 - x0) * (y1 - y0)
    return area


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def gap(first, second):
    """Manhattan distance between the edges of two boxes, 0 if they touch or overlap."""
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return dx + dy


def load_layout(def_path, library, settings, corner_um=None, settings_paths=SETTINGS):
    """Core, regions, macros, standard cells and spare clusters of a DEF, in DEF units."""
    header = read_def(def_path)
    units = header["units"]
    _, components = read_placements(def_path)

    # core from the rows
    if not header["rows"]:
        raise Unreadable(f"{def_path} has no rows")
    core = [None, None, None, None]
    for site, x, y, count_x, count_y, step_x, step_y in header["rows"]:
        if site not in library["sites"]:
            raise Unreadable(f"site {site} of {def_path} is in no given LEF")
        site_width, site_height = (round(value * units) for value in library["sites"][site])
        corners = (x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height)
        core = [corners[i] if core[i] is None else (min if i < 2 else max)(core[i], corners[i]) for i in range(4)]
    core = tuple(core)

    def setting(name, given=None):
        if given is not None:
            return given, "given"
        if name not in settings:
            listed = ", ".join(os.path.relpath(path, REPOSITORY) for path in settings_paths)
            raise Unreadable(f"no setting {name} in {listed}")
        return settings[name]

    east_band, east_source = setting("east_band")
    corner, corner_source = setting("spare_corner", corner_um)
    halo, halo_source = setting("macro_halo")
    regions = {
        "east band": (core[2] - round(east_band * units), core[1], core[2], core[3]),
        "north-west corner": (core[0], core[3] - round(corner * units), core[0] + round(corner * units), core[3]),
    }
    if regions["north-west corner"][2] > regions["east band"][0]:
        raise Unreadable("the north-west corner reaches into the east band")

    macros, cells, spares = {}, {}, {}
    instances = 0
    for name, (master, status, origin, orientation) in components.items():
        if master not in library["masters"] or library["masters"][master]["size"] is None:
            raise Unreadable(f"master {master} of {name} has no size in the given LEFs")
        if origin is None:
            raise Unreadable(f"{name} is not placed")
        box = box_of(origin, orientation, tuple(round(value * units) for value in library["masters"][master]["size"]))
        if not is_fill(master):
            instances += 1
        if library["masters"][master]["class"] == "BLOCK":
            macros[name] = box
        elif name.startswith(SPARE_PREFIX):
            spares[name] = (master, status, box)
        elif is_standard_cell(master) and not is_fill(master) and not is_tap(master):
            cells[name] = (master, box)
    if not macros:
        raise Unreadable(f"{def_path} holds no macro")

    # standard-cell area: the core less the macros and their halos
    margin = round(halo * units)
    blockages = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in macros.values()]
    areas = {region: open_area(box, blockages) for region, box in regions.items()}
    areas["elsewhere"] = open_area(core, blockages) - sum(areas.values())

    clusters = defaultdict(list)
    for name in spares:
        found = SPARE_NAME.match(name)
        clusters[found.group(1) if found else None].append(name)

    return {
        "path": def_path, "units": units, "core": core, "regions": regions, "areas": areas,
        "sources": {"east_band": (east_band, east_source), "spare_corner": (corner, corner_source),
                    "macro_halo": (halo, halo_source)},
        "macros": macros, "cells": cells, "spares": spares, "clusters": clusters, "instances": instances,
        "components": components,
    }


def cluster_centre(layout, cluster):
    boxes = [layout["spares"][name][2] for name in layout["clusters"][cluster]]
    return (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
            sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))


def region_of(layout, cluster):
    centre = cluster_centre(layout, cluster)
    for region, box in layout["regions"].items():
        if inside(centre, box):
            return region
    return "elsewhere"


def tie_nets(cluster):
    return {f"{cluster}_high", f"{cluster}_low"}


def spare_base(name):
    found = SPARE_NAME.match(name)
    return found.group(2) if found else None


def read_banned(path):
    names = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text.split()) != 1:
                raise Unreadable(f"{path} line {number} is not one master name: '{text}'")
            names.add(text)
    if not names:
        raise Unreadable(f"{path} names no master")
    return names


def nearest_spares(layout, bin_um=10.0):
    """For every standard cell, the gap to the nearest spare cell of a named cluster and that cell's name."""
    size = round(bin_um * layout["units"])
    spares = {name: layout["spares"][name][2] for cluster, names in layout["clusters"].items() if cluster
              for name in names}
    if not spares:
        raise Unreadable("no spare cell of a named cluster")
    bins = defaultdict(list)
    for name, box in spares.items():
        bins[((box[0] + box[2]) // 2 // size, (box[1] + box[3]) // 2 // size)].append((name, box))

    # Cells and spares extend past their bin, so the ring search stops only
    # once the ring is farther out than the best gap by their largest sizes.
    slack = max(max(b[2] - b[0], b[3] - b[1]) for b in spares.values())
    slack += max((max(b[2] - b[0], b[3] - b[1]) for _, b in layout["cells"].values()), default=0)
    limit = max(layout["core"][2] - layout["core"][0], layout["core"][3] - layout["core"][1]) // size + 2

    result = {}
    for name, (_, box) in layout["cells"].items():
        column, row = (box[0] + box[2]) // 2 // size, (box[1] + box[3]) // 2 // size
        best, best_name = None, None
        for ring in range(limit + 1):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for spare, spare_box in bins.get((i, j), ()):
                        distance = gap(box, spare_box)
                        if best is None or distance < best:
                            best, best_name = distance, spare
            if best is not None and best <= ring * size - slack:
                break
        result[name] = (best, best_name)
    return result


def microns(value, units):
    return f"{value / units:.2f}"


def print_figures(layout):
    units = layout["units"]
    clusters = [name for name in layout["clusters"] if name]
    by_type = Counter(spare_base(name) or layout["spares"][name][0] for name in layout["spares"])
    print(f"clusters: {len(clusters)}, spare cells: {len(layout['spares'])}")
    print("spare cells by type: " + (", ".join(f"{base} {count}" for base, count in sorted(by_type.items()))
                                     or "none"))
    for setting, (value, source) in layout["sources"].items():
        print(f"setting {setting}: {value:g} um ({source})")
    for region in REGION_NAMES:
        box = layout["regions"].get(region)
        where = (f" (x {microns(box[0], units)} to {microns(box[2], units)}, "
                 f"y {microns(box[1], units)} to {microns(box[3], units)} um)") if box else ""
        print(f"standard-cell area {in_region(region)}{where}: {layout['areas'][region] / units ** 2:,.0f} um2")


def in_region(region):
    return region if region == "elsewhere" else f"in the {region}"


def named_clusters(layout):
    return {name: cells for name, cells in layout["clusters"].items() if name}


def check_count(layout, library, arguments):
    count = len(named_clusters(layout))
    return count >= arguments.min_clusters, f"{count} clusters, at least {arguments.min_clusters}"


def check_contents(layout, library, arguments):
    clusters = named_clusters(layout)
    faults = [f"{name} is no spare_cNN_<master>_<k> name" for name in layout["clusters"].get(None, [])]
    for cluster, names in sorted(clusters.items()):
        bases = Counter()
        for name in names:
            master = layout["spares"][name][0]
            base = spare_base(name)
            if master != base + SPARE_MASTER_SUFFIX:
                faults.append(f"{name} has the master {master}, not {base}{SPARE_MASTER_SUFFIX}")
            bases[master[:-len(SPARE_MASTER_SUFFIX)] if master.endswith(SPARE_MASTER_SUFFIX) else master] += 1
        if bases != CLUSTER_CELLS:
            wrong = [base for base in sorted(set(bases) | set(CLUSTER_CELLS)) if bases[base] != CLUSTER_CELLS[base]]
            listed = ", ".join(f"{base} {bases[base]} of {CLUSTER_CELLS[base]}" for base in wrong)
            faults.append(f"{cluster} holds {sum(bases.values())} cells: {listed}")
    for fault in faults:
        print(f"cluster cells: {fault}")

    expected = ", ".join(f"{base} {count}" for base, count in CLUSTER_CELLS.items())
    if not clusters:
        return False, "no cluster"
    if faults:
        return False, f"{len(faults)} faults in {len(clusters)} clusters, each must hold {expected} in LVT"
    return True, f"every cluster holds {expected} in LVT"


def check_masters(layout, library, arguments):
    banned = read_banned(arguments.banned)
    flops, barred = [], []
    for name, (master, _, _) in sorted(layout["spares"].items()):
        clocked = any(pin["use"] == "CLOCK" for pin in library["masters"][master]["pins"].values())
        if clocked or master.startswith(FLOP_PREFIXES):
            flops.append(name)
            print(f"spare flop: {name} {master}")
        if master in banned:
            barred.append(name)
            print(f"spare of a banned master: {name} {master}")
    text = (f"flops {len(flops)}, banned masters {len(barred)}, among {len(layout['spares'])} spare cells "
            f"({len(banned)} masters listed in {arguments.banned})")
    return bool(layout["spares"]) and not flops and not barred, text


def check_fixed(layout, library, arguments):
    loose = [name for name, (_, status, _) in sorted(layout["spares"].items()) if status != "FIXED"]
    for name in loose:
        print(f"spare not FIXED: {name} {layout['spares'][name][1]}")
    count = len(layout["spares"])
    return bool(count) and not loose, f"{count - len(loose)} of {count} spare cells FIXED"


def tie_faults(layout, library, nets):
    """Pins of spare cells off the base's ties, and the spare cells they belong to."""
    pin_net = {}
    for net, data in nets.items():
        for pin in data["pins"]:
            if pin[0].startswith(SPARE_PREFIX):
                pin_net[pin] = net
    faults = []
    used = set()
    for cluster, names in sorted(named_clusters(layout).items()):
        own = tie_nets(cluster)
        for name in names:
            inputs, outputs = signal_pins(layout["spares"][name][0], library)
            base = spare_base(name)
            for pin in inputs:
                net = pin_net.get((name, pin))
                if net not in own:
                    faults.append(f"{name} input {pin} on {net or 'no net'}, not {cluster}_high or {cluster}_low")
                    used.add(name)
            for pin in outputs:
                net = pin_net.get((name, pin))
                if base in TIE_CELLS:
                    if net != f"{cluster}_{TIE_CELLS[base]}":
                        faults.append(f"{name} output {pin} on {net or 'no net'}, not {cluster}_{TIE_CELLS[base]}")
                        used.add(name)
                elif net is not None and len(nets[net]["pins"]) > 1:
                    faults.append(f"{name} output {pin} drives {net} ({len(nets[net]['pins'])} pins)")
                    used.add(name)
        for net in sorted(own):
            if net not in nets:
                faults.append(f"{cluster} has no net {net}")
                continue
            for instance, pin in nets[net]["pins"]:
                if instance not in names:
                    faults.append(f"{net} reaches {instance} {pin} outside its cluster")
    return faults, used


def check_ties(layout, library, arguments):
    nets, _, _ = read_nets(layout["path"])
    faults, used = tie_faults(layout, library, nets)
    if arguments.eco:
        return None, (f"not checked on an ECO DEF (--eco), {len(used)} spare cells in use, "
                      f"{len(faults)} pins or nets off the base's ties")
    for fault in faults:
        print(f"spare ties: {fault}")
    if not named_clusters(layout):
        return False, "no cluster"
    if faults:
        return False, f"{len(faults)} faults, every input must be on its cluster's tie nets and every output open"
    return True, "every input on its cluster's tie nets, every output open"


def check_distance(layout, library, arguments):
    units = layout["units"]
    if not layout["cells"]:
        raise Unreadable(f"{layout['path']} holds no standard cell")
    nearest = nearest_spares(layout)
    worst = max(nearest, key=lambda name: nearest[name][0])
    distance, spare = nearest[worst]
    master, box = layout["cells"][worst]
    beyond = sum(value > arguments.max_distance * units for value, _ in nearest.values())
    print(f"standard cells more than {arguments.max_distance:g} um from a cluster: {beyond} of {len(nearest):,}")
    return distance <= arguments.max_distance * units, (
        f"largest {microns(distance, units)} um (edge to edge, Manhattan) from {worst} ({master}) at "
        f"({microns(box[0], units)}, {microns(box[1], units)}) to {spare}, at most {arguments.max_distance:g} um")


def densities(layout):
    """Clusters per um2 of standard-cell area by region, printed once."""
    if "densities" not in layout:
        units = layout["units"]
        counts = Counter(region_of(layout, cluster) for cluster in named_clusters(layout))
        layout["densities"] = {}
        for region in REGION_NAMES:
            area = layout["areas"][region] / units ** 2
            layout["densities"][region] = counts[region] / area if area > 0 else None
            per = f"one per {area / counts[region]:,.0f} um2" if counts[region] else "none"
            print(f"clusters {in_region(region)}: {counts[region]} over {area:,.0f} um2, {per}")
    return layout["densities"]


def density_check(region, limit):
    def check(layout, library, arguments):
        density = densities(layout)
        if not density[region]:
            return False, f"cannot compute, no cluster or no standard-cell area {in_region(region)}"
        most = getattr(arguments, limit)
        return 1.0 / density[region] <= most, (
            f"one cluster per {1.0 / density[region]:,.0f} um2 of standard-cell area {in_region(region)}, "
            f"at most {most:g} um2")
    return check


def check_share(layout, library, arguments):
    share = 100.0 * len(layout["spares"]) / layout["instances"]
    return arguments.share_min <= share <= arguments.share_max, (
        f"{share:.2f}% ({len(layout['spares'])} of {layout['instances']:,} instances, fill and decap not counted), "
        f"{arguments.share_min:g}% to {arguments.share_max:g}%")


ITEMS = [
    ("cluster_count", check_count),
    ("cluster_cells", check_contents),
    ("spare_masters", check_masters),
    ("spare_fixed", check_fixed),
    ("spare_ties", check_ties),
    ("distance", check_distance),
    ("density_east", density_check("east band", "dense_area")),
    ("density_northwest", density_check("north-west corner", "dense_area")),
    ("density_elsewhere", density_check("elsewhere", "base_area")),
    ("spare_share", check_share),
]
ERRORS = (OSError, ValueError, LookupError, TypeError, AttributeError, ZeroDivisionError, Unreadable)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF with the spare clusters")
    parser.add_argument("--lef", nargs="+", help="tech, cell and macro LEFs (default: the kit's under $FLOW_HOME)")
    parser.add_argument("--banned", default="build/kit/banned_cells.txt", help="banned masters, one a line")
    parser.add_argument("--eco", action="store_true", help="a metal-only change's DEF: spares may be in use, "
                                                           "ties and open outputs are not checked")
    parser.add_argument("--settings", action="append",
                        help="layout settings that give east_band, spare_corner and macro_halo, once a file, later "
                             "files taking precedence (default: the block's, then the grade's)")
    parser.add_argument("--corner-um", type=float, help="size of the north-west corner (default: spare_corner)")
    parser.add_argument("--min-clusters", type=int, default=50)
    parser.add_argument("--max-distance", type=float, default=20.0, help="um from a standard cell to a cluster")
    parser.add_argument("--base-area", type=float, default=440.0,
                        help="most um2 of standard-cell area for each cluster outside the dense regions")
    parser.add_argument("--dense-area", type=float, default=220.0,
                        help="most um2 of standard-cell area for each cluster in the east band and north-west corner")
    parser.add_argument("--share-min", type=float, default=1.2, help="percent of instances")
    parser.add_argument("--share-max", type=float, default=2.5, help="percent of instances")
    arguments = parser.parse_args()

    try:
        library = read_lefs(arguments.lef or default_lefs())
        settings_paths = [os.path.abspath(path) for path in arguments.settings or SETTINGS]
        layout = load_layout(arguments.def_file, library, read_settings(settings_paths), arguments.corner_um,
                             settings_paths)
        print_figures(layout)
    except ERRORS as error:
        print(f"FAIL spare_cells: cannot run ({error}) on {arguments.def_file}")
        sys.exit(1)

    # An item that cannot be computed fails, and the others still run.
    results = []
    for name, check in ITEMS:
        try:
            passed, text = check(layout, library, arguments)
        except ERRORS as error:
            passed, text = False, f"cannot compute ({error})"
        results.append((name, "SKIP" if passed is None else "PASS" if passed else "FAIL", text))

    for name, status, text in results:
        print(f"{status} {name}: {text}")
    failed = [name for name, status, _ in results if status == "FAIL"]
    skipped = [name for name, status, _ in results if status == "SKIP"]
    summary = f"{len(results) - len(failed) - len(skipped)} of {len(results)} items passed"
    if failed:
        summary += f", {len(failed)} failed ({', '.join(failed)})"
    if skipped:
        summary += f", {len(skipped)} not checked ({', '.join(skipped)})"
    print(f"{'FAIL' if failed else 'PASS'} spare_cells: {summary} on {arguments.def_file}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
