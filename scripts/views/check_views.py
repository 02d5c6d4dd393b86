#!/usr/bin/env python3
"""Holds the hand-off views to the signed-off layout: timing models, abstract LEF, netlist and SDC."""

import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import arcs, time_unit  # noqa: E402

PARTS = ("timing", "lef", "netlist", "sdc")

# Liberty values are printed to 0.01 ps and the flat reports to 0.0001 ps, of which the check combines
# four numbers.
LIBERTY_ROUNDING = 0.005
REPORT_ROUNDING = 4 * 0.00005


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, function, *arguments):
        try:
            function(self, *arguments)
        except Exception as error:  # a check that cannot run fails
            self.report(name, False, f"could not run ({type(error).__name__}: {error})")


# Flat port timing ---------------------------------------------------------------------------------

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def parse_path(lines):
    """Arrival, required time and the points of one path: (description, edge, slew, delay, time)."""
    path = {"points": [[], []], "section": 0}
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line
        elif line.startswith("Endpoint:"):
            path["end"] = line
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif not line.strip() or line.startswith("---") or "Description" in line or line.startswith("Path Type"):
            continue
        else:
            words = line.split()
            count = 0
            while count < len(words) and count < 3 and NUMBER.match(words[count]):
                count += 1
            if count == 0:
                raise ValueError(f"unparsed report line '{line.strip()}'")
            values = [float(word) for word in words[:count]]
            slew = values[0] if count == 3 else None
            delay = values[-2] if count >= 2 else None
            time = values[-1]
            description = " ".join(words[count:])
            if description == "data arrival time":
                path.setdefault("arrival", time)
                path["section"] = 1
                continue
            if description == "data required time":
                path.setdefault("required", time)
                continue
            if description.startswith("slack"):
                path["slack"] = time
                continue
            edge = None
            if description[:2] in ("^ ", "v "):
                edge, description = description[0], description[2:]
            path["points"][path["section"]].append((description, edge, slew, delay, time))
    return path


def clock_of(path):
    text = path["end"] if "input port" in path["start"] else path["start"]
    match = re.search(r"clocked by (\S+?)\)|clock (\S+?)\)", text)
    if not match:
        raise ValueError(f"no clock in '{text}'")
    return match.group(1) or match.group(2)


def find_point(points, name, required=True):
    for point in points:
        if point[0] == name:
            return point
    if required:
        raise ValueError(f"the path has no point {name}")
    return None


def read_ports(path, clock_ports):
    """{(port, clock, kind, edge): (value, clock slew, port slew)} from the flat report."""
    text = open(path).read()
    if not text.rstrip().endswith("=== end"):
        raise ValueError(f"{path} ends early")
    measured = {}
    blocks = re.split(r"^=== ", text, flags=re.M)[1:-1]
    for block in blocks:
        head, *body = block.splitlines()
        match = re.match(r"port (\S+) edge (rise|fall) side (max|min)$", head)
        if not match:
            raise ValueError(f"unparsed report head '{head}'")
        port, edge, side = match.groups()
        paths = re.split(r"^(?=Startpoint:)", "\n".join(body), flags=re.M)
        for chunk in paths:
            if not chunk.startswith("Startpoint:"):
                if chunk.strip() and "No paths found" not in chunk:
                    raise ValueError(f"unparsed text in the report of {port}: {chunk.strip()[:80]}")
                continue
            entry = parse_path(chunk.splitlines())
            clock = clock_of(entry)
            launch, capture = entry["points"]
            is_input = "input port" in entry["start"]
            if is_input:
                port_point = find_point(launch, f"{port} (in)")
                clock_point = find_point(capture, f"{clock_ports[clock]} (in)")
                allowed = entry["required"] - clock_point[4]
                data = entry["arrival"] - port_point[4]
                value = data - allowed if side == "max" else allowed - data
                slews = (clock_point[2], port_point[2])
                kind = "setup" if side == "max" else "hold"
            else:
                clock_point = find_point(launch, f"{clock_ports[clock]} (in)")
                value = entry["arrival"] - clock_point[4]
                slews = (clock_point[2], None)
                kind = "late" if side == "max" else "early"
            key = (port, clock, kind, edge)
            worse = max if kind in ("setup", "hold", "late") else min
            if key not in measured or worse(value, measured[key][0]) == value:
                measured[key] = (value, *slews)
    return measured


