#!/usr/bin/env python3
# ==============================================================================
# gate_checks.py
# Writes the enable-completeness checks of the clock gates
# ==============================================================================
"""Elaborate the RTL, find every clock gate below the root gate and the
registers, memories and SRAM ports on its gated clock, and write a module
that is bound into the top level.

The module forces each of these gates open and fails, at every edge of the
gate's input clock at which the enable was low, when a register behind the
gate changed or an SRAM port behind it was selected. A register keeps its
own load condition, so a forced-open gate changes nothing when the enable
is complete.
"""

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import tempfile

TOP = "struvite_demod"
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
ROOT_GATE = "u_clock_control.u_root_gate"
RESET = "core_reset_n"

# Ports of the kit cells and macros that the RTL instantiates
STUBS = {
    GATE_CELL: "input CLK, input GATE, input SCE, output GCLK",
    "sky130_sram_2kbyte_1rw1r_32x512_8":
        "input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, "
        "output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1",
    "sky130_sram_1kbyte_1rw1r_32x256_8":
        "input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0, "
        "output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1",
}
SRAM_PORTS = {"clk0": "csb0", "clk1": "csb1"}
REGISTER_TYPES = re.compile(r"^\$(a?l?dff|adff|sdff|dffsr|dffe|adffe|aldffe|sdffe|sdffce|dffsre)$")


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
def elaborate(files, work):
    stubs = work / "kit_stubs.sv"
    stubs.write_text("".join(f"(* blackbox *) module {name} ({ports}); endmodule\n"
                             for name, ports in STUBS.items()))
    script = work / "elaborate.ys"
    netlist = work / "design.json"
    script.write_text(
        f"read_slang {stubs} {' '.join(files)} --top {TOP}\n"
        f"hierarchy -top {TOP}\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        f"write_json {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f"gate_checks: elaboration failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return json.loads(netlist.read_text())["modules"][TOP]


# Module of every instance, from the RTL's own instantiations
def instance_types(files):
    types = {}
    instantiation = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", re.M)
    for path in files:
        text = pathlib.Path(path).read_text()
        for module in re.finditer(r"^module\s+(\w+)", text, re.M):
            types[module.group(1)] = {m.group(2): m.group(1) for m in instantiation.finditer(text)}
    return types


# Module that holds a gate, its instance path and the gate's path inside it.
# Generate blocks add to the path but not to the hierarchy of modules.
def home_of(path, types):
    module = TOP
    prefix = []
    inside = []
    for part in path.split(".")[:-1]:
        child = types.get(module, {}).get(part)
        if child is not None:
            module = child
            prefix += inside + [part]
            inside = []
        else:
            inside.append(part)
    return module, ".".join(prefix), ".".join(inside + [path.split(".")[-1]])


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Unpacked dimensions of a memory, counted in its declaration
def unpacked_dimensions(memory, source, required=True):
    match = re.match(r"(.+):(\d+)\.(\d+)", source)
    if not match:
        sys.exit(f"gate_checks: no source position for memory {memory}")
    path, line, column = match.group(1), int(match.group(2)), int(match.group(3))
    text = pathlib.Path(path).read_text().splitlines()[line - 1][column - 1:]
    leaf = memory.rsplit(".", 1)[-1]
    if not text.startswith(leaf):
        if not required:
            return 0
        sys.exit(f"gate_checks: declaration of {memory} not found at {source}")
    groups = re.match(r"(\s*\[[^\]]*\])*", text[len(leaf):]).group(0)
    count = groups.count("[")
    if count == 0 and required:
        sys.exit(f"gate_checks: memory {memory} has no unpacked dimension at {source}")
    return count


# ------------------------------------------------------------------------------
# Gates and what sits behind them
# ------------------------------------------------------------------------------
def collect(module, types):
    names = collections.defaultdict(list)
    widths = {}
    sources = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        name = clean(name)
        widths[name] = len(net["bits"])
        sources[name] = net.get("attributes", {}).get("src", "").split("|")[0]
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))

    # The name declared deepest inside the gate's own module stands for a bit
    def name_of(bit, prefix):
        candidates = [item for item in names.get(bit, ()) if item[0].startswith(prefix + ".")]
        if not candidates:
            return None
        return min(candidates, key=lambda item: (-item[0].count("."), len(item[0]), item[0]))

    gates = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            path = clean(cell_name).rsplit(".", 1)[0]
            if path != ROOT_GATE:
                home, prefix, inside = home_of(path, types)
                gates[cell["connections"]["GCLK"][0]] = {
                    "path": path, "module": home, "prefix": prefix, "inside": inside,
                    "bits": collections.OrderedDict(), "memories": [], "ports": []}
    if not gates:
        sys.exit("gate_checks: no clock gate below the root gate")

    unnamed = 0
    fixed_arrays = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if REGISTER_TYPES.match(kind):
            gate = gates.get(connections["CLK"][0])
            if gate is None:
                continue
            for bit in connections["Q"]:
                found = name_of(bit, gate["prefix"])
                if found is None:
                    unnamed += 1
                    continue
                gate["bits"].setdefault(found[0], set()).add(found[1])
        elif kind == "$memwr_v2":
            gate = gates.get(connections["CLK"][0])
            if gate is None:
                continue
            memory = clean(cell["parameters"]["MEMID"])
            address = connections["ADDR"]
            if all(bit in ("0", "1") for bit in address):
                # A port at a fixed address writes one word, which alone is checked
                word = int("".join(reversed(address)), 2)
                width = int(cell["parameters"]["WIDTH"], 2) if isinstance(cell["parameters"]["WIDTH"], str) \
                    else cell["parameters"]["WIDTH"]
                element = f"{memory}[{word}]"
                entry = module["memories"].get("\\" + memory) or module["memories"].get(memory)
                inner = unpacked_dimensions(memory, entry["attributes"]["src"].split("|")[0]) - 1
                if inner:
                    fixed_arrays[element] = (width, inner)
                    if element not in gate["memories"]:
                        gate["memories"].append(element)
                else:
                    widths[element] = width
                    gate["bits"].setdefault(element, set()).update(range(width))
            elif memory not in gate["memories"]:
                gate["memories"].append(memory)
        elif kind in STUBS and kind != GATE_CELL:
            for clock_pin, select_pin in SRAM_PORTS.items():
                gate = gates.get(connections[clock_pin][0])
                if gate is not None:
                    gate["ports"].append((clean(cell_name), select_pin))
    if unnamed:
        sys.exit(f"gate_checks: {unnamed} register bits behind gates have no name")

    memories = dict(fixed_arrays)
    for memory in {m for gate in gates.values() for m in gate["memories"]} - set(fixed_arrays):
        entry = module["memories"].get("\\" + memory) or module["memories"].get(memory)
        if entry is None:
            sys.exit(f"gate_checks: memory {memory} not described")
        memories[memory] = (entry["width"] * entry["size"],
                            unpacked_dimensions(memory, entry["attributes"]["src"].split("|")[0]))
    # Registers declared as unpacked arrays are compared whole, as memories
    for gate in gates.values():
        for name in list(gate["bits"]):
            if "[" in name.rsplit(".", 1)[-1] or not sources.get(name):
                continue
            dimensions = unpacked_dimensions(name, sources[name], required=False)
            if dimensions:
                memories[name] = (widths[name], dimensions)
                gate["memories"].append(name)
                del gate["bits"][name]
    for gate in gates.values():
        if not (gate["bits"] or gate["memories"] or gate["ports"]):
            sys.exit(f"gate_checks: nothing behind {gate['path']}")
    def natural(gate):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", gate["path"])]
    return sorted(gates.values(), key=natural), widths, memories


