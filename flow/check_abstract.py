#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py
# Holds the abstract LEF to the GDS and pin order
# ==============================================================================
"""Compare the block's abstract LEF with its GDS and the pin order."""

import argparse
import collections
import pathlib
import sys

import klayout.db as kdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import Checks, read_pin_order  # noqa: E402

# GDS layer numbers of the sky130 routing layers, and their datatypes
LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWN = 20
PIN = 16
LABEL = 5
SIGNAL_LAYER = "met2"
SUPPLY_LAYER = "met5"


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef(path, dbu):
    """Size, pins {name: (use, [(layer, box)])} and obstructions [(layer, box)] of one macro."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    for raw in pathlib.Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif keyword == "USE" and pin:
            pins[pin][0] = words[1]
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = kdb.Box(*(round(float(value) / dbu) for value in words[1:5]))
            if in_obs:
                obstructions.append((layer, box))
            elif pin:
                pins[pin][1].append((layer, box))
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
    return size, pins, obstructions


def gds_pins(top, layout):
    """{(layer, box): set of label names} of the top cell's pin shapes."""
    shapes = {}
    for name, number in LAYERS.items():
        pin_layer = layout.find_layer(number, PIN)
        label_layer = layout.find_layer(number, LABEL)
        if pin_layer is None:
            continue
        boxes = [shape.bbox() for shape in top.shapes(pin_layer).each() if not shape.is_text()]
        for box in boxes:
            shapes[(name, box)] = set()
        if label_layer is None:
            continue
        for shape in top.shapes(label_layer).each():
            if not shape.is_text():
                continue
            point = kdb.Point(shape.text.x, shape.text.y)
            for box in boxes:
                if box.contains(point):
                    shapes[(name, box)].add(shape.text.string)
    return shapes


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def sample(items):
    items = sorted(items)
    return ", ".join(str(item) for item in items[:3]) + (" ..." if len(items) > 3 else "")


def check_pins(checks, lef_pins, shapes):
    lef_shapes = {(layer, box): name for name, (_, rects) in lef_pins.items() for layer, box in rects}
    missing = [f"{name} {layer} {box}" for (layer, box), name in lef_shapes.items() if (layer, box) not in shapes]
    extra = [f"{layer} {box}" for layer, box in shapes if (layer, box) not in lef_shapes]
    checks.report("pin shapes", not missing and not extra,
                  f"{len(lef_shapes)} in the LEF, {len(shapes)} in the GDS"
                  + (f"; not in the GDS: {sample(missing)}" if missing else "")
                  + (f"; not in the LEF: {sample(extra)}" if extra else ""))

    # A label names its shape; unlabelled shapes of a supply strap are allowed
    wrong = []
    for key, labels in shapes.items():
        name = lef_shapes.get(key)
        if name is not None and labels and labels != {name}:
            wrong.append(f"{name} labelled {sorted(labels)}")
    signal = {name for name, (use, _) in lef_pins.items() if use == "SIGNAL"}
    unlabelled = [lef_shapes[key] for key, labels in shapes.items()
                  if not labels and lef_shapes.get(key) in signal]
    labelled = {label for labels in shapes.values() for label in labels}
    absent = set(lef_pins) - labelled
    checks.report("pin labels", not wrong and not unlabelled and not absent,
                  f"{len(labelled)} labels for {len(lef_pins)} pins"
                  + (f"; wrong: {sample(wrong)}" if wrong else "")
                  + (f"; signal shapes without a label: {sample(unlabelled)}" if unlabelled else "")
                  + (f"; pins without a label: {sample(absent)}" if absent else ""))


def check_order(checks, lef_pins, order, size):
    signal = {name: rects for name, (use, rects) in lef_pins.items() if use == "SIGNAL"}
    listed = set(order["south"]) | set(order["north"])
    checks.report("pin list", set(signal) == listed,
                  f"{len(signal)} signal pins in the LEF, {len(listed)} in the pin order"
                  + (f", differing in {sample(set(signal) ^ listed)}" if set(signal) != listed else ""))

    layers = collections.Counter(layer for rects in signal.values() for layer, _ in rects)
    checks.report("pin layer", set(layers) == {SIGNAL_LAYER},
                  f"signal pins on {dict(layers)}")

    for edge, y_edge in (("south", 0), ("north", size[1])):
        names = [name for name in order[edge] if name in signal]
        off = [name for name in names
               if not any(box.bottom <= y_edge <= box.top for _, box in signal[name])]
        centres = [min(box.center().x for _, box in signal[name]) for name in names]
        ordered = all(first < second for first, second in zip(centres, centres[1:]))
        checks.report(f"pins {edge}", not off and ordered,
                      f"{len(names)} pins, {len(off)} off the edge"
                      + (f" ({sample(off)})" if off else "")
                      + ("" if ordered else ", not in the order from west to east"))