def output_loads(sdc_path):
    loads = {}
    for match in re.finditer(r"^set_load -pin_load ([-0-9.]+) \[get_ports \{(\S+)\}\]", open(sdc_path).read(), re.M):
        loads[match.group(2)] = float(match.group(1))
    return loads


def check_timing(checks, corner, liberty_path, report_path, sdc_path, clock_ports, driver_path=None, table=None,
                 siblings_path=None):
    name = f"timing_{corner}"
    if time_unit(liberty_path) != "1ps":
        raise ValueError(f"{liberty_path} is not in ps")
    model, capacitance = arcs(liberty_path)
    measured = read_ports(report_path, clock_ports)
    # Setup as the model takes it, with the other inputs at their slew limits
    beside_ramps = {}
    if siblings_path:
        raised = read_ports(siblings_path, clock_ports)
        for key in [key for key in measured if key[2] == "setup"]:
            if key not in raised:
                raise ValueError(f"{siblings_path} has no setup of {key[0]} {key[3]} from {key[1]}")
            beside_ramps[key] = measured[key]
            measured[key] = raised[key]
    loads = output_loads(sdc_path)
    sources = f"{liberty_path} against {report_path}"

    missing = sorted(set(measured) - set(model))
    extra = sorted(set(model) - set(measured))
    checks.report(f"{name}_arcs", not missing and not extra,
                  f"{len(model)} arcs in the model, {len(measured)} in flat timing ({sources})"
                  + (f"; flat only: {missing[:4]}" if missing else "") + (f"; model only: {extra[:4]}" if extra else ""))

    worst = None
    misses = []
    widest = 0.0
    for key in sorted(set(model) & set(measured)):
        port, clock, kind, edge = key
        value, clock_slew, port_slew = measured[key]
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": port_slew,
                 "input_net_transition": clock_slew}
        if kind in ("late", "early"):
            if port not in loads:
                raise ValueError(f"the handed-off SDC sets no load on {port}")
            # The model's load axis starts at the port's own capacitance, which stands in every lookup
            point["total_output_net_capacitance"] = capacitance[port] + loads[port]
        expected, interpolation = model[key].lookup({name: item for name, item in point.items() if item is not None})
        tolerance = LIBERTY_ROUNDING + REPORT_ROUNDING + interpolation
        widest = max(widest, tolerance)
        difference = expected - value
        if worst is None or abs(difference) / tolerance > abs(worst[1]) / worst[2]:
            worst = (key, difference, tolerance, expected, value)
        if abs(difference) > tolerance:
            misses.append((key, difference, tolerance, expected, value))
        if table is not None:
            table.write(f"{corner}\t{kind}\t{edge}\t{port}\t{clock}\t{expected:.4f}\t{value:.4f}\t{difference:+.4f}"
                        f"\t{tolerance:.4f}\t{interpolation:.4f}\t{'pass' if abs(difference) <= tolerance else 'FAIL'}\n")

    for key, difference, tolerance, expected, value in misses:
        port, clock, kind, edge = key
        print(f"  {corner} {kind} {edge} {port} from {clock}: model {expected:.3f} ps, flat {value:.3f} ps, "
              f"off by {difference:+.3f} ps, tolerance {tolerance:.3f} ps")
    if worst:
        key, difference, tolerance, expected, value = worst
        detail = (f"{len(model) - len(extra)} arcs compared, {len(misses)} off by more than their tolerance; "
                  f"worst against its tolerance: {key[2]} {key[3]} {key[0]} from {key[1]}, model {expected:.3f} ps, "
                  f"flat {value:.3f} ps, {difference:+.3f} ps against {tolerance:.3f} ps; "
                  f"widest tolerance {widest:.3f} ps ({sources})")
    else:
        detail = f"no arc to compare ({sources})"
    checks.report(name, worst is not None and not misses, detail)

    if beside_ramps:
        shift, key = max((measured[key][0] - value[0], key) for key, value in beside_ramps.items())
        print(f"INFO {name}_siblings: with the other inputs at their ramps instead of their slew limits, setup "
              f"falls by up to {shift:.3f} ps ({key[3]} {key[0]} from {key[1]}; {siblings_path} against {report_path})")

    # The sign-off driver against a ramp of the same slew, for the record: the model assumes the ramp
    if driver_path:
        driven = read_ports(driver_path, clock_ports)
        ramped = {**measured, **beside_ramps}
        shifts = sorted(((driven[key][0] - ramped[key][0], key) for key in set(driven) & set(ramped)),
                        key=lambda item: abs(item[0]))
        if shifts:
            shift, key = shifts[-1]
            print(f"INFO {name}_driver: behind the SDC's driving cells the arcs move by up to {shift:+.3f} ps against "
                  f"ramps of the same slews ({key[2]} {key[3]} {key[0]} from {key[1]}; {driver_path} against {report_path})")