# ------------------------------------------------------------------------------
# Checker module
# ------------------------------------------------------------------------------
def slices(indices):
    ordered = sorted(indices)
    start = previous = ordered[0]
    for index in ordered[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        yield start, previous
        if index is not None:
            start = previous = index


def relative(name, gate):
    if not name.startswith(gate["prefix"] + "."):
        sys.exit(f"gate_checks: {name} lies outside {gate['prefix']}, the module of {gate['path']}")
    return gate["module"] + "." + name[len(gate["prefix"]) + 1:]


# The checks of one gate, with names reached upward through the module name
def gate_block(gate, tag, widths, memories):
    module = gate["module"]
    path = module + "." + gate["inside"]
    reset = f"{TOP}.{RESET}"
    total_bits = sum(len(bits) for bits in gate["bits"].values()) + \
        sum(memories[m][0] for m in gate["memories"])
    lines = [
        "  // " + "-" * 74,
        f"  // {gate['inside']}: {total_bits} register bits, {len(gate['ports'])} SRAM ports",
        "  // " + "-" * 74,
        f"  initial force {path}.u_cell.GATE = 1'b1;",
        "",
        f"  longint {tag}_edges;",
        f"  longint {tag}_closed;",
        f"  bit     {tag}_armed;",
        f"  bit     {tag}_was_closed;",
        f"  bit     {tag}_reset_seen;",
        "",
        "  // A core reset clears registers behind a closed gate, so the edges around",
        "  // it are not compared.",
        f"  always @(negedge {reset}) {tag}_reset_seen = 1'b1;",
    ]
    states = []
    for index, (name, bits) in enumerate(gate["bits"].items()):
        width = widths[name]
        lines.append(f"  logic [{width - 1}:0] {tag}_r{index};")
        lines.append(f"  logic [{width - 1}:0] {tag}_r{index}_before;")
        lines.append(f"  assign {tag}_r{index} = {relative(name, gate)};")
        parts = [f"{tag}_r{index}[{high}:{low}]" if high != low else f"{tag}_r{index}[{low}]"
                 for low, high in slices(list(bits))]
        states.append((name[len(gate["prefix"]) + 1:], f"{tag}_r{index}", parts))
    for index, memory in enumerate(gate["memories"]):
        bits, dimensions = memories[memory]
        reference = relative(memory, gate)
        base, fixed = re.match(r"(.*?)((?:\[\d+\])*)$", reference).groups()
        first = fixed.count("[") + 1
        element = reference + "".join(f"[i{d}]" for d in range(dimensions))
        variable = f"{tag}_m{index}"
        lines += [
            f"  logic [{bits - 1}:0] {variable};",
            f"  logic [{bits - 1}:0] {variable}_before;",
            "  always_comb begin",
            "    int unsigned position;",
            "    position = 0;",
        ]
        for d in range(dimensions):
            pad = "  " * d
            lines.append(f"    {pad}for (int i{d} = $low({base}, {first + d}); "
                         f"i{d} <= $high({base}, {first + d}); i{d}++) begin")
        pad = "  " * dimensions
        lines += [
            f"    {pad}{variable}[position +: $bits({element})] = {element};",
            f"    {pad}position += $bits({element});",
        ]
        for d in reversed(range(dimensions)):
            lines.append(f"    {'  ' * d}end")
        lines.append("  end")
        states.append((memory[len(gate["prefix"]) + 1:], variable, [variable]))
    lines += [
        "",
        f"  always @(posedge {path}.clk) begin",
        f"    if ({tag}_armed && {tag}_was_closed && !{tag}_reset_seen && {reset}) begin",
    ]
    for name, variable, parts in states:
        mask = " || ".join(f"({p} != {p.replace(variable, variable + '_before', 1)})" for p in parts)
        lines += [
            f"      if ({mask}) begin",
            "        errors++;",
            f"        $error(\"GATE CHECK FAIL %m.{gate['inside']}: {name} changed at an edge with the enable low\");",
            "      end",
        ]
    lines.append("    end")
    for macro, pin in gate["ports"]:
        lines += [
            f"    if (!{path}.enable && !{relative(macro, gate)}.{pin} && {reset}) begin",
            "      errors++;",
            f"      $error(\"GATE CHECK FAIL %m.{gate['inside']}: {macro[len(gate['prefix']) + 1:]} selected "
            f"({pin} low) with the enable low\");",
            "    end",
        ]
    lines += [
        f"    {tag}_edges++;",
        f"    if (!{path}.enable) {tag}_closed++;",
        f"    {tag}_was_closed = !{path}.enable;",
        f"    {tag}_armed = {reset};",
    ]
    for _, variable, _ in states:
        lines.append(f"    {variable}_before = {variable};")
    lines += [
        f"    {tag}_reset_seen = 1'b0;",
        "  end",
        "",
    ]
    summary = (f"      $display(\"GATE CHECK %m.{gate['inside']} closed %0d of %0d edges\", "
               f"{tag}_closed, {tag}_edges);")
    return lines, summary


# One module of checks for each module that holds gates, bound into it. A
# bind whose module is missing, as in a flattened netlist, binds nothing.
def write_checks(gates, widths, memories, command):
    lines = [
        "// ============================================================================",
        "// gate_enable_checks.sv",
        "// Enable completeness of every clock gate",
        "// ============================================================================",
        f"// Generated by tb/gate_checks.py ({command}). Do not edit by hand.",
        f"// {len(gates)} gates",
        "",
    ]
    by_module = collections.OrderedDict()
    for gate in gates:
        by_module.setdefault(gate["module"], collections.OrderedDict())
        signature = (tuple((n[len(gate["prefix"]):], tuple(sorted(b))) for n, b in gate["bits"].items()),
                     tuple(m[len(gate["prefix"]):] for m in gate["memories"]),
                     tuple((m[len(gate["prefix"]):], p) for m, p in gate["ports"]))
        known = by_module[gate["module"]].get(gate["inside"])
        if known is not None and known[1] != signature:
            sys.exit(f"gate_checks: instances of {gate['module']} differ behind {gate['inside']}")
        if known is None:
            by_module[gate["module"]][gate["inside"]] = (gate, signature)
    for module, entries in by_module.items():
        lines += [
            "// " + "=" * 76,
            f"// {module}",
            "// " + "=" * 76,
            f"module {module}_gate_checks;",
            "",
            "  int errors;",
            "",
        ]
        summaries = []
        for number, (gate, _) in enumerate(entries.values()):
            block, summary = gate_block(gate, f"g{number}", widths, memories)
            lines += block
            summaries.append(summary)
        lines += [
            "  // The summary is asked for by plusarg, because the bench's own last line",
            "  // must stay its verdict.",
            "  final begin",
            "    if ($test$plusargs(\"gate_summary\")) begin",
            *summaries,
            "      if (errors == 0)",
            "        $display(\"GATE CHECK PASS %m\");",
            "      else",
            "        $display(\"GATE CHECK FAIL %m %0d errors\", errors);",
            "    end",
            "  end",
            "",
            "endmodule",
            "",
            f"bind {module} {module}_gate_checks u_gate_checks ();",
            "",
        ]
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="tb/gate_enable_checks.sv")
    parser.add_argument("--count", action="store_true", help="print the number of gates")
    parser.add_argument("--check", action="store_true",
                        help="fail if the file differs from a fresh generation")
    args = parser.parse_args()

    files = json.loads(pathlib.Path(args.design).read_text())["files"]
    with tempfile.TemporaryDirectory() as folder:
        module = elaborate(files, pathlib.Path(folder))
    gates, widths, memories = collect(module, instance_types(files))
    if args.count:
        print(len(gates))
        return 0
    text = write_checks(gates, widths, memories, "python3 tb/gate_checks.py")

    out = pathlib.Path(args.out)
    if args.check:
        if not out.exists() or out.read_text() != text:
            print(f"FAIL {out} differs from a fresh generation: run python3 tb/gate_checks.py")
            return 1
        print(f"PASS {out} is up to date ({len(gates)} gates)")
        return 0
    out.write_text(text)
    for gate in gates:
        bits = sum(len(b) for b in gate["bits"].values()) + sum(memories[m][0] for m in gate["memories"])
        print(f"{gate['path']:48s} {bits:6d} register bits  {len(gate['ports'])} SRAM ports")
    print(f"wrote {out}: {len(gates)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
