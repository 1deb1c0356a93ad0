#!/usr/bin/env python3
# ==============================================================================
# abstract_compare.py
# Holds the abstract LEF to a released abstract
# ==============================================================================
"""Write, compare or alter the summary of the block's abstract LEF.

The summary holds what a chip that placed an earlier release relies on: the
macro's outline, every pin with its direction, use, layers and rectangles,
the pin order along each edge and the met5 straps of the supply pins. Values
are kept as written, in microns, and compared as exact decimals.
"""

import argparse
import collections
import decimal
import hashlib
import pathlib
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
STRAP_LAYER = "met5"
EDGES = ("south", "north", "west", "east")

# Manufacturing grid of sky130, the step of the self-test's alterations
GRID = decimal.Decimal("0.005")


class Unreadable(Exception):
    pass


def number(word, where):
    try:
        value = decimal.Decimal(word)
    except decimal.InvalidOperation:
        raise Unreadable(f"{where}: '{word}' is not a number") from None
    if not value.is_finite():
        raise Unreadable(f"{where}: '{word}' is not a number")
    return value


def text(value):
    return format(value.normalize(), "f")


def rect_text(rect):
    return " ".join(text(value) for value in rect)


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
class Abstract:
    """The compared part of one macro: outline, pins and their shapes."""

    def __init__(self, name):
        self.name = name
        self.block_class = None
        self.foreign = None
        self.origin = (decimal.Decimal(0), decimal.Decimal(0))
        self.size = None
        self.pins = {}

    def add_pin(self, name):
        if name in self.pins:
            raise Unreadable(f"pin {name} is given twice")
        self.pins[name] = {"direction": "-", "use": "SIGNAL", "shapes": []}

    def check(self):
        if self.size is None:
            raise Unreadable(f"macro {self.name} has no SIZE")
        if not self.pins:
            raise Unreadable(f"macro {self.name} has no pins")
        for name, pin in self.pins.items():
            if not pin["shapes"]:
                raise Unreadable(f"pin {name} has no rectangle")

    def is_strap(self, name, layer):
        return self.pins[name]["use"] in SUPPLY_USES and layer == STRAP_LAYER

    def edges_of(self, rect):
        width, height = self.size
        left, bottom, right, top = rect
        touched = []
        if bottom <= 0 <= top:
            touched.append("south")
        if bottom <= height <= top:
            touched.append("north")
        if left <= 0 <= right:
            touched.append("west")
        if left <= width <= right:
            touched.append("east")
        return touched

    def order(self):
        """{edge: [pin names]} of the pins other than straps, by position."""
        positions = {edge: {} for edge in EDGES}
        for name, pin in self.pins.items():
            for layer, rect in pin["shapes"]:
                if self.is_strap(name, layer):
                    continue
                for edge in self.edges_of(rect):
                    along = (rect[0] + rect[2]) / 2 if edge in ("south", "north") else (rect[1] + rect[3]) / 2
                    known = positions[edge].get(name)
                    positions[edge][name] = along if known is None else min(known, along)
        return {edge: [name for name, _ in sorted(places.items(), key=lambda item: (item[1], item[0]))]
                for edge, places in positions.items()}


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        lines = pathlib.Path(path).read_text().splitlines()
        body = "\n".join(line.split("#", 1)[0] for line in lines)
        self.items = re.findall(r'"[^"]*"|;|[^\s;]+', body)
        self.position = 0

    def next(self, where):
        if self.position >= len(self.items):
            raise Unreadable(f"file ends inside {where}")
        self.position += 1
        return self.items[self.position - 1]

    def statement(self, where):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.next(where)
            if word == ";":
                return words
            words.append(word)

    def done(self):
        return self.position >= len(self.items)


def read_port(tokens, abstract, pin_name):
    where = f"a PORT of pin {pin_name}"
    layer = None
    while True:
        word = tokens.next(where)
        if word == "END":
            return
        words = [word] + tokens.statement(where)
        if words[0] == "LAYER":
            layer = words[1] if len(words) > 1 else None
        elif words[0] == "RECT":
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None or len(values) != 4:
                raise Unreadable(f"{where}: unreadable RECT {' '.join(words[1:])}")
            left, bottom, right, top = (number(value, where) for value in values)
            rect = (min(left, right), min(bottom, top), max(left, right), max(bottom, top))
            abstract.pins[pin_name]["shapes"].append((layer, rect))
        elif words[0] in ("POLYGON", "VIA"):
            raise Unreadable(f"{where}: {words[0]} shapes are not compared, only RECT")