# Abstract LEF against the DEF ---------------------------------------------------------------------

def lef_shapes(path):
    macro = {"size": None, "pins": {}, "obs": {}, "origin": (0.0, 0.0)}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "rects": []}
        elif pin and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value), 4) for value in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin:
                macro["pins"][pin]["rects"].append((layer, rect))
            else:
                raise ValueError(f"{path}: a RECT outside a pin or OBS")
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if macro["size"] is None:
        raise ValueError(f"{path} has no SIZE")
    return macro


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def def_statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def def_shapes(path):
    design = {"die": None, "pins": {}, "special": {}, "layers": {}}
    section = None
    body = []
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    design["die"] = (values[0], values[1], values[2], values[3])
                elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if line.startswith("END " + section):
                parse_def_section(design, section, body, units)
                section = None
            else:
                body.append(line)
    if design["die"] is None:
        raise ValueError(f"{path} has no DIEAREA")
    return design


def widen(layers, layer, rect):
    box = layers.get(layer)
    layers[layer] = rect if box is None else (min(box[0], rect[0]), min(box[1], rect[1]),
                                              max(box[2], rect[2]), max(box[3], rect[3]))


def parse_def_section(design, section, body, units):
    for statement in def_statements(body):
        if section == "PINS":
            name = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
            use = re.search(r"\+ USE (\S+)", statement)
            for layer, x0, y0, x1, y1, x, y, orientation in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED|COVER) "
                    r"\( (-?\d+) (-?\d+) \) (\S+)", statement):
                a = orient(int(x0), int(y0), orientation)
                b = orient(int(x1), int(y1), orientation)
                rect = tuple(round(value / units, 4) for value in (
                    int(x) + min(a[0], b[0]), int(y) + min(a[1], b[1]), int(x) + max(a[0], b[0]), int(y) + max(a[1], b[1])))
                design["pins"].setdefault(name, {"use": use.group(1) if use else "SIGNAL", "rects": []})
                design["pins"][name]["rects"].append((layer, rect))
                widen(design["layers"], layer, rect)
        elif section == "SPECIALNETS":
            net = re.match(r"- (\S+)", statement).group(1)
            for segment in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
                match = re.match(r"(\S+) (\d+)", segment)
                if not match:
                    continue
                layer, width = match.group(1), int(match.group(2)) / units
                points = [(x, y) for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", segment)]
                if len(points) != 2:
                    continue
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
                half = width / 2
                if y0 == y1:
                    rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                rect = tuple(round(value, 4) for value in rect)
                design["special"].setdefault(net, []).append((layer, rect))
                widen(design["layers"], layer, rect)
        elif section == "NETS":
            for layer, x, y in re.findall(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)", statement):
                point = (int(x) / units, int(y) / units)
                widen(design["layers"], layer, point + point)


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = [name for name, on in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                   ("north", y1 >= height)) if on]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "+".join(edges)


