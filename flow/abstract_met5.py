#!/usr/bin/env python3
# ==============================================================================
# abstract_met5.py
# Opens the abstract's met5 to the supply pins
# ==============================================================================
"""Replace the abstract's met5 obstruction by bands between the supply pins.

The abstract writer obstructs every layer that the block uses over the whole
outline, pins included. On met5 the block draws nothing but its supply
straps, which are its pins and reach the die edge at both ends. The
obstruction is therefore rewritten as horizontal bands across the outline
between the straps, kept one minimum spacing away from every strap, so that a
chip grid can run onto each pin from the west or the east edge.
"""

import argparse
import decimal
import pathlib
import sys

LAYER = "met5"


class Unreadable(Exception):
    pass


def number(text):
    return decimal.Decimal(text)


def layer_spacing(tech_lef, layer):
    """Smallest spacing of a layer, from SPACING or its spacing table."""
    inside = False
    in_table = False
    for raw in pathlib.Path(tech_lef).read_text().splitlines():
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:2] == ["END", layer]:
            break
        elif inside and words[0] == "SPACING":
            return number(words[1])
        elif inside and words[0] == "SPACINGTABLE":
            in_table = True
        elif inside and in_table and words[0] == "WIDTH" and len(words) >= 3:
            return number(words[2])
    raise Unreadable(f"{tech_lef} gives no spacing for {layer}")


def rewrite(lines, spacing):
    size = None
    supply_pins = []
    pin = None
    use = None
    pin_layer = None
    for raw in lines:
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (number(words[1]), number(words[3]))
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER" and pin:
            pin_layer = words[1]
        elif words[0] == "RECT" and pin and pin_layer == LAYER:
            if use not in ("POWER", "GROUND"):
                raise Unreadable(f"signal pin {pin} has a {LAYER} shape")
            supply_pins.append(tuple(number(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if size is None or not supply_pins:
        raise Unreadable(f"no SIZE or no {LAYER} supply pin")

    # Every strap must already span the outline, or a band would end beside a
    # pin that the chip cannot reach.
    width, height = size
    short = [rect for rect in supply_pins if rect[0] != 0 or rect[2] != width]
    if short:
        raise Unreadable(f"{len(short)} {LAYER} supply pins stop short of the die edge, "
                         f"for example x = {short[0][0]} to {short[0][2]}")

    bands = []
    bottom = decimal.Decimal(0)
    for _, low, _, high in sorted(supply_pins, key=lambda rect: rect[1]):
        if low - spacing > bottom:
            bands.append((bottom, low - spacing))
        bottom = max(bottom, high + spacing)
    if bottom < height:
        bands.append((bottom, height))

    output = []
    in_obs = False
    obs_layer = None
    written = False
    replaced = 0
    for raw in lines:
        words = raw.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            obs_layer = words[1]
            if obs_layer == LAYER:
                output.append(raw)
                indent = raw[:len(raw) - len(raw.lstrip())]
                for low, high in bands:
                    output.append(f"{indent} RECT  0 {low} {width} {high} ;")
                written = True
                continue
        elif in_obs and obs_layer == LAYER and words[:1] == ["RECT"]:
            replaced += 1
            continue
        output.append(raw)
    if not written:
        raise Unreadable(f"the abstract has no {LAYER} obstruction to replace")
    return output, len(supply_pins), replaced, len(bands)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract LEF, rewritten in place")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    try:
        spacing = layer_spacing(args.tech_lef, LAYER)
        lines = pathlib.Path(args.lef).read_text().splitlines()
        output, pins, replaced, bands = rewrite(lines, spacing)
    except (OSError, Unreadable, decimal.InvalidOperation, IndexError) as error:
        print(f"FAIL abstract_met5: {error}")
        return 1
    pathlib.Path(args.lef).write_text("\n".join(output) + "\n")
    print(f"abstract_met5: {pins} supply pins on {LAYER}, {replaced} obstruction rectangles "
          f"replaced by {bands} bands, {spacing} um from the pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
