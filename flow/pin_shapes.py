#!/usr/bin/env python3
# ==============================================================================
# pin_shapes.py
# Draws the block's pin shapes as metal
# ==============================================================================
"""Copy the top cell's pin shapes (datatype 16) to drawn metal (datatype 20).

The merged GDS holds the block's pins on the pin purpose only. The chip's
router and the DRC deck read drawn metal, so a wire from outside could stop
short of a pin. The copy adds only what the drawn layer does not cover yet, so
a second run changes nothing.
"""

import argparse
import sys

import klayout.db as kdb

PIN_DATATYPE = 16
DRAWN_DATATYPE = 20
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="GDS file, rewritten in place")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        print(f"FAIL: {args.gds} has no single top cell")
        return 1

    added = 0
    for name, number in METAL_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawn_layer = layout.layer(number, DRAWN_DATATYPE)
        count = 0
        # Only the top cell's own pins; the SRAMs keep theirs.
        for shape in top.shapes(pin_layer).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                continue
            pin = kdb.Region(shape.polygon)
            box = pin.bbox()
            drawn = kdb.Region(top.begin_shapes_rec_touching(drawn_layer, box))
            missing = pin - drawn
            if missing.is_empty():
                continue
            top.shapes(drawn_layer).insert(missing)
            count += 1
        if count:
            print(f"{name}: {count} pin shapes drawn")
        added += count

    layout.write(args.gds)
    print(f"{added} pin shapes added to {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
