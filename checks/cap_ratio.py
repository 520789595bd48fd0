#!/usr/bin/env python3
"""Wire capacitance of the updated kit over the platform's, by layer, on the frozen routed nets and in the placement RC."""

import argparse
import re
import sys

from common import Unreadable

EXPECTED = {"M2": 1.08, "M3": 1.08, "M4": 1.08, "M5": 1.08, "M6": 1.05, "M7": 1.05}

# A net counts for the layer that carries at least 90% of its wire length.
# The other 10% may lie on a layer scaled by anything from 1.00 (M1) to 1.08,
# so a group's ratio can stray from its layer's factor by 0.1 x 0.08 = 0.008
# at most. That still keeps 1.05 and 1.08 apart, and 1.00 far outside.
DOMINANT_SHARE = 0.90
TOLERANCE = 0.008
MINIMUM_NETS = 10

# The placement RC is written with nine significant digits.
SET_RC_TOLERANCE = 1e-6


def read_table(path):
    rules = None
    layers = None
    nets = {}
    ended = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "rules":
                rules = words[1]
            elif words[0] == "net":
                layers = words[2:]
            elif words[0] == "end":
                ended = int(words[1])
            elif layers is None or len(words) != len(layers) + 2:
                raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
            else:
                nets[words[0]] = (float(words[1]), [float(value) for value in words[2:]])
    if ended != len(nets) or not nets:
        raise Unreadable(f"{path} is cut short or holds no nets")
    return rules, layers, nets


def extracted_ratios(reference_path, updated_path):
    reference_rules, layers, reference = read_table(reference_path)
    updated_rules, updated_layers, updated = read_table(updated_path)
    if updated_layers != layers or set(updated) != set(reference):
        raise Unreadable("the two extractions do not cover the same nets and layers")
    for net, (_, lengths) in reference.items():
        if updated[net][1] != lengths:
            raise Unreadable(f"net {net} has other wires in the two extractions")

    groups = {layer: [0, 0.0, 0.0] for layer in EXPECTED}
    for net, (capacitance, lengths) in reference.items():
        total = sum(lengths)
        if total <= 0:
            continue
        for layer in EXPECTED:
            if lengths[layers.index(layer)] >= DOMINANT_SHARE * total:
                group = groups[layer]
                group[0] += 1
                group[1] += capacitance
                group[2] += updated[net][0]
    print(f"extracted: {reference_rules} against {updated_rules}, {len(reference):,} routed nets")
    print("layer   nets   platform fF   updated fF   ratio   expected")

    failures = []
    for layer, (count, before, after) in groups.items():
        expected = EXPECTED[layer]
        if count < MINIMUM_NETS or before <= 0:
            print(f"{layer:5} {count:6}   too few nets")
            failures.append(f"{layer} has {count} nets with {DOMINANT_SHARE:.0%} of their wire on it, fewer than {MINIMUM_NETS}")
            continue
        ratio = after / before
        print(f"{layer:5} {count:6} {before:13.1f} {after:12.1f}  {ratio:.4f}   {expected:.2f}")
        if abs(ratio - expected) > TOLERANCE:
            failures.append(f"{layer} extracted ratio {ratio:.4f}, expected {expected:.2f} within {TOLERANCE}")
    return failures


SET_LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")


def read_set_rc(path):
    layers = {}
    others = []
    with open(path) as stream:
        for line in stream:
            match = SET_LAYER_RC.match(line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            elif line.strip() and not line.lstrip().startswith("#"):
                others.append(line.strip())
    if not layers:
        raise Unreadable(f"{path} sets no layer RC")
    return layers, others


def placement_ratios(reference_path, updated_path):
    reference, reference_others = read_set_rc(reference_path)
    updated, updated_others = read_set_rc(updated_path)
    failures = []
    if set(reference) != set(updated):
        failures.append("the two placement RC files set other layers")
    if reference_others != updated_others:
        failures.append("the placement RC files differ outside set_layer_rc -layer (set_wire_rc or vias)")

    print(f"placement RC: {reference_path} against {updated_path}")
    print("layer   resistance   platform cap   updated cap   ratio   expected")
    for layer in sorted(set(reference) & set(updated), key=lambda name: (len(name), name)):
        (resistance, before), (new_resistance, after) = reference[layer], updated[layer]
        expected = EXPECTED.get(layer, 1.0)
        ratio = after / before
        print(f"{layer:5}  {'same' if new_resistance == resistance else 'CHANGED':>11}  {before:13.6g} {after:13.6g}  {ratio:.4f}   {expected:.2f}")
        if new_resistance != resistance:
            failures.append(f"{layer} placement resistance changed")
        if abs(ratio - expected) > SET_RC_TOLERANCE * expected:
            failures.append(f"{layer} placement RC ratio {ratio:.6f}, expected {expected:.2f}")
    for layer in EXPECTED:
        if layer not in updated:
            failures.append(f"{layer} has no placement RC")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", nargs=2, required=True, metavar=("PLATFORM", "UPDATED"),
                        help="capacitance and wire length of every net, extracted with each set of rules")
    parser.add_argument("--set-rc", nargs=2, required=True, metavar=("PLATFORM", "UPDATED"),
                        help="the placement RC files")
    arguments = parser.parse_args()

    try:
        failures = extracted_ratios(*arguments.tables)
        failures += placement_ratios(*arguments.set_rc)
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL cap_ratio: cannot run ({error})")
        sys.exit(1)

    for failure in failures:
        print(f"FAIL cap_ratio: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS cap_ratio: extracted M2 to M5 at 1.08 and M6, M7 at 1.05 within {TOLERANCE}, "
          f"nets with {DOMINANT_SHARE:.0%} of their wire on one layer, and the placement RC exactly")


main()