def inside(rect, box, slack=0.001):
    return rect[0] >= box[0] - slack and rect[1] >= box[1] - slack and rect[2] <= box[2] + slack and rect[3] <= box[3] + slack


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_lef(checks, lef_path, def_path, supply_layer):
    lef = lef_shapes(lef_path)
    design = def_shapes(def_path)
    sources = f"{lef_path} against {def_path}"
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    size_ok = abs(lef["size"][0] - width) < 0.0005 and abs(lef["size"][1] - height) < 0.0005
    checks.report("lef_size", size_ok,
                  f"LEF {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, DEF die {width:.3f} x {height:.3f} um ({sources})")

    # Signal pins by name, layer, edge and shape
    shift = lambda rect: (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0)
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    absent = sorted(set(signal) - set(lef_signal))
    stray = sorted(set(lef_signal) - set(signal))
    checks.report("lef_pin_names", not absent and not stray,
                  f"{len(signal)} signal pins in the DEF, {len(lef_signal)} in the LEF"
                  + (f"; not in the LEF: {absent[:5]}" if absent else "") + (f"; not in the DEF: {stray[:5]}" if stray else "")
                  + f" ({sources})")
    wrong = []
    for name in sorted(set(signal) & set(lef_signal)):
        wanted = sorted((layer, shift(rect)) for layer, rect in signal[name]["rects"])
        found = sorted(lef_signal[name]["rects"])
        wanted_edges = [(layer, edge_of(rect, width, height)) for layer, rect in wanted]
        found_edges = [(layer, edge_of(rect, width, height)) for layer, rect in found]
        if wanted_edges != found_edges:
            wrong.append(f"{name} is {found_edges} in the LEF and {wanted_edges} in the DEF")
        elif any(abs(a - b) > 0.0015 for (_, ra), (_, rb) in zip(wanted, found) for a, b in zip(ra, rb)):
            wrong.append(f"{name} lies at {found} in the LEF and {wanted} in the DEF")
    for line in wrong[:10]:
        print(f"  {line}")
    checks.report("lef_pins", not wrong and bool(signal),
                  f"{len(signal) - len(wrong)} of {len(signal)} signal pins on the same layer, edge and shape ({sources})")

    # Supply pins and the top straps
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        straps = sorted(shift(rect) for layer, rect in design["special"].get(net, []) if layer == supply_layer)
        if pin is None:
            checks.report(f"lef_supply_{net}", False, f"no pin {net} in the LEF ({sources})")
            continue
        layers = sorted({layer for layer, _ in pin["rects"]})
        shapes = sorted(rect for layer, rect in pin["rects"] if layer == supply_layer)
        same = len(shapes) == len(straps) and all(
            max(abs(a - b) for a, b in zip(ra, rb)) < 0.0015 for ra, rb in zip(shapes, straps))
        checks.report(f"lef_supply_{net}", layers == [supply_layer] and same and bool(straps),
                      f"{net} pin on {layers} with {len(shapes)} shapes, the DEF has {len(straps)} {supply_layer} straps"
                      f" ({sources})")
    buried = [(layer, rect) for layer, rects in lef["obs"].items() if layer == supply_layer for rect in rects
              if any(overlaps(rect, pin_rect) for pin in lef["pins"].values() for pin_layer, pin_rect in pin["rects"]
                     if pin_layer == supply_layer)]
    checks.report("lef_supply_access", not buried,
                  f"{len(buried)} {supply_layer} obstructions over the supply pins ({lef_path})")

    # Obstructions over every layer that the block uses
    uncovered = []
    for layer, box in sorted(design["layers"].items()):
        if layer == supply_layer:
            continue
        box = shift(box)
        rects = lef["obs"].get(layer, [])
        if not any(inside(box, rect) for rect in rects):
            uncovered.append(f"{layer} used over {tuple(round(v, 2) for v in box)}")
    for line in uncovered:
        print(f"  not covered by the LEF's obstructions: {line}")
    checks.report("lef_obstructions", not uncovered and bool(design["layers"]),
                  f"{len(design['layers'])} layers used in the DEF ({', '.join(sorted(design['layers']))}), "
                  f"{len(uncovered)} not covered ({sources})")


# Netlist, layout and equivalence ------------------------------------------------------------------

def digest(path, skip_comments=False):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if skip_comments and line.startswith((b"#", b"//")):
                continue
            hasher.update(line)
    return hasher.hexdigest()


def signoff_files(config, flow):
    settings = tomllib.load(open(config, "rb"))
    variables = dict(settings.get("vars", {}))
    if flow:
        variables["flow"] = flow
    files = {}
    for key, value in settings.get("files", {}).items():
        for name, replacement in variables.items():
            value = value.replace(f"${name}", replacement)
        files[key] = value
    return files


def check_netlist(checks, arguments):
    files = signoff_files(arguments.config, arguments.flow)
    signed = Path(arguments.signed_netlist)
    netlist = Path(arguments.netlist)
    same = netlist.read_bytes() == signed.read_bytes()
    checks.report("netlist_signed", same,
                  f"{netlist} {'equals' if same else 'differs from'} the sign-off run's final netlist {signed}, "
                  f"{netlist.stat().st_size} and {signed.stat().st_size} bytes")

    # The sign-off run wrote its netlist from the DEF that the configuration names
    layout = files["def"]
    same_def = digest(layout, True) == digest(arguments.signed_def, True)
    checks.report("layout_signed", same_def,
                  f"{layout} (files.def of {arguments.config}) {'equals' if same_def else 'differs from'} "
                  f"the sign-off run's {arguments.signed_def}, comment lines aside")
    same_gds = digest(files["gds"]) == digest(arguments.gds)
    checks.report("gds_signed", same_gds,
                  f"{arguments.gds} {'equals' if same_gds else 'differs from'} {files['gds']} (files.gds)")

    status = open(arguments.equivalence).read().split()
    recorded = dict(zip(status[::2], status[1::2]))
    proved = recorded.get("exit") == "0" and recorded.get("netlist") == digest(netlist)
    checks.report("netlist_equivalence", proved,
                  f"the equivalence run on {recorded.get('netlist', 'no netlist')[:12]} ended with exit "
                  f"{recorded.get('exit', 'unknown')}, the handed-off netlist is {digest(netlist)[:12]} "
                  f"({arguments.equivalence})")


