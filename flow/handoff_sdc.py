#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py
# Self-contained constraints for the hand-off
# ==============================================================================
"""Write the block's constraints in forms that need no sign-off helper.

The flat form names the reference register that the helper picks, for the
block's netlist. The boundary form counts every port delay from the block's
clock pin, for its Liberty model. Both keep the sign-off branch of every
SIGNOFF_MODE condition.
"""

import argparse
import csv
import os
import pathlib
import re
import sys

HELPER = re.compile(r"^\s*source\s+(\S+)\s*$")
EDGE = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORTS = re.compile(r"^\s*set\s+(\w+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s+)(-max|-min)(\s+)"
                   r"([-0-9.]+)(\s+)\$(\w+)\s*$")
MODE_TEST = re.compile(r"^(\s*)if\s+\{(!?)\[info exists ::env\(SIGNOFF_MODE\)\]\}\s+\{\s*$")
NUMBER = re.compile(r"^\s*set\s+(\w+)\s+([-0-9.]+)\s*$")
EXPRESSION = re.compile(r"^\s*set\s+(\w+)\s+\[expr\s+\{([^}]*)\}\]\s*$")
ENVIRONMENT_TEST = re.compile(r"^(\s*)if\s+\{\[info exists ::env\((\w+)\)\]\}\s+\{\s*$")
ENVIRONMENT_SET = re.compile(r"^\s*set\s+(\w+)\s+\$::env\((\w+)\)\s*$")
REFERENCE = re.compile(r"\$(\w+)\b")
LEFTOVERS = ("at_mean_arrival", "mean_clock_arrival", "SIGNOFF_MODE", "/opt/signoff", "source ", "::env",
             "expr ")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_references(path):
    references = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            references[row["clock"]] = (row["pin"], float(row["early"]), float(row["late"]))
    return references


def interfaces(path):
    """Port groups of an SDC and their budgets: {group: (clock, ports, {(command, side): ns})}."""
    lines = pathlib.Path(path).read_text().splitlines()
    edges = {}
    groups = {}
    delays = {}
    for line in resolve_mode(resolve_numbers(lines)):
        match = EDGE.match(line)
        if match:
            edges[match.group(2)] = match.group(3)
        match = PORTS.match(line)
        if match:
            groups[match.group(1)] = (match.group(2) or match.group(3)).split()
        match = DELAY.match(line)
        if match:
            group = match.group(10)
            delays.setdefault(group, (edges[match.group(4)], {}))
            delays[group][1][(match.group(2), match.group(6))] = float(match.group(8))
    return {group: (clock, groups[group], budgets) for group, (clock, budgets) in delays.items()}


# ------------------------------------------------------------------------------
# Rewriting
# ------------------------------------------------------------------------------
def resolve_mode(lines):
    """Keep the sign-off branch of each 'if SIGNOFF_MODE' block, one level deep."""
    output = []
    index = 0
    while index < len(lines):
        match = MODE_TEST.match(lines[index])
        if not match:
            output.append(lines[index])
            index += 1
            continue
        indent, negated = match.group(1), match.group(2) == "!"
        branches = {True: [], False: []}
        current = True
        index += 1
        while index < len(lines):
            line = lines[index]
            if line == f"{indent}}} else {{":
                current = False
            elif line == f"{indent}}}":
                break
            else:
                branches[current].append(line)
            index += 1
        else:
            raise SystemExit("unterminated SIGNOFF_MODE block")
        kept = branches[False] if negated else branches[True]
        output += [line[2:] if line.startswith(indent + "  ") else line for line in kept]
        index += 1
    return output


