#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Traces the stitched scan chains for the shift testbench
# ==============================================================================
import argparse
import pathlib
import re
import sys

from check_floorplan import (INVERTER, LOCKUP, PASS_CELL, PLAIN_FLOP, REGISTER, SCAN_FLOP, SCAN_MUX, SPARE_PREFIX,
                             on_scan_enable, read_def, read_lef)

CHAINS = 8
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, outputs):
        self.components = design["components"]
        self.outputs = outputs
        self.net_of_pin = {}
        self.driver = {}
        self.sinks = {}
        self.ports = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of_pin[(inst, pin)] = net
                if inst == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                elif pin in outputs.get(self.master(inst), ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components.get(inst, {}).get("master", "")

    def output_net(self, inst, pin):
        return self.net_of_pin.get((inst, pin))

    def scan_mux(self, inst):
        return on_scan_enable(self.net_of_pin.get((inst, "S")), self.driver, self.net_of_pin, self.ports, self.master)

    # Scan sinks of a net through buffers, inverters and scan muxes, each with
    # the number of inversions on the way. A plain flop counts only at a D pin
    # behind a scan mux.
    def scan_sinks(self, net, inversions=0, depth=0, muxed=False):
        found = []
        for port in self.ports.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, inversions))
        for inst, pin in self.sinks.get(net, []):
            master = self.master(inst)
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", inst, inversions))
            elif muxed and PLAIN_FLOP.match(master) and pin == "D":
                found.append(("flop", inst, inversions))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("lockup", inst, inversions))
            elif depth < 16 and (PASS_CELL.match(master) and pin == "A"
                                 or SCAN_MUX.match(master) and pin == "A1" and self.scan_mux(inst)):
                following = next((self.output_net(inst, out) for out in sorted(self.outputs.get(master, ()))
                                  if self.output_net(inst, out)), None)
                if following:
                    found += self.scan_sinks(following, inversions + bool(INVERTER.match(master)), depth + 1,
                                             muxed or SCAN_MUX.match(master) is not None)
        return found

    # Clock domain of a register: the port its clock comes from, through
    # buffers, inverters and every clock gate, marked gated where a gate was
    # passed. Registers behind nested gates thus share the domain of the root
    # gate. This is sound because test_mode opens every gate in the shift mode
    # and the shift-mode hold across gates is timed at the fast corner.
    def clock_domain(self, inst, pin):
        net = self.net_of_pin.get((inst, pin))
        gates = []
        for _ in range(64):
            if net is None:
                break
            if net in self.ports:
                return self.ports[net][0] + ("/gated" if gates else ""), gates
            if net not in self.driver:
                break
            source, _ = self.driver[net]
            master = self.master(source)
            if CLOCK_GATE.match(master):
                gates.append(source)
                net = self.net_of_pin.get((source, "CLK"))
            elif PASS_CELL.match(master):
                net = self.net_of_pin.get((source, "A"))
            else:
                break
        return "none", gates

    # Port that opens a clock gate in the shift mode, through buffers and an
    # even number of inverters. Repair chains on the routed test_mode net
    # reach 19 cells, so the walk stops only at 64.
    def test_enable(self, gate):
        net = self.net_of_pin.get((gate, "SCE"))
        inversions = 0
        for _ in range(64):
            if net is None:
                return None
            if net in self.ports:
                return None if inversions % 2 else self.ports[net][0]
            if net not in self.driver:
                return None
            source, _ = self.driver[net]
            master = self.master(source)
            if not PASS_CELL.match(master):
                return None
            inversions += bool(INVERTER.match(master))
            net = self.net_of_pin.get((source, "A"))
        return None


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
def trace(netlist, index, faults):
    elements = []
    net = netlist.net_of_pin.get(("PIN", f"scan_in[{index}]"))
    if net is None:
        faults.append(f"chain {index}: scan_in[{index}] has no net")
        return elements
    visited = set()
    position = 0
    parity = 0
    while True:
        stages = netlist.scan_sinks(net)
        if len(stages) != 1:
            faults.append(f"chain {index}: {len(stages)} scan sinks after position {position}")
            return elements
        kind, name, inversions = stages[0]
        parity ^= inversions & 1
        if kind == "port":
            if name != f"scan_out[{index}]":
                faults.append(f"chain {index}: ends at {name}")
            elements.append({"kind": "port", "name": name, "position": position, "invert": parity,
                             "clock": "-", "gates": []})
            return elements
        if name in visited:
            faults.append(f"chain {index}: loops at {name}")
            return elements
        visited.add(name)
        if kind == "flop":
            position += 1
            clock, gates = netlist.clock_domain(name, "CLK_N" if (name, "CLK_N") in netlist.net_of_pin else "CLK")
        else:
            clock, gates = netlist.clock_domain(name, "GATE_N")
        if clock == "none":
            faults.append(f"chain {index}: the clock of {name} leads to no port")
        elements.append({"kind": kind, "name": name, "position": position, "invert": parity,
                         "clock": clock, "gates": gates, "master": netlist.master(name)})
        net = netlist.output_net(name, "Q")
        if net is None:
            faults.append(f"chain {index}: {name} drives no net from Q")
            return elements


