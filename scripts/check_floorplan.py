#!/usr/bin/env python3
"""Holds the floorplan and the placed design to the floorplan and scan targets."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFERS = re.compile(r"^(BUF|HB|INV)")
FLOPS = re.compile(r"^(SDFH|DFF)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGE_OF_PREFIX = [("dfe_", "west"), ("cmd_", "east"), ("rpt_", "east"), ("ring_", "north"),
                  ("scan_", "south"), ("clk", "south"), ("rst_n", "south")]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "units": 1000.0}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    return design


def plain(name):
    return name.replace("\\", "")


def parse_section(design, section, body):
    for statement in statements(body):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                design["components"][plain(match.group(1))] = {
                    "master": match.group(2), "placed": bool(place),
                    "x": int(place.group(1)) if place else 0, "y": int(place.group(2)) if place else 0,
                    "orient": place.group(3) if place else "N"}
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", statement)
            if not match:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            design["pins"][plain(match.group(1))] = {
                "net": plain(match.group(2)),
                "use": "SIGNAL" if "USE SIGNAL" in statement else "SUPPLY",
                "x": int(place.group(1)) if place else None,
                "y": int(place.group(2)) if place else None,
                "layer": layer.group(1) if layer else None}
        elif section == "NETS":
            match = re.match(r"- (\S+)", statement)
            if match:
                # Connections come before the first '+', and routed wires after it
                connections = statement.split(" + ")[0]
                design["nets"][plain(match.group(1))] = [
                    (plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        elif section == "BLOCKAGES" and "PLACEMENT" in statement:
            numbers = [int(value) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in pair]
            if len(numbers) == 4:
                design["blockages"].append(numbers)


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok

    def run(self, name, function, *arguments):
        try:
            function(self, *arguments)
        except Exception as error:  # a check that cannot run fails
            self.report(name, False, f"could not run ({type(error).__name__}: {error})")


def core_box(design):
    boxes = []
    for row in design["rows"]:
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        boxes.append((x, y, x + count * step, y))
    height = 270
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes) + height)


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def check_outline(checks, design, masters, settings):
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in core_box(design)]
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilization = area / ((x1 - x0) * (y1 - y0))
    target = float(settings["UTILIZATION_TARGET"])
    checks.report("utilization", abs(utilization - target) <= 0.02,
                  f"{100 * utilization:.1f}% of cells and macros over the core, target {100 * target:.0f} +-2")
    aspect = (x1 - x0) / (y1 - y0)
    wanted = float(settings["ASPECT_RATIO"])
    checks.report("aspect_ratio", abs(aspect / wanted - 1) <= 0.01,
                  f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1 against {wanted}:1")


def check_macros(checks, design, masters, settings):
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in core_box(design)]
    near = 0.1
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    boxes = {name: box_of(component, masters, units) for name, component in macros.items()}

    banks = sorted(name for name, component in macros.items() if component["master"] == "fakeram7_256x256")
    checks.report("snapshot_count", len(banks) == 4, f"{len(banks)} snapshot banks")
    stacked = y1 - y0 >= 170.0
    west = min(boxes[name][0] for name in banks)
    for name in banks:
        left, bottom, right, top = boxes[name]
        in_west = abs(left - west) < near or (not stacked and banks.index(name) % 2 == 0)
        wanted = "FN" if in_west else "N"
        checks.report("snapshot_orientation", macros[name]["orient"] == wanted,
                      f"{name} is {macros[name]['orient']}, its pins must face the channel ({wanted})")
        edges = bottom - y0 < near or (stacked and y1 - top < near)
        checks.report("snapshot_edges", edges, f"{name} at ({left:.2f}, {bottom:.2f}) against the south or north edge")
    west_banks = [name for name in banks if abs(boxes[name][0] - west) < near]
    checks.report("snapshot_west", len(west_banks) >= 1, f"{len(west_banks)} banks flush with the west edge")
    channel = float(settings["SNAPSHOT_CHANNEL_UM"])
    gaps = sorted(boxes[east][0] - boxes[name][2] for name in banks for east in banks
                  if macros[name]["orient"] == "FN" and macros[east]["orient"] == "N"
                  and abs(boxes[east][1] - boxes[name][1]) < near and boxes[east][0] > boxes[name][2])
    checks.report("snapshot_channel", bool(gaps) and abs(gaps[0] - channel) < near,
                  f"channel {gaps[0] if gaps else 'none'} um against {channel} um")

    pair = sorted((macros[name]["x"], name) for name in macros if macros[name]["master"] == "fakeram7_64x256")
    checks.report("replica_count", len(pair) == 2, f"{len(pair)} replica SRAMs")
    if len(pair) == 2:
        (_, west_name), (_, east_name) = pair
        checks.report("replica_orientation",
                      macros[west_name]["orient"] == "FN" and macros[east_name]["orient"] == "N",
                      f"{macros[west_name]['orient']} and {macros[east_name]['orient']}, facing their channel")
        checks.report("replica_north", all(y1 - boxes[name][3] < near for name in (west_name, east_name)),
                      "both against the north edge")
        gap = boxes[east_name][0] - boxes[west_name][2]
        wanted = float(settings["REPLICA_CHANNEL_UM"])
        checks.report("replica_channel", abs(gap - wanted) < near, f"channel {gap:.2f} um against {wanted} um")

    contexts = [name for name in macros if macros[name]["master"] == "fakeram_256x64"]
    checks.report("context_count", len(contexts) == 1, f"{len(contexts)} context SRAM")
    for name in contexts:
        checks.report("context_orientation", macros[name]["orient"] == "N", f"{name} is {macros[name]['orient']}, pins west")

    for name, box in boxes.items():
        inside = box[0] >= x0 - 1e-3 and box[1] >= y0 - 1e-3 and box[2] <= x1 + 1e-3 and box[3] <= y1 + 1e-3
        checks.report("macro_inside", inside, f"{name} within the core")


def check_keepouts(checks, floorplan, placed, masters, settings):
    units = placed["units"]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = [box_of(component, masters, units) for component in placed["components"].values()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    intruders = []
    for name, component in placed["components"].items():
        master = component["master"]
        if masters[master]["class"].startswith("BLOCK") or PHYSICAL.match(master):
            continue
        box = box_of(component, masters, units)
        for macro in macros:
            if (box[0] < macro[2] + halo_x - 1e-3 and box[2] > macro[0] - halo_x + 1e-3
                    and box[1] < macro[3] + halo_y - 1e-3 and box[3] > macro[1] - halo_y + 1e-3):
                intruders.append(name)
    checks.report("macro_keepout", not intruders,
                  f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro {intruders[:3]}")

    # Strip between the snapshot rows: blocked when its rows would be too short for taps
    units = floorplan["units"]
    x0, y0, x1, y1 = [value / units for value in core_box(floorplan)]
    banks = [box_of(component, masters, units) for component in floorplan["components"].values()
             if component["master"] == "fakeram7_256x256"]
    bottoms = sorted(box[1] for box in banks)
    if y1 - y0 >= 170.0 and len(banks) == 4:
        strip = bottoms[2] - (bottoms[0] + masters["fakeram7_256x256"]["size"][1])
        blocked = [box for box in floorplan["blockages"]
                   if box[1] / units <= bottoms[0] + 84.0 + 0.1 and box[3] / units >= bottoms[2] - 0.1]
        checks.report("strip_blockage", strip >= 14.0 or len(blocked) >= 2,
                      f"strip {strip:.2f} um tall, {len(blocked)} blockages over it")


def check_pins(checks, design, settings):
    units = design["units"]
    die = [value / units for value in design["die"]]
    low, high = LAYERS.index(settings["MIN_ROUTING_LAYER"]), LAYERS.index(settings["MAX_ROUTING_LAYER"])
    checks.report("routing_layers", (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) == ("M2", "M7"),
                  f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["x"] is None:
            checks.report("pin_placed", False, f"{name} is not placed")
            continue
        x, y = pin["x"] / units, pin["y"] / units
        edge = ("west" if x - die[0] < 1.0 else "east" if die[2] - x < 1.0
                else "south" if y - die[1] < 1.0 else "north" if die[3] - y < 1.0 else "inside")
        wanted = next((side for prefix, side in EDGE_OF_PREFIX if name.startswith(prefix)), None)
        if wanted:
            checks.report("pin_side", edge == wanted, f"{name} on the {edge} edge, wanted {wanted}")
        layer = pin["layer"]
        checks.report("pin_layer", layer in LAYERS and low <= LAYERS.index(layer) <= high, f"{name} on {layer}")
        if name == "clk":
            middle = (die[0] + die[2]) / 2
            checks.report("clock_pin", abs(x - middle) <= 0.05 * (die[2] - die[0]),
                          f"clk at x = {x:.2f} um, the middle is {middle:.2f} um")


def check_chains(checks, design, masters, settings):
    components = design["components"]
    driver_of = {}
    loads_of = {}
    net_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst != "PIN":
                net_of[(inst, pin)] = net
                if masters[components[inst]["master"]]["pins"].get(pin, "INPUT") == "OUTPUT":
                    driver_of[net] = (inst, pin)
                    continue
            loads_of.setdefault(net, []).append((inst, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def is_ring(name):
        return name.startswith("u_ring.")

    # Loads behind buffers and inverters, with the inversions on the way
    def reach(net, inversions=0, depth=0):
        found = []
        for inst, pin in loads_of.get(net, []):
            master = components[inst]["master"] if inst != "PIN" else ""
            if BUFFERS.match(master) and depth < 16:
                found += reach(net_of.get((inst, "Y")), inversions + master.startswith("INV"), depth + 1)
            else:
                found.append((inst, pin, inversions))
        return found

    def first_stage(flop):
        net = net_of.get((flop, "D"))
        for _ in range(16):
            if net not in driver_of:
                return False
            inst, _pin = driver_of[net]
            master = components[inst]["master"]
            if FLOPS.match(master):
                return is_ring(inst) != is_ring(flop)
            if not BUFFERS.match(master):
                return False
            net = net_of.get((inst, "A"))
        return False

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    chains = int(settings.get("SCAN_CHAINS", 8))
    seen = set()
    lengths = []
    for index in range(chains):
        order = []
        inversions = 0
        ends = reach(port_net.get(f"scan_in[{index}]"))
        closed = False
        while True:
            following = [(inst, flips) for inst, pin, flips in ends if pin == "SI" and inst in scan_flops]
            if len(following) != 1 or following[0][0] in seen:
                closed = any(inst == "PIN" and pin == f"scan_out[{index}]" for inst, pin, _flips in ends)
                inversions += sum(flips for inst, pin, flips in ends if inst == "PIN" and pin == f"scan_out[{index}]")
                break
            flop, flips = following[0]
            order.append(flop)
            seen.add(flop)
            inversions += flips + 1
            ends = reach(net_of.get((flop, "QN")))
        checks.report("chain_closed", closed and bool(order),
                      f"chain {index}: {len(order)} flops from scan_in[{index}] to scan_out[{index}]")
        checks.report("chain_polarity", inversions % 2 == 0,
                      f"chain {index} inverts {inversions} times from input to output")
        if order:
            checks.report("chain_end", not first_stage(order[-1]),
                          f"chain {index} ends on {order[-1]}, which must be no first synchronizer stage")
        ring = [name for name in order if is_ring(name)]
        if index == chains - 1:
            checks.report("ring_chain", len(ring) == len(order) and len(order) > 0,
                          f"chain {index} holds {len(ring)} ring registers of {len(order)}")
        else:
            checks.report("core_chain", not ring, f"chain {index} holds {len(ring)} ring registers")
            lengths.append(len(order))
    checks.report("chain_balance", bool(lengths) and max(lengths) - min(lengths) <= 1,
                  f"core chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")
    missing = scan_flops - seen
    checks.report("chain_coverage", not missing and bool(scan_flops),
                  f"{len(seen)} of {len(scan_flops)} scan flops in chains" + (f", {sorted(missing)[:3]} left out" if missing else ""))
    ring_flops = {name for name in scan_flops if is_ring(name)}
    checks.report("ring_registers", bool(ring_flops), f"{len(ring_flops)} ring registers under u_ring")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()

    checks = Checks()
    settings = read_config(options.config)
    masters = read_lef(options.lef)
    floorplan = read_def(options.floorplan)
    placed = read_def(options.placed)

    checks.run("outline", check_outline, floorplan, masters, settings)
    checks.run("macros", check_macros, floorplan, masters, settings)
    checks.run("keepouts", check_keepouts, floorplan, placed, masters, settings)
    checks.run("pins", check_pins, placed, settings)
    checks.run("chains", check_chains, placed, masters, settings)
    print(f"{'FAILED' if checks.failed else 'PASSED'}: {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
