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
# Each unit's enable for a clock gate of its own, from its own valid and
# state signals ('@' stands for the design). rd_valid_d is rd_valid one
# cycle late, a flop of the enable logic.
UNIT_ENABLES = collections.OrderedDict([
    ("u_branch_metric", ["eq_start", "take", "start", "issue_valid", "p1_valid", "p2_valid",
                         "bm_valid", "acs_valid", "tab_we"]),
    ("u_acs_array", ["eq_start", "rd_valid", "rd_valid_d", "bm_valid", "acs_valid", "slot_valid",
                     "dec_valid"]),
    ("u_traceback", ["eq_start", "phase inside {1, 3, 4, 5}",
                     "phase == 2 && {s}.write_pointer > {s}.plan.start && (!{s}.plan.needs_tail || {s}.tail_ready)",
                     "u_tail_reliability.start", "u_tail_reliability.busy", "u_tail_reliability.clear", "dec_valid", "issue", "s1_valid", "s2_valid",
                     "s3_valid", "rev_we", "rev_block_done"]),
    ("u_pilot_estimator", ["fe_start", "state != 0", "issue_valid", "operand_valid",
                           "multiply_valid", "sample_valid", "product_valid", "clip_valid",
                           "buf_rd_valid", "vector_done", "fit_valid"]),
    ("u_cordic", ["flush", "busy", "vector_start", "rotate_load", "result_valid && {s}.result_ready"]),
    ("u_derotator", ["fe_start", "active", "hold_valid", "issue", "fit_start", "stream_start",
                     "estimator_rd_en", "buf_rd_valid", "result_valid", "sym_valid"]),
    ("u_stream_out", ["rev_we", "rev_block_done", "!rev_free", "staged", "clear_request_synced",
                      "clear_busy"]),
    ("u_burst_buffer", ["rd_en", "read_pending", "rd_valid"]),
])
# Registers kept on the running clock. The FIFO's pointer synchronizers
# follow the dsp side, and read_select follows the address on every edge
# (it is used only with read_pending), so neither goes behind a unit gate.
UNIT_KEEP = {"u_stream_out": ("u_stream_out.u_fifo.",),
             "u_burst_buffer": ("u_burst_buffer.read_select",)}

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
            op = {"$logic_not": "!|", "$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&"}[kind]
            return None if a is None else f"({op}{a})"
        return None


def find_banks(design):
    netlist = Netlist(design)
    groups = collections.OrderedDict()
    for cell in netlist.module["cells"].values():
        if cell["type"] not in ENABLE_FLOPS:
            continue
        pins = cell["connections"]
        polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
        key = (tuple(pins["EN"]), polarity, tuple(pins["CLK"]))
        groups.setdefault(key, []).extend(pins["Q"])
    banks = []
    for (enable, polarity, clock), outputs in groups.items():
        if len(outputs) < BANK_MIN:
            continue
        flops = sorted(netlist.names.get(bit, f"?{bit}") for bit in outputs)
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
            "enable": netlist.names.get(enable[0], "(logic)"),
            "condition": condition,
            "watch": [netlist.reference(f) for f in flops if not f.startswith("?")],
            "aliases": [netlist.aliases.get(bit, []) for bit in outputs],
        })
    banks.sort(key=lambda bank: (-len(bank["flops"]), bank["registers"]))
    for number, bank in enumerate(banks):
        bank["id"] = f"B{number:02d}"
    return banks


# ==============================================================================
# Probe bound into the design
# ==============================================================================
def unit_registers(design):
    """Named gated-clock register bits of each unit, as SV references"""
    netlist = Netlist(design)
    gclk = next((bit for bit, name in netlist.names.items() if name == "gclk"), None)
    if gclk is None:
        fail("no gclk net in the elaborated RTL")
    # A register seen through an input port belongs to the unit that drives it
    inputs = {}
    for unit in UNIT_ENABLES:
        source = open(os.path.join("rtl", unit[2:] + ".sv")).read()
        inputs[unit] = set(re.findall(r"^\s*input\b[^\n]*?(\w+)\s*,?\s*(?://[^\n]*)?$", source, re.M))
    registers = collections.defaultdict(list)
    for cell in netlist.module["cells"].values():
        if not cell["type"].startswith("$") or "dff" not in cell["type"]:
            continue
        if cell["connections"].get("CLK") != [gclk]:
            continue
        for bit in cell["connections"]["Q"]:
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


