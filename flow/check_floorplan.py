#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Holds a placed DEF to the floorplan and scan plan
# ==============================================================================
import argparse
import pathlib
import re
import sys

BUFFER_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
SURVIVOR_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
CHANNEL = 60.0
HALO = 10.0
NARROW_ROW = 14.0
SOUTH_STRIP = 80.0
SCAN_CHAINS = 8
SIGNAL_LAYERS = ("met1", "met4")

# Orientation of each macro, as placed by the floorplan, in DEF terms
# (R0 is N, MX is FS).
ORIENTATIONS = {
    r"u_burst_buffer/u_ram[01]/u_macro": "N",
    r"u_burst_buffer/u_ram[23]/u_macro": "FS",
    r"u_traceback/u_surv[01]/u_macro": "N",
}

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s|e|se)?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__df")
SCAN_MUX = re.compile(r"^sky130_fd_sc_hd__mux2_\d")
SCAN_ENABLE = "scan_en"
SPARE_PREFIX = "spare_"
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_")
PASS_CELL = re.compile(r"^sky130_fd_sc_hd__((clk)?(buf|inv|dlygate|dlymetal)|clkdlybuf)")
# The kit's bufinv cells are inverters (Y = !A), despite their name.
INVERTER = re.compile(r"^sky130_fd_sc_hd__((clk)?inv|bufinv)")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef(paths):
    sizes, outputs, supplies = {}, {}, {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
                supplies.setdefault(macro, set())
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies[macro].add(pin)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs, supplies


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["rows"] = rows
    parts = sections(text)

    components = {}
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = set(re.findall(r"LAYER (\w+)", entry))
        pins[unescape(match.group(1))] = {
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "layers": layers,
            "special": "+ SPECIAL" in entry,
        }
    design["pins"] = pins

    nets = {}
    wired_layers = set()
    for entry in parts.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        # Connections come before the first property, routing points after it
        connections = entry.split("+", 1)[0]
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in
                                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                                          if not re.match(r"-?\d+$", inst)]
        # A layer counts as wired only where a segment has two points. A lone
        # point with a via is pin access (li1 to met1 on every cell pin).
        wired_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+) \( [^)]*\) \(", entry))
    design["nets"] = nets
    design["wired_layers"] = wired_layers

    special = {}
    for entry in parts.get("SPECIALNETS", "").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            special[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in
                                                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    design["special"] = special
    return design


# True where a net carries scan_en itself, through buffers and an even number
# of inverters. A mux2 with such a select is a scan mux, and takes A1 in the
# shift mode.
def on_scan_enable(net, driver, net_of_pin, ports, master):
    inversions = 0
    for _ in range(64):
        if net is None:
            return False
        if net in ports:
            return SCAN_ENABLE in ports[net] and inversions % 2 == 0
        if net not in driver:
            return False
        source = driver[net][0]
        if not PASS_CELL.match(master(source)):
            return False
        inversions += bool(INVERTER.match(master(source)))
        net = net_of_pin.get((source, "A"))
    return False


def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    order = {"south": [], "north": []}
    rows = []
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip():
            continue
        words = line.split(None, 2)
        if words[0] in order and len(words) == 3:
            current = [words[0], words[2]]
            rows.append(current)
        elif current and line.startswith(" "):
            current[1] += " " + line.strip()
        else:
            current = None
    for edge, text in rows:
        for item in re.split(r",\s*", text.strip().rstrip(".")):
            bus = re.match(r"(\w+)\[(\d+)\] to \1\[(\d+)\]$", item)
            if bus:
                name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
                order[edge] += [f"{name}[{bit}]" for bit in range(first, last + 1)]
            elif item:
                order[edge].append(item)
    return order


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failures += 1


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    x0 = min(x for x, _, _, _ in rows)
    y0 = min(y for _, y, _, _ in rows)
    x1 = max(x + count * step for x, _, count, step in rows)
    y1 = max(y for _, y, _, _ in rows)
    return x0, y0, x1, y1


def instance_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def check_outline(checks, design, sizes, row_height):
    dbu = design["dbu"]
    box = core_box(design)
    if box is None:
        checks.report("outline", False, "no rows in the DEF")
        return None
    x0, y0, x1, y1 = box
    y1 += round(row_height * dbu)
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = width / height
    checks.report("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and width > height,
                  f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1, long side south")

    area = 0.0
    missing = set()
    for component in design["components"].values():
        # Filler and decap cells are left out, as report_design_area does
        if re.search(r"__(fill|decap)_", component["master"]):
            continue
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        cell_width, cell_height = sizes[component["master"]]
        area += cell_width * cell_height
    utilization = 100.0 * area / (width * height)
    ok = not missing and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    detail = f"{utilization:.1f}% of {width * height / 1e6:.3f} mm2 with macros"
    if missing:
        detail += f", no LEF size for {sorted(missing)[:3]}"
    checks.report("utilization", ok, detail)
    return x0, y0, x1, y1


def check_frozen_outline(checks, design, settings):
    dbu = design["dbu"]
    try:
        frozen = [round(float(value) * dbu) for value in settings["DIE_AREA"].split()]
    except (KeyError, ValueError):
        checks.report("frozen outline", False, "no DIE_AREA of four numbers in the flow settings")
        return
    die = list(design["die"])
    detail = "die {:.2f} x {:.2f} um, frozen {:.2f} x {:.2f} um".format(
        (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu,
        (frozen[2] - frozen[0]) / dbu, (frozen[3] - frozen[1]) / dbu)
    checks.report("frozen outline", len(frozen) == 4 and die == frozen, detail)


def check_macros(checks, design, sizes, core, survivors):
    dbu = design["dbu"]
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (BUFFER_MACRO, SURVIVOR_MACRO)}
    buffers = [name for name, component in macros.items() if component["master"] == BUFFER_MACRO]
    found_survivors = [name for name in macros if name not in buffers]
    checks.report("macro count", len(buffers) == 4 and len(found_survivors) == survivors,
                  f"{len(buffers)} buffer and {len(found_survivors)} survivor SRAMs, "
                  f"{survivors} survivor SRAMs expected")

    boxes = {}
    for name, component in sorted(macros.items()):
        if component["status"] not in ("FIXED", "FIRM"):
            checks.report("macro status", False, f"{name} is {component['status']}")
            continue
        boxes[name] = instance_box(component, sizes, dbu)
        expected = [orient for pattern, orient in ORIENTATIONS.items() if re.fullmatch(pattern, name)]
        checks.report("macro orientation", expected == [component["orient"]],
                      f"{name} {component['orient']}, expected {expected[0] if expected else 'none listed'}")

        halo = component["halo"]
        ok = halo is not None and min(halo) >= round(HALO * dbu)
        checks.report("macro halo", ok,
                      f"{name} halo {[value / dbu for value in halo] if halo else 'none'} um")

        x0, y0, x1, y1 = boxes[name]
        margins = [(x0 - core[0]) / dbu, (core[2] - x1) / dbu, (y0 - core[1]) / dbu, (core[3] - y1) / dbu]
        inside = min(margins) >= 0
        narrow = [margin for margin in margins if 0 < margin < NARROW_ROW]
        checks.report("macro edges", inside and not narrow,
                      f"{name} to core edges W {margins[0]:.1f} E {margins[1]:.1f} "
                      f"S {margins[2]:.1f} N {margins[3]:.1f} um")

    names = sorted(boxes)
    closest = None
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = boxes[name], boxes[other]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3]) / dbu
            if closest is None or gap < closest[0]:
                closest = (gap, name, other)
    if closest:
        checks.report("macro channels", closest[0] >= CHANNEL - 1.0,
                      f"narrowest {closest[0]:.1f} um, {closest[1]} to {closest[2]}")

    placed_buffers = [boxes[name] for name in buffers if name in boxes]
    if placed_buffers:
        lowest = min(box[1] for box in placed_buffers)
        checks.report("buffer block", (lowest - core[1]) / dbu <= SOUTH_STRIP,
                      f"lower row {(lowest - core[1]) / dbu:.1f} um above the south core edge")
        block_east = max(box[2] for box in placed_buffers)
        for name in found_survivors:
            if name in boxes:
                checks.report("survivor place", boxes[name][0] >= block_east + round((CHANNEL - 1.0) * dbu),
                              f"{name} {(boxes[name][0] - block_east) / dbu:.1f} um east of the buffer block")
    return boxes


def check_keepouts(checks, design, sizes, boxes):
    dbu = design["dbu"]
    halo = round(HALO * dbu)
    intruders = []
    for name, component in design["components"].items():
        if name in boxes or component["x"] is None or component["master"] not in sizes:
            continue
        cell = instance_box(component, sizes, dbu)
        for macro, box in boxes.items():
            if (cell[0] < box[2] + halo and cell[2] > box[0] - halo and
                    cell[1] < box[3] + halo and cell[3] > box[1] - halo):
                intruders.append(f"{name} at {macro}")
    checks.report("keep-outs", not intruders,
                  f"{len(intruders)} cells within {HALO:.0f} um of a macro"
                  + (f", such as {intruders[0]}" if intruders else ""))


def check_supplies(checks, design, supplies):
    connected = set()
    for net in ("VDD", "VSS"):
        connected.update(design["special"].get(net, []))
    open_pins = []
    for name, component in design["components"].items():
        for pin in sorted(supplies.get(component["master"], ())):
            if (name, pin) not in connected and ("*", pin) not in connected:
                open_pins.append(f"{name}/{pin}")
    checks.report("supplies", not open_pins,
                  f"{len(open_pins)} supply pins off VDD and VSS"
                  + (f", such as {open_pins[0]}" if open_pins else ""))


def check_pins(checks, design, order):
    dbu = design["dbu"]
    die = design["die"]
    listed = set(order["south"]) | set(order["north"])
    signal_pins = {name for name, pin in design["pins"].items() if not pin["special"]}
    checks.report("pin list", listed == signal_pins,
                  f"{len(listed)} pins in the order, {len(signal_pins)} in the DEF"
                  + (f", differing in {sorted(listed ^ signal_pins)[:4]}" if listed != signal_pins else ""))
    for edge, y_edge in (("south", die[1]), ("north", die[3])):
        names = [name for name in order[edge] if name in design["pins"]]
        off_edge = [name for name in names if design["pins"][name]["y"] is None
                    or abs(design["pins"][name]["y"] - y_edge) > dbu]
        checks.report(f"pins {edge}", not off_edge,
                      f"{len(names)} pins, {len(off_edge)} off the edge"
                      + (f", such as {off_edge[0]}" if off_edge else ""))
        xs = [design["pins"][name]["x"] for name in names if name not in off_edge]
        swapped = [names[index + 1] for index in range(len(xs) - 1) if xs[index + 1] <= xs[index]]
        checks.report(f"pin order {edge}", not swapped,
                      "west to east as listed" if not swapped else f"out of order at {swapped[0]}")
    layers = set()
    for name in signal_pins:
        layers |= design["pins"][name]["layers"]
    checks.report("pin layers", all(signal_layer_ok(layer) for layer in layers),
                  f"signal pins on {sorted(layers)}")


def signal_layer_ok(layer):
    match = re.match(r"met(\d)$", layer)
    low, high = (int(name[3:]) for name in SIGNAL_LAYERS)
    return bool(match) and low <= int(match.group(1)) <= high


def check_layers(checks, design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    checks.report("routing layers", (low, high) == SIGNAL_LAYERS,
                  f"signals from {low} to {high} in the settings")
    wired = sorted(design["wired_layers"])
    checks.report("signal wires", all(signal_layer_ok(layer) for layer in wired),
                  f"signal wiring on {wired if wired else 'no layer yet'}")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    checks.report("halo setting", halo and all(float(value) >= HALO for value in halo),
                  f"MACRO_PLACE_HALO {' '.join(halo) if halo else 'unset'}")


def check_scan(checks, design, outputs):
    components = design["components"]
    driver_of, sinks_of, driver_of_net = {}, {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master")
            if master and pin in outputs.get(master, set()):
                driver_of[(inst, pin)] = net
                driver_of_net[net] = (inst, pin)
            else:
                sinks_of.setdefault(net, []).append((inst, pin))
    net_of_pin = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
    port_of_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_of_net.setdefault(net, []).append(pin)

    def master_of(inst):
        return components.get(inst, {}).get("master", "")

    def output_net(inst):
        master = components[inst]["master"]
        for pin in sorted(outputs.get(master, ())):
            if (inst, pin) in driver_of:
                return driver_of[(inst, pin)]
        return None

    def scan_mux(inst):
        return on_scan_enable(net_of_pin.get((inst, "S")), driver_of_net, net_of_pin, port_of_net, master_of)

    # Scan data sinks of a net, through buffers, inverters and scan muxes. A
    # plain flop counts only at a D pin behind a scan mux.
    def next_stage(net, depth=0, muxed=False):
        found = []
        for port in port_of_net.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port))
        for inst, pin in sinks_of.get(net, []):
            master = components[inst]["master"]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", inst))
            elif muxed and PLAIN_FLOP.match(master) and pin == "D":
                found.append(("flop", inst))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("lockup", inst))
            elif depth < 16 and (PASS_CELL.match(master) and pin == "A"
                                 or SCAN_MUX.match(master) and pin == "A1" and scan_mux(inst)):
                following = output_net(inst)
                if following:
                    found += next_stage(following, depth + 1, muxed or SCAN_MUX.match(master) is not None)
        return found

    scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    chained = set()
    faults = []
    lengths = []
    for index in range(SCAN_CHAINS):
        net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
        length = 0
        ended = False
        visited = set()
        while net is not None:
            stages = next_stage(net)
            if len(stages) != 1:
                faults.append(f"chain {index} forks or stops after {length} registers ({len(stages)} successors)")
                break
            kind, name = stages[0]
            if kind == "port":
                ended = name == f"scan_out[{index}]"
                if not ended:
                    faults.append(f"chain {index} ends at {name}")
                break
            if name in visited:
                faults.append(f"chain {index} loops at {name}")
                break
            visited.add(name)
            if kind == "flop":
                length += 1
                chained.add(name)
            net = output_net(name)
        lengths.append(length)
        if net is None and not ended:
            faults.append(f"chain {index} has no start at scan_in[{index}]")
    loose = scan_flops - chained
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")

    # An unused spare flop stays off the chains, so that a metal-only change
    # can take it without touching a chain. Once its Q drives a net it must
    # sit on a chain behind its own scan mux.
    registers = {name for name, component in components.items() if REGISTER.match(component["master"])}
    spares = {name for name in registers if name.startswith(SPARE_PREFIX)}
    used = {name for name in spares
            if any((name, pin) in driver_of for pin in outputs.get(components[name]["master"], ()))}
    unchained = sorted(used - chained)
    if unchained:
        faults.append(f"{len(unchained)} used spare flops on no chain: {', '.join(unchained)}")
    stray = sorted(registers - scan_flops - chained - spares)
    if stray:
        faults.append(f"{len(stray)} non-scan registers on no chain, such as {stray[0]} "
                      f"({components[stray[0]]['master']})")
    checks.report("scan chains", not faults,
                  f"lengths {lengths}, {len(scan_flops)} scan flops, {len(spares - used)} unused spare flops "
                  f"off the chains, {len(used & chained)} used on them"
                  + (f"; {faults[0]}" if faults else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--survivors", type=int, default=2)
    parser.add_argument("--row-height", type=float, default=2.72)
    args = parser.parse_args()

    checks = Checks()
    sizes, outputs, supplies = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    order = read_pin_order(args.pins)

    check_frozen_outline(checks, design, settings)
    core = check_outline(checks, design, sizes, args.row_height)
    if core:
        boxes = check_macros(checks, design, sizes, core, args.survivors)
        check_keepouts(checks, design, sizes, boxes)
    check_supplies(checks, design, supplies)
    check_pins(checks, design, order)
    check_layers(checks, design, settings)
    check_scan(checks, design, outputs)

    if checks.failures:
        print(f"FAIL: {checks.failures} floorplan checks failed on {args.def_file}")
        return 1
    print(f"PASS: floorplan checks on {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
