#!/usr/bin/env python3
# ==============================================================================
# area_ledger.py
# Cell area by class of one or more layouts
# ==============================================================================
import argparse
import re
import sys

from check_floorplan import core_box, read_def, read_lef

# The floorplan check's bound on utilization, with macros counted
UTILIZATION_BOUND = 47.0
ROW_HEIGHT = 2.72

CLASSES = [
    ("macros", "SRAM macros"),
    ("taps", "tap cells"),
    ("registers", "registers and lockup latches"),
    ("clock_gates", "clock gates"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("logic", "logic from synthesis"),
    ("remapped", "logic restructured by the repair"),
    ("repair", "repair buffers and inverters"),
    ("core_reset", "core reset net buffers"),
    ("hold", "hold and delay cells"),
    ("antenna", "antenna diodes"),
    ("spares", "spare cells"),
]

REGISTER = re.compile(r"__(s?e?df|dfr|dfs|dfx|dfb|edf|dlx|dlr)")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
REPEATER = re.compile(r"__((clk)?(buf|inv)|bufinv|dlygate|dlymetal|clkdlybuf)")
MUX = re.compile(r"__mux2i?_")
EXCLUDED = re.compile(r"__(fill|decap)_")


# ------------------------------------------------------------------------------
# Core reset net
# ------------------------------------------------------------------------------
# The repeaters between the core reset synchronizer's bypass mux and the reset
# pins, found from the second stage's output as the timing report does
def core_reset_buffers(design, outputs):
    components = design["components"]
    driven, loads = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in outputs.get(master, set()):
                driven[inst] = net
            else:
                loads.setdefault(net, []).append(inst)

    stages = [name for name in components if name.startswith("u_core_reset/second_stage")]
    if len(stages) != 1:
        sys.exit(f"area_ledger: {len(stages)} second stages of u_core_reset")
    net = driven.get(stages[0])
    mux = None
    for _ in range(8):
        if net is None:
            break
        following = None
        for inst in loads.get(net, []):
            master = components[inst]["master"]
            if MUX.search(master):
                mux = inst
            elif REPEATER.search(master):
                following = driven.get(inst)
        if mux or following is None:
            break
        net = following
    if mux is None:
        sys.exit("area_ledger: no bypass mux after u_core_reset")

    buffers = set()
    pending = [driven.get(mux)]
    while pending:
        net = pending.pop()
        for inst in loads.get(net, []):
            if inst in buffers or not REPEATER.search(components[inst]["master"]):
                continue
            buffers.add(inst)
            if driven.get(inst):
                pending.append(driven[inst])
    return buffers


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def classify(name, master, reset_buffers):
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("sky130_sram_"):
        return "macros"
    if "__tapvpwrvgnd" in master:
        return "taps"
    if name in reset_buffers:
        return "core_reset"
    if REGISTER.search(master):
        return "registers"
    if CLOCK_GATE.search(master):
        return "clock_gates"
    if name.startswith(("clkbuf_", "clkload")) or name.endswith("_tree"):
        return "clock_tree"
    if name.startswith("hold"):
        return "hold"
    if "__diode" in master:
        return "antenna"
    if name.startswith("remap"):
        return "remapped"
    if re.match(r"(rebuffer|load_slew|max_cap|max_length|wire|split|input|output|antbuf|antload|fanout)\d*",
                name):
        return "repair"
    return "logic"


def ledger(def_file, sizes, outputs):
    design = read_def(def_file)
    reset_buffers = core_reset_buffers(design, outputs)
    areas = {key: 0.0 for key, _ in CLASSES}
    counts = {key: 0 for key, _ in CLASSES}
    missing = set()
    for name, component in design["components"].items():
        master = component["master"]
        if EXCLUDED.search(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        key = classify(name, master, reset_buffers)
        areas[key] += width * height
        counts[key] += 1
    if missing:
        sys.exit(f"area_ledger: no LEF size for {sorted(missing)[0]} and {len(missing) - 1} more")
    x0, y0, x1, y1 = core_box(design)
    y1 += round(ROW_HEIGHT * design["dbu"])
    core = (x1 - x0) * (y1 - y0) / design["dbu"] ** 2
    return areas, counts, core


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--column", action="append", required=True, metavar="LABEL=DEF",
                        help="one column of the ledger: a run name and its DEF")
    parser.add_argument("--reference", type=float, default=None,
                        help="area in um2 that each column is compared with")
    args = parser.parse_args()

    sizes, outputs, _ = read_lef(args.lef)
    columns = []
    for column in args.column:
        label, _, path = column.partition("=")
        if not path:
            sys.exit(f"area_ledger: column {column} is not LABEL=DEF")
        columns.append((label, *ledger(path, sizes, outputs)))

    width = max(12, *(len(label) + 2 for label, *_ in columns))
    print(f"{'class':34s}" + "".join(f"{label:>{width}s}{'cells':>8s}" for label, *_ in columns))
    for key, title in CLASSES:
        print(f"{title:34s}" + "".join(f"{areas[key]:{width}.0f}{counts[key]:8d}"
                                       for _, areas, counts, _ in columns))
    totals = [sum(areas.values()) for _, areas, _, _ in columns]
    print(f"{'total, um2':34s}" + "".join(f"{total:{width}.0f}{'':8s}" for total in totals))
    print(f"{'utilization, % of the core':34s}" +
          "".join(f"{100 * total / core:{width}.3f}{'':8s}" for total, (_, _, _, core) in zip(totals, columns)))
    print(f"{'core with macros, um2':34s}" + "".join(f"{core:{width}.0f}{'':8s}" for _, _, _, core in columns))
    print(f"{'under the 47.0% bound, um2':34s}" +
          "".join(f"{UTILIZATION_BOUND / 100 * core - total:{width}.0f}{'':8s}"
                  for total, (_, _, _, core) in zip(totals, columns)))
    if args.reference is not None:
        print(f"{'against the reference, um2':34s}" +
              "".join(f"{total - args.reference:+{width}.0f}{'':8s}" for total in totals))
    return 0


if __name__ == "__main__":
    sys.exit(main())