# Consecutive flops in different domains need a lockup latch between them,
# opened by the clock of the flop before it
def check_lockups(index, elements, faults):
    previous = None
    latch = None
    for element in elements:
        if element["kind"] == "lockup":
            latch = element
            continue
        if element["kind"] == "flop" and previous:
            if previous["clock"] != element["clock"] and latch is None:
                faults.append(f"chain {index}: no lockup between {previous['name']} ({previous['clock']}) "
                              f"and {element['name']} ({element['clock']})")
            if latch and latch["clock"] != previous["clock"]:
                faults.append(f"chain {index}: {latch['name']} opens on {latch['clock']}, "
                              f"not on {previous['clock']}")
        if element["kind"] == "flop":
            previous = element
            latch = None


# ------------------------------------------------------------------------------
# Stitch report
# ------------------------------------------------------------------------------
def read_report(path):
    summary = {}
    pattern = re.compile(r"chain (\d+)\s+length\s+(\d+)\s+lockups (\d+)\s+first (\S+)\s+last (\S+)")
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            summary[int(match.group(1))] = {
                "length": int(match.group(2)),
                "lockups": int(match.group(3)),
                "first": match.group(4).replace("\\", ""),
                "last": match.group(5).replace("\\", ""),
            }
    return summary


# The stitch report is written at placement, so a spare flop that a
# metal-only change later put on a chain is left out of the comparison.
def compare_report(index, elements, summary, faults):
    if index not in summary:
        faults.append(f"chain {index}: missing from the stitch report")
        return
    flops = [element["name"] for element in elements
             if element["kind"] == "flop" and not element["name"].startswith(SPARE_PREFIX)]
    found = {
        "length": len(flops),
        "lockups": sum(element["kind"] == "lockup" for element in elements),
        "first": flops[0] if flops else "-",
        "last": flops[-1] if flops else "-",
    }
    for key, value in found.items():
        if summary[index][key] != value:
            faults.append(f"chain {index}: {key} {value} in the database, {summary[index][key]} in the report")


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
def write_list(path, chains):
    lines = ["# chain  position  kind    invert  clock           nearest gate" + " " * 41 + "name"]
    for index, elements in enumerate(chains):
        for element in elements:
            gate = element["gates"][0] if element["gates"] else "-"
            lines.append(f"{index:<8} {element['position']:<9} {element['kind']:<7} {element['invert']:<7} "
                         f"{element['clock']:<15} {gate:<52} {element['name']}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_include(path, chains, probe_step):
    lengths = [sum(element["kind"] == "flop" for element in elements) for elements in chains]
    out_invert = [elements[-1]["invert"] if elements else 0 for elements in chains]
    lines = [
        f"localparam int SCAN_CHAINS  = {len(chains)};",
        f"localparam int SCAN_LONGEST = {max(lengths)};",
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam bit SCAN_OUT_INVERT [SCAN_CHAINS] = '{{{', '.join(map(str, out_invert))}}};",
        "",
        "task automatic check_positions(input int shifted);",
    ]
    probes = 0
    for index, elements in enumerate(chains):
        length = lengths[index]
        for element in elements:
            if element["kind"] == "port" or re.search(r"\s|\"", element["name"]):
                continue
            position = element["position"]
            ends = position in (1, length) or element["kind"] == "lockup"
            if not ends and position % probe_step:
                continue
            lines.append(f"  check_position({index}, {position}, 1'b{element['invert']}, "
                         f"dut.\\{element['name']} .Q, \"{element['name']}\", shifted);")
            probes += 1
    lines += ["endtask", "", f"localparam int SCAN_PROBES = {probes};"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return probes


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--probe-step", type=int, default=1)
    args = parser.parse_args()

    _, outputs, _ = read_lef(args.lef)
    netlist = Netlist(read_def(args.def_file), outputs)
    summary = read_report(args.report)

    faults = []
    chains = []
    for index in range(CHAINS):
        elements = trace(netlist, index, faults)
        check_lockups(index, elements, faults)
        compare_report(index, elements, summary, faults)
        chains.append(elements)

    gates = {gate for elements in chains for element in elements for gate in element["gates"]}
    for gate in sorted(gates):
        if netlist.test_enable(gate) != "test_mode":
            faults.append(f"clock gate {gate} is not held open by test_mode")

    # Links in one domain from one gate's registers to another's
    across = 0
    for elements in chains:
        flops = [element for element in elements if element["kind"] == "flop"]
        across += sum(before["clock"] == after["clock"] and before["gates"][:1] != after["gates"][:1]
                      for before, after in zip(flops, flops[1:]))

    scan_flops = {name for name, component in netlist.components.items() if SCAN_FLOP.match(component["master"])}
    chained = {element["name"] for elements in chains for element in elements if element["kind"] == "flop"}
    if scan_flops - chained:
        faults.append(f"{len(scan_flops - chained)} scan flops on no chain, such as {sorted(scan_flops - chained)[0]}")

    # An unused spare flop stays off the chains, so that a metal-only change
    # can take it without touching a chain, and the shift simulation does not
    # load it. Once its Q drives a net it must sit on a chain behind its own
    # scan mux.
    registers = {name for name, component in netlist.components.items() if REGISTER.match(component["master"])}
    spares = {name for name in registers if name.startswith(SPARE_PREFIX)}
    used = {name for name in spares
            if any(netlist.output_net(name, pin) for pin in netlist.outputs.get(netlist.master(name), ()))}
    unchained = sorted(used - chained)
    if unchained:
        faults.append(f"{len(unchained)} used spare flops on no chain: {', '.join(unchained)}")
    stray = sorted(registers - scan_flops - chained - spares)
    if stray:
        faults.append(f"{len(stray)} non-scan registers on no chain, such as {stray[0]} "
                      f"({netlist.master(stray[0])})")

    write_list(args.list, chains)
    probes = write_include(args.include, chains, args.probe_step)
    for index, elements in enumerate(chains):
        flops = sum(element["kind"] == "flop" for element in elements)
        lockups = sum(element["kind"] == "lockup" for element in elements)
        print(f"chain {index}  length {flops:5d}  lockups {lockups}")
    domains = sorted({element["clock"] for elements in chains for element in elements} - {"-"})
    print(f"domains {', '.join(domains)}")
    for fault in faults:
        print(f"fault  {fault}")
    if faults:
        print(f"FAIL: {len(faults)} faults in the scan chains of {args.def_file}")
        return 1
    print(f"PASS: {len(chained & scan_flops)} scan flops in {CHAINS} chains, "
          f"{len(gates)} clock gates open in the shift mode, {across} links between gates of one domain, "
          f"{probes} probes written, {len(spares - used)} unused spare flops off the chains, "
          f"{len(used & chained)} used on them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