def check_pin_access(checks, lef_pins, obstructions, size):
    # A supply pin under an obstruction cannot be reached by the chip's grid,
    # even where its shape agrees with the GDS. The chip joins the straps at
    # the west and east edges.
    straps = [(name, box) for name, (use, rects) in lef_pins.items() if use in ("POWER", "GROUND")
              for layer, box in rects if layer == SUPPLY_LAYER]
    covered = [f"{name} {box}" for name, box in straps
               if any(layer == SUPPLY_LAYER and obs.overlaps(box) for layer, obs in obstructions)]
    checks.report("supply pins clear", bool(straps) and not covered,
                  f"{len(straps)} {SUPPLY_LAYER} strap pins"
                  + (f"; {len(covered)} under an obstruction: {sample(covered)}" if covered else ""))
    short = [f"{name} {box}" for name, box in straps if box.left != 0 or box.right != size[0]]
    checks.report("supply pins at edges", bool(straps) and not short,
                  f"{len(straps)} {SUPPLY_LAYER} strap pins"
                  + (f"; {len(short)} stop short of the west or east edge: {sample(short)}" if short else ""))

    # The abstract writer obstructs the signal layer over the whole outline,
    # pins included. That is printed, not judged.
    signal = [name for name, (use, rects) in lef_pins.items() if use == "SIGNAL"
              if any(any(layer == obs_layer and obs.overlaps(box) for obs_layer, obs in obstructions)
                     for layer, box in rects)]
    print(f"note  {'signal pins':<22} {len(signal)} of "
          f"{sum(1 for use, _ in lef_pins.values() if use == 'SIGNAL')} lie under the {SIGNAL_LAYER} obstruction")


def check_obstructions(checks, top, layout, lef_pins, obstructions, size):
    die = kdb.Box(0, 0, *size)
    outside = [f"{layer} {box}" for layer, box in obstructions if not box.inside(die)]
    checks.report("obstruction area", not outside,
                  f"{len(obstructions)} rectangles" + (f"; outside the die: {sample(outside)}" if outside else ""))

    store = kdb.DeepShapeStore()
    for name, number in LAYERS.items():
        index = layout.find_layer(number, DRAWN)
        extent = top.bbox(index) if index is not None else kdb.Box()
        cover = kdb.Region()
        for layer, box in obstructions:
            if layer == name:
                cover.insert(box)
        for _, rects in lef_pins.values():
            for layer, box in rects:
                if layer == name:
                    cover.insert(box)
        blocked = any(layer == name for layer, _ in obstructions)
        if extent.empty():
            checks.report(f"obstruction {name}", not blocked,
                          "no shapes in the GDS" + (", but blocked in the LEF" if blocked else ""))
            continue

        # Shapes one by one only where the cover leaves part of their extent
        # open, because the SRAMs make that slow
        uncovered = kdb.Region(extent) - cover
        if not uncovered.is_empty():
            uncovered = kdb.Region(top.begin_shapes_rec(index), store) - cover
        checks.report(f"obstruction {name}", uncovered.is_empty(),
                      f"GDS shapes within {extent}"
                      + ("" if uncovered.is_empty() else f"; {uncovered.count()} not covered, "
                         f"within {uncovered.bbox()}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pins", required=True, help="pin order document")
    parser.add_argument("--top", default="struvite_demod")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL: {args.gds} has no cell {args.top}")
        return 1
    size, lef_pins, obstructions = read_lef(args.lef, layout.dbu)

    checks = Checks()
    checks.report("size", size == (top.bbox().width(), top.bbox().height()) and top.bbox().p1 == kdb.Point(0, 0),
                  f"LEF {size}, GDS {top.bbox()} (database units)")
    check_pins(checks, lef_pins, gds_pins(top, layout))
    check_order(checks, lef_pins, read_pin_order(args.pins), size)
    check_pin_access(checks, lef_pins, obstructions, size)
    check_obstructions(checks, top, layout, lef_pins, obstructions, size)

    if checks.failures:
        print(f"FAIL check_abstract: {checks.failures} checks failed for {args.lef}")
        return 1
    print(f"PASS check_abstract: {args.lef} matches {args.gds} and {args.pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
