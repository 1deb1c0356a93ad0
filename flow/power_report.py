#!/usr/bin/env python3
# ==============================================================================
# power_report.py
# Register banks, workload probe and power tables
# ==============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

BANK_MIN = 16
MISSED_LIMIT = 0.01
# The analyser and sign-off's differ by a few tenths of a microwatt per class
CLOSURE_MW = 0.001
DUT = "struvite_demod_tb.dut"
ENABLE_FLOPS = ("$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre")
SRAMS = {
    "u_burst_buffer/u_ram0/u_macro": ("512x32", 3.0),
    "u_burst_buffer/u_ram1/u_macro": ("512x32", 3.0),
    "u_burst_buffer/u_ram2/u_macro": ("512x32", 3.0),
    "u_burst_buffer/u_ram3/u_macro": ("512x32", 3.0),
    "u_traceback/u_surv0/u_macro": ("256x32", 2.0),
    "u_traceback/u_surv1/u_macro": ("256x32", 2.0),
}
# Enables that a unit without a clock gate of its own could have, from its
# own valid and state signals ('@' stands for the design). rd_valid_d is
# rd_valid one cycle late, a flop of the enable logic. A unit found behind a
# gate in the RTL is measured on that gate instead.
UNIT_ENABLES = collections.OrderedDict([
    ("u_cordic", ["flush", "busy", "vector_start", "rotate_load", "result_valid && {s}.result_ready"]),
    ("u_derotator", ["fe_start", "active", "hold_valid", "issue", "fit_start", "stream_start",
                     "estimator_rd_en", "buf_rd_valid", "result_valid", "sym_valid"]),
    ("u_burst_buffer", ["rd_en", "read_pending", "rd_valid"]),
])
# Registers kept on the running clock. The FIFO's pointer synchronizers
# follow the dsp side, and read_select follows the address on every edge
# (it is used only with read_pending), so neither goes behind a unit gate.
UNIT_KEEP = {"u_stream_out": ("u_stream_out.u_fifo.",),
             "u_burst_buffer": ("u_burst_buffer.read_select",)}

# Clock gates: the kit cell in the RTL and any drive of it in the netlist
GATE_STUB = "sky130_fd_sc_hd__sdlclkp_4"
GATE_CELL = re.compile(r"__sdlclkp_\d+$")
ROOT_GATE = "u_clock_control.u_root_gate"
SRAM_TYPES = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
SRAM_CLOCKS = {"clk0": "csb0", "clk1": "csb1"}

# Wide arithmetic: operand registers and the signal that says the result is
# used in the same cycle
OPERANDS = [
    ("branch-metric squares", "u_branch_metric",
     [f"p2_v_{part}[0][{b}][{pt}]" for part in "iq" for b in range(4) for pt in range(4)], "p2_valid"),
    ("branch-metric sums", "u_branch_metric",
     [f"p1_u_{part}[0][{pt}]" for part in "iq" for pt in range(4)], "p1_valid"),
    ("branch-metric ISI sums", "u_branch_metric",
     ["acs_state", "acs_choice", "acs_point", "acs_symbol"], "acs_valid"),
    ("ACS adders", "u_acs_array",
     [f"p3_pm[0][{i}]" for i in range(4)] + [f"p3_pm_diff[0][{i}][{j}]" for i in range(4) for j in range(4)]
     + ["bm_metric"], "bm_valid"),
    ("estimator multiplier", "u_pilot_estimator", ["operand_a", "operand_b"], "operand_valid"),
    ("CORDIC", "u_cordic", ["x", "y", "z", "pair", "vectoring"], "busy"),
]
# Netlist names whose driver slack at ss is the setup risk of each change
OPERAND_NETS = {
    "branch-metric squares": ["u_branch_metric/p2_v_i", "u_branch_metric/p2_v_q"],
    "branch-metric sums": ["u_branch_metric/p1_u_i", "u_branch_metric/p1_u_q"],
    "branch-metric ISI sums": ["u_acs_array/acs_state", "u_acs_array/acs_choice", "u_acs_array/acs_point",
                               "u_acs_array/acs_symbol"],
    "ACS adders": ["u_acs_array/p3_pm", "u_acs_array/p3_pm_diff", "u_branch_metric/bm_metric"],
    "estimator multiplier": ["u_pilot_estimator/operand_a", "u_pilot_estimator/operand_b"],
    "CORDIC": ["u_cordic/x", "u_cordic/y", "u_cordic/z", "u_cordic/pair"],
}

CLOCK_ROOTS = {"core_clk": "core ungated", "rx_clk": "rx", "dsp_clk": "dsp",
               "ring_clk": "ring"}
SEQUENTIAL = re.compile(r"__(s?e?df|s?dl[xrc])")
PHYSICAL = re.compile(r"(FILLER|TAP|PHY|ANTENNA|DECAP)_")


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as stream:
        return json.load(stream)


