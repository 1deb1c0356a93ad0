#!/usr/bin/env python3
# ==============================================================================
# liberty_check.py
# Wrapper and port budget check for the Liberty read-back
# ==============================================================================
"""Read-back of the block's Liberty model against its port budgets.

A port that the routed block times must have an arc in the model, a timed
path through it, a positive slack and a slack close to the block's own.
"""

import argparse
import collections
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from handoff_sdc import interfaces  # noqa: E402

DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
INPUT_ARCS = ("setup_", "hold_", "recovery_", "removal_")
OUTPUT_ARCS = ("rising_edge", "falling_edge")
SETUP_TYPES = {"setup", "recovery", "latch setup", "output setup"}
HOLD_TYPES = {"hold", "removal", "output hold"}


# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------
def block_ports(netlist, top):
    ports = []
    inside = False
    for line in pathlib.Path(netlist).read_text().splitlines():
        if line.startswith(f"module {top} "):
            inside = True
        elif inside and line.startswith("endmodule"):
            break
        elif inside:
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                ports.append((direction, f"[{high}:{low}] " if high else "", name))
    if not ports:
        raise SystemExit(f"{netlist}: no ports of module {top}")
    return ports


def write_wrapper(netlist, top, target):
    ports = block_ports(netlist, top)
    names = [name for _, _, name in ports]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines += ["", f"  {top} u_block ("]
    lines += [f"    .{name}({name}){',' if index < len(names) - 1 else ''}"
              for index, name in enumerate(names)]
    lines += ["  );", "endmodule", ""]
    pathlib.Path(target).write_text("\n".join(lines))
    print(f"wrote {target} with {len(ports)} ports")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def model_arcs(path):
    """{pin: set of timing types} of the single cell of a Liberty model."""
    arcs = collections.defaultdict(set)
    pin = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            arcs[pin]
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match and pin:
            arcs[pin].add(match.group(1))
    return arcs


def port_slacks(path):
    table = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[row["port"]] = {
                "direction": row["direction"],
                "setup": None if row["setup"] == "none" else float(row["setup"]),
                "hold": None if row["hold"] == "none" else float(row["hold"]),
                "sram": row["sram"] == "1",
            }
    return table


def signoff_slacks(path, ports):
    """Worst setup and hold slack of each port among sign-off's worst path per endpoint."""
    table = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            _, _, kind, _, value, endpoint, startpoint = line.rstrip("\n").split("\t")[:7]
            port = startpoint if startpoint in ports else endpoint if endpoint in ports else None
            if port is None:
                continue
            side = "setup" if kind in SETUP_TYPES else "hold" if kind in HOLD_TYPES else None
            if side is None:
                continue
            entry = table.setdefault(port, {"setup": None, "hold": None})
            value = float(value)
            entry[side] = value if entry[side] is None else min(entry[side], value)
    return table


def glob_regex(patterns):
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns) + "$")


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "none" if value is None else f"{value:.2f}"


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(args):
    model = port_slacks(args.model_slacks)
    flat = port_slacks(args.flat_slacks)
    arcs = model_arcs(args.model)
    signoff = signoff_slacks(args.signoff, set(flat))
    failures = []

    # Arcs and timed paths
    timed = sorted(port for port, entry in flat.items()
                   if entry["setup"] is not None or entry["hold"] is not None)
    untimed = sorted(set(flat) - set(timed))
    for port in timed:
        wanted = INPUT_ARCS if flat[port]["direction"] == "input" else OUTPUT_ARCS
        if not any(kind.startswith(wanted) for kind in arcs.get(port, ())):
            failures.append(f"{port}: no {'check' if wanted is INPUT_ARCS else 'delay'} arc in the model")
        if port not in model:
            failures.append(f"{port}: not a port of the read-back")
            continue
        for side in ("setup", "hold"):
            if flat[port][side] is not None and model[port][side] is None:
                failures.append(f"{port}: no {side} path through the model")
            elif model[port][side] is not None and model[port][side] < 0:
                failures.append(f"{port}: {side} slack {model[port][side]:.3f} ns through the model")

    # Interfaces
    rows = []
    for group, (clock, patterns, budgets) in interfaces(args.sdc).items():
        pattern = glob_regex(patterns)
        members = [port for port in timed if pattern.match(port)]
        held = [port for port in untimed if pattern.match(port)]
        budget = ", ".join(f"{'in' if command == 'set_input_delay' else 'out'} {value:g}"
                           for (command, side), value in budgets.items() if side == "-max")
        compared = [port for port in members if port in signoff]
        row = [group, clock, budget, str(len(members))]
        for side in ("setup", "hold"):
            row += [text(worst(model[port][side] for port in members if port in model)),
                    text(worst(flat[port][side] for port in members)),
                    text(worst(signoff[port][side] for port in compared))]
        differences = [model[port][side] - flat[port][side] for port in members if port in model
                       for side in ("setup", "hold")
                       if model[port][side] is not None and flat[port][side] is not None]
        row += [text(max(differences, key=abs) if differences else None), str(len(compared))]
        for port in members:
            for side in ("setup", "hold"):
                if port in model and None not in (model[port][side], flat[port][side]) \
                        and abs(model[port][side] - flat[port][side]) > args.tolerance:
                    failures.append(f"{port}: {side} slack {model[port][side]:.3f} ns through the model, "
                                    f"{flat[port][side]:.3f} ns in the routed block")
        rows.append(row)
        if held:
            print(f"{group}: not timed in the routed block: {', '.join(held)}")

    heading = ["Interface", "Clock", "Budget (ns)", "Ports", "Setup model", "Setup block", "Setup sign-off",
               "Hold model", "Hold block", "Hold sign-off", "Model - block", "Sign-off ports"]
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    print("\n".join(table))
    if args.table:
        pathlib.Path(args.table).write_text("\n".join(table) + "\n")

    srams = sorted(port for port, entry in flat.items() if entry["sram"])
    print(f"ports with a path to or from an SRAM: {', '.join(srams) if srams else 'none'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL liberty-check: {len(failures)} faults in {args.model}")
        return 1
    print(f"PASS liberty-check: {len(timed)} timed ports have arcs and meet their budgets through {args.model}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", default="struvite_demod")
    wrapper.add_argument("--out", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--model", required=True, help="Liberty model")
    check.add_argument("--model-slacks", required=True, help="port slacks through the model")
    check.add_argument("--flat-slacks", required=True, help="port slacks of the routed block")
    check.add_argument("--signoff", required=True, help="sign-off's sta.tsv at the same mode and corner")
    check.add_argument("--sdc", required=True, help="committed constraints, for the interfaces")
    check.add_argument("--table", help="file for the table")
    check.add_argument("--tolerance", type=float, default=0.25,
                       help="largest difference (ns) between model and routed block at a port")

    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
