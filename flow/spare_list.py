#!/usr/bin/env python3
# ==============================================================================
# spare_list.py
# Lists the spare cell clusters of a DEF
# ==============================================================================
import argparse
import csv
import hashlib
import pathlib
import re
import sys

from check_floorplan import PASS_CELL, SPARE_PREFIX, read_def, read_lef

# Role, kit cell and logic inputs of each cell of a cluster
ROLES = {
    "flop": ("sky130_fd_sc_hd__dfrtp_1", ("D", "RESET_B")),
    "mux": ("sky130_fd_sc_hd__mux2_1", ("A0", "A1", "S")),
    "nand_0": ("sky130_fd_sc_hd__nand2_1", ("A", "B")),
    "nand_1": ("sky130_fd_sc_hd__nand2_1", ("A", "B")),
    "nor_0": ("sky130_fd_sc_hd__nor2_1", ("A", "B")),
    "nor_1": ("sky130_fd_sc_hd__nor2_1", ("A", "B")),
    "inv_0": ("sky130_fd_sc_hd__inv_2", ("A",)),
    "inv_1": ("sky130_fd_sc_hd__inv_2", ("A",)),
    "aoi": ("sky130_fd_sc_hd__a21oi_1", ("A1", "A2", "B1")),
    "xor": ("sky130_fd_sc_hd__xor2_1", ("A", "B")),
    "buf": ("sky130_fd_sc_hd__buf_2", ("A",)),
    "tie": ("sky130_fd_sc_hd__conb_1", ()),
}
SPARE_NAME = re.compile(r"^spare_c(\d+)_(\w+)$")
ROOT_GATE = "u_clock_control/u_root_gate/u_cell"
COLUMNS = ["cluster", "instance", "cell", "x_um", "y_um", "orientation", "status", "use", "tie_net", "clock_net",
           "domain", "nets"]
# Every logic cell lies within this Manhattan distance of a cluster's flop
REACH_UM = 250.0
NOT_LOGIC = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_")
CLOCK_PORTS = {"core_clk": "core", "rx_clk": "rx", "dsp_clk": "dsp", "ring_clk": "ring"}
CLOCK_GATE = re.compile(r"__s?dlclkp_")
# Repeaters that the layout steps add, named by the step. A metal-only change
# acts on logic, so these are measured but not held to the reach.
LAYOUT_REPEATER = re.compile(r"^(rebuffer|load_slew|max_cap|max_fanout|hold|clkbuf|clkload|input|output|split|wire|"
                             r"core_reset_|antbuf|delaybuf)")


# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
class Connections:
    def __init__(self, design, outputs):
        self.components = design["components"]
        self.outputs = outputs
        self.net_of_pin = {}
        self.pins_of_inst = {}
        self.driver = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of_pin[(inst, pin)] = net
                self.pins_of_inst.setdefault(inst, []).append((pin, net))
                if pin in outputs.get(self.master(inst), ()):
                    self.driver[net] = (inst, pin)
        self.pins_of_net = design["nets"]

    def master(self, inst):
        return self.components.get(inst, {}).get("master", "")

    # Walks from a clock pin back through clock buffers to the root gate
    def reaches_root(self, inst, pin):
        net = self.net_of_pin.get((inst, pin))
        inversions = 0
        for _ in range(64):
            if net not in self.driver:
                return False
            source, output = self.driver[net]
            if source == ROOT_GATE:
                return output == "GCLK" and inversions % 2 == 0
            master = self.master(source)
            if not PASS_CELL.match(master):
                return False
            inversions += "inv" in master
            net = self.net_of_pin.get((source, "A"))
        return False


    # The clock port behind a register's clock pin, through clock buffers and
    # clock gates
    def clock_domain(self, inst, pin="CLK"):
        net = self.net_of_pin.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            ports = [name for source, name in self.pins_of_net.get(net, []) if source == "PIN"]
            if ports:
                return CLOCK_PORTS.get(ports[0])
            if net not in self.driver:
                return None
            source, _ = self.driver[net]
            master = self.master(source)
            if CLOCK_GATE.search(master):
                net = self.net_of_pin.get((source, "CLK"))
            elif PASS_CELL.match(master):
                net = self.net_of_pin.get((source, "A"))
            else:
                return None
        return None