def write_probe(banks, path, registers=None):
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
    for name, scope, capture in memories:
        macro = f"{DUT}.{scope}.u_macro"
        lines += [
            f"  longint {name}_writes, {name}_reads, {name}_unused;",
            f"  bit     {name}_pending;",
            f"  always @(posedge {macro}.clk0) if (!{macro}.csb0) {name}_writes++;",
            f"  always @(posedge {macro}.clk1) begin",
            f"    if ({name}_pending && !{DUT}.{capture}) {name}_unused++;",
            f"    {name}_pending = !{macro}.csb1;",
            f"    if (!{macro}.csb1) {name}_reads++;",
            "  end",
        ]
    lines += ["", "  // Unit idle cycles"]
    registers = registers or {}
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
        lines.append(f'    $display("PROBE sram {name} writes %0d reads %0d unused %0d", '
                     f"{name}_writes, {name}_reads, {name}_unused);")
    for unit in UNIT_ENABLES:
        name = unit[2:]
        lines.append(f'    $display("PROBE unit {unit} idle %0d quiet %0d missed %0d bits %0d", '
                     f"{name}_idle, {name}_quiet, {name}_missed, $bits({name}_state));")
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
    banks = find_banks(read_json(design_json))
    if not banks:
        fail("no register bank found")
    with open(os.path.join(args.out, "banks.json"), "w") as stream:
        json.dump(banks, stream, indent=1)
    write_probe(banks, args.probe, unit_registers(read_json(design_json)))
    exact = sum(1 for bank in banks if bank["condition"] is not None)
    print(f"BANKS {len(banks)} flops {sum(len(b['flops']) for b in banks)} "
          f"enable measured {exact} by change {len(banks) - exact}")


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
    cells = []
    with open(table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "clock", "net", "clock_net", "load"]:
            fail(f"{table}: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table}:{number}: unparsed line")
            name = fields[0].replace("\\", "")
            if name not in powers:
                fail(f"{table}:{number}: {name} has no power")
            cells.append({"name": name, "cell": fields[1], "clock": fields[2] == "1",
                          "net": fields[3].replace("\\", ""), "clock_net": fields[4].replace("\\", ""),
                          "load": fields[5].replace("\\", ""),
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
    probe = {"bank": {}, "sram": {}, "unit": {}, "operand": {}}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] != "PROBE":
            continue
        if fields[1] == "core_cycles":
            probe.update(core=int(fields[2]), running=int(fields[4]), windows=int(fields[6]))
        elif fields[1] == "bank":
            probe["bank"][fields[2]] = (int(fields[4]), int(fields[6]))
        elif fields[1] == "sram":
            probe["sram"][fields[2]] = (int(fields[4]), int(fields[6]), int(fields[8]))
        elif fields[1] == "unit":
            probe["unit"][fields[2]] = {key: int(value) for key, value in zip(fields[3::2], fields[4::2])}
        elif fields[1] == "operand":
            probe["operand"][int(fields[2])] = {key: int(value) for key, value in zip(fields[3::2], fields[4::2])}
        else:
            fail(f"{path}: unparsed line {line.strip()}")
    if "running" not in probe or probe["running"] == 0:
        fail(f"{path}: no running core cycles")
    if not re.search(r"^BENCH PASS", open(path).read(), re.M):
        fail(f"{path}: the workload run did not pass")
    return probe


def domain_of(net, gated_root):
    for root, domain in CLOCK_ROOTS.items():
        if net == root or net.endswith("_" + root):
            return domain
    return "core gated"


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
        if cell["class"] == "clock":
            cell["unit"] = "clock tree, " + domain_of(cell["net"], None)
        elif cell["class"] == "macro":
            cell["unit"] = cell["name"].rsplit("/", 1)[0] + " SRAM"
        elif cell["name"].startswith("u_"):
            cell["unit"] = cell["name"].split("/")[0]
        elif PHYSICAL.match(cell["name"]):
            cell["unit"] = "fill, tap and antenna cells"
        else:
            cell["unit"] = None
    # Unnamed logic goes to the unit of the first named cell down its chain
    # of first loads
    by_name = {cell["name"]: cell for cell in cells}
    for cell in cells:
        chain, current = [], cell
        while current is not None and current["unit"] is None and len(chain) < 64:
            chain.append(current)
            current = by_name.get(current["load"])
        unit = current["unit"] if current is not None and current["unit"] else "top level"
        if unit.startswith("clock tree") or unit.endswith("SRAM") or unit.startswith("fill"):
            unit = "top level"
        for member in chain:
            member["unit"] = unit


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


def analyse(args):
    units_dir = os.path.join(args.out, "units")
    cells = read_instances(units_dir)
    groups = read_groups(units_dir)
    banks = read_json(os.path.join(args.out, "banks.json"))
    probe = read_probe(os.path.join(args.out, "probe.log"))
    signoff = read_json(os.path.join(args.signoff, "report.json"))["figures"]
    classify(cells)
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
    total = sum(groups["total"][3] for _ in [0]) + sum(assumed.values())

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
    internal = sum(sum(sums[c][0] for c in sums) for _ in [0])
    switching = sum(sums[c][1] for c in sums)
    leakage = sum(sums[c][2] for c in sums)
    rows = [
        ["clock", mw(sum(sums["clock"])), mw(signoff["clock_power_mw"])],
        ["sequential", mw(sum(sums["sequential"])), mw(signoff["sequential_power_mw"])],
        ["combinational", mw(sum(sums["combinational"])), mw(signoff["combinational_power_mw"])],
        ["macro (Liberty and assumed)", mw(sum(sums["macro"]) + sum(assumed.values())), mw(signoff["macro_power_mw"])],
        "-",
        ["internal", mw(internal), mw(signoff["internal_power_mw"])],
        ["switching", mw(switching), mw(signoff["switching_power_mw"])],
        ["leakage", mw(leakage), mw(signoff["leakage_power_mw"])],
        ["assumed SRAM", mw(sum(assumed.values())), mw(signoff["power_mw"] - signoff["internal_power_mw"] - signoff["switching_power_mw"] - signoff["leakage_power_mw"])],
        "-",
        ["total", mw(total), mw(signoff["power_mw"])],
    ]
    closure = 100 * (total - signoff["power_mw"]) / signoff["power_mw"]
    output.append(("Power by class (mW)", table(rows, ["Class", "This report", "Sign-off"])
                   + f"\n\nClosure: {mw(total)} mW against {mw(signoff['power_mw'])} mW, {closure:+.2f}%."))

    # --------------------------------------------------------------------------
    # Domains of flops and leaf nets
    # --------------------------------------------------------------------------
    net_domain = {c["net"]: domain_of(c["net"], None) for c in cells if c["class"] == "clock"}
    net_driver = {c["net"]: c for c in cells if c["class"] == "clock"}
    sinks = collections.Counter(c["clock_net"] for c in cells if c["clock_net"])
    domain_sinks = collections.Counter()
    for cell in cells:
        if cell["clock_net"]:
            domain_sinks[net_domain.get(cell["clock_net"], "?")] += 1
    by_base = {}
    for cell in cells:
        if cell["class"] == "sequential":
            by_base[re.sub(r"\$.*$", "", cell["name"])] = cell

    # --------------------------------------------------------------------------
    # Register banks
    # --------------------------------------------------------------------------
    running = probe["running"]
    flop_lines = []
    bank_rows = []
    for bank in banks:
        loads, cycles = probe["bank"].get(bank["id"], (None, None))
        if loads is None:
            fail(f"probe has no figure for bank {bank['id']}")
        flops = []
        for aliases in bank["aliases"]:
            found = next((by_base[a.replace(".", "/")] for a in aliases if a.replace(".", "/") in by_base), None)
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
        bank.update(sequential=sequential, sequential_internal=sequential_internal, leaf=leaf, fraction=fraction,
                    saving=(1 - fraction) * (sequential_internal + leaf))
        bank_rows.append(bank)
    return {"output": output, "banks": bank_rows, "cells": cells, "probe": probe, "total": total,
            "sums": sums, "assumed": assumed, "units": units, "flop_lines": flop_lines,
            "domain_sinks": domain_sinks, "net_domain": net_domain, "signoff": signoff,
            "net_driver": net_driver, "sinks": sinks,
            "sram_whole": {name: sum(next(c["power"] for c in cells if c["name"] == name)) for name in SRAMS}}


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


def step_report(args):
    data = analyse(args)
    slacks = read_slacks(os.path.join(args.out, "enable_slack.txt"))
    output, probe, cells, units = data["output"], data["probe"], data["cells"], data["units"]
    running, core = probe["running"], probe["core"]
    gate_power = next(sum(c["power"]) for c in cells if c["name"] == "u_clock_control/u_root_gate/u_cell")

    # --------------------------------------------------------------------------
    # Register banks
    # --------------------------------------------------------------------------
    rows = []
    for bank in data["banks"]:
        bank["slack"] = slacks.get(bank["id"])
        rows.append([bank["id"], bank["registers"][:48], len(bank["flops"]), len(bank["mapped"]),
                     bank["clock"], f"{100 * bank['fraction']:.2f}", mw(bank["leaf"]),
                     mw(bank["sequential"]),
                     "-" if bank["slack"] is None else f"{bank['slack']:.3f}"])
    output.append(("Register banks", table(rows, ["Bank", "Registers", "Flops", "Mapped", "Clock",
                                                   "Loads (%)", "Leaf clock (mW)", "Sequential (mW)",
                                                   "Enable slack ss (ns)"])))

    # --------------------------------------------------------------------------
    # SRAMs
    # --------------------------------------------------------------------------
    rows = []
    names = ["ram0", "ram1", "ram2", "ram3", "surv0", "surv1"]
    sram_rows = []
    for name, instance in zip(names, SRAMS):
        writes, reads, unused = probe["sram"][name]
        liberty = sum(next(c["power"] for c in cells if c["name"] == instance))
        rows.append([instance.rsplit("/", 1)[0], SRAMS[instance][0], writes, reads,
                     f"{writes / running:.3f}", f"{reads / running:.3f}", unused,
                     mw(liberty), mw(SRAMS[instance][1])])
        sram_rows.append((instance, writes, reads, liberty))
    output.append(("SRAM accesses and power", table(rows, ["SRAM", "Size", "Writes", "Reads",
                                                            "Writes per cycle", "Reads per cycle",
                                                            "Unused reads", "Liberty (mW)",
                                                            "Assumed (mW)"])))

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
            if cell["unit"] == "clock tree, core gated":
                stopped += sum(cell["power"][:2])
            continue
        if cell["clock_net"] and data["net_domain"].get(cell["clock_net"]) != "core gated":
            continue
        stopped += sum(cell["power"][:2])
    for instance, writes, reads, liberty in sram_rows:
        read_share = 0.5 if instance.startswith("u_burst_buffer") else 1.0
        stopped += read_share * (liberty + SRAMS[instance][1])
    between = data["total"] - stopped
    rows = [["whole run", "100.0", mw(data["total"])],
            ["core clock running", f"{100 * share:.1f}", mw(between + stopped / share)],
            ["core clock stopped", f"{100 * (1 - share):.1f}", mw(between)]]
    output.append(("Power in and between bursts, estimated", table(rows, ["Window", "Share of time (%)", "Power (mW)"])
                   + f"\n\nEstimate from the measured running share ({running} of {core} core cycles), not measured "
                   f"in windows. Power that stops with the gated clock is {mw(stopped)} mW over the run."))

    # --------------------------------------------------------------------------
    # Unit clock gates
    # --------------------------------------------------------------------------
    signal_slack = read_signal_slack(os.path.join(args.out, "signal_slack.txt"))
    gate_share = gate_power / 4
    unit_rows, unit_candidates, invalid = [], [], []
    for unit, terms in UNIT_ENABLES.items():
        counts = probe["unit"].get(unit)
        if counts is None:
            fail(f"probe has no idle figure for {unit}")
        keep = tuple(k.replace(".", "/") for k in UNIT_KEEP.get(unit, ()))
        flops = [c for c in cells if c["unit"] == unit and c["class"] == "sequential"
                 and data["net_domain"].get(c["clock_net"]) == "core gated" and not c["name"].startswith(keep)]
        flop_internal = sum(c["power"][0] for c in flops)
        leaf = sum(sum(data["net_driver"][c["clock_net"]]["power"]) / data["sinks"][c["clock_net"]]
                   for c in flops if c["clock_net"] in data["net_driver"])
        idle = counts["idle"] / running
        missed = counts["missed"] / running
        # An enable that misses loads in more than 1% of cycles would drop
        # data, so its row is shown but not counted as a saving.
        valid = missed <= MISSED_LIMIT
        saving = idle * (flop_internal + leaf) - gate_share
        ors = max(1, -(-(len(terms) - 1) // 3))
        cost = f"1 dlclkp, {ors} or" + (", 1 flop" if "rd_valid_d" in terms else "")
        slack = signal_slack.get(f"enable {unit}")
        unit_rows.append([unit, len(flops), f"{100 * idle:.1f}", f"{100 * counts['quiet'] / running:.1f}",
                          counts["missed"], f"{100 * missed:.2f}", mw(flop_internal), mw(leaf),
                          mw(saving) if valid else "not valid as written",
                          "-" if slack is None else f"{slack[0]:.3f}"])
        if valid:
            unit_candidates.append([f"gate the clock of {unit} when idle", saving,
                                    f"{idle:.3f} x ({mw(flop_internal)} + {mw(leaf)}) - {mw(gate_share)}",
                                    cost, None if slack is None else slack[0], unit])
        else:
            invalid.append(f"{unit} (enable incomplete, {counts['missed']} missed loads, "
                           f"{mw(saving)} mW if completed)")
    output.append(("Unit clock gates", table(unit_rows, ["Unit", "Flops", "Idle (%)", "Quiet (%)",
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
        slack = signal_slack.get(f"operand {label}")
        operand_rows.append([label, unit, counts["bits"], counts["toggles"], counts["unused"],
                             f"{100 * fraction:.1f}", mw(combinational), mw(saving),
                             "-" if slack is None else f"{slack[0]:.3f}"])
        operand_candidates.append([f"isolate {label} operands when unused", saving,
                                   f"{fraction:.3f} x {mw(combinational)} (upper bound)",
                                   f"{counts['bits']} and2", None if slack is None else slack[0], unit])
    output.append(("Operand isolation", table(operand_rows, ["Datapath", "Unit", "Operand bits", "Toggles",
                                                             "Toggles unused", "Unused (%)",
                                                             "Unit combinational (mW)", "Saving (mW)",
                                                             "Operand slack ss (ns)"])))

    # --------------------------------------------------------------------------
    # Candidate savings
    # --------------------------------------------------------------------------
    candidates = []
    for bank in data["banks"]:
        if bank["clock"] != "gclk":
            continue
        saving = bank["saving"] - gate_power / 4
        candidates.append([f"gate bank {bank['id']} ({bank['registers'][:40]}) by its enable",
                           saving,
                           f"(1 - {bank['fraction']:.3f}) x ({mw(bank['sequential_internal'])} + {mw(bank['leaf'])}) - {mw(gate_power / 4)}",
                           "1 dlclkp", bank["slack"], bank["unit"]])
    for instance, writes, reads, liberty in sram_rows:
        ports = 2 if instance.startswith("u_traceback") else 1
        per_port = liberty / 2
        idle = 1 - reads / running
        candidates.append([f"gate read clock of {instance.rsplit('/', 2)[1]} when idle",
                           per_port * idle - gate_power / 4,
                           f"{mw(per_port)} x (1 - {reads / running:.3f}) - {mw(gate_power / 4)}",
                           "1 dlclkp", None, instance.split("/")[0]])
        if ports == 2:
            idle = 1 - writes / running
            candidates.append([f"gate write clock of {instance.rsplit('/', 2)[1]} when idle",
                               per_port * idle - gate_power / 4,
                               f"{mw(per_port)} x (1 - {writes / running:.3f}) - {mw(gate_power / 4)}",
                               "1 dlclkp", None, instance.split("/")[0]])
    candidates += unit_candidates + operand_candidates
    candidates.sort(key=lambda row: -row[1])
    # A unit gate and a bank or SRAM gate in the same unit stop the same clock
    listed = [c for c in candidates if c[1] > 0.005]
    unit_gated = {c[5] for c in unit_candidates}
    part_gated = {c[5] for c in listed if c[0].startswith("gate ") and c not in unit_candidates}
    rows = []
    for number, (change, saving, arithmetic, cost, slack, unit) in enumerate(listed, 1):
        if change.startswith("isolate"):
            overlap = ""
        elif change.startswith("gate the clock of"):
            overlap = "yes" if unit in part_gated else ""
        else:
            overlap = "yes" if unit in unit_gated else ""
        rows.append([str(number), change, mw(saving), arithmetic, cost,
                     "-" if slack is None else f"{slack:.3f}", overlap])
    output.append(("Candidate savings", table(rows, ["Rank", "Change", "Saving (mW)", "Arithmetic (mW)",
                                                      "Cells", "Setup slack ss (ns)", "Overlap"])))

    path = os.path.join(args.out, "power_report.txt")
    with open(path, "w") as stream:
        for title, body in output:
            stream.write(title + "\n" + "-" * len(title) + "\n\n" + body + "\n\n")
    print(open(path).read())
    print(f"power report: PASS, {path}")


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
    args = parser.parse_args()
    {"probe": step_probe, "map": step_map, "report": step_report}[args.step](args)


if __name__ == "__main__":
    main()