def read_pin(tokens, abstract, name):
    where = f"pin {name}"
    abstract.add_pin(name)
    while True:
        word = tokens.next(where)
        if word == "END":
            closing = tokens.next(where)
            if closing != name:
                raise Unreadable(f"{where} is closed by END {closing}")
            return
        if word == "PORT":
            read_port(tokens, abstract, name)
            continue
        # Antenna figures follow the routing below the pin and are not compared
        words = [word] + tokens.statement(where)
        if words[0] == "DIRECTION" and len(words) > 1:
            abstract.pins[name]["direction"] = words[1]
        elif words[0] == "USE" and len(words) > 1:
            abstract.pins[name]["use"] = words[1]


def read_macro(tokens, name):
    where = f"macro {name}"
    abstract = Abstract(name)
    while True:
        word = tokens.next(where)
        if word == "END":
            closing = tokens.next(where)
            if closing != name:
                raise Unreadable(f"{where} is closed by END {closing}")
            return abstract
        if word == "PIN":
            read_pin(tokens, abstract, tokens.next(where))
            continue
        if word == "OBS":
            # Obstructions follow the cells and wires below and may change
            # between releases, so they are skipped
            while True:
                word = tokens.next(f"the obstructions of {where}")
                if word == "END":
                    break
                if word != ";":
                    tokens.statement(f"the obstructions of {where}")
            continue
        words = [word] + tokens.statement(where)
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"{where}: unreadable SIZE {' '.join(words[1:])}")
            abstract.size = (number(words[1], where), number(words[3], where))
        elif words[0] == "ORIGIN" and len(words) == 3:
            abstract.origin = (number(words[1], where), number(words[2], where))
        elif words[0] == "CLASS":
            abstract.block_class = " ".join(words[1:])
        elif words[0] == "FOREIGN":
            abstract.foreign = " ".join(words[1:])


def read_lef(path, wanted=None):
    """The macro named wanted, or the only macro, of a LEF file."""
    try:
        tokens = Tokens(path)
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    macros = {}
    while not tokens.done():
        word = tokens.next("the library")
        if word == "MACRO":
            name = tokens.next("the library")
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            if tokens.next("the library") == "LIBRARY":
                break
        elif word != ";":
            tokens.statement("the library")
    if wanted is not None:
        if wanted not in macros:
            raise Unreadable(f"{path} has no macro {wanted}")
        abstract = macros[wanted]
    elif len(macros) == 1:
        abstract = next(iter(macros.values()))
    else:
        raise Unreadable(f"{path} holds {len(macros)} macros, and none is named")
    abstract.check()
    return abstract


# ------------------------------------------------------------------------------
# Summary file
# ------------------------------------------------------------------------------
def summary_lines(abstract):
    lines = [
        f"macro    {abstract.name}",
        f"class    {abstract.block_class or '-'}",
        f"foreign  {abstract.foreign or '-'}",
        f"origin   {rect_text(abstract.origin)}",
        f"size     {rect_text(abstract.size)}",
        "",
        "# kind   pin                 direction  use      layer  left       bottom     right      top",
    ]
    for name, pin in abstract.pins.items():
        for layer, rect in sorted(pin["shapes"], key=lambda shape: (shape[0], shape[1][1], shape[1][0])):
            kind = "strap" if abstract.is_strap(name, layer) else "pin"
            coordinates = " ".join(f"{text(value):<10}" for value in rect).rstrip()
            lines.append(f"{kind:<8} {name:<19} {pin['direction']:<10} {pin['use']:<8} {layer:<6} {coordinates}")
    lines += ["", "# kind   edge   position  pin"]
    for edge, names in abstract.order().items():
        for position, name in enumerate(names, 1):
            lines.append(f"order    {edge:<6} {position:>8}  {name}")
    return lines