# ------------------------------------------------------------------------------
# Reach and domains
# ------------------------------------------------------------------------------
def centre(component, sizes, dbu):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    return component["x"] / dbu + width / 2, component["y"] / dbu + height / 2


# The distance from every logic cell to the nearest cluster's flop, and the
# domain of the register nearest to each flop, whose leaf the flop would take
# in a change of that domain
def reach_and_domains(design, clusters, connections, sizes, faults):
    dbu = design["dbu"]
    flops = {}
    for cluster, members in clusters.items():
        component = design["components"].get(members.get("flop", ""), {})
        if component.get("x") is not None:
            flops[cluster] = centre(component, sizes, dbu)
    if not flops:
        faults.append("no placed spare flop")
        return None, None, {}

    registers = []
    farthest = (0.0, None)
    farthest_repeater = (0.0, None)
    for name, component in design["components"].items():
        master = component["master"]
        if name.startswith(SPARE_PREFIX) or component["x"] is None or master not in sizes:
            continue
        if NOT_LOGIC.search(master) or not master.startswith("sky130_fd_sc_hd__"):
            continue
        x, y = centre(component, sizes, dbu)
        distance = min(abs(x - fx) + abs(y - fy) for fx, fy in flops.values())
        if PASS_CELL.match(master) and LAYOUT_REPEATER.match(name):
            if distance > farthest_repeater[0]:
                farthest_repeater = (distance, name)
            continue
        if distance > farthest[0]:
            farthest = (distance, name)
        if distance > REACH_UM:
            faults.append(f"{name} lies {distance:.1f} um from the nearest spare flop, over the {REACH_UM:.0f} um reach")
        if (name, "CLK") in connections.net_of_pin and not CLOCK_GATE.search(master):
            registers.append((x, y, name))

    domains = {}
    for cluster, (fx, fy) in flops.items():
        near = sorted(registers, key=lambda item: abs(item[0] - fx) + abs(item[1] - fy))[:5]
        found = [connections.clock_domain(name) for _, _, name in near]
        found = [domain for domain in found if domain]
        if not found:
            faults.append(f"cluster {cluster}: no clock domain found for the registers near its flop")
            continue
        domains[cluster] = max(set(found), key=found.count)
    return farthest, farthest_repeater, domains


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# A spare cell is used once an output drives a net. The tie cell's LO always
# drives the tie net, so only its HI counts.
def outputs_in_use(name, role, connections):
    outputs = connections.outputs.get(connections.master(name), set())
    return [(pin, net) for pin, net in connections.pins_of_inst.get(name, [])
            if pin in outputs and not (role == "tie" and pin == "LO")]


def check_cell(name, cluster, role, connections, sizes, faults):
    component = connections.components[name]
    cell, inputs = ROLES[role]
    tie_net = f"spare_c{cluster}_lo"
    if component["master"] != cell:
        faults.append(f"{name} is {component['master']}, not {cell}")
    if component["master"] not in sizes:
        faults.append(f"{name}: no LEF size for {component['master']}")
    if component["status"] != "FIXED":
        faults.append(f"{name} is {component['status']}, not FIXED")
    if role == "tie" and connections.net_of_pin.get((name, "LO")) != tie_net:
        faults.append(f"{name} pin LO drives {connections.net_of_pin.get((name, 'LO'), 'no net')}, not {tie_net}")

    driven = outputs_in_use(name, role, connections)
    clock_net = connections.net_of_pin.get((name, "CLK"), "") if role == "flop" else ""
    if role == "flop" and not clock_net:
        faults.append(f"{name} pin CLK is on no net")

    # A used cell may take any net, and some inputs may stay on the tie net
    # (an a21oi_1 used as a nand2 with B1 low), so its nets are listed. An
    # input left open is refused all the same.
    if driven:
        for pin in inputs:
            if connections.net_of_pin.get((name, pin)) is None:
                faults.append(f"{name} is used and its pin {pin} is on no net")
        order = list(inputs) + ["CLK"]
        pins = sorted(connections.pins_of_inst.get(name, []),
                      key=lambda item: (order.index(item[0]) if item[0] in order else len(order), item[0]))
        return "used", tie_net, clock_net, " ".join(f"{pin}={net}" for pin, net in pins)

    for pin in inputs:
        net = connections.net_of_pin.get((name, pin))
        if net is None:
            faults.append(f"{name} pin {pin} is on no net, not {tie_net}")
        elif net != tie_net:
            faults.append(f"{name} pin {pin} is on net {net}, not {tie_net}")
    if clock_net and not connections.reaches_root(name, "CLK"):
        faults.append(f"{name} pin CLK is on net {clock_net}, which is not clocked from GCLK of {ROOT_GATE}")
    return "unused", tie_net, clock_net, ""


