#!/usr/bin/env python3
"""Standard-cell power of the full-load, idle and partial-load workloads on a gate-level netlist."""

import argparse
import fcntl
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

# Bench runs: plusarg, prefix of the window's FIGURE lines, name in the report
WORKLOADS = [
    ("workload", "full", "full load"),
    ("idle", "idle", "idle"),
    ("partial", "partial", "partial load"),
]
RATIO_LIMITS = {"idle": 0.15, "partial": 0.40}
COVERAGE_BAR = 0.95

# A gated clock counts as stopped below 1% of the core clock's transitions.
STOPPED_SHARE = 0.01

# In the partial-load workload the 16-by-2 windows use lanes 0 to 15 of groups 0 and 1.
PARTIAL_GROUPS = 2
PARTIAL_LANES = 16

CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


def log(text):
    print(f"power: {text}", flush=True)


def fail(text):
    print(f"power: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def run(command, env=None):
    start = time.time()
    result = subprocess.run(command, env=env)
    return result.returncode, time.time() - start


# Netlist

def plain_name(text):
    """Net or instance name without Verilog escapes, bus bits as name[index]."""
    text = text.strip()
    if text.startswith("\\"):
        head, _, rest = text[1:].partition(" ")
        return head + rest.replace(" ", "")
    return text.replace(" ", "")


NAME = r"(?:\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][01])"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NAME + r")?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+?)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*$")
KEYWORDS = {"wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"{path} has no module {top}")
        body = match.group(1)
        self.ports = []
        self.cells = []
        self.aliases = {}
        for statement in body.split(";")[1:]:
            port = PORT.match(statement)
            if port:
                width = None
                if port.group(2):
                    width = (int(port.group(3)), int(port.group(4)))
                for name in port.group(5).split(","):
                    self.ports.append((port.group(1), width, name.strip()))
                continue
            assign = ASSIGN.match(statement)
            if assign:
                left, right = plain_name(assign.group(1)), plain_name(assign.group(2))
                self.aliases.setdefault(left, []).append(right)
                self.aliases.setdefault(right, []).append(left)
                continue
            cell = INSTANCE.match(statement)
            if cell and cell.group(1) not in KEYWORDS:
                pins = {}
                for pin, net in CONNECTION.findall(cell.group(3)):
                    if net.startswith("{"):
                        # Bus pins of macros, most significant bit first
                        bits = [plain_name(bit) for bit in re.findall(NAME, net[1:-1])]
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        pins[pin] = plain_name(net) if net else None
                self.cells.append((cell.group(1), plain_name(cell.group(2)), pins))

    def loads(self):
        """Cell pins on each net."""
        result = {}
        for kind, name, pins in self.cells:
            for pin, net in pins.items():
                if net:
                    result.setdefault(net, []).append((kind, name, pin, pins))
        return result

    def flavours(self):
        return sorted({m.group(1) for kind, _, _ in self.cells for m in [re.search(r"_ASAP7_75t_(\w+)$", kind)] if m})

    def lanes_per_group(self):
        lanes = [int(m.group(1)) for _, name, _ in self.cells for m in [re.search(r"g_lane\[(\d+)\]", name)] if m]
        return max(lanes) + 1 if lanes else None


def cell_models(kit_folder, flavours, out_folder):
    """Run-time copies of the kit's RVT cell models, renamed to each flavour that the netlist uses."""
    sources = sorted(Path(kit_folder).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no RVT cell models in {kit_folder}")
    text = "".join(source.read_text() for source in sources)
    out_folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in flavours:
        path = out_folder / f"asap7_cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(path)
    return files


def shell_module(netlist, top, inner, held_low, path):
    """A module of the top's name around the renamed netlist that holds some outputs at 0."""
    names = [name for _, _, name in netlist.ports]
    lines = [f"module {top} ({', '.join(names)});"]
    for direction, width, name in netlist.ports:
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    connections = []
    for direction, width, name in netlist.ports:
        if name in held_low:
            lines.append(f"  wire {f'[{width[0]}:{width[1]}] ' if width else ''}{name}_inner;")
            lines.append(f"  assign {name} = '0;")
            connections.append(f".{name}({name}_inner)")
        else:
            connections.append(f".{name}({name})")
    lines.append(f"  {inner} u_netlist ({', '.join(connections)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Activity

def saif_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def saif_escape(text):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", text)


def read_saif(path, scope):
    """Durations and toggle counts of the nets directly in the scope instance."""
    nets = {}
    duration = None
    stack = []
    in_net = False
    record = re.compile(r"^\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)")
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE"):
            stack.append(saif_unescape(line.split(None, 1)[1]))
        elif line.startswith("(NET"):
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net and stack == scope:
            match = record.match(line)
            if match:
                nets[saif_unescape(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if duration is None:
        fail(f"{path} states no duration")
    return duration, nets


def net_activity(netlist, nets, name, duration):
    if name in CONSTANTS:
        return (duration, 0, 0, 0) if CONSTANTS[name] == 0 else (0, duration, 0, 0)
    if name in nets:
        return nets[name]
    for alias in netlist.aliases.get(name, []):
        if alias in nets:
            return nets[alias]
    return None


def write_pin_saif(netlist, top, nets, duration, path):
    """SAIF by cell pin, from the simulator's SAIF by net, since the timer matches pins by name."""
    missing = 0
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )',
             '(PROGRAM_NAME "run_power.py")', '(DIVIDER / )', '(TIMESCALE 1 ps)', f'(DURATION {duration})',
             f'(INSTANCE {saif_escape(top)}', '(NET']
    for _, width, name in netlist.ports:
        bits = [name] if not width else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
        for bit in bits:
            activity = net_activity(netlist, nets, bit, duration)
            if activity:
                lines.append(f"({saif_escape(bit)} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) (TC {activity[3]}))")
    lines.append(")")
    for _, instance, pins in netlist.cells:
        entries = []
        for pin, net in pins.items():
            activity = net_activity(netlist, nets, net, duration) if net else None
            if activity:
                entries.append(f"({pin} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) (TC {activity[3]}))")
            elif net:
                missing += 1
        if entries:
            lines.append(f"(INSTANCE {saif_escape(instance)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
    lines.append(")")
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")
    return missing


def clock_sinks(loads, net, depth=0):
    """Registers, gates and macros clocked from a net, through the buffers and inverters of a tree."""
    sinks = []
    for kind, name, pin, pins in loads.get(net, []):
        if pin.upper() == "CLK":
            sinks.append(name)
        elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", kind) and depth < 32:
            sinks += clock_sinks(loads, pins.get("Y"), depth + 1)
    return sinks


def gated_clocks(netlist, nets, clock):
    """Each clock gate's place, from what it clocks, and its output's transitions as a share of the core clock's."""
    clock_toggles = nets.get(clock, (0, 0, 0, 0))[3]
    if clock_toggles == 0:
        fail(f"the core clock {clock} does not toggle in the window")
    loads = netlist.loads()
    result = []
    for kind, name, pins in netlist.cells:
        if not kind.startswith("ICG") or not pins.get("GCLK"):
            continue
        places = set()
        for sink in clock_sinks(loads, pins["GCLK"]):
            group = re.search(r"g_group\[(\d+)\]", sink)
            lane = re.search(r"g_lane\[(\d+)\]", sink)
            places.add((int(group.group(1)) if group else None, int(lane.group(1)) if lane else None))
        groups = {group for group, _ in places}
        lanes = {lane for _, lane in places}
        if len(groups) != 1 or None in groups:
            role, group, lane = "other", None, None
        elif len(lanes) == 1 and None not in lanes:
            role, group, lane = "lane", groups.pop(), lanes.pop()
        else:
            role, group, lane = "group", groups.pop(), None
        result.append({"instance": name, "role": role, "group": group, "lane": lane,
                       "share": nets.get(pins["GCLK"], (0, 0, 0, 0))[3] / clock_toggles})
    return result


def gating_check(workload, gates):
    """Gates that must be stopped in the idle and partial-load windows."""
    if workload == "idle":
        expected = [g for g in gates if g["role"] in ("group", "lane")]
    elif workload == "partial":
        expected = [g for g in gates if g["role"] == "group" and g["group"] >= PARTIAL_GROUPS]
        expected += [g for g in gates if g["role"] == "lane"
                     and (g["group"] >= PARTIAL_GROUPS or g["lane"] >= PARTIAL_LANES)]
    else:
        return None
    if not expected:
        return {"expected_stopped": 0, "running": ["no group or lane clock gate was found"]}
    running = [g["instance"] for g in expected if g["share"] > STOPPED_SHARE]
    return {"expected_stopped": len(expected), "running": running}


# Timer reports

def read_power(path):
    groups = json.loads(Path(path).read_text())
    cells = [groups[name] for name in groups if name not in ("Total", "Macro", "Pad")]
    watts = {part: sum(group[part] for group in cells) for part in ("internal", "switching", "leakage", "total")}
    watts["macro"] = groups["Macro"]["total"]
    watts["clock"] = groups["Clock"]["total"]
    return {part: value * 1000.0 for part, value in watts.items()}


def read_annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\S+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if total == 0:
        fail(f"{path} counts no pins")
    return counts, (total - counts.get("unannotated", 0)) / total


def unit_of(name):
    """Unit of a cell from its name, None for the unnamed cells of synthesis and repair."""
    if re.match(r"clk(buf|load|net)", name):
        return "clock tree"
    match = re.match(r"g_group\[\d+\]\.u_group\.(g_lane\[|u_derotator\.)?", name)
    if match:
        return {"g_lane[": "lanes", "u_derotator.": "derotators"}.get(match.group(1), "group heads")
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else None


def unit_power(netlist, path):
    """Standard-cell power by unit. An unnamed cell counts for the unit of the first named cells that it
    drives, and an inferred clock gate for the unit of the registers that it clocks."""
    loads = netlist.loads()
    cells = {name: (kind, pins) for kind, name, pins in netlist.cells}
    outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
    found = {}

    def owner(name):
        if name in found:
            return found[name]
        unit = unit_of(name)
        kind, pins = cells.get(name, ("", {}))
        if unit is None and kind.startswith("ICG"):
            units = Counter(unit_of(sink) for sink in clock_sinks(loads, pins.get("GCLK")))
            units.pop(None, None)
            unit = units.most_common(1)[0][0] if units else None
        seen = {name}
        frontier = [name]
        while unit is None and frontier:
            units = Counter()
            following = []
            for cell in frontier:
                for pin, net in cells.get(cell, ("", {}))[1].items():
                    if pin not in outputs or not net:
                        continue
                    for _, load, _, _ in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        load_unit = found.get(load) or unit_of(load)
                        if load_unit:
                            units[load_unit] += 1
                        else:
                            following.append(load)
            unit = units.most_common(1)[0][0] if units else None
            frontier = following
        found[name] = unit or "other"
        return found[name]

    totals = Counter()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or not re.match(r"^[\d.]+e[-+]\d+$", fields[3]):
            continue
        name = fields[4].replace("\\", "")
        if cells.get(name, ("",))[0].startswith("fakeram"):
            continue
        totals[owner(name)] += float(fields[3]) * 1000.0
    return dict(totals)


# Report

def write_report(path, summary):
    corners = summary["corners"]
    head = corners[0]
    lines = ["Standard-cell power of Biwa-NCM", "===============================", ""]
    given = summary["given"]
    if given["def"]:
        design = f"The layout ``{given['def']}`` was simulated at N = {summary['lanes']} lanes per group"
        design += ", with a clock tree built for this estimate" if summary["tree_built"] else ""
        design += f", with parasitics from ``{summary['spef']}``." if summary["spef"] else \
            " and wires estimated from the placement."
    else:
        design = f"The netlist ``{given['netlist']}`` was simulated at N = {summary['lanes']} lanes per group, " \
                 f"without a layout."
    lines += [f"{design} Activity comes from gate-level testbench runs over each workload's window, and power is "
              f"that of the standard cells (internal, switching and leakage) without the SRAM macros. The ratios "
              f"are judged at every corner.", ""]

    lines += ["Workloads", "---------", ""]
    header = ["workload", "window (ns)"] + [f"{c.upper()} (mW)" for c in corners] + \
             [f"{head.upper()} internal", f"{head.upper()} switching", f"{head.upper()} leakage",
              f"{head.upper()} clock group", "pins annotated"]
    rows = []
    for item in summary["workloads"]:
        power = item["power"]
        rows.append([item["label"], f"{item['from_ns']} to {item['to_ns']}"] +
                    [f"{power[c]['total']:.3f}" for c in corners] +
                    [f"{power[head][part]:.3f}" for part in ("internal", "switching", "leakage", "clock")] +
                    [f"{100 * item['coverage']:.1f}%"])
    lines += rst_table(header, rows) + [""]

    lines += ["Ratios", "------", ""]
    rows = []
    for ratio in summary["ratios"]:
        rows.append([ratio["name"]] + [f"{100 * ratio[c]:.1f}%" for c in corners] +
                    [f"{100 * ratio['limit']:.0f}%", {True: "met", False: "missed", None: "not judged"}[ratio["met"]]])
    lines += rst_table(["ratio"] + [c.upper() for c in corners] + ["limit", "at every corner"], rows) + [""]

    lines += ["Clock gating", "------------", ""]
    rows = []
    for item in summary["workloads"]:
        for role in ("group", "lane", "other"):
            shares = [g["share"] for g in item["gates"] if g["role"] == role]
            if shares:
                stopped = sum(1 for share in shares if share <= STOPPED_SHARE)
                rows.append([item["label"], role, str(len(shares)), str(stopped),
                             f"{100 * sum(shares) / len(shares):.1f}%"])
    lines += rst_table(["workload", "gates", "count", "stopped", "mean clock share"], rows) + [""]
    for item in summary["workloads"]:
        check = item["gating"]
        if check is None:
            continue
        if check["running"]:
            lines.append(f"In the {item['label']} window {len(check['running'])} of the {check['expected_stopped']} "
                         f"group and lane gates that must be stopped still pass the clock, for example "
                         f"``{check['running'][0]}``.")
        else:
            lines.append(f"In the {item['label']} window all {check['expected_stopped']} group and lane gates that "
                         f"must be stopped pass under {100 * STOPPED_SHARE:.0f}% of the clock's edges.")
        lines.append("")

    lines += ["Power by unit", "-------------", ""]
    lines += [f"Power in mW at {head.upper()}. Unnamed cells count for the unit that they drive.", ""]
    by_name = {item["name"]: item for item in summary["workloads"]}
    if "workload" in by_name:
        full = by_name["workload"]["units"]
        others = [item for item in summary["workloads"] if item["name"] != "workload"]
        rows = []
        for unit in sorted(full, key=lambda key: -full[key]):
            row = [unit, f"{full[unit]:.3f}"]
            for item in others:
                value = item["units"].get(unit, 0.0)
                row += [f"{value:.3f}", f"{100 * value / full[unit]:.0f}%" if full[unit] else "-"]
            rows.append(row)
        header = ["unit", "full load"]
        for item in others:
            header += [item["label"], "of full"]
        lines += rst_table(header, rows) + [""]

    lines += ["Estimates", "---------", ""]
    lines += [f"- {note}" for note in summary["notes"]] + [""]

    lines += ["Run times", "---------", ""]
    lines += rst_table(["step", "seconds"], [[step, f"{seconds:.0f}"] for step, seconds in summary["times_s"].items()])
    lines += [""]

    if summary["failures"]:
        lines += ["Failures", "--------", ""] + [f"- {failure}" for failure in summary["failures"]] + [""]
    path.write_text("\n".join(lines))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    out += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return out + [rule]


# Main

def judge_ratios(workloads, corners, names, judged):
    """Idle and partial load against full load, judged at every corner (TT and SS) where the design has a
    layout: a ratio is met only when it is within its limit at each of them."""
    ratios = []
    failures = []
    by_name = {item["name"]: item for item in workloads}
    if judged and not corners:
        failures.append("no corner to judge the ratios at")
    for name, limit in RATIO_LIMITS.items():
        if name not in names:
            continue
        if name not in by_name or "workload" not in by_name:
            failures.append(f"no {name} to full-load ratio, because the full-load or {name} result is missing")
            continue
        ratio = {"name": f"{by_name[name]['label']} / full load", "limit": limit}
        for corner in corners:
            ratio[corner] = by_name[name]["power"][corner]["total"] / by_name["workload"]["power"][corner]["total"]
        if judged:
            over = [corner for corner in corners if ratio[corner] > limit]
            ratio["met"] = not over
            for corner in over:
                failures.append(f"{ratio['name']} is {100 * ratio[corner]:.1f}% at {corner.upper()}, "
                                f"over {100 * limit:.0f}%")
        else:
            ratio["met"] = None
            failures.append(f"{ratio['name']} is not judged, because without a layout the clock network is missing")
        ratios.append(ratio)
    return ratios, failures


def judge_summary(path):
    """Judges the ratios of a summary written by an earlier run again, without simulating."""
    summary = json.loads(Path(path).read_text())
    names = [item["name"] for item in summary["workloads"]]
    ratios, failures = judge_ratios(summary["workloads"], summary["corners"], names or list(RATIO_LIMITS),
                                    bool(summary.get("def")))
    for ratio in ratios:
        at = ", ".join(f"{100 * ratio[corner]:.1f}% at {corner.upper()}" for corner in summary["corners"])
        print(f"power: {ratio['name']} {at}, limit {100 * ratio['limit']:.0f}%")
    for failure in failures:
        print(f"power: FAIL {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="", help="netlist without a layout")
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulate", required=True, help="simulator wrapper, see tools/")
    parser.add_argument("--analyze", required=True, help="timer command that runs a Tcl script")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--libs-tt", nargs="+", required=True)
    parser.add_argument("--libs-ss", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--hold-low", nargs="*", default=[], help="netlist outputs shown to the bench as 0")
    parser.add_argument("--workloads", nargs="*", default=[name for name, _, _ in WORKLOADS])
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Two runs in one folder would delete each other's files.
    lock = open(out / ".lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except OSError:
        fail(f"another power run is using {out}")
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    bench = design["bench"]
    clock = design["clocks"][0]
    if bool(args.netlist) == bool(args.def_file):
        fail("give either a layout's DEF or a netlist without one")
    if args.netlist and not Path(args.netlist).is_file():
        fail(f"no netlist {args.netlist}")
    if args.def_file and not Path(args.def_file).is_file():
        fail(f"no DEF {args.def_file}")
    failures = []
    times = {}
    simulate = shlex.split(args.simulate)
    analyze = shlex.split(args.analyze)

    # Layout
    # A layout's own netlist is written out for the simulation. Where it has no clock tree yet, one is
    # built for the estimate, and that netlist is the one simulated.
    given = {"netlist": args.netlist, "def": args.def_file}
    tree_built = False
    if args.def_file:
        layout = out / "layout"
        if layout.is_dir():
            shutil.rmtree(layout)
        layout.mkdir(parents=True)
        env = dict(os.environ, POWER_LIBS_SS=" ".join(args.libs_ss), POWER_LEFS=" ".join(args.lefs),
                   POWER_DEF=args.def_file, POWER_SDC=args.sdc, POWER_RC_TCL=args.rc, POWER_TOP=top,
                   POWER_PREPARE_DIR=str(layout))
        code, seconds = run(analyze + [str(root / "scripts/power/prepare.tcl")], env=env)
        times["layout"] = round(seconds, 1)
        if code != 0 or not (layout / f"{top}.v").is_file() or not (layout / "clock_tree.txt").is_file():
            fail(f"reading the layout failed (exit {code})")
        tree_built = (layout / "clock_tree.txt").read_text().startswith("built")
        if tree_built and args.spef:
            fail("the layout has no clock tree, so the SPEF can't be its extraction")
        args.netlist, args.def_file = str(layout / f"{top}.v"), str(layout / f"{top}.def")
        log(f"layout read in {seconds:.0f} s, clock tree {(layout / 'clock_tree.txt').read_text().strip()}")
    netlist = Netlist(args.netlist, top)

    # Simulation files
    lanes = netlist.lanes_per_group()
    cells = cell_models(args.cell_models, netlist.flavours(), out / "cells")
    held = [name for _, _, name in netlist.ports if name in args.hold_low]
    scope = [bench["top"], "dut"]
    if held:
        inner = f"{top}_netlist"
        renamed = out / "netlist.v"
        text = Path(args.netlist).read_text()
        renamed.write_text(re.sub(r"\bmodule\s+" + re.escape(top) + r"\b", f"module {inner}", text, count=1))
        shell = out / "netlist_shell.v"
        shell_module(netlist, top, inner, held, shell)
        design_files = [renamed, shell]
        scope.append("u_netlist")
    else:
        design_files = [Path(args.netlist)]
    packages = []
    package_lanes = None
    for name in design["files"]:
        text = (root / name).read_text()
        if not re.search(r"^\s*package\s", text, re.M):
            continue
        # The bench takes N from the package, so a netlist at another N gets a run-time copy of it.
        default = re.search(r"(localparam\s+int\s+LANES_DEFAULT\s*=\s*)(\d+)", text)
        if default and lanes and int(default.group(2)) != lanes:
            package_lanes = lanes
            copy = out / Path(name).name
            copy.write_text(text[:default.start(2)] + str(lanes) + text[default.end(2):])
            packages.append(copy)
        else:
            packages.append(name)
    files = out / "files.f"
    files.write_text("\n".join(str(Path(f).resolve()) for f in
                               cells + args.models + packages + design_files + bench["files"]) + "\n")

    summary = {"given": given, "tree_built": tree_built, "package_lanes": package_lanes, "netlist": args.netlist, "def": args.def_file, "spef": args.spef, "lanes": lanes,
               "corners": ["tt", "ss"], "workloads": [], "ratios": [], "failures": failures, "notes": [],
               "times_s": times, "corner_libraries": {"tt": args.libs_tt, "ss": args.libs_ss}}
    period = f"+period_ns={clock['period_ns']}"

    for name, prefix, label in WORKLOADS:
        if name not in args.workloads:
            continue
        folder = out / name
        if folder.is_dir():
            shutil.rmtree(folder)
        folder.mkdir()
        plusargs = [f"+test={name}", period]

        # Whole run: the bench's verdict and the window
        bench_log = folder / "bench.log"
        code, seconds = run(simulate + ["--files", str(files), "--top", bench["top"], "--log", str(bench_log),
                                        "--"] + plusargs)
        times[f"{name} bench"] = round(seconds, 1)
        text = bench_log.read_text() if bench_log.is_file() else ""
        last = text.strip().splitlines()[-1] if text.strip() else ""
        if code != 0 or last != "BENCH PASS" or "BENCH FAIL" in text:
            failures.append(f"the {label} run fails on the netlist (exit {code}, last line '{last}'), see {bench_log}")
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
        bench_lanes = re.search(r"N = (\d+)", text)
        if bench_lanes and lanes and int(bench_lanes.group(1)) != lanes:
            failures.append(f"the bench runs N = {bench_lanes.group(1)} against a netlist with N = {lanes}")
        if f"{prefix}_from_ns" not in figures or f"{prefix}_to_ns" not in figures:
            failures.append(f"the {label} run prints no FIGURE {prefix}_from_ns and {prefix}_to_ns")
            continue
        from_ns, to_ns = int(figures[f"{prefix}_from_ns"]), int(figures[f"{prefix}_to_ns"])
        log(f"{label}: window {from_ns} to {to_ns} ns, bench {seconds:.0f} s")

        # Windowed run: activity by net
        net_saif = folder / "nets.saif"
        code, seconds = run(simulate + ["--files", str(files), "--top", bench["top"], "--log", str(folder / "window.log"),
                                        "--activity", str(net_saif), "--scope", ".".join(scope),
                                        "--from-ps", str(from_ns * 1000), "--to-ps", str(to_ns * 1000), "--"] + plusargs)
        times[f"{name} activity"] = round(seconds, 1)
        if code != 0 or not net_saif.is_file():
            failures.append(f"the {label} activity run failed (exit {code}), see {folder / 'window.log'}")
            continue
        duration, nets = read_saif(net_saif, scope)
        # The FIGURE times are whole nanoseconds, and the run ends at the last event before the window's end.
        if abs(duration - (to_ns - from_ns) * 1000) > 2000:
            failures.append(f"the {label} activity covers {duration} ps, not the window of {to_ns - from_ns} ns")
        unknown = sum(1 for activity in nets.values() if activity[2] > 0)
        pin_saif = folder / "pins.saif"
        missing = write_pin_saif(netlist, top, nets, duration, pin_saif)
        gates = gated_clocks(netlist, nets, design["clocks"][0]["port"])
        log(f"{label}: activity {seconds:.0f} s, {len(nets)} nets, {unknown} partly unknown, {missing} pins without a net")

        # Power at each corner
        libraries = {"tt": args.libs_tt, "ss": args.libs_ss}
        seconds = 0.0
        for corner in summary["corners"]:
            env = dict(os.environ, POWER_CORNER=corner, POWER_LIBS=" ".join(libraries[corner]),
                       POWER_LEFS=" ".join(args.lefs), POWER_DEF=args.def_file, POWER_NETLIST=args.netlist,
                       POWER_TOP=top, POWER_SDC=args.sdc, POWER_RC_TCL=args.rc, POWER_SPEF=args.spef,
                       POWER_SCOPE=top, POWER_ACTIVITY=str(pin_saif), POWER_REPORT_DIR=str(folder))
            code, corner_seconds = run(analyze + [str(root / "scripts/power/power.tcl")], env=env)
            seconds += corner_seconds
            if code != 0 or not (folder / f"power_{corner}.json").is_file():
                failures.append(f"the {label} power analysis at {corner.upper()} failed (exit {code})")
                break
        times[f"{name} power"] = round(seconds, 1)
        if not all((folder / f"power_{corner}.json").is_file() for corner in summary["corners"]):
            continue
        power = {corner: read_power(folder / f"power_{corner}.json") for corner in summary["corners"]}
        units = unit_power(netlist, folder / f"instances_{summary['corners'][0]}.txt")
        counts, coverage = read_annotation(folder / f"annotation_{summary['corners'][0]}.txt")
        if coverage < COVERAGE_BAR:
            failures.append(f"the {label} activity annotates {100 * coverage:.1f}% of pins, under {100 * COVERAGE_BAR:.0f}%")
        gating = gating_check(name, gates)
        if gating and gating["running"]:
            failures.append(f"{len(gating['running'])} gates that must be stopped run in the {label} window")
        summary["workloads"].append({
            "name": name, "label": label, "from_ns": from_ns, "to_ns": to_ns, "power": power,
            "coverage": coverage, "annotation": counts, "unknown_nets": unknown, "gates": gates, "gating": gating,
            "units": units,
        })
        log(f"{label}: {power['tt']['total']:.3f} mW at TT, {power['ss']['total']:.3f} mW at SS, "
            f"{100 * coverage:.1f}% of pins annotated, power {seconds:.0f} s")

    # Ratios against full load
    ratios, ratio_failures = judge_ratios(summary["workloads"], summary["corners"], args.workloads, bool(args.def_file))
    summary["ratios"] += ratios
    failures += ratio_failures

    # What rests on estimates
    notes = summary["notes"]
    if tree_built:
        notes.append("The placed design has no clock tree yet, so one was built for this estimate from LVT buffers. "
                     "Its buffers and wires stand in for the layout's tree.")
    if args.spef:
        notes.append("Parasitics are extracted.")
    elif args.def_file:
        notes.append("Wire loads are estimated from the placement, not extracted from routing.")
    else:
        notes.append("There is no layout, so wires and the clock tree are left out, and the clock ports' nets, which "
                     "drive every register directly, count no switching power. Every figure is low, idle most of all.")
    notes.append("The SRAM models have a typical view only, so their loads on the standard cells are the same at both "
                 "corners. Macro power is left out of every figure here.")
    notes.append("Glitches are not counted, because the simulation has no delays.")
    notes.append("Clock pins ahead of the clock gates take their clock's period from the SDC rather than from the "
                 "activity, which only matters where the testbench runs a clock at another rate.")
    if any(item["unknown_nets"] for item in summary["workloads"]):
        counts = ", ".join(f"{item['unknown_nets']} in {item['label']}" for item in summary["workloads"])
        notes.append(f"Some nets are unknown for part of the window ({counts}), mostly SRAM read data from words "
                     f"that the testbench never wrote and the sample select behind it. Transitions to and from the "
                     f"unknown value are not counted.")
    if package_lanes:
        notes.append(f"The package of the RTL sets another N, so the testbench was built with a copy of it at "
                     f"N = {package_lanes}.")
    if held:
        notes.append(f"The testbench sees {', '.join(held)} held at 0, as in the RTL, while the netlist's own "
                     f"outputs stay connected and are counted.")

    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    if summary["workloads"]:
        write_report(out / "report.rst", summary)
        log(f"report in {out / 'report.rst'}")
        import breakdown
        breakdown.write(out, top, [item["port"] for item in design["clocks"]])
        log(f"breakdown by kind, unit and clock gate in {out / 'breakdown.json'} and {out / 'breakdown.txt'}")
    for failure in failures:
        print(f"power: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    # --judge SUMMARY judges an earlier run's figures again, for the check's self-test
    if len(sys.argv) == 3 and sys.argv[1] == "--judge":
        sys.exit(judge_summary(sys.argv[2]))
    main()