def read_summary(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    if not lines or not lines[0].startswith("# Generated by flow/abstract_compare.py"):
        raise Unreadable(f"{path} is not a summary written by flow/abstract_compare.py")
    abstract = None
    order = {edge: [] for edge in EDGES}
    for count, line in enumerate(lines, 1):
        where = f"{path} line {count}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 2:
            abstract = Abstract(words[1])
            continue
        if abstract is None:
            raise Unreadable(f"{where}: no macro line before '{line}'")
        if words[0] == "class" and len(words) >= 2:
            abstract.block_class = None if words[1:] == ["-"] else " ".join(words[1:])
        elif words[0] == "foreign" and len(words) >= 2:
            abstract.foreign = None if words[1:] == ["-"] else " ".join(words[1:])
        elif words[0] == "origin" and len(words) == 3:
            abstract.origin = tuple(number(value, where) for value in words[1:])
        elif words[0] == "size" and len(words) == 3:
            abstract.size = tuple(number(value, where) for value in words[1:])
        elif words[0] in ("pin", "strap") and len(words) == 9:
            _, name, direction, use, layer = words[:5]
            if name not in abstract.pins:
                abstract.add_pin(name)
            abstract.pins[name].update(direction=direction, use=use)
            abstract.pins[name]["shapes"].append((layer, tuple(number(value, where) for value in words[5:])))
        elif words[0] == "order" and len(words) == 4 and words[1] in order:
            if int(words[2]) != len(order[words[1]]) + 1:
                raise Unreadable(f"{where}: position {words[2]} is out of sequence")
            order[words[1]].append(words[3])
        else:
            raise Unreadable(f"{where}: unparsed line '{line}'")
    if abstract is None:
        raise Unreadable(f"{path} holds no macro")
    abstract.check()
    if order != abstract.order():
        raise Unreadable(f"{path}: the order lines do not follow from the pin lines")
    return abstract


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def describe(before, after):
    """How one shape became another."""
    (old_layer, old), (new_layer, new) = before, after
    notes = []
    if old_layer != new_layer:
        notes.append(f"on {new_layer}, was {old_layer}")
    if (old[2] - old[0], old[3] - old[1]) != (new[2] - new[0], new[3] - new[1]):
        notes.append("resized")
    elif old != new:
        notes.append(f"moved by {text(new[0] - old[0])} {text(new[1] - old[1])}")
    return ", ".join(notes)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0) if width >= 0 and height >= 0 else -1


def compare_shapes(reference, new, name):
    """Differences in the shapes of one pin, each lost shape paired with its likely successor."""
    def label(shape):
        return "strap" if reference.is_strap(name, shape[0]) else "pin"

    def place(shape):
        return (shape[0], shape[1][1], shape[1][0])

    old = collections.Counter(reference.pins[name]["shapes"])
    now = collections.Counter(new.pins[name]["shapes"])
    lost = sorted((old - now).elements(), key=place)
    gained = sorted((now - old).elements(), key=place)
    differences = []
    for shape in lost:
        partners = [other for other in gained if overlap(shape[1], other[1]) >= 0]
        if len(lost) == 1 and len(gained) == 1:
            partners = gained
        if not partners:
            differences.append(f"{label(shape)} {name}: {shape[0]} {rect_text(shape[1])} is missing")
            continue
        partner = max(partners, key=lambda other: (other[0] == shape[0], overlap(shape[1], other[1])))
        gained.remove(partner)
        differences.append(f"{label(shape)} {name}: {shape[0]} {rect_text(shape[1])} is now "
                           f"{partner[0]} {rect_text(partner[1])} ({describe(shape, partner)})")
    for shape in gained:
        differences.append(f"{label(shape)} {name}: {shape[0]} {rect_text(shape[1])} is added")
    return differences


def compare(reference, new):
    differences = []
    for field, label in (("name", "macro"), ("block_class", "class"), ("foreign", "foreign")):
        if getattr(reference, field) != getattr(new, field):
            differences.append(f"{label}: {getattr(new, field)}, was {getattr(reference, field)}")
    for field, label in (("origin", "origin"), ("size", "outline")):
        if getattr(reference, field) != getattr(new, field):
            differences.append(f"{label}: {rect_text(getattr(new, field))}, was {rect_text(getattr(reference, field))}")

    for name in reference.pins:
        if name not in new.pins:
            shapes = reference.pins[name]["shapes"]
            differences.append(f"pin {name}: missing (was {shapes[0][0]} {rect_text(shapes[0][1])}"
                               + (f" and {len(shapes) - 1} more shapes)" if len(shapes) > 1 else ")"))
            continue
        for field in ("direction", "use"):
            if reference.pins[name][field] != new.pins[name][field]:
                differences.append(f"pin {name}: {field} {new.pins[name][field]}, was {reference.pins[name][field]}")
        differences += compare_shapes(reference, new, name)
    for name in new.pins:
        if name not in reference.pins:
            shapes = new.pins[name]["shapes"]
            differences.append(f"pin {name}: added ({shapes[0][0]} {rect_text(shapes[0][1])}"
                               + (f" and {len(shapes) - 1} more shapes)" if len(shapes) > 1 else ")"))

    old_order = reference.order()
    new_order = new.order()
    for edge in EDGES:
        if old_order[edge] != new_order[edge]:
            old, now = old_order[edge], new_order[edge]
            first = next(position for position in range(max(len(old), len(now)))
                         if position >= min(len(old), len(now)) or old[position] != now[position])
            differences.append(f"order {edge}: position {first + 1} holds "
                               f"{now[first] if first < len(now) else 'no pin'}, was "
                               f"{old[first] if first < len(old) else 'no pin'} "
                               f"({len(now)} pins on the edge, was {len(old)})")
    return differences


# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
def write(args):
    abstract = read_lef(args.lef, args.macro)
    digest = hashlib.sha256(pathlib.Path(args.lef).read_bytes()).hexdigest()[:16]
    command = (f"python3 flow/abstract_compare.py write --lef {args.lef} --run {args.run} "
               f"--commit {args.commit} --release {args.release} --out {args.out}")
    header = [
        "# Generated by flow/abstract_compare.py write. Do not edit by hand.",
        f"# Command: {command}",
        f"# Source: {pathlib.Path(args.lef).name} of release {args.release}, run {args.run} at commit "
        f"{args.commit}, SHA-256 {digest} (first 16)",
        "# Lengths in um as written in the LEF. Obstructions and antenna figures are left out.",
    ]
    pathlib.Path(args.out).write_text("\n".join(header + summary_lines(abstract)) + "\n")
    shapes = sum(len(pin["shapes"]) for pin in abstract.pins.values())
    print(f"wrote {len(abstract.pins)} pins with {shapes} shapes to {args.out}")
    return 0


def check(args):
    try:
        reference = read_summary(args.reference)
        new = read_lef(args.lef, reference.name)
    except Unreadable as error:
        print(f"FAIL abstract_compare: {error}")
        return 1

    differences = compare(reference, new)
    for line in differences:
        print(f"differs  {line}")
    shapes = sum(len(pin["shapes"]) for pin in reference.pins.values())
    print(f"{len(reference.pins)} pins and {shapes} shapes in the reference, "
          f"{len(new.pins)} pins and {sum(len(pin['shapes']) for pin in new.pins.values())} shapes in {args.lef}")
    if differences:
        print(f"FAIL abstract_compare: {args.lef} differs from {args.reference} in {len(differences)} "
              f"{'place' if len(differences) == 1 else 'places'}")
        return 1
    print(f"PASS abstract_compare: {args.lef} has the outline, pins and straps of {args.reference}")
    return 0


def alter(args):
    """Write a copy with one signal pin moved, one strap shortened or one pin renamed."""
    abstract = read_lef(args.lef, args.macro)
    width = abstract.size[0]
    lines = pathlib.Path(args.lef).read_text().splitlines(keepends=True)
    pin = None
    use = None
    done = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use = words[1], None
            if args.case == "rename" and done is None:
                lines[index] = line.replace(f"PIN {pin}", f"PIN {pin}_renamed", 1)
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            if args.case == "rename" and done is None:
                lines[index] = line.replace(f"END {pin}", f"END {pin}_renamed", 1)
                done = f"renamed pin {pin} to {pin}_renamed"
            pin = None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "RECT" and pin and done is None:
            rect = [number(value, args.lef) for value in words[1:5]]
            if args.case == "move" and use == "SIGNAL":
                moved = [rect[0] + GRID, rect[1], rect[2] + GRID, rect[3]]
                lines[index] = line.replace(" ".join(words[1:5]), rect_text(moved), 1)
                done = f"moved pin {pin} by {GRID} um in x"
            elif args.case == "short" and use in SUPPLY_USES and rect[2] == width:
                shortened = [rect[0], rect[1], rect[2] - GRID, rect[3]]
                lines[index] = line.replace(" ".join(words[1:5]), rect_text(shortened), 1)
                done = f"shortened a strap of {pin} by {GRID} um at the east edge"
    if done is not None and "".join(lines) == pathlib.Path(args.lef).read_text():
        done = None
    if done is None:
        print(f"FAIL abstract_compare: found nothing to alter for case {args.case} in {args.lef}")
        return 1
    pathlib.Path(args.out).write_text("".join(lines))
    print(done)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest="mode", required=True)

    writer = modes.add_parser("write", help="write the reference summary of a released abstract")
    writer.add_argument("--lef", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--run", required=True, help="run that wrote the abstract")
    writer.add_argument("--release", required=True)
    writer.add_argument("--commit", required=True, help="commit that the run built")
    writer.add_argument("--macro")

    checker = modes.add_parser("check", help="compare an abstract with a reference summary")
    checker.add_argument("--lef", required=True)
    checker.add_argument("--reference", required=True)

    changer = modes.add_parser("alter", help="write a bad copy for the check's own test")
    changer.add_argument("--lef", required=True)
    changer.add_argument("--out", required=True)
    changer.add_argument("--case", choices=["move", "short", "rename"], required=True)
    changer.add_argument("--macro")

    args = parser.parse_args()
    try:
        return {"write": write, "check": check, "alter": alter}[args.mode](args)
    except Unreadable as error:
        print(f"FAIL abstract_compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