# The tie net holds the cluster's own inputs and nothing else
def check_tie_net(cluster, members, connections, faults):
    tie_net = f"spare_c{cluster}_lo"
    pins = connections.pins_of_net.get(tie_net)
    if pins is None:
        faults.append(f"cluster {cluster} has no net {tie_net}")
        return
    strangers = [f"{inst}/{pin}" for inst, pin in pins if inst not in members]
    if strangers:
        faults.append(f"net {tie_net} reaches {len(strangers)} pins outside cluster {cluster}, such as {strangers[0]}")
    drivers = [f"{inst}/{pin}" for inst, pin in pins if pin in connections.outputs.get(connections.master(inst), ())
               and (inst, pin) != (f"spare_c{cluster}_tie", "LO")]
    if drivers:
        faults.append(f"net {tie_net} is also driven by {', '.join(drivers)}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, outputs, _ = read_lef(args.lef)
    design = read_def(args.def_file)
    connections = Connections(design, outputs)
    dbu = design["dbu"]

    faults = []
    clusters = {}
    for name in sorted(design["components"]):
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in ROLES:
            faults.append(f"{name} has the prefix of a spare cell but no cluster and role of one")
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
    if not clusters and not faults:
        print(f"FAIL: no spare cell (spare_cNN_ROLE) in {args.def_file}")
        return 1

    rows = []
    area = 0.0
    used = 0
    for cluster in sorted(clusters, key=int):
        members = clusters[cluster]
        for role in ROLES:
            if role not in members:
                faults.append(f"cluster {cluster} has no {role} (spare_c{cluster}_{role})")
        for role, name in sorted(members.items(), key=lambda item: list(ROLES).index(item[0])):
            use, tie_net, clock_net, nets = check_cell(name, cluster, role, connections, sizes, faults)
            component = design["components"][name]
            if component["x"] is None:
                continue
            rows.append([cluster, name, component["master"], f"{component['x'] / dbu:.3f}",
                         f"{component['y'] / dbu:.3f}", component["orient"], component["status"],
                         use, tie_net, clock_net, nets])
            used += use == "used"
            width, height = sizes.get(component["master"], (0.0, 0.0))
            area += width * height
        check_tie_net(cluster, set(members.values()), connections, faults)
    farthest, farthest_repeater, domains = reach_and_domains(design, clusters, connections, sizes, faults)
    for row in rows:
        row.insert(10, domains.get(row[0], ""))

    for fault in faults:
        print(f"fault  {fault}")
    if faults:
        print(f"FAIL: {len(faults)} faults in the spare cells of {args.def_file}")
        return 1

    with open(args.out, "w", newline="") as handle:
        digest = hashlib.sha256(pathlib.Path(args.def_file).read_bytes()).hexdigest()[:16]
        handle.write(f"# generated by flow/spare_list.py from {args.def_file} (SHA-256 {digest})\n")
        handle.write(f"# largest distance from a logic cell to a spare flop: {farthest[0]:.1f} um ({farthest[1]}), "
                     f"from a layout repeater {farthest_repeater[0]:.1f} um ({farthest_repeater[1]})\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"PASS: {len(clusters)} spare clusters, {len(rows)} cells ({used} used), {area:.2f} um2, "
          f"every logic cell within {farthest[0]:.1f} um of a spare flop ({farthest[1]}, layout repeaters "
          f"{farthest_repeater[0]:.1f} um), listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