# SDC in a fresh session ---------------------------------------------------------------------------

def between(text, start, end):
    match = re.search(re.escape(start) + r"[^\n]*\n(.*?)^" + re.escape(end), text, re.S | re.M)
    return None if match is None else [line for line in match.group(1).splitlines() if line.strip()]


def check_sdc(checks, log_path):
    text = open(log_path).read()
    name = "sdc_" + Path(log_path).stem
    messages = between(text, "begin read_sdc", "end read_sdc")
    setup = between(text, "begin check_setup", "end check_setup")
    slacks = re.findall(r"^worst (setup|hold) slack (-?[\d.]+) ps$", text, re.M)
    if messages is None or setup is None or len(slacks) != 2:
        checks.report(name, False, f"the session did not run to its end ({log_path})")
        return
    for line in (messages + setup)[:10]:
        print(f"  {line}")
    figures = ", ".join(f"worst {kind} slack {value} ps" for kind, value in slacks)
    checks.report(name, not messages and not setup,
                  f"{len(messages)} messages reading the SDC, {len(setup)} lines from check_setup; {figures} ({log_path})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parts", default=",".join(PARTS))
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--ports", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--driver-ports", action="append", default=[], metavar="CORNER=FILE",
                        help="flat timing behind the SDC's driving cells, reported for the record")
    parser.add_argument("--sibling-ports", action="append", default=[], metavar="CORNER=FILE",
                        help="flat setup with the other inputs at their slew limits, which the model assumes")
    parser.add_argument("--table", help="every compared arc, tab-separated")
    parser.add_argument("--model-sdc", help="the handed-off SDC that the models were written from")
    parser.add_argument("--clock-port", action="append", default=[], metavar="CLOCK=PORT")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--netlist")
    parser.add_argument("--gds")
    parser.add_argument("--signed-netlist")
    parser.add_argument("--signed-def")
    parser.add_argument("--equivalence")
    parser.add_argument("--config")
    parser.add_argument("--flow")
    parser.add_argument("--sdc-log", action="append", default=[])
    arguments = parser.parse_args()
    parts = arguments.parts.split(",")
    unknown = set(parts) - set(PARTS)
    if unknown:
        parser.error(f"unknown parts {sorted(unknown)}")

    checks = Checks()
    if "timing" in parts:
        libraries = dict(item.split("=", 1) for item in arguments.liberty)
        reports = dict(item.split("=", 1) for item in arguments.ports)
        clock_ports = dict(item.split("=", 1) for item in arguments.clock_port)
        drivers = dict(item.split("=", 1) for item in arguments.driver_ports)
        siblings = dict(item.split("=", 1) for item in arguments.sibling_ports)
        table = open(arguments.table, "w") if arguments.table else None
        if table:
            table.write("corner\tkind\tedge\tport\tclock\tmodel_ps\tflat_ps\tdifference_ps\ttolerance_ps"
                        "\tinterpolation_ps\tresult\n")
        corners = sorted(set(libraries) | set(reports))
        if not corners:
            checks.report("timing", False, "no corner given")
        for corner in corners:
            if corner not in libraries or corner not in reports:
                checks.report(f"timing_{corner}", False, "a model or a flat report is missing")
                continue
            checks.run(f"timing_{corner}", check_timing, corner, libraries[corner], reports[corner],
                       arguments.model_sdc, clock_ports, drivers.get(corner), table, siblings.get(corner))
        if table:
            table.close()
    if "lef" in parts:
        checks.run("lef", check_lef, arguments.lef, arguments.layout, arguments.supply_layer)
    if "netlist" in parts:
        checks.run("netlist", check_netlist, arguments)
    if "sdc" in parts:
        if not arguments.sdc_log:
            checks.report("sdc", False, "no session log given")
        for log in arguments.sdc_log:
            checks.run(f"sdc_{Path(log).stem}", check_sdc, log)

    print(f"views: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
