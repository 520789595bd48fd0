#!/usr/bin/env python3
"""Figures of a metal-only change against its base: spare cells used, layers and nets rerouted,
revision tie pins and cells changed."""

import argparse
import re
import sys
from collections import Counter

from common import Unreadable
from retention import compare, read_placements
from spare_cells import (CLUSTER_CELLS, ERRORS, REGION_NAMES, SETTINGS, TIE_CELLS, default_lefs, load_layout,
                         named_clusters, read_lefs, read_nets, read_settings, region_of, signal_pins, spare_base,
                         tie_nets)

REVISION_CELL = re.compile(r"^u_control\.u_ahb_slave\.g_revision\[(\d+)\]\.u_bit\.u_(high|low)$")
REVISION_BITS = 4
ROUTING_WORDS = {"(", ")", "*", "+", "RECT", "POLYGON", "VIA", "SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE",
                 "VIRTUAL", "FIXED", "COVER", "NOSHIELD", "RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN",
                 "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
LISTED = 40


def spare_usage(layout, nets, library):
    """Each spare cell in use on the given nets, with the pins that make it so.

    A logic cell is in use when a pin is on a net other than its cluster's tie
    nets or its output drives another pin. A tie cell is in use when its output
    leaves its own tie net or that net reaches a cell outside the cluster."""
    pin_net = {}
    for net, data in nets.items():
        for pin in data["pins"]:
            pin_net[pin] = net
    used = {}
    for cluster, names in named_clusters(layout).items():
        own = tie_nets(cluster)
        for name in names:
            base = spare_base(name)
            inputs, outputs = signal_pins(layout["spares"][name][0], library)
            reasons = []
            for pin in inputs + outputs:
                net = pin_net.get((name, pin))
                if net is not None and net not in own:
                    reasons.append(f"{pin} on {net}")
            for pin in outputs:
                net = pin_net.get((name, pin))
                if net is None or net not in own:
                    continue
                others = [other for other in nets[net]["pins"] if other != (name, pin)]
                if base in TIE_CELLS:
                    if net != f"{cluster}_{TIE_CELLS[base]}":
                        reasons.append(f"{pin} on {net}")
                    others = [other for other in others if other[0] not in names]
                if others:
                    listed = ", ".join(f"{instance} {other}" for instance, other in others[:3])
                    reasons.append(f"{pin} drives {listed}{' and more' if len(others) > 3 else ''}")
            if reasons:
                used[name] = reasons
    return used


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if i == 0 else str(value).rjust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def section_spares(base, change):
    layout, library = base["layout"], base["library"]
    clusters = named_clusters(layout)
    if not clusters:
        raise Unreadable(f"{layout['path']} holds no spare cluster")
    in_base = spare_usage(layout, base["nets"], library)
    used = spare_usage(layout, change["nets"], library)
    missing = sorted(name for name in layout["spares"] if name not in change["components"])
    if missing:
        raise Unreadable(f"{len(missing)} spare cells of the base are not in the change, first {missing[0]}")

    region = {cluster: region_of(layout, cluster) for cluster in clusters}
    placed_type, used_type = Counter(), Counter()
    placed_region, used_region = Counter(), Counter()
    for cluster, names in clusters.items():
        for name in names:
            base_name = spare_base(name)
            placed_type[base_name] += 1
            placed_region[region[cluster]] += 1
            if name in used:
                used_type[base_name] += 1
                used_region[region[cluster]] += 1
    unnamed = len(layout["clusters"].get(None, []))

    lines = [f"Spare cells: {len(clusters)} clusters, {sum(placed_type.values())} cells placed, "
             f"{len(used)} used, {sum(placed_type.values()) - len(used)} left"]
    if unnamed:
        lines.append(f"{unnamed} cells named spare_ that are no spare_cNN_<master>_<k> are left out")
    lines.append(f"in use in the base already: {len(in_base)}")
    lines.append("")
    order = list(CLUSTER_CELLS) + sorted(set(placed_type) - set(CLUSTER_CELLS))
    rows = [[kind, placed_type[kind], used_type[kind], placed_type[kind] - used_type[kind]] for kind in order]
    rows.append(["total", sum(placed_type.values()), len(used), sum(placed_type.values()) - len(used)])
    lines += table(["type", "placed", "used", "left"], rows)
    lines.append("")
    rows = [[name, sum(1 for r in region.values() if r == name), placed_region[name], used_region[name],
             placed_region[name] - used_region[name]] for name in REGION_NAMES]
    lines += table(["region", "clusters", "placed", "used", "left"], rows)
    if used:
        lines.append("")
        lines.append("used spare cells:")
        for name in sorted(used):
            cluster = re.match(r"^(spare_c\d+)_", name).group(1)
            lines.append(f"  {name} ({region[cluster]}): {'; '.join(used[name])}")
    if in_base:
        lines.append("")
        lines.append("spare cells in use in the base:")
        lines += [f"  {name}: {'; '.join(reasons)}" for name, reasons in sorted(in_base.items())]
    return lines


def element_layers(text, layer_names, vias, net):
    layers = set()
    words = text.split()
    for position, word in enumerate(words):
        if word in vias:
            layers.update(vias[word])
        elif word in layer_names:
            layers.add(word)
        elif word in ROUTING_WORDS or re.fullmatch(r"-?\d+", word) or words[position - 1] == "TAPERRULE":
            continue
        else:
            # An unknown word may be a via, whose layers would be missed.
            raise Unreadable(f"cannot read '{word}' in the routing of {net}: '{text}'")
    return layers


def routing_difference(base, change):
    """Per net, the routing elements removed and added, over NETS and SPECIALNETS."""
    differences = {}
    for kind in ("nets", "special"):
        before, after = base[kind], change[kind]
        for net in set(before) | set(after):
            old = Counter(before[net]["wiring"]) if net in before else Counter()
            new = Counter(after[net]["wiring"]) if net in after else Counter()
            if old != new:
                differences[net] = (old - new, new - old)
    return differences


def section_layers(base, change, differences):
    layer_names = set(base["library"]["layers"])
    vias = dict(base["library"]["vias"])
    for side in (base, change):
        for name, layers in side["vias"].items():
            if name in vias and sorted(set(vias[name])) != layers:
                raise Unreadable(f"via {name} has other layers in {side['path']} than in the LEF")
            vias[name] = layers
    removed, added = Counter(), Counter()
    for net, (old, new) in differences.items():
        for elements, count in ((old, removed), (new, added)):
            for text, times in elements.items():
                for layer in element_layers(text, layer_names, vias, net):
                    count[layer] += times

    order = base["library"]["layers"]
    layers = sorted(set(removed) | set(added), key=order.index)
    lines = [f"Layers changed: mask count {len(layers)}" + (f" ({' '.join(layers)})" if layers else "")]
    if layers:
        lines.append("")
        lines += table(["layer", "wires and vias removed", "added"], [[layer, removed[layer], added[layer]]
                                                                     for layer in layers])
        lines.append("A via counts on its cut layer and on the metal layers of its enclosures.")
    return lines


def section_nets(base, change, differences):
    lines = [f"Nets rerouted: {len(differences)}"]
    only_base = sorted(set(base["nets"]) - set(change["nets"]))
    only_change = sorted(set(change["nets"]) - set(base["nets"]))
    for net in sorted(differences):
        note = " (base only)" if net in only_base else " (change only)" if net in only_change else ""
        lines.append(f"  {net}{note}")
    connected = sorted(net for net in set(base["nets"]) | set(change["nets"])
                       if sorted(base["nets"].get(net, {"pins": []})["pins"])
                       != sorted(change["nets"].get(net, {"pins": []})["pins"]))
    lines.append("")
    lines.append(f"Nets whose pins changed: {len(connected)} ({len(only_change)} new, {len(only_base)} removed)")
    lines += [f"  {net}" for net in connected]
    moved_only = sorted(set(differences) - set(connected))
    lines.append("")
    lines.append(f"Nets rerouted with the same pins: {len(moved_only)}")
    lines += [f"  {net}" for net in moved_only]
    return lines


def revision_cells(components):
    found = {}
    for name, placement in components.items():
        match = REVISION_CELL.match(name.replace("\\", ""))
        if match:
            found[(int(match.group(1)), match.group(2))] = (name, placement[0])
    return found


def section_revision(base, change):
    library = base["library"]
    cells = revision_cells(base["components"])
    expected = {(bit, side) for bit in range(REVISION_BITS) for side in ("high", "low")}
    if set(cells) != expected:
        missing = sorted(expected - set(cells))
        raise Unreadable(f"the base lacks revision tie cells {', '.join(f'{bit} {side}' for bit, side in missing)}")
    if set(revision_cells(change["components"])) != expected:
        raise Unreadable("the change lacks a revision tie cell")

    # The change may move the loads rather than the tie pin, so a pin counts
    # as changed when its net's name or its loads differ.
    def pin_nets(nets):
        return {pin: net for net, data in nets.items() for pin in data["pins"]}

    def loads(nets, net, pin):
        if net is None:
            return []
        return sorted(f"{instance} {other}" for instance, other in nets[net]["pins"] if (instance, other) != pin)

    before, after = pin_nets(base["nets"]), pin_nets(change["nets"])
    rows, details = [], []
    for bit, side in sorted(expected):
        name, master = cells[(bit, side)]
        _, outputs = signal_pins(master, library)
        for pin in outputs:
            old, new = before.get((name, pin)), after.get((name, pin))
            old_loads, new_loads = loads(base["nets"], old, (name, pin)), loads(change["nets"], new, (name, pin))
            changed = old != new or old_loads != new_loads
            rows.append([f"g_revision[{bit}].u_{side}", pin, old or "open", len(old_loads), new or "open",
                         len(new_loads), "changed" if changed else "same"])
            if changed:
                details.append(f"  g_revision[{bit}].u_{side} {pin}: {old or 'open'} to "
                               f"{', '.join(old_loads) or 'no load'} became {new or 'open'} to "
                               f"{', '.join(new_loads) or 'no load'}")
    lines = [f"Revision tie cells: {len(details)} pins changed net or loads"]
    lines += table(["cell", "pin", "base net", "loads", "change net", "loads", ""], rows)
    return lines + details


def section_cells(base, change):
    kinds, added, _ = compare(base["components"], change["components"])
    counts = Counter(kinds.values())
    lines = [f"Cells (fill, taps, spares and macros included): added {len(added)}, removed {counts['removed']}, "
             f"moved {counts['moved']}, resized {counts['resized']}"]
    changed = sorted((kind, name) for name, kind in kinds.items() if kind != "retained")
    changed += [("added", name) for name in added]
    for kind, name in changed[:LISTED]:
        lines.append(f"  {kind}: {name}")
    if len(changed) > LISTED:
        lines.append(f"  and {len(changed) - LISTED} more")
    return lines


def read_side(path, library, settings, with_layout):
    side = {"path": path, "library": library}
    if with_layout:
        side["layout"] = load_layout(path, library, settings)
        side["components"] = side["layout"]["components"]
    else:
        _, side["components"] = read_placements(path)
    side["nets"], side["special"], side["vias"] = read_nets(path, wiring=True, special=True)
    return side


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def", help="routed DEF of the base revision")
    parser.add_argument("change_def", help="routed DEF of the metal-only change")
    parser.add_argument("--lef", nargs="+", help="tech, cell and macro LEFs (default: the kit's under $FLOW_HOME)")
    parser.add_argument("--report", help="text report to write as well")
    arguments = parser.parse_args()

    lines = [f"Metal-only change {arguments.change_def} against its base {arguments.base_def}", ""]
    try:
        library = read_lefs(arguments.lef or default_lefs())
        base = read_side(arguments.base_def, library, read_settings(SETTINGS), True)
        change = read_side(arguments.change_def, library, None, False)
        differences = routing_difference(base, change)
    except ERRORS as error:
        print(f"meco_figures: cannot read the DEFs ({error})")
        sys.exit(1)

    # A section that cannot be computed says so in place of its figures.
    sections = [
        ("spare cells", lambda: section_spares(base, change)),
        ("layers", lambda: section_layers(base, change, differences)),
        ("nets", lambda: section_nets(base, change, differences)),
        ("revision tie cells", lambda: section_revision(base, change)),
        ("cells", lambda: section_cells(base, change)),
    ]
    missed = []
    for title, build in sections:
        try:
            lines += build()
        except ERRORS as error:
            missed.append(title)
            lines.append(f"{title[0].upper()}{title[1:]}: not computed ({error})")
        lines.append("")

    if missed:
        lines.append(f"meco_figures: {len(sections) - len(missed)} of {len(sections)} sections computed, "
                     f"not computed: {', '.join(missed)}")
    else:
        lines.append(f"meco_figures: {len(sections)} of {len(sections)} sections computed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
