#!/usr/bin/env python3
# ==============================================================================
# mask_changes.py
# Masks changed between two routed DEFs
# ==============================================================================
"""Compare the routing of two DEFs of one block, layer by layer.

A layer's mask changes when any net's wires or vias on it differ. A via
counts on its cut layer and on both metal layers that enclose it. The cells
(COMPONENTS) and pins must be equal, since a metal-only change keeps the
base layers, and every layer given with --frozen must be unchanged.
"""

import argparse
import collections
import re
import sys

ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def cut_layers(lef_files):
    """Layers of every via defined in the LEF files, by via name."""
    cut = set()
    vias = {}
    for path in lef_files:
        name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and name is None:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "CUT":
                    cut.add(layer)
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = []
                elif name and words[0] == "LAYER":
                    vias[name].append(words[1])
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return vias, cut


def read_def(path):
    """Sections of a DEF: components, pins, vias and the wiring of each net."""
    design = {"COMPONENTS": [], "PINS": [], "VIAS": {}, "NETS": {}, "SPECIALNETS": {}}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] in design and len(words) >= 2 and words[-1] == ";":
                    section = words[0]
                elif words[0] == "DIEAREA":
                    design["DIEAREA"] = stripped
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if entry:
                    raise SystemExit(f"mask_changes: unfinished entry at the end of {section} in {path}")
                section = None
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                entry = []
                if not text.startswith("- "):
                    raise SystemExit(f"mask_changes: unparsed line in {section} of {path}: {text[:80]}")
                store(design, section, text)
    if section is not None or entry:
        raise SystemExit(f"mask_changes: {path} ends inside {section}")
    if "DIEAREA" not in design:
        raise SystemExit(f"mask_changes: {path} has no DIEAREA")
    return design


def store(design, section, text):
    words = text.split()
    name = words[1]
    if section in ("COMPONENTS", "PINS"):
        design[section].append(text)
    elif section == "VIAS":
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        design["VIAS"][name] = list(match.groups()) if match else []
    else:
        design[section][name] = pieces(words)


def pieces(words):
    """Each wire or via of a net as (layer, text), with via names kept."""
    result = []
    current = None
    for index, word in enumerate(words):
        following = words[index + 1] if index + 1 < len(words) else ""
        if word in ROUTE_WORDS:
            current = []
            result.append(current)
        elif word == "+" and following not in ("SHAPE", "MASK", "STYLE"):
            current = None
        elif current is not None and word != ";":
            current.append(word)
    return [(piece[0], " ".join(piece[1:])) for piece in result if piece]


def layer_counts(design, via_layers):
    """A counter of (net, piece) for every layer that a piece touches."""
    counts = collections.defaultdict(collections.Counter)
    for section in ("NETS", "SPECIALNETS"):
        for net, net_pieces in design[section].items():
            for layer, text in net_pieces:
                counts[layer][(section, net, text)] += 1
                for word in text.split():
                    if word in via_layers:
                        for via_layer in via_layers[word]:
                            counts[via_layer][(section, net, word, text)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--frozen", nargs="*", default=[])
    arguments = parser.parse_args()

    vias, cut = cut_layers(arguments.lef)
    before = read_def(arguments.before)
    after = read_def(arguments.after)
    via_layers = dict(vias)
    via_layers.update(before["VIAS"])
    via_layers.update(after["VIAS"])

    failed = []
    if before["DIEAREA"] != after["DIEAREA"]:
        failed.append("the die area differs")
    if sorted(before["COMPONENTS"]) != sorted(after["COMPONENTS"]):
        changed = set(before["COMPONENTS"]) ^ set(after["COMPONENTS"])
        failed.append(f"{len(changed)} component entries differ, so the base layers change")
    if sorted(before["PINS"]) != sorted(after["PINS"]):
        failed.append("the pins differ")

    counts_before = layer_counts(before, via_layers)
    counts_after = layer_counts(after, via_layers)
    layers = sorted(set(counts_before) | set(counts_after))
    print(f"{'layer':<8} {'kind':<6} {'nets changed':>12}")
    changed_layers = []
    for layer in layers:
        difference = (counts_before[layer] - counts_after[layer]) + (counts_after[layer] - counts_before[layer])
        nets = {key[:2] for key in difference}
        kind = "cut" if layer in cut else "wire"
        print(f"{layer:<8} {kind:<6} {len(nets):>12}")
        if nets:
            changed_layers.append(layer)
            if layer in arguments.frozen:
                failed.append(f"frozen layer {layer} changed on {len(nets)} nets")

    missing = [layer for layer in arguments.frozen if layer not in layers]
    if missing:
        failed.append(f"no wiring on frozen layers {' '.join(missing)}, so they cannot be compared")
    print("masks changed: " + (" ".join(changed_layers) if changed_layers else "none"))
    for message in failed:
        print(f"FAIL: {message}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