def number_text(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def resolve_numbers(lines):
    """Replace numeric variables (the core period and what follows from it) by their values.

    An environment override of such a variable, as the speed-grade trials use,
    is taken from this process's environment, so the forms match the run that
    wrote them.
    """
    values = {}
    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = ENVIRONMENT_TEST.match(line)
        if match and match.group(2) != "SIGNOFF_MODE":
            indent, variable = match.groups()
            body = []
            index += 1
            while index < len(lines) and lines[index] != f"{indent}}}":
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise SystemExit(f"unterminated {variable} block")
            index += 1
            setting = [ENVIRONMENT_SET.match(entry) for entry in body]
            if len(body) != 1 or not setting[0] or setting[0].group(2) != variable:
                raise SystemExit(f"a {variable} block may only set one variable from it")
            name = setting[0].group(1)
            if name not in values:
                raise SystemExit(f"{variable} overrides {name}, which has no default above it")
            if variable in os.environ:
                values[name] = float(os.environ[variable])
            continue

        match = NUMBER.match(line)
        if match:
            values[match.group(1)] = float(match.group(2))
            index += 1
            continue

        match = EXPRESSION.match(line)
        if match:
            text = REFERENCE.sub(lambda found: repr(values[found.group(1)]), match.group(2))
            if not re.fullmatch(r"[-+*/(), .0-9e]*", re.sub(r"\b(max|min)\(", "(", text)):
                raise SystemExit(f"cannot evaluate: {line.strip()}")
            values[match.group(1)] = float(eval(text, {"__builtins__": {}}, {"max": max, "min": min}))
            index += 1
            continue

        if not line.lstrip().startswith("#"):
            line = REFERENCE.sub(lambda found: number_text(values[found.group(1)])
                                 if found.group(1) in values else found.group(0), line)
        output.append(line)
        index += 1
    return output


def rewrite(lines, references, form):
    edges = {}
    output = []
    for line in resolve_mode(resolve_numbers(lines)):
        # The helper propagates every clock once the tree is built
        match = HELPER.match(line)
        if match:
            if not match.group(1).startswith("/opt/signoff/"):
                raise SystemExit(f"sources a file that is not the sign-off helper: {match.group(1)}")
            output.append("# The trees are built, so every clock is propagated")
            output.append("set_propagated_clock [all_clocks]")
            continue

        match = EDGE.match(line)
        if match:
            indent, name, clock = match.groups()
            if clock not in references:
                raise SystemExit(f"no reference arrival for {clock}")
            pin, early, late = references[clock]
            edges[name] = clock
            if form == "flat":
                output.append(f"{indent}set {name} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
            else:
                output.append(f"{indent}# {clock} reaches {pin} at {early:.3f} ns early, {late:.3f} ns late")
                output.append(f"{indent}set {name} [list -clock {clock}]")
            continue

        match = DELAY.match(line)
        if match and form == "boundary":
            parts = list(match.groups())
            command, edge, side, value = parts[1], parts[3], parts[5], float(parts[7])
            _, early, late = references[edges[edge]]

            # The timer takes the reference register's late arrival for
            # input setup and output hold, and its early one otherwise
            if command == "set_input_delay":
                shift = late if side == "-max" else early
            else:
                shift = -early if side == "-max" else -late
            parts[7] = f"{value + shift:.3f}"
            output.append(f"{parts[0]}{parts[1]}{parts[2]}{{*}}${parts[3]}{''.join(parts[4:9])}${parts[9]}")
            continue

        # The model's input checks carry the derates already. Derating the whole
        # model again reads its outputs later than the routed block does.
        if form == "boundary" and line.lstrip().startswith("set_timing_derate"):
            while output and output[-1].startswith("# ") and not output[-1].startswith("# --"):
                output.pop()
            continue

        output.append(line)

    output = [line for index, line in enumerate(output)
              if line.strip() or (index and output[index - 1].strip())]
    for line in output:
        if not line.lstrip().startswith("#") and any(word in line for word in LEFTOVERS):
            raise SystemExit(f"left in the {form} form: {line.strip()}")
    return output


def header(source, mode, corner, form):
    name = f"struvite_demod_{mode}_{form}_{corner}.sdc"
    use = {
        "flat": ["Port delays count from the reference registers named below"],
        "boundary": ["Port delays count from the clock pins of the block's timing model,",
                     "whose input checks carry the block's derates, so none is applied"],
    }[form]
    rule = "# " + "=" * 78
    return [rule, f"# {name}", f"# {mode} mode of struvite_demod at {corner}, written from {source}",
            *(f"# {line}" for line in use), rule, ""]


def same_slacks(first, second, tolerance):
    """Fail where two port slack tables differ by more than the tolerance (ns)."""
    tables = []
    for path in (first, second):
        with open(path, newline="") as handle:
            tables.append({row["port"]: row for row in csv.DictReader(handle, delimiter="\t")})
    faults = []
    if set(tables[0]) != set(tables[1]):
        faults.append(f"ports differ: {sorted(set(tables[0]) ^ set(tables[1]))[:4]}")
    for port in sorted(set(tables[0]) & set(tables[1])):
        for side in ("setup", "hold"):
            values = [table[port][side] for table in tables]
            if "none" in values:
                if values[0] != values[1]:
                    faults.append(f"{port} {side}: {values[0]} against {values[1]}")
            elif abs(float(values[0]) - float(values[1])) > tolerance:
                faults.append(f"{port} {side}: {values[0]} against {values[1]} ns")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {second}: {len(faults)} port slacks differ from {first}")
        return 1
    print(f"PASS {second}: {len(tables[0])} port slacks equal those of {first} within {tolerance} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="write the self-contained forms")
    write.add_argument("--sdc", required=True, help="committed constraints of the mode")
    write.add_argument("--mode", required=True)
    write.add_argument("--corner", required=True)
    write.add_argument("--references", required=True, help="reference arrivals from port_timing.tcl")
    write.add_argument("--form", choices=("flat", "boundary"), action="append", required=True)
    write.add_argument("--out", required=True, type=pathlib.Path)

    same = commands.add_parser("same", help="compare the port slacks of two constraint forms")
    same.add_argument("first")
    same.add_argument("second")
    same.add_argument("--tolerance", type=float, default=0.001)

    args = parser.parse_args()
    if args.command == "same":
        return same_slacks(args.first, args.second, args.tolerance)

    lines = pathlib.Path(args.sdc).read_text().splitlines()
    references = read_references(args.references)
    banner_end = next(index for index, line in enumerate(lines[1:], 1) if line.startswith("# ===="))
    for form in args.form:
        body = rewrite(lines[banner_end + 1:], references, form)
        target = args.out / f"struvite_demod_{args.mode}_{form}_{args.corner}.sdc"
        target.write_text("\n".join(header(args.sdc, args.mode, args.corner, form) + body).rstrip() + "\n")
        print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
