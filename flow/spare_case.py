#!/usr/bin/env python3
# ==============================================================================
# spare_case.py
# Copies a DEF with one spare flop put to use
# ==============================================================================
import argparse
import math
import pathlib
import re
import sys

from check_floorplan import SCAN_FLOP, on_scan_enable, read_def, read_lef, unescape
from scan_chains import CHAINS, Netlist, trace

SPARE_CELL = re.compile(r"^spare_c(\d+)_(\w+)$")


# ------------------------------------------------------------------------------
# Choice of link and cluster
# ------------------------------------------------------------------------------
# A link joins two scan flops of the domain with nothing but buffers between
# them. The spare flop nearest to the first flop of a link is taken, from a
# cluster of which no cell is in use yet.
def choose(netlist, domain, cluster):
    faults = []
    links = []
    for index in range(CHAINS):
        elements = trace(netlist, index, faults)
        for before, after in zip(elements, elements[1:]):
            if (before["kind"] == after["kind"] == "flop" and before["clock"] == after["clock"] == domain
                    and SCAN_FLOP.match(netlist.master(before["name"]))
                    and SCAN_FLOP.match(netlist.master(after["name"]))
                    and (before["name"], "RESET_B") in netlist.net_of_pin):
                links.append((index, before["name"], after["name"]))
    if faults:
        raise SystemExit(f"spare_case: the chains of the DEF are broken, such as {faults[0]}")
    if not links:
        raise SystemExit(f"spare_case: no link between two scan flops of {domain}")

    busy, flops = set(), {}
    for name, component in netlist.components.items():
        match = SPARE_CELL.match(name)
        if not match:
            continue
        number, role = match.groups()
        if role == "flop":
            flops[number] = name
        if any(netlist.output_net(name, pin) for pin in netlist.outputs.get(component["master"], ())
               if not (role == "tie" and pin == "LO")):
            busy.add(number)
    spares = [flop for number, flop in flops.items() if number not in busy and cluster in ("", number)]
    if not spares:
        raise SystemExit("spare_case: no cluster without a used cell" + (f" in cluster {cluster}" if cluster else ""))

    def distance(pair):
        (_, before, _), flop = pair
        first, second = netlist.components[before], netlist.components[flop]
        return math.hypot(first["x"] - second["x"], first["y"] - second["y"]), flop, before
    return min(((link, flop) for link in links for flop in spares), key=distance)


# ------------------------------------------------------------------------------
# DEF text
# ------------------------------------------------------------------------------
class DefText:
    def __init__(self, text):
        self.text = text
        start = re.search(r"^NETS (\d+) ;\n", text, re.M)
        end = re.search(r"^END NETS", text, re.M)
        self.head, self.tail = text[:start.start()], text[end.start():]
        self.count = int(start.group(1))
        self.entries = re.findall(r".*?;\n", text[start.end():end.start()], re.S)
        self.index = {unescape(re.match(r"\s*-\s+(\S+)", entry).group(1)): number
                      for number, entry in enumerate(self.entries)}
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        self.raw = {unescape(raw): raw for raw in re.findall(r"^\s*-\s+(\S+)\s", components, re.M)}

    def pin_pattern(self, inst, pin):
        return re.compile(r" ?\(\s*" + re.escape(self.raw[inst]) + r"\s+" + re.escape(pin) + r"\s*\)")

    def remove(self, net, inst, pin):
        number = self.index[net]
        entry, found = self.pin_pattern(inst, pin).subn("", self.entries[number], count=1)
        if not found:
            raise SystemExit(f"spare_case: {inst} pin {pin} is not on net {net}")
        self.entries[number] = entry

    def add(self, net, inst, pin):
        number = self.index[net]
        entry = self.entries[number]
        connections = entry.split("+", 1)[0]
        at = connections.rfind(")") + 1 if ")" in connections else re.match(r"\s*-\s+\S+", entry).end()
        self.entries[number] = entry[:at] + f" ( {self.raw[inst]} {pin} )" + entry[at:]

    def create(self, net, pins):
        connections = " ".join(f"( {self.raw[inst]} {pin} )" for inst, pin in pins)
        self.entries.append(f"    - {net} {connections} + USE SIGNAL ;\n")
        self.count += 1

    def write(self, path):
        pathlib.Path(path).write_text(f"{self.head}NETS {self.count} ;\n{''.join(self.entries)}{self.tail}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--domain", default="ring_clk")
    parser.add_argument("--cluster", default="")
    parser.add_argument("--stitch", action="store_true")
    args = parser.parse_args()

    _, outputs, _ = read_lef(args.lef)
    netlist = Netlist(read_def(args.def_file), outputs)
    (chain, before, after), flop = choose(netlist, args.domain, args.cluster)
    mux = flop[:-len("flop")] + "mux"
    tie = flop[:-len("flop")] + "lo"
    net = netlist.net_of_pin.get

    text = DefText(pathlib.Path(args.def_file).read_text())

    # The flop joins the clock and reset of the register before it
    text.remove(net((flop, "CLK")), flop, "CLK")
    text.add(net((before, "CLK")), flop, "CLK")
    for pin in ("D", "RESET_B"):
        text.remove(tie, flop, pin)
    text.add(net((before, "RESET_B")), flop, "RESET_B")

    # Stitched: before -> mux A1 -> flop -> after, the mux selected by the
    # scan enable of the register before. Not stitched: the flop takes the
    # same functional input and the chain stays as it was.
    if args.stitch:
        scan_enable = net((before, "SCE"))
        if not on_scan_enable(scan_enable, netlist.driver, netlist.net_of_pin, netlist.ports, netlist.master):
            raise SystemExit(f"spare_case: SCE of {before} is on {scan_enable}, which does not carry scan_en")
        for pin in ("A0", "A1", "S"):
            text.remove(tie, mux, pin)
        text.add(net((before, "D")), mux, "A0")
        text.remove(net((after, "SCD")), after, "SCD")
        text.add(net((after, "SCD")), mux, "A1")
        text.add(scan_enable, mux, "S")
        text.create(f"{flop}_d", [(mux, "X"), (flop, "D")])
        text.create(f"{flop}_q", [(flop, "Q"), (after, "SCD")])
    else:
        text.add(net((before, "D")), flop, "D")
        text.create(f"{flop}_q", [(flop, "Q")])

    text.write(args.out)
    print(f"spare_case: {flop} {'stitched behind ' + mux if args.stitch else 'in use off the chains'}, "
          f"clocked with {before} of chain {chain}, ahead of {after}", file=sys.stderr)
    print(flop)
    return 0


if __name__ == "__main__":
    sys.exit(main())
