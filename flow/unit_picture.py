# ==============================================================================
# unit_picture.py
# Placed picture with each unit's registers in its own colour
# ==============================================================================
# Runs under the Python that carries the klayout module. Synthesis flattens
# the design, so only registers keep their unit's name. Other cells are drawn
# grey.

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("front end",            0xd62728, ("u_pilot_estimator", "u_cordic", "u_derotator")),
    ("symbol loop",          0x1f77b4, ("u_branch_metric", "u_acs_array")),
    ("traceback and output", 0x2ca02c, ("u_traceback", "u_stream_out")),
    ("burst buffer",         0xff7f0e, ("u_burst_buffer", "u_rx_ingress", "u_rx_reset")),
    ("control",              0x9467bd, ("u_burst_control",)),
    ("ring",                 0xe377c2, ("u_reg_ring", "u_ring_reset")),
    ("clock control",        0xffd700, ("u_clock_control", "u_core_reset", "u_dsp_reset")),
]
# With --spares, the spare cells and the core reset tree instead of the units
SPARE_GROUPS = [
    ("spare cells",          0xff3030, ("spare_",)),
    ("core reset tree",      0x30c0ff, ("core_reset_",)),
]
OTHER_COLOUR = 0x5a5a5a
MACRO_COLOUR = 0xc8c8c8


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return dbu, die, components


def unit_of(name, groups):
    top = name.split("/")[0]
    for index, (_, _, prefixes) in enumerate(groups):
        if top in prefixes or (groups is SPARE_GROUPS and top.startswith(prefixes)):
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--spares", action="store_true")
    args = parser.parse_args()
    groups = SPARE_GROUPS if args.spares else UNITS

    sizes = read_sizes(args.lef)
    dbu, die, components = read_components(args.def_file)
    if not components:
        print(f"FAIL: no placed components in {args.def_file}")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("placement")
    layers = {key: layout.layer(index + 1, 0) for index, key in
              enumerate(["macro", "other"] + list(range(len(groups))))}
    top.shapes(layout.layer(100, 0)).insert(db.Box(*die))

    counts = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        if re.search(r"__(fill|decap|tapvpwrvgnd)", master):
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("sky130_sram"):
            key = "macro"
        else:
            unit = unit_of(name, groups)
            key = "other" if unit is None else unit
        counts[key] = counts.get(key, 0) + 1
        top.shapes(layers[key]).insert(db.Box(x, y, x + width, y + height))
    if missing:
        print(f"FAIL: no LEF size for {sorted(missing)[:3]}")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = {"macro": MACRO_COLOUR, "other": OTHER_COLOUR}
    colours.update({index: colour for index, (_, colour, _) in enumerate(groups)})
    for key in ["macro", "other"] + list(range(len(groups))):
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layers[key]).layer}/0"
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    outline = lay.LayerProperties()
    outline.source = "100/0"
    outline.frame_color = 0xffffff
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu))
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)

    for key, label in [("macro", "SRAM macros"), ("other", "other cells")] + \
                      [(index, unit[0]) for index, unit in enumerate(groups)]:
        colour = colours[key]
        print(f"{label:<22} #{colour:06x} {counts.get(key, 0):>7} cells")
    print(f"PASS: picture written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