# ==============================================================================
# Register banks from the RTL
# ==============================================================================
def elaborate(rtl_list, out_json):
    files = [line.strip() for line in open(rtl_list)
             if line.strip().startswith("rtl/")]
    stubs = os.path.join(os.path.dirname(out_json), "kit_stubs.sv")
    with open(stubs, "w") as stream:
        stream.write(
            "(* blackbox *) module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK); endmodule\n"
            "(* blackbox *) module sky130_sram_2kbyte_1rw1r_32x512_8 (input clk0, csb0, web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, csb1, input [8:0] addr1, output [31:0] dout1); endmodule\n"
            "(* blackbox *) module sky130_sram_1kbyte_1rw1r_32x256_8 (input clk0, csb0, web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, csb1, input [7:0] addr1, output [31:0] dout1); endmodule\n")
    # Memories are mapped to flops and every multi-bit cell is split, so that
    # the write enable of a memory word is one shared net.
    script = (f"read_slang -D SYNTHESIS {stubs} {' '.join(files)} --top struvite_demod; "
              "hierarchy -top struvite_demod; proc; flatten; memory -nomap; memory_map; "
              "opt; splitcells; opt_expr; opt_merge; opt_dff; opt_merge; opt_dff; opt_clean; "
              f"write_json {out_json}")
    result = subprocess.run(["yosys", "-q", "-p", script],
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail("elaboration of the RTL failed")


class Netlist:
    def __init__(self, design):
        self.module = design["modules"]["struvite_demod"]
        self.names = {}
        for name, net in sorted(self.module["netnames"].items(),
                                key=lambda item: (item[1].get("hide_name", 0), item[0].count("."), item[0])):
            if "$" in name or "\\" in name:
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if width == 1 and offset == 0 else f"{name}[{index + offset}]"
        self.aliases = collections.defaultdict(list)
        for name, net in self.module["netnames"].items():
            if "$" in name or "\\" in name:
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    single = len(net["bits"]) == 1 and offset == 0
                    self.aliases[bit].append(name if single else f"{name}[{index + offset}]")
        self.driver = {}
        for cell in self.module["cells"].values():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (cell, index)

    def reference(self, name):
        parts = re.split(r"\.(?![^\[]*\])", name)
        return DUT + "." + ".".join(parts)

    # SystemVerilog for one bit, or None where the cone is too deep or odd
    def expression(self, bit, depth=0):
        if bit in ("0", "1"):
            return "1'b" + bit
        if bit in self.names:
            return self.reference(self.names[bit])
        if depth > 6 or bit not in self.driver:
            return None
        cell, index = self.driver[bit]
        kind = cell["type"]
        pins = cell["connections"]

        def vector(port):
            terms = [self.expression(b, depth + 1) for b in reversed(pins[port])]
            return None if None in terms else "{" + ", ".join(terms) + "}"

        def one(port, position):
            return self.expression(pins[port][position], depth + 1)

        bitwise = {"$and": "&", "$or": "|", "$xor": "^"}
        if kind in bitwise:
            a, b = one("A", index), one("B", index)
            return None if None in (a, b) else f"({a} {bitwise[kind]} {b})"
        if kind == "$not":
            a = one("A", index)
            return None if a is None else f"(!{a})"
        if kind == "$mux":
            a, b, s = one("A", index), one("B", index), one("S", 0)
            return None if None in (a, b, s) else f"({s} ? {b} : {a})"
        if index != 0:
            return None
        if kind in ("$logic_and", "$logic_or"):
            a, b = vector("A"), vector("B")
            op = "&&" if kind == "$logic_and" else "||"
            return None if None in (a, b) else f"(|{a} {op} |{b})"
        if kind in ("$eq", "$ne"):
            a, b = vector("A"), vector("B")
            op = "==" if kind == "$eq" else "!="
            return None if None in (a, b) else f"({a} {op} {b})"
        if kind in ("$logic_not", "$reduce_or", "$reduce_bool", "$reduce_and"):
            a = vector("A")
            if a is None:
                return None
            if kind == "$logic_not":
                return f"(!(|{a}))"
            return f"({'&' if kind == '$reduce_and' else '|'}{a})"
        return None


def netlist_name(name):
    """Netlist instance path of an RTL name: '/' between modules, '.' after a generate block"""
    return re.sub(r"(?<!\])\.", "/", name)


def find_banks(design):
    netlist = Netlist(design)
    groups = collections.OrderedDict()
    for cell in netlist.module["cells"].values():
        pins = cell["connections"]
        if cell["type"] in ENABLE_FLOPS:
            polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
            key = (tuple(pins["EN"]), polarity, tuple(pins["CLK"]))
            groups.setdefault(key, []).extend((bit, None) for bit in pins["Q"])
        elif cell["type"] == "$mem_v2":
            # A memory whose write ports run on different clocks stays whole.
            # Each port at a fixed address is the bank of one word.
            parameters = cell["parameters"]
            width, address_bits = int(parameters["WIDTH"], 2), int(parameters["ABITS"], 2)
            memory = parameters["MEMID"].lstrip("\\")
            for port in range(int(parameters["WR_PORTS"], 2)):
                address = pins["WR_ADDR"][port * address_bits:(port + 1) * address_bits]
                if not all(bit in ("0", "1") for bit in address):
                    fail(f"memory {memory} has a write port without a fixed address")
                word = int("".join(reversed(address)), 2)
                key = (tuple(pins["WR_EN"][port * width:port * width + 1]), 1,
                       tuple(pins["WR_CLK"][port:port + 1]))
                groups.setdefault(key, []).extend((None, f"{memory}[{word}][{b}]") for b in range(width))
    banks = []
    for (enable, polarity, clock), outputs in groups.items():
        if len(outputs) < BANK_MIN:
            continue
        names = [name or netlist.names.get(bit, f"?{bit}") for bit, name in outputs]
        flops = sorted(names)
        condition = netlist.expression(enable[0])
        if condition is not None and not polarity:
            condition = f"(!{condition})"
        registers = collections.Counter(re.sub(r"(\[\d+\])+$", "", f) for f in flops)
        unit = flops[0].split(".")[0] if "." in flops[0] else "top"
        banks.append({
            "unit": unit,
            "registers": ", ".join(r for r, _ in registers.most_common()),
            "flops": flops,
            "clock": netlist.names.get(clock[0], "?"),
            "clock_bit": clock[0],
            "enable": netlist.names.get(enable[0], "(logic)"),
            "condition": condition,
            "watch": [netlist.reference(f) for f in flops if not f.startswith("?")],
            "aliases": [[name] if name else netlist.aliases.get(bit, []) for bit, name in outputs],
        })
    banks.sort(key=lambda bank: (-len(bank["flops"]), bank["registers"]))
    for number, bank in enumerate(banks):
        bank["id"] = f"B{number:02d}"
    return banks


def find_gates(design, banks):
    """Every clock gate below the root gate, with the registers and SRAM ports on its clock"""
    netlist = Netlist(design)
    gates = {}
    root = None
    for name, cell in netlist.module["cells"].items():
        if cell["type"] != GATE_STUB:
            continue
        path = name.lstrip("\\").rsplit(".", 1)[0]
        pins = cell["connections"]
        entry = {"path": path, "netlist": netlist_name(path) + "/u_cell", "clock_bit": pins["CLK"][0],
                 "gclk_bit": pins["GCLK"][0],
                 "clock": netlist.names.get(pins["CLK"][0], "?"),
                 "gclk": netlist.names.get(pins["GCLK"][0], "?"),
                 "enable": netlist.names.get(pins["GATE"][0]), "bits": [], "ports": []}
        if path == ROOT_GATE:
            root = pins["GCLK"][0]
        else:
            gates[pins["GCLK"][0]] = entry
    if root is None:
        fail(f"no root gate {ROOT_GATE} in the elaborated RTL")
    if not gates:
        fail("no clock gate below the root gate")
    for gate in gates.values():
        if gate["clock_bit"] != root:
            fail(f"{gate['path']} is not on the root gate's clock")
        if gate["enable"] is None:
            fail(f"{gate['path']} has no named enable")

    for name, cell in netlist.module["cells"].items():
        pins = cell["connections"]
        if cell["type"].startswith("$") and "dff" in cell["type"]:
            gate = gates.get(pins["CLK"][0])
            if gate is not None:
                gate["bits"] += [netlist.names.get(bit, f"?{bit}") for bit in pins["Q"]]
        elif cell["type"] == "$mem_v2":
            width = int(cell["parameters"]["WIDTH"], 2)
            address_bits = int(cell["parameters"]["ABITS"], 2)
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            for port, clock in enumerate(pins["WR_CLK"]):
                gate = gates.get(clock)
                if gate is not None:
                    address = pins["WR_ADDR"][port * address_bits:(port + 1) * address_bits]
                    word = int("".join(reversed(address)), 2)
                    gate["bits"] += [f"{memory}[{word}][{b}]" for b in range(width)]
        elif cell["type"] in SRAM_TYPES:
            for clock_pin in SRAM_CLOCKS:
                gate = gates.get(pins[clock_pin][0])
                if gate is not None:
                    gate["ports"].append((netlist_name(name.lstrip("\\")), clock_pin))

    # A gate whose registers all lie in banks on its own clock is a bank
    # gate, one with SRAM ports only is a port gate, any other a unit gate
    banked = collections.defaultdict(set)
    for bank in banks:
        banked[bank["clock_bit"]].update(bank["flops"])
    for bit, gate in gates.items():
        if gate["ports"] and not gate["bits"]:
            gate["kind"] = "SRAM port"
        elif gate["bits"] and set(gate["bits"]) <= banked[bit]:
            gate["kind"] = "bank"
        elif gate["bits"]:
            gate["kind"] = "unit"
        else:
            fail(f"nothing behind {gate['path']}")
        gate["unit"] = gate["path"].split(".")[0]
        gate["banks"] = [bank["id"] for bank in banks if bank["clock_bit"] == bit]
    order = sorted(gates.values(), key=lambda g: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", g["path"])])
    return root, order


# ==============================================================================
# Probe bound into the design
# ==============================================================================
def own_name(netlist, bit):
    """Deepest name of a register bit whose last part has at most one index"""
    # The shortest name can be a flattened unpacked array (the FIFO's
    # storage), whose bit index is no valid reference in the bench
    for alias in sorted(netlist.aliases.get(bit, []), key=lambda a: (-a.count("."), a)):
        leaf = re.split(r"\.(?![^\[]*\])", alias)[-1]
        if "[" not in re.sub(r"\[\d+\]$", "", leaf):
            return alias
    return None


def unit_registers(design, root, gates):
    """Named register bits of each ungated unit and of each gate, as SV references"""
    netlist = Netlist(design)
    # Clocks at or below the root gate
    below = {root} | {gate["gclk_bit"] for gate in gates}
    by_clock = {gate["gclk_bit"]: gate["path"] for gate in gates}
    gated_units = {gate["unit"] for gate in gates if gate["kind"] == "unit"}
    for unit in UNIT_ENABLES:
        if unit in gated_units:
            fail(f"{unit} has a clock gate, so it needs no enable of its own")
    # A register seen through an input port belongs to the unit that drives it
    inputs = {}
    for unit in UNIT_ENABLES:
        source = open(os.path.join("rtl", unit[2:] + ".sv")).read()
        inputs[unit] = set(re.findall(r"^\s*input\b[^\n]*?(\w+)\s*,?\s*(?://[^\n]*)?$", source, re.M))
    registers = collections.defaultdict(list)
    for cell in netlist.module["cells"].values():
        if not cell["type"].startswith("$") or "dff" not in cell["type"]:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in below:
            continue
        for bit in cell["connections"]["Q"]:
            if clock in by_clock:
                name = own_name(netlist, bit)
                if name:
                    registers[by_clock[clock]].append(netlist.reference(name))
            for alias in netlist.aliases.get(bit, []):
                unit, _, signal = alias.partition(".")
                base = re.sub(r"\[\d+\]$", "", alias)
                if unit not in UNIT_ENABLES or "[" in base or base.split(".", 1)[1] in inputs[unit]:
                    continue
                if any(alias.startswith(keep) for keep in UNIT_KEEP.get(unit, ())):
                    break
                registers[unit].append(netlist.reference(alias))
                break
    return registers


def write_probe(banks, path, registers, gates):
    lines = [
        "// ============================================================================",
        "// power_probe.sv",
        "// Bank loads and SRAM accesses on the workload",
        "// ============================================================================",
        "",
        "module power_probe;",
        "",
        f"  wire core_clk = {DUT}.core_clk;",
        f"  wire gclk     = {DUT}.gclk;",
        "",
        "  longint core_cycles, running_cycles, windows;",
        "  bit     running_seen;",
        "",
        "  // Running core cycles",
        "  always @(posedge gclk) running_cycles++;",
        "",
        "  always @(posedge core_clk) begin",
        "    core_cycles++;",
        f"    if ({DUT}.u_clock_control.gate_enable && !running_seen) windows++;",
        f"    running_seen = {DUT}.u_clock_control.gate_enable;",
        "  end",
        "",
        "  // Bank loads",
    ]
    clocks = {"gclk": "gclk", "ring_clk": f"{DUT}.ring_clk", "dsp_clk": f"{DUT}.dsp_clk",
              "rx_clk": f"{DUT}.rx_clk"}
    for bank in banks:
        identifier = bank["id"]
        clock = clocks.get(bank["clock"], f"{DUT}.{bank['clock']}")
        lines.append(f"  longint {identifier}_loads, {identifier}_cycles;")
        if bank["condition"] is not None:
            lines.append(f"  always @(posedge {clock}) begin {identifier}_cycles++; "
                         f"if ({bank['condition']}) {identifier}_loads++; end")
        else:
            # No named cone: a change of any bit marks a load, which misses
            # loads of an equal value
            width = len(bank["watch"])
            lines.append(f"  logic [{width - 1}:0] {identifier}_last;")
            lines.append(f"  wire  [{width - 1}:0] {identifier}_now = {{{', '.join(bank['watch'])}}};")
            lines.append(f"  always @(posedge {clock}) begin {identifier}_cycles++; "
                         f"if ({identifier}_now !== {identifier}_last) {identifier}_loads++; "
                         f"{identifier}_last <= {identifier}_now; end")
    lines += ["", "  // SRAM ports"]
    memories = [("ram0", "u_burst_buffer.u_ram0", "u_burst_buffer.read_pending"),
                ("ram1", "u_burst_buffer.u_ram1", "u_burst_buffer.read_pending"),
                ("ram2", "u_burst_buffer.u_ram2", "u_burst_buffer.read_pending"),
                ("ram3", "u_burst_buffer.u_ram3", "u_burst_buffer.read_pending"),
                ("surv0", "u_traceback.u_surv0", "u_traceback.s2_valid"),
                ("surv1", "u_traceback.u_surv1", "u_traceback.s2_valid")]
    # A read clock may be gated, so the capture is checked at the next
    # running edge rather than the next read edge
    for name, scope, capture in memories:
        macro = f"{DUT}.{scope}.u_macro"
        lines += [
            f"  longint {name}_writes, {name}_reads, {name}_unused, {name}_clk0, {name}_clk1;",
            f"  bit     {name}_pending;",
            f"  always @(posedge {macro}.clk0) begin {name}_clk0++; if (!{macro}.csb0) {name}_writes++; end",
            f"  always @(posedge {macro}.clk1) begin",
            f"    {name}_clk1++;",
            f"    if (!{macro}.csb1) {name}_reads++;",
            "  end",
            "  always @(posedge gclk) begin",
            f"    if ({name}_pending && !{DUT}.{capture}) {name}_unused++;",
            f"    {name}_pending = !{macro}.csb1;",
            "  end",
        ]
    lines += ["", "  // Idle cycles of units without a gate"]
    for unit, terms in UNIT_ENABLES.items():
        name = unit[2:]
        scope = f"{DUT}.{unit}"
        expression = " || ".join(f"({scope}.{term})".replace("{s}", scope) if not term.startswith("!")
                                 else f"(!{scope}.{term[1:]})"
                                 for term in terms if term != "rd_valid_d")
        if "rd_valid_d" in terms:
            lines.append(f"  bit {name}_rd_valid_d;")
            lines.append(f"  always @(posedge gclk) {name}_rd_valid_d <= {scope}.rd_valid;")
            expression += f" || {name}_rd_valid_d"
        watch = registers.get(unit, [])
        if not watch:
            fail(f"no registers found for {unit}")
        lines += [
            f"  wire {name}_enable = {expression};",
            f"  wire [$bits({{{', '.join(watch)}}})-1:0] {name}_state = {{{', '.join(watch)}}};",
            f"  logic [$bits({name}_state)-1:0] {name}_last;",
            f"  bit {name}_enable_last, {name}_primed;",
            f"  longint {name}_idle, {name}_quiet, {name}_missed;",
            f"  always @(posedge gclk) begin",
            f"    if (!{name}_enable) {name}_idle++;",
            f"    if ({name}_primed && {name}_state == {name}_last) {name}_quiet++;",
            f"    if ({name}_primed && {name}_state != {name}_last && !{name}_enable_last) {name}_missed++;",
            f"    {name}_last = {name}_state;",
            f"    {name}_enable_last = {name}_enable;",
            f"    {name}_primed = 1'b1;",
            "  end",
        ]
    lines += ["", "  // Clock gates"]
    for number, gate in enumerate(gates):
        name = f"gate{number}"
        scope = f"{DUT}.{gate['path']}"
        enable = f"{DUT}.{gate['enable']}"
        lines += [
            f"  longint {name}_edges, {name}_open, {name}_low, {name}_quiet, {name}_missed;",
            f"  always @(posedge {DUT}.{gate['clock']}) begin",
            f"    {name}_edges++;",
            f"    if (!{enable}) {name}_low++;",
            "  end",
            f"  always @(posedge {scope}.gclk) {name}_open++;",
        ]
        watch = registers.get(gate["path"], [])
        if watch:
            lines += [
                f"  wire [$bits({{{', '.join(watch)}}})-1:0] {name}_state = {{{', '.join(watch)}}};",
                f"  logic [$bits({name}_state)-1:0] {name}_last;",
                f"  bit {name}_enable_last, {name}_primed;",
                f"  always @(posedge {DUT}.{gate['clock']}) begin",
                f"    if ({name}_primed && {name}_state == {name}_last) {name}_quiet++;",
                f"    if ({name}_primed && {name}_state != {name}_last && !{name}_enable_last) {name}_missed++;",
                f"    {name}_last = {name}_state;",
                f"    {name}_enable_last = {enable};",
                f"    {name}_primed = 1'b1;",
                "  end",
            ]
    lines += ["", "  // Operand toggles while the result is unused"]
    for index, (label, unit, operands, used) in enumerate(OPERANDS):
        name = f"operand{index}"
        scope = f"{DUT}.{unit}"
        vector = ", ".join(f"{scope}.{operand}" for operand in operands)
        lines += [
            f"  wire [$bits({{{vector}}})-1:0] {name}_now = {{{vector}}};",
            f"  logic [$bits({{{vector}}})-1:0] {name}_last;",
            f"  longint {name}_toggles, {name}_unused, {name}_cycles, {name}_unused_cycles;",
            f"  always @(posedge gclk) begin",
            f"    if ({name}_now != {name}_last) begin",
            f"      {name}_toggles += $countones({name}_now ^ {name}_last);",
            f"      {name}_cycles++;",
            f"      if (!{scope}.{used}) begin",
            f"        {name}_unused += $countones({name}_now ^ {name}_last);",
            f"        {name}_unused_cycles++;",
            "      end",
            "    end",
            f"    {name}_last = {name}_now;",
            "  end",
        ]
    lines += ["", "  // Summary", "  final begin",
              '    $display("PROBE core_cycles %0d running_cycles %0d windows %0d", '
              "core_cycles, running_cycles, windows);"]
    for bank in banks:
        identifier = bank["id"]
        lines.append(f'    $display("PROBE bank {identifier} loads %0d cycles %0d", '
                     f"{identifier}_loads, {identifier}_cycles);")
    for name, _, _ in memories:
        lines.append(f'    $display("PROBE sram {name} writes %0d reads %0d unused %0d clk0 %0d clk1 %0d", '
                     f"{name}_writes, {name}_reads, {name}_unused, {name}_clk0, {name}_clk1);")
    for unit in UNIT_ENABLES:
        name = unit[2:]
        lines.append(f'    $display("PROBE unit {unit} idle %0d quiet %0d missed %0d bits %0d", '
                     f"{name}_idle, {name}_quiet, {name}_missed, $bits({name}_state));")
    for number, gate in enumerate(gates):
        name = f"gate{number}"
        bits = len(registers.get(gate["path"], []))
        lines.append(f'    $display("PROBE gate {gate["path"]} edges %0d open %0d low %0d quiet %0d missed %0d '
                     f'watched {bits}", {name}_edges, {name}_open, {name}_low, {name}_quiet, {name}_missed);')
    for index, (label, unit, operands, used) in enumerate(OPERANDS):
        name = f"operand{index}"
        lines.append(f'    $display("PROBE operand {index} toggles %0d unused %0d cycles %0d unused_cycles %0d bits %0d", '
                     f"{name}_toggles, {name}_unused, {name}_cycles, {name}_unused_cycles, $bits({name}_now));")
    lines += ["  end", "", "endmodule", "", "bind struvite_demod power_probe u_power_probe ();", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# ==============================================================================
# Steps
# ==============================================================================
def step_probe(args):
    os.makedirs(args.out, exist_ok=True)
    design_json = os.path.join(args.out, "rtl_flat.json")
    elaborate(args.rtl_list, design_json)
    design = read_json(design_json)
    banks = find_banks(design)
    if not banks:
        fail("no register bank found")
    root, gates = find_gates(design, banks)
    with open(os.path.join(args.out, "banks.json"), "w") as stream:
        json.dump(banks, stream, indent=1)
    with open(os.path.join(args.out, "gates.json"), "w") as stream:
        json.dump(gates, stream, indent=1)
    write_probe(banks, args.probe, unit_registers(design, root, gates), gates)
    exact = sum(1 for bank in banks if bank["condition"] is not None)
    kinds = collections.Counter(gate["kind"] for gate in gates)
    print(f"BANKS {len(banks)} flops {sum(len(b['flops']) for b in banks)} "
          f"enable measured {exact} by change {len(banks) - exact}")
    print(f"GATES {len(gates)} below the root gate: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def read_instances(units_dir):
    powers = {}
    path = os.path.join(units_dir, "instances.json")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    # The analyser escapes brackets in names, which JSON does not allow
    with open(path) as stream:
        entries = json.loads(stream.read().replace("\\", ""))
    for entry in entries:
        name = entry["name"].replace("\\", "")
        powers[name] = (entry["internal"] * 1e3, entry["switching"] * 1e3, entry["leakage"] * 1e3)
    table = os.path.join(units_dir, "instances.tsv")
    if not os.path.isfile(table):
        fail(f"cannot read {table}")
    # Tables of release 1.0.1 runs have no clock_in column
    columns = ["instance", "cell", "clock", "net", "clock_net", "load"]
    cells = []
    with open(table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header not in (columns, columns + ["clock_in"]):
            fail(f"{table}: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{table}:{number}: unparsed line")
            fields = [field.replace("\\", "") for field in fields]
            name = fields[0]
            if name not in powers:
                fail(f"{table}:{number}: {name} has no power")
            cells.append({"name": name, "cell": fields[1], "clock": fields[2] == "1",
                          "net": fields[3], "clock_net": fields[4], "load": fields[5],
                          "clock_in": dict(item.split("=", 1) for item in fields[6].split()) if len(fields) > 6
                          else None,
                          "power": powers[name]})
    if len(cells) != len(powers):
        fail("instance table and power list differ")
    return cells


def read_groups(units_dir):
    groups = {}
    path = os.path.join(units_dir, "groups.rpt")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
            groups[fields[0].lower()] = [float(value) * 1e3 for value in fields[1:5]]
    if len(groups) != 5:
        fail(f"{path}: groups not found")
    return groups


def read_probe(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    probe = {"bank": {}, "sram": {}, "unit": {}, "gate": {}, "operand": {}}

    def pairs(fields):
        try:
            return {key: int(value) for key, value in zip(fields[::2], fields[1::2])}
        except ValueError:
            fail(f"{path}: unparsed line {line.strip()}")

    for line in open(path):
        fields = line.split()
        if not fields or fields[0] != "PROBE":
            continue
        if fields[1] == "core_cycles":
            probe.update(core=int(fields[2]), running=int(fields[4]), windows=int(fields[6]))
        elif fields[1] == "bank":
            probe["bank"][fields[2]] = (int(fields[4]), int(fields[6]))
        elif fields[1] in ("sram", "unit", "gate"):
            probe[fields[1]][fields[2]] = pairs(fields[3:])
        elif fields[1] == "operand":
            probe["operand"][int(fields[2])] = pairs(fields[3:])
        else:
            fail(f"{path}: unparsed line {line.strip()}")
    if "running" not in probe or probe["running"] == 0:
        fail(f"{path}: no running core cycles")
    if not re.search(r"^BENCH PASS", open(path).read(), re.M):
        fail(f"{path}: the workload run did not pass")
    return probe


def domain_of(net):
    for root, domain in CLOCK_ROOTS.items():
        if net == root or net.endswith("_" + root):
            return domain
    return "core gated"


def behind_root(domain):
    return domain not in CLOCK_ROOTS.values()


def clock_domains(cells):
    """Domain of every clock net: a port's, the root gate's or a gate's path"""
    by_net = {cell["net"]: cell for cell in cells if cell["class"] == "clock"}
    domains = {}

    def trace(net):
        chain = []
        while net not in domains:
            chain.append(net)
            driver = by_net.get(net)
            if driver is None:
                domains[net] = CLOCK_ROOTS.get(net, "?")
            elif GATE_CELL.search(driver["cell"]):
                path = driver["name"].rsplit("/", 1)[0]
                domains[net] = "core gated" if path == netlist_name(ROOT_GATE) else path
            elif driver["clock_in"] and len(chain) < 256:
                net = next(iter(driver["clock_in"].values()))
                continue
            else:
                domains[net] = "?"
        for member in chain:
            domains[member] = domains[net]
        return domains[net]

    for net in by_net:
        trace(net)
    return domains


def classify(cells):
    for cell in cells:
        if cell["name"] in SRAMS:
            cell["class"] = "macro"
        elif cell["clock"]:
            cell["class"] = "clock"
        elif SEQUENTIAL.search(cell["cell"]):
            cell["class"] = "sequential"
        else:
            cell["class"] = "combinational"
    # Runs of release 1.0.1 had no gate below the root, so a tree cell's
    # domain follows from its net name. Later runs trace every net up to a
    # port or a gate.
    traced = all(cell["clock_in"] is not None for cell in cells)
    domains = clock_domains(cells) if traced else {}
    for cell in cells:
        cell["gate"] = None
        if cell["class"] == "clock":
            domain = domains.get(cell["net"], "?") if traced else domain_of(cell["net"])
            if behind_root(domain) and domain != "core gated":
                cell["gate"] = domain
                cell["unit"] = "clock gates, " + domain.split("/")[0]
            else:
                cell["unit"] = "clock tree, " + domain
        elif cell["class"] == "macro":
            cell["unit"] = cell["name"].rsplit("/", 1)[0] + " SRAM"
        elif cell["name"].startswith("u_"):
            cell["unit"] = cell["name"].split("/")[0]
        elif PHYSICAL.match(cell["name"]):
            cell["unit"] = "fill, tap and antenna cells"
        else:
            cell["unit"] = None
    # Unnamed logic goes to the unit of the first named cell down its chain
    # of first loads, and logic into a gate to the gate's unit
    by_name = {cell["name"]: cell for cell in cells}
    for cell in cells:
        chain, current = [], cell
        while current is not None and current["unit"] is None and len(chain) < 64:
            chain.append(current)
            current = by_name.get(current["load"])
        unit = current["unit"] if current is not None and current["unit"] else "top level"
        if unit.startswith("clock gates, "):
            unit = unit[len("clock gates, "):]
        if unit.startswith("clock tree") or unit.endswith("SRAM") or unit.startswith("fill"):
            unit = "top level"
        for member in chain:
            member["unit"] = unit
    return domains


def table(rows, header, title=None):
    widths = [max(len(str(row[i])) for row in rows + [header] if row != "-") for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        if row == "-":
            lines.append(rule)
        else:
            lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def base_name(name):
    return re.sub(r"\$.*$", "", name)


def load_run(folder):
    """Instances, banks and probe counts of one run, with clock domains and bank power"""
    units_dir = os.path.join(folder, "units")
    cells = read_instances(units_dir)
    groups = read_groups(units_dir)
    banks = read_json(os.path.join(folder, "banks.json"))
    probe = read_probe(os.path.join(folder, "probe.log"))
    domains = classify(cells)
    unknown = sorted(net for net, domain in domains.items() if domain == "?")
    if unknown:
        fail(f"{len(unknown)} clock nets reach neither a port nor a gate, first {unknown[0]}")
    net_domain = domains or {c["net"]: domain_of(c["net"]) for c in cells if c["class"] == "clock"}
    net_driver = {c["net"]: c for c in cells if c["class"] == "clock"}
    sinks = collections.Counter(c["clock_net"] for c in cells if c["clock_net"])
    by_base = {}
    for cell in cells:
        if cell["class"] == "sequential":
            by_base[base_name(cell["name"])] = cell
    by_name = {cell["name"]: cell for cell in cells}

    # Register banks
    flop_lines = []
    for bank in banks:
        loads, cycles = probe["bank"].get(bank["id"], (None, None))
        if loads is None:
            fail(f"probe has no figure for bank {bank['id']}")
        flops = []
        for aliases in bank["aliases"]:
            found = next((by_base[netlist_name(a)] for a in aliases if netlist_name(a) in by_base), None)
            if found is not None:
                flops.append(found)
        bank["mapped"] = flops
        for flop in flops:
            flop_lines.append(f"{bank['id']} {{{flop['name']}}}")
        sequential = sum(sum(f["power"]) for f in flops)
        sequential_internal = sum(f["power"][0] for f in flops)
        leaf = 0.0
        for flop in flops:
            driver = net_driver.get(flop["clock_net"])
            if driver is not None:
                leaf += sum(driver["power"]) / sinks[flop["clock_net"]]
        fraction = loads / cycles if cycles else 0.0
        bank.update(loads=loads, cycles=cycles, sequential=sequential, sequential_internal=sequential_internal,
                    leaf=leaf, fraction=fraction, saving=(1 - fraction) * (sequential_internal + leaf))

    root_gate = sum(by_name[netlist_name(ROOT_GATE) + "/u_cell"]["power"])
    return {"cells": cells, "groups": groups, "banks": banks, "probe": probe, "net_domain": net_domain,
            "net_driver": net_driver, "sinks": sinks, "by_base": by_base, "by_name": by_name,
            "flop_lines": flop_lines, "root_gate": root_gate,
            "liberty": {name: sum(by_name[name]["power"]) for name in SRAMS},
            "macro_power": {name: by_name[name]["power"] for name in SRAMS}}


def unit_flops(run, unit):
    """Flops of a unit behind the root gate, without those kept on the running clock"""
    keep = tuple(netlist_name(k) for k in UNIT_KEEP.get(unit, ()))
    flops = [c for c in run["cells"] if c["unit"] == unit and c["class"] == "sequential"
             and behind_root(run["net_domain"].get(c["clock_net"], "?")) and not c["name"].startswith(keep)]
    internal = sum(c["power"][0] for c in flops)
    leaf = sum(sum(run["net_driver"][c["clock_net"]]["power"]) / run["sinks"][c["clock_net"]]
               for c in flops if c["clock_net"] in run["net_driver"])
    return flops, internal, leaf


def port_split(power, edges):
    """Liberty power of a macro's two ports: internal power in proportion to
    their clock edges and the switching of the read data on clk1, leakage
    left out"""
    internal, switching, _ = power
    total = edges["clk0"] + edges["clk1"]
    if not total:
        fail("an SRAM without clock edges")
    return {"clk0": internal * edges["clk0"] / total, "clk1": internal * edges["clk1"] / total + switching}


def analyse(args):
    run = load_run(args.out)
    cells, groups, banks, probe = run["cells"], run["groups"], run["banks"], run["probe"]
    signoff = read_json(os.path.join(args.signoff, "report.json"))["figures"]
    output = []

    # --------------------------------------------------------------------------
    # Class sums against the analyser's own groups
    # --------------------------------------------------------------------------
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for cell in cells:
        for index in range(3):
            sums[cell["class"]][index] += cell["power"][index]
    for name in ("sequential", "combinational", "clock", "macro"):
        mine, theirs = sum(sums[name]), groups[name][3]
        if abs(mine - theirs) > 1e-3 * max(theirs, 1e-3) + 1e-6:
            fail(f"class {name}: instances sum to {mine:.4f} mW, the analyser gives {theirs:.4f} mW")
    assumed = {name: value for name, (_, value) in SRAMS.items()}
    total = groups["total"][3] + sum(assumed.values())

    # --------------------------------------------------------------------------
    # Power by unit
    # --------------------------------------------------------------------------
    units = collections.defaultdict(lambda: collections.Counter())
    for cell in cells:
        entry = units[cell["unit"]]
        entry[cell["class"]] += sum(cell["power"])
        entry["cells"] += 1
        if cell["class"] == "macro":
            entry["assumed"] += assumed[cell["name"]]
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -(sum(v for k, v in item[1].items() if k != "cells"))):
        power = sum(v for k, v in entry.items() if k != "cells")
        rows.append([unit, entry["cells"], mw(entry["clock"]), mw(entry["sequential"]),
                     mw(entry["combinational"]), mw(entry["macro"] + entry["assumed"]),
                     mw(power), f"{100 * power / total:.1f}"])
    rows.append("-")
    rows.append(["total", len(cells), mw(sum(sums["clock"])), mw(sum(sums["sequential"])),
                 mw(sum(sums["combinational"])), mw(sum(sums["macro"]) + sum(assumed.values())),
                 mw(total), "100.0"])
    output.append(("Power by unit (mW)", table(rows, ["Unit", "Cells", "Clock", "Sequential",
                                                        "Combinational", "Macro", "Total", "%"])))

    # --------------------------------------------------------------------------
    # Power by class and closure
    # --------------------------------------------------------------------------
    internal = sum(sums[c][0] for c in sums)
    switching = sum(sums[c][1] for c in sums)
    leakage = sum(sums[c][2] for c in sums)
    classes = [
        ("clock", sum(sums["clock"]), signoff["clock_power_mw"]),
        ("sequential", sum(sums["sequential"]), signoff["sequential_power_mw"]),
        ("combinational", sum(sums["combinational"]), signoff["combinational_power_mw"]),
        ("macro (Liberty and assumed)", sum(sums["macro"]) + sum(assumed.values()), signoff["macro_power_mw"]),
        ("internal", internal, signoff["internal_power_mw"]),
        ("switching", switching, signoff["switching_power_mw"]),
        ("leakage", leakage, signoff["leakage_power_mw"]),
        ("assumed SRAM", sum(assumed.values()), signoff["power_mw"] - signoff["internal_power_mw"]
         - signoff["switching_power_mw"] - signoff["leakage_power_mw"]),
        ("total", total, signoff["power_mw"]),
    ]
    rows = [[label, mw(mine), mw(theirs), f"{1e3 * (mine - theirs):+.2f}"] for label, mine, theirs in classes]
    rows[4:4] = ["-"]
    rows[-1:-1] = ["-"]
    closure = 100 * (total - signoff["power_mw"]) / signoff["power_mw"]
    output.append(("Power by class (mW)", table(rows, ["Class", "This report", "Sign-off", "Difference (uW)"])
                   + f"\n\nClosure: {mw(total)} mW against {mw(signoff['power_mw'])} mW, {closure:+.2f}%."))
    unequal = [label for label, mine, theirs in classes if abs(mine - theirs) > CLOSURE_MW]

    run.update(output=output, total=total, sums=sums, assumed=assumed, units=units, signoff=signoff,
               classes=classes, unequal=unequal)
    return run


def step_map(args):
    data = analyse(args)
    unmapped = [b["id"] for b in data["banks"] if len(b["mapped"]) < len(b["flops"])]
    with open(os.path.join(args.out, "bank_flops.txt"), "w") as stream:
        stream.write("\n".join(data["flop_lines"]) + "\n")
    with open(os.path.join(args.out, "signal_groups.txt"), "w") as stream:
        for unit, terms in UNIT_ENABLES.items():
            names = [re.sub(r"^!|\s.*$", "", term) for term in terms if term != "rd_valid_d"]
            names += [name for term in terms for name in re.findall(r"\{s\}\.(\w+)", term)]
            stream.write("\t".join([f"enable {unit}"] + [f"{unit}/{name}" for name in names]) + "\n")
        for label, names in OPERAND_NETS.items():
            stream.write("\t".join([f"operand {label}"] + names) + "\n")
    print(f"MAPPED {len(data['flop_lines'])} flops of {sum(len(b['flops']) for b in data['banks'])}, "
          f"banks short of flops: {' '.join(unmapped) or 'none'}")


def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    slacks = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line")
        try:
            slacks[fields[0]].append(float(fields[3]))
        except ValueError:
            fail(f"{path}:{number}: no slack")
    return {bank: min(values) for bank, values in slacks.items()}


def read_signal_slack(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line")
        slacks[fields[0]] = (float(fields[2]), fields[3])
    return slacks


def read_gate_slacks(path):
    """Enable pin slacks of every clock gate: {instance: (cell, setup, hold)}"""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line")
        values = [None if value in ("", "INF", "-INF") else float(value) for value in fields[2:]]
        slacks[fields[0].replace("\\", "")] = (fields[1], *values)
    return slacks


def read_cones(path):
    """Enable logic of every clock gate: {instance: (cone cells, cone flops, [owned cells])}"""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    cones = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line")
        cones[fields[0].replace("\\", "")] = (int(fields[1]), int(fields[2]),
                                              [name.replace("\\", "") for name in fields[3].split()])
    return cones


def slack(value):
    return "-" if value is None else f"{value:.3f}"


def group_key(path):
    return re.sub(r"\d+", "*", path)


def step_report(args):
    data = analyse(args)
    slacks = read_slacks(os.path.join(args.out, "enable_slack.txt"))
    output, probe, cells, units = data["output"], data["probe"], data["cells"], data["units"]
    running, core = probe["running"], probe["core"]
    gate_power = data["root_gate"]
    net_domain, by_name = data["net_domain"], data["by_name"]
    gates = read_json(os.path.join(args.out, "gates.json"))

    # --------------------------------------------------------------------------
    # Register banks
    # --------------------------------------------------------------------------
    rows = []
    for bank in data["banks"]:
        bank["slack"] = slacks.get(bank["id"])
        rows.append([bank["id"], bank["registers"][:48], len(bank["flops"]), len(bank["mapped"]),
                     bank["clock"][-28:], bank["cycles"], f"{100 * bank['fraction']:.2f}",
                     f"{100 * bank['loads'] / running:.2f}", mw(bank["leaf"]), mw(bank["sequential"]),
                     slack(bank["slack"])])
    output.append(("Register banks", table(rows, ["Bank", "Registers", "Flops", "Mapped", "Clock", "Clock edges",
                                                   "Loads per edge (%)", "Loads per running edge (%)",
                                                   "Leaf clock (mW)", "Sequential (mW)",
                                                   "Enable slack ss (ns)"])))

    # --------------------------------------------------------------------------
    # SRAMs
    # --------------------------------------------------------------------------
    rows = []
    names = ["ram0", "ram1", "ram2", "ram3", "surv0", "surv1"]
    sram_rows = []
    for name, instance in zip(names, SRAMS):
        counts = probe["sram"].get(name)
        if counts is None or "clk0" not in counts:
            fail(f"probe has no clock edges for {name}")
        liberty = data["liberty"][instance]
        split = port_split(data["macro_power"][instance], {"clk0": counts["clk0"], "clk1": counts["clk1"]})
        rows.append([instance.rsplit("/", 1)[0], SRAMS[instance][0], counts["writes"], counts["reads"],
                     counts["clk0"], counts["clk1"], f"{counts['writes'] / running:.3f}",
                     f"{counts['reads'] / running:.3f}", counts["unused"], mw(liberty),
                     mw(split["clk0"]), mw(split["clk1"]), mw(SRAMS[instance][1])])
        sram_rows.append((instance, counts, liberty))
    output.append(("SRAM accesses and power", table(rows, ["SRAM", "Size", "Writes", "Reads", "clk0 edges",
                                                            "clk1 edges", "Writes per running edge",
                                                            "Reads per running edge", "Unused reads",
                                                            "Liberty (mW)", "clk0 share (mW)", "clk1 share (mW)",
                                                            "Assumed (mW)"])
                   + "\n\nThe views charge the same internal energy at every edge of either clock pin, so a "
                   "port's share is the internal power in proportion to its edges, and the read port takes the "
                   "switching of the read data as well. Leakage stays out of both shares."))

    # --------------------------------------------------------------------------
    # Bursts and gaps, estimated
    # --------------------------------------------------------------------------
    # Scaled from whole-run activity: power that stops with the gated
    # clock is divided by the running share, the rest is steady.
    share = running / core
    stopped = 0.0
    for cell in cells:
        if cell["class"] == "macro" or cell["unit"] in ("u_rx_ingress", "u_reg_ring", "u_clock_control", "top level"):
            continue
        if cell["class"] == "clock":
            domain = net_domain.get(cell["net"], "?")
            if behind_root(domain):
                stopped += sum(cell["power"][:2])
            continue
        if cell["clock_net"] and not behind_root(net_domain.get(cell["clock_net"], "?")):
            continue
        stopped += sum(cell["power"][:2])
    for instance, counts, liberty in sram_rows:
        gated = sum(counts[port] for port in ("clk0", "clk1")
                    if behind_root(net_domain.get(by_name[instance]["clock_in"].get(port), "?")))
        stopped += gated / (counts["clk0"] + counts["clk1"]) * liberty if gated else 0.0
        if instance.startswith("u_traceback"):
            stopped += SRAMS[instance][1]
    between = data["total"] - stopped
    rows = [["whole run", "100.0", mw(data["total"])],
            ["core clock running", f"{100 * share:.1f}", mw(between + stopped / share)],
            ["core clock stopped", f"{100 * (1 - share):.1f}", mw(between)]]
    output.append(("Power in and between bursts, estimated", table(rows, ["Window", "Share of time (%)", "Power (mW)"])
                   + f"\n\nEstimate from the measured running share ({running} of {core} core cycles), not measured "
                   f"in windows. Power that stops with the gated clock is {mw(stopped)} mW over the run."))

    # --------------------------------------------------------------------------
    # Clock gates below the root gate
    # --------------------------------------------------------------------------
    setup_ss = read_gate_slacks(os.path.join(args.out, "gate_slack_ss.txt"))
    hold_ff = read_gate_slacks(os.path.join(args.out, "gate_slack_ff.txt"))
    cones = read_cones(os.path.join(args.out, "gate_cones.txt"))
    found = {name for name in setup_ss if name != netlist_name(ROOT_GATE) + "/u_cell"}
    expected = {gate["netlist"] for gate in gates}
    if found != expected or set(hold_ff) != set(setup_ss) or not expected <= set(cones):
        fail(f"gates of the RTL and the netlist differ: {sorted(found ^ expected)[:4]}")
    tree_power = collections.Counter()
    for cell in cells:
        if cell["gate"]:
            tree_power[cell["gate"]] += sum(cell["power"])
    behind = collections.defaultdict(list)
    for cell in cells:
        if cell["class"] == "sequential" and cell["clock_net"]:
            domain = net_domain.get(cell["clock_net"])
            if domain in tree_power:
                behind[domain].append(cell)
    ports = collections.defaultdict(list)
    for instance in SRAMS:
        for port, net in by_name[instance]["clock_in"].items():
            if net_domain.get(net) in tree_power:
                ports[net_domain[net]].append((instance, port))
    rows = []
    for gate in gates:
        domain = gate["netlist"].rsplit("/", 1)[0]
        counts = probe["gate"].get(gate["path"])
        if counts is None:
            fail(f"probe has no figure for {gate['path']}")
        if counts["open"] + counts["low"] != counts["edges"]:
            fail(f"{gate['path']}: {counts['open']} open and {counts['low']} closed edges of {counts['edges']}")
        cell_name, setup, hold = setup_ss[gate["netlist"]]
        cone_cells, cone_flops, owned = cones[gate["netlist"]]
        owned_flops = sum(1 for name in owned if by_name[name]["class"] == "sequential")
        enable_power = sum(sum(by_name[name]["power"]) for name in owned)
        gate.update(cell=cell_name, closed=counts["low"] / counts["edges"], missed=counts["missed"],
                    watched=counts["watched"], tree=tree_power[domain], flops=behind[domain], ports=ports[domain],
                    owned=owned, owned_flops=owned_flops, cone=(cone_cells, cone_flops), enable_power=enable_power,
                    setup_ss=setup, hold_ss=hold, hold_ff=hold_ff[gate["netlist"]][2], domain=domain)
        what = (f"{len(behind[domain])} flops" if behind[domain] else
                ", ".join(f"{i.split('/')[1]} {p}" for i, p in ports[domain]))
        rows.append([gate["path"], gate["kind"], cell_name.split("__")[-1], f"{100 * gate['closed']:.1f}",
                     counts["missed"] if counts["watched"] else "-", what, mw(gate["tree"]),
                     f"{len(owned) - owned_flops} + {owned_flops} of {cone_cells} + {cone_flops}",
                     mw(enable_power), slack(setup), slack(hold), slack(gate["hold_ff"])])
    output.append(("Clock gates", table(rows, ["Gate", "Kind", "Cell", "Closed (%)", "Missed loads", "Behind it",
                                                "Gate and tree (mW)", "Enable cells (logic + flops, owned of cone)",
                                                "Enable (mW)", "Setup ss (ns)", "Hold ss (ns)", "Hold ff (ns)"])
                   + "\n\nClosed is the share of the gate's input clock edges with the enable low. Owned enable "
                   "cells drive nothing but the enable."))

    # --------------------------------------------------------------------------
    # Unit clock gates not taken
    # --------------------------------------------------------------------------
    signal_slack = read_signal_slack(os.path.join(args.out, "signal_slack.txt"))
    gate_share = gate_power / 4
    unit_rows, unit_candidates, invalid = [], [], []
    for unit, terms in UNIT_ENABLES.items():
        counts = probe["unit"].get(unit)
        if counts is None:
            fail(f"probe has no idle figure for {unit}")
        flops, flop_internal, leaf = unit_flops(data, unit)
        idle = counts["idle"] / running
        missed = counts["missed"] / running
        # An enable that misses loads in more than 1% of cycles would drop
        # data, so its row is shown but not counted as a saving.
        valid = missed <= MISSED_LIMIT
        saving = idle * (flop_internal + leaf) - gate_share
        ors = max(1, -(-(len(terms) - 1) // 3))
        cost = f"1 dlclkp, {ors} or" + (", 1 flop" if "rd_valid_d" in terms else "")
        slack_entry = signal_slack.get(f"enable {unit}")
        unit_rows.append([unit, len(flops), f"{100 * idle:.1f}", f"{100 * counts['quiet'] / running:.1f}",
                          counts["missed"], f"{100 * missed:.2f}", mw(flop_internal), mw(leaf),
                          mw(saving) if valid else "not valid as written",
                          "-" if slack_entry is None else f"{slack_entry[0]:.3f}"])
        if valid:
            unit_candidates.append([f"gate the clock of {unit} when idle", saving,
                                    f"{idle:.3f} x ({mw(flop_internal)} + {mw(leaf)}) - {mw(gate_share)}",
                                    cost, None if slack_entry is None else slack_entry[0], unit])
        else:
            invalid.append(f"{unit} (enable incomplete, {counts['missed']} missed loads, "
                           f"{mw(saving)} mW if completed)")
    output.append(("Unit clock gates not taken", table(unit_rows, ["Unit", "Flops", "Idle (%)", "Quiet (%)",
                                                                   "Missed loads", "Missed (%)", "Flop internal (mW)",
                                                                   "Leaf clock (mW)", "Saving (mW)",
                                                                   "Enable slack ss (ns)"])
                   + "\n\nNot valid as written, so not counted: " + ("; ".join(invalid) or "none") + "."))

    # --------------------------------------------------------------------------
    # Operand isolation
    # --------------------------------------------------------------------------
    operand_rows, operand_candidates = [], []
    for index, (label, unit, operands, used) in enumerate(OPERANDS):
        counts = probe["operand"].get(index)
        if counts is None:
            fail(f"probe has no operand figure for {label}")
        combinational = units[unit]["combinational"]
        fraction = counts["unused"] / counts["toggles"] if counts["toggles"] else 0.0
        saving = fraction * combinational
        slack_entry = signal_slack.get(f"operand {label}")
        operand_rows.append([label, unit, counts["bits"], counts["toggles"], counts["unused"],
                             f"{100 * fraction:.1f}", mw(combinational), mw(saving),
                             "-" if slack_entry is None else f"{slack_entry[0]:.3f}"])
        operand_candidates.append([f"isolate {label} operands when unused", saving,
                                   f"{fraction:.3f} x {mw(combinational)} (upper bound)",
                                   f"{counts['bits']} and2", None if slack_entry is None else slack_entry[0], unit])
    output.append(("Operand isolation", table(operand_rows, ["Datapath", "Unit", "Operand bits", "Toggles",
                                                             "Toggles unused", "Unused (%)",
                                                             "Unit combinational (mW)", "Saving (mW)",
                                                             "Operand slack ss (ns)"])))

    # --------------------------------------------------------------------------
    # Candidate savings left
    # --------------------------------------------------------------------------
    # A bank behind a gate of its own has nothing left to save. Other banks
    # count their loads against the edges of their own clock, so a bank
    # behind a unit gate saves only the edges at which the unit runs.
    bank_gated = {gate["gclk"] for gate in gates if gate["kind"] == "bank"}
    candidates = []
    for bank in data["banks"]:
        clock_domain = net_domain.get(bank["mapped"][0]["clock_net"], "?") if bank["mapped"] else "?"
        if not behind_root(clock_domain) or bank["clock"] in bank_gated:
            continue
        saving = bank["saving"] - gate_share
        candidates.append([f"gate bank {bank['id']} ({bank['registers'][:40]}) by its enable", saving,
                           f"(1 - {bank['fraction']:.3f}) x ({mw(bank['sequential_internal'])} + {mw(bank['leaf'])})"
                           f" - {mw(gate_share)}", "1 dlclkp", bank["slack"], bank["unit"]])
    for instance, counts, liberty in sram_rows:
        split = port_split(data["macro_power"][instance], {"clk0": counts["clk0"], "clk1": counts["clk1"]})
        for port, accesses in (("clk0", counts["writes"]), ("clk1", counts["reads"])):
            if any((instance, port) in gate["ports"] for gate in gates):
                continue
            idle = 1 - accesses / counts[port]
            side = "write" if port == "clk0" else "read"
            candidates.append([f"gate {side} clock of {instance.rsplit('/', 2)[1]} when idle",
                               split[port] * idle - gate_share,
                               f"{mw(split[port])} x (1 - {accesses / counts[port]:.3f}) - {mw(gate_share)}",
                               "1 dlclkp", None, instance.split("/")[0]])
    candidates += unit_candidates + operand_candidates
    candidates.sort(key=lambda row: -row[1])
    listed = [c for c in candidates if c[1] > 0.005]
    unit_gated = {c[5] for c in unit_candidates}
    part_gated = {c[5] for c in listed if c[0].startswith("gate ") and c not in unit_candidates}
    rows = []
    for number, (change, saving, arithmetic, cost, slack_value, unit) in enumerate(listed, 1):
        if change.startswith("isolate"):
            overlap = ""
        elif change.startswith("gate the clock of"):
            overlap = "yes" if unit in part_gated else ""
        else:
            overlap = "yes" if unit in unit_gated else ""
        rows.append([str(number), change, mw(saving), arithmetic, cost, slack(slack_value), overlap])
    output.append(("Candidate savings left", table(rows, ["Rank", "Change", "Saving (mW)", "Arithmetic (mW)",
                                                           "Cells", "Setup slack ss (ns)", "Overlap"])
                   if rows else "None above 0.005 mW."))

    if args.record:
        output += against_record(data, gates, sram_rows, read_record(args.record), args.record)

    path = os.path.join(args.out, "power_report.txt")
    with open(path, "w") as stream:
        for title, body in output:
            stream.write(title + "\n" + "-" * len(title) + "\n\n" + body + "\n\n")
    print(open(path).read())
    if data["unequal"]:
        fail(f"classes differ from sign-off by more than {CLOSURE_MW} mW: {', '.join(data['unequal'])}")
    print(f"power report: PASS, {path}")


# ==============================================================================
# Against record pw1
# ==============================================================================
RECORD_GROUPS = ("class", "unit", "tree", "sram", "bank", "window", "window_unit", "unit_gate", "port",
                 "bank_gate", "operand", "root_gate")


def read_record(path):
    """Figures of record pw1: {group: {name: [values]}}, a dash read as None"""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    lines = open(path).read().splitlines()
    if not any("record pw1" in line for line in lines[:4]):
        fail(f"{path}: no header naming record pw1")
    record = collections.defaultdict(dict)
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or fields[0] not in RECORD_GROUPS:
            fail(f"{path}:{number}: unparsed line")
        values = []
        for field in fields[2:]:
            if field == "-":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                values.append(field)
        record[fields[0]][fields[1]] = values
    missing = [group for group in RECORD_GROUPS if group not in record]
    if missing:
        fail(f"{path}: no {', '.join(missing)} figures")
    return record


def gate_costs(data, gate):
    """Internal power of a gate's flops with their leaf clock share, its cell, the
    tree between the cell and the leaves, and its own enable cells"""
    owned = set(gate["owned"])
    cell = sum(data["by_name"][gate["netlist"]]["power"])
    flops, leaf = 0.0, 0.0
    for flop in gate["flops"]:
        if flop["name"] in owned:
            continue
        flops += flop["power"][0]
        driver = data["net_driver"].get(flop["clock_net"])
        if driver is not None and driver["name"] != gate["netlist"]:
            leaf += sum(driver["power"]) / data["sinks"][flop["clock_net"]]
    return flops + leaf, cell, gate["tree"] - cell - leaf, gate["enable_power"]


def record_savings(data, gates, sram_rows, record):
    """Estimated and measured saving of every gate against record pw1"""
    quarter = record["root_gate"]["quarter"][0]
    unit_gates = record["unit_gate"]
    with_leaf = [row for row in unit_gates.values() if row[3] is not None]
    mean_leaf = sum(row[3] for row in with_leaf) / sum(row[0] for row in with_leaf)
    probe = data["probe"]

    # Record pw1 side of flop gates. A unit's figure is its flops' internal
    # power with their leaf share (the traceback's follows from its saving
    # if completed). A bank gate with a bank of the record takes that bank,
    # and the rest of the unit is split by flop count.
    # A unit without a unit gate of its own (acs_array from release 2.0 on)
    # still splits its record figure among its bank gates.
    before, basis = {}, {}
    for unit in sorted({gate["unit"] for gate in gates if gate["kind"] in ("unit", "bank")}):
        flops, idle, internal, leaf, saving = unit_gates[unit]
        if internal is None:
            total = (saving + quarter) / idle
            text = f"({mw(saving)} + {mw(quarter)}) / {idle:.3f}"
        else:
            total = internal + leaf
            text = f"{mw(internal)} + {mw(leaf)}"
        members = [g for g in gates if g["unit"] == unit and g["kind"] in ("unit", "bank")
                   and ".u_fifo." not in g["path"]]
        rest = []
        for gate in members:
            firsts = {bank["registers"].split(", ")[0] for bank in data["banks"] if bank["id"] in gate["banks"]}
            match = [(name, row) for name, row in record["bank"].items() if row[0] in firsts]
            if gate["kind"] == "bank" and match:
                name, row = match[0]
                before[gate["path"]] = row[3] + row[4]
                basis[gate["path"]] = f"bank {name}, {mw(row[3])} + {mw(row[4])}"
                total -= before[gate["path"]]
                text += f" - {name}"
            else:
                rest.append(gate)
        count = sum(len(gate["flops"]) for gate in rest)
        for gate in rest:
            share = len(gate["flops"]) / count
            before[gate["path"]] = total * share
            basis[gate["path"]] = text if len(rest) == 1 else f"{text}, {100 * share:.1f}% by flops"

    rows = {}
    edges_now = {}
    for gate in gates:
        counts = probe["gate"][gate["path"]]
        edges_now[gate["path"]] = counts["edges"]
        behind, cell, between, enable = gate_costs(data, gate)
        if gate["kind"] == "SRAM port":
            continue
        if ".u_fifo." in gate["path"]:
            estimate = record["bank_gate"]["fifo_word"][0]
            loads = counts["open"] / counts["edges"]
            before[gate["path"]] = (estimate + quarter) / (1 - loads)
            basis[gate["path"]] = f"({estimate:.2f} + {mw(quarter)}) / {1 - loads:.4f}"
            estimate_text = f"about {estimate:.2f}"
        elif gate["kind"] == "unit":
            saving = unit_gates[gate["unit"]][4]
            valid = unit_gates[gate["unit"]][2] is not None
            estimate = saving if valid else None
            estimate_text = mw(saving) if valid else f"not valid ({mw(saving)} if completed)"
        else:
            estimate, estimate_text = None, "not estimated"
        rows[gate["path"]] = dict(estimate=estimate, estimate_text=estimate_text, before=before[gate["path"]],
                                  after=behind, cell=cell, between=between, enable=enable,
                                  measured=before[gate["path"]] - behind - cell - enable, basis=basis[gate["path"]])

    # SRAM ports. The macro's change between the records is split between
    # its gated ports by their change of clock edges, at the internal energy
    # per edge of this run, since the view charges every edge of either pin
    # alike. The record's edges are those of the root gate's clock.
    for instance, counts, liberty in sram_rows:
        mine = [g for g in gates if any(i == instance for i, _ in g["ports"])]
        if not mine:
            continue
        short = instance.rsplit("/", 1)[0]
        old = record["sram"][short][2]
        internal = data["macro_power"][instance][0]
        per_edge = internal / (counts["clk0"] + counts["clk1"])
        split = port_split(data["macro_power"][instance], counts)
        predicted = {}
        for gate in mine:
            for _, port in gate["ports"]:
                predicted[(gate["path"], port)] = per_edge * (edges_now[gate["path"]] - counts[port])
        scale = (old - liberty) / sum(predicted.values())
        for gate in mine:
            _, cell, between, enable = gate_costs(data, gate)
            port = gate["ports"][0][1]
            change = predicted[(gate["path"], port)] * scale
            estimate = record["port"][f"{group_key(short)}/{port}"][2]
            rows[gate["path"]] = dict(estimate=estimate, estimate_text=mw(estimate),
                                      before=split[port] + change + mean_leaf, after=split[port], cell=cell,
                                      between=between, enable=enable, measured=change + mean_leaf - cell - enable,
                                      basis=f"{short} {mw(old)} - {mw(liberty)}"
                                            + (f", {100 * scale * predicted[(gate['path'], port)] / (old - liberty):.1f}%"
                                               if len(mine) > 1 else "") + ", leaf",
                                      scale=scale)
    return rows, mean_leaf


def against_record(data, gates, sram_rows, record, path):
    output = []
    units = data["units"]

    # --------------------------------------------------------------------------
    # Classes
    # --------------------------------------------------------------------------
    now = {label: mine for label, mine, _ in data["classes"]}
    labels = [("clock", "clock"), ("sequential", "sequential"), ("combinational", "combinational"),
              ("macro", "macro (Liberty and assumed)"), ("internal", "internal"), ("switching", "switching"),
              ("leakage", "leakage"), ("total", "total")]
    rows = [[label, mw(record["class"][key][0]), mw(now[label]), mw(now[label] - record["class"][key][0])]
            for key, label in labels]
    rows[4:4] = ["-"]
    rows[-1:-1] = ["-"]
    output.append(("Classes against record pw1 (mW)", table(rows, ["Class", "pw1", "This run", "Change"])
                   + f"\n\nRecord: {path}"))

    # --------------------------------------------------------------------------
    # Units, trees and SRAMs
    # --------------------------------------------------------------------------
    def power(unit):
        entry = units.get(unit, collections.Counter())
        return sum(value for key, value in entry.items() if key != "cells")

    rows, listed_before, listed_now = [], 0.0, 0.0
    for unit, (cells_before, value) in record["unit"].items():
        gates_now = power("clock gates, " + unit)
        rows.append([unit, int(cells_before), mw(value), units[unit]["cells"], mw(power(unit)), mw(gates_now),
                     mw(power(unit) + gates_now - value)])
        listed_before += value
        listed_now += power(unit) + gates_now
    for tree, (_, value) in record["tree"].items():
        name = "clock tree, " + tree.replace("_", " ")
        rows.append([name, "-", mw(value), units[name]["cells"], mw(power(name)), "", mw(power(name) - value)])
        listed_before += value
        listed_now += power(name)
    for short, (_, _, liberty, assumed) in record["sram"].items():
        name = short + " SRAM"
        rows.append([name, 1, mw(liberty + assumed), 1, mw(power(name)), "", mw(power(name) - liberty - assumed)])
        listed_before += liberty + assumed
        listed_now += power(name)
    total_before = record["class"]["total"][0]
    other_gates = sum(power(u) for u in units if u.startswith("clock gates, ")
                      and u[len("clock gates, "):] not in record["unit"])
    rows.append(["other gates and their trees", "-", "-", "-", "-", mw(other_gates), mw(other_gates)])
    rows.append(["all else", "-", mw(total_before - listed_before), "-",
                 mw(data["total"] - listed_now - other_gates), "",
                 mw(data["total"] - listed_now - other_gates - total_before + listed_before)])
    rows += ["-", ["total", "-", mw(total_before), len(data["cells"]), mw(data["total"]), "",
                   mw(data["total"] - total_before)]]
    output.append(("Units against record pw1 (mW)",
                   table(rows, ["Unit", "Cells pw1", "pw1", "Cells", "This run", "Its gates and their trees",
                                "Change"])
                   + "\n\nSRAM rows hold the Liberty and assumed power. A unit's change counts its own gates with "
                   "the trees below them. The burst-buffer read gates belong to u_burst_buffer, which record pw1 "
                   "does not list, so they stand in the row of other gates."))

    # --------------------------------------------------------------------------
    # Banks
    # --------------------------------------------------------------------------
    running = data["probe"]["running"]
    rows = []
    for name, (first, flops, loads, sequential, leaf) in record["bank"].items():
        bank = next((b for b in data["banks"] if b["registers"].split(", ")[0] == first), None)
        if bank is None:
            fail(f"no bank of this run starts with {first}, the first register of bank {name} of record pw1")
        rows.append([name, first, int(flops), f"{100 * loads:.2f}", mw(sequential), mw(leaf), bank["id"],
                     len(bank["mapped"]), bank["clock"], f"{100 * bank['fraction']:.2f}",
                     f"{100 * bank['loads'] / running:.2f}", mw(bank["sequential"]), mw(bank["leaf"])])
    output.append(("Banks against record pw1",
                   table(rows, ["pw1 bank", "First register", "Flops", "Loads (%)", "Sequential (mW)",
                                "Leaf clock (mW)", "Bank now", "Flops now", "Clock now", "Loads per edge (%)",
                                "Loads per running edge (%)", "Sequential now (mW)", "Leaf clock now (mW)"])))

    # --------------------------------------------------------------------------
    # Gates
    # --------------------------------------------------------------------------
    savings, mean_leaf = record_savings(data, gates, sram_rows, record)
    rows = []
    for gate in gates:
        entry = savings[gate["path"]]
        gate.update(record=entry)
        rows.append([gate["path"], gate["kind"], f"{100 * gate['closed']:.1f}", entry["estimate_text"],
                     mw(entry["before"]), mw(entry["after"]), mw(entry["cell"]), mw(entry["enable"]),
                     mw(entry["measured"]), mw(entry["between"]), entry["basis"],
                     f"{gate['cell'].split('__')[-1]} + {len(gate['owned'])}",
                     slack(gate["setup_ss"]), slack(gate["hold_ss"]), slack(gate["hold_ff"])])
    output.append(("Gate savings against record pw1 (mW)",
                   table(rows, ["Gate", "Kind", "Closed (%)", "Estimated", "pw1 behind it", "Now behind it",
                                "Gate cell", "Enable cells", "Measured", "Tree above leaves", "pw1 basis", "Cells",
                                "Setup ss (ns)", "Hold ss (ns)", "Hold ff (ns)"])
                   + "\n\nBehind a flop gate is the internal power of its flops with their leaf clock share. "
                   "Behind a port gate is the port's share of the macro's Liberty power, with a mean leaf share "
                   f"of {mw(mean_leaf)} mW in record pw1. Measured is pw1 less the power now, less the gate cell "
                   "and its own enable cells. The tree between the gate cell and the leaves is left out of the "
                   "measured saving, as the levels above the leaves are in record pw1. Cells are the gate cell "
                   "and the enable cells that only it uses."))

    grouped = collections.OrderedDict()
    for gate in gates:
        grouped.setdefault(group_key(gate["path"]) if ".u_fifo." in gate["path"] else gate["path"], []).append(gate)
    rows = []
    for key, members in grouped.items():
        closed = [100 * g["closed"] for g in members]
        closed_text = f"{min(closed):.1f}" if max(closed) - min(closed) < 0.05 else \
            f"{min(closed):.1f} to {max(closed):.1f}"
        estimates = [g["record"]["estimate"] for g in members]
        estimate = members[0]["record"]["estimate_text"] if len(members) == 1 else \
            f"about {sum(estimates):.2f}" if None not in estimates else "not estimated"
        owned = sum(len(g["owned"]) for g in members)
        rows.append([key, len(members), closed_text, estimate, mw(sum(g["record"]["measured"] for g in members)),
                     f"{len(members)} + {owned}", slack(min(g["setup_ss"] for g in members)),
                     slack(min(g["hold_ss"] for g in members)), slack(min(g["hold_ff"] for g in members))])
    rows += ["-", ["total", len(gates), "", mw(sum(g["record"]["estimate"] or 0.0 for g in gates)),
                   mw(sum(g["record"]["measured"] for g in gates)), "", "", "", ""]]
    scales = sorted({round(entry["scale"], 3) for entry in savings.values() if "scale" in entry})
    output.append(("Gates grouped", table(rows, ["Gate", "Gates", "Closed (%)", "Estimated (mW)", "Measured (mW)",
                                                 "Cells", "Setup ss (ns)", "Hold ss (ns)", "Hold ff (ns)"])
                   + "\n\nThe estimated total counts the gates that record pw1 estimated. Each SRAM's change "
                   "against record pw1, over the change that its clock edges give at this run's energy per "
                   f"edge: {', '.join(f'{value:.3f}' for value in scales)}."))
    return output


def main():
    parser = argparse.ArgumentParser(description="Power by unit on the workload")
    steps = parser.add_subparsers(dest="step", required=True)
    probe = steps.add_parser("probe")
    probe.add_argument("--rtl-list", default="tb/struvite_demod_tb.f")
    probe.add_argument("--probe", default="tb/power_probe.sv")
    probe.add_argument("--out", default="build/power")
    for name in ("map", "report"):
        report = steps.add_parser(name)
        report.add_argument("--out", default="build/power")
        report.add_argument("--signoff", default="build/signoff/full")
        report.add_argument("--record", default="", help="table of record pw1 to compare with")
    args = parser.parse_args()
    {"probe": step_probe, "map": step_map, "report": step_report}[args.step](args)


if __name__ == "__main__":
    main()
