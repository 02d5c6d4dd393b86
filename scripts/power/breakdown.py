#!/usr/bin/env python3
"""Standard-cell power of each workload of a power run by kind of cell and by unit, and flops by clock gate."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_power import Netlist, rst_table  # noqa: E402

# Units by instance name, first match wins
UNITS = [
    ("clock tree", r"clk(buf|load|net)"),
    ("capture and snapshot", r"u_(capture|snapshot)\."),
    ("scheduler", r"u_scheduler\."),
    ("replica", r"u_replica\."),
    ("derotators", r"g_group\[\d+\]\.u_group\.u_derotator\."),
    ("lanes", r"g_group\[\d+\]\.u_group\.g_lane\[\d+\]\."),
    ("group heads", r"g_group\[\d+\]\.u_group\."),
    ("energy", r"u_energy\."),
    ("tracking", r"u_tracking\."),
    ("ring and configuration", r"u_(ring|config)\."),
    ("reset", r"u_core_reset\."),
]
UNIT_NAMES = [name for name, _ in UNITS] + ["other"]

# Hand-placed clock gates by instance name; any other gate was inferred by synthesis
GATES = [
    ("lane gate", r"\.g_lane\[\d+\]\.u_lane\.u_gate\."),
    ("segment gate", r"\.u_segment_gate\."),
    ("band gate", r"\.u_band_gate\."),
    ("derotator gate", r"\.u_derotator\.u_gate\."),
    ("energy store gate", r"^u_energy\..*\.u_gate\."),
    ("unit gate", r"^u_(config\.u_write|capture\.u_sample|energy\.u_pipe|tracking\.u_engine)_gate\."),
]
GATE_LEVELS = [name for name, _ in GATES] + ["inferred gate", "none"]

KINDS = ("clock tree", "registers", "combinational", "leakage")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
FLOAT = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")


def fail(text):
    print(f"breakdown: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def gate_of(name):
    for gate, pattern in GATES:
        if re.search(pattern, name):
            return gate
    return "inferred gate"


class Design:
    """Drivers, loads, clock network and unit of every cell of a netlist."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.cells = {name: (kind, pins) for kind, name, pins in netlist.cells}
        self.loads = netlist.loads()
        self.drivers = {}
        for kind, name, pins in netlist.cells:
            for pin, net in pins.items():
                if net and pin in OUTPUTS:
                    self.drivers[net] = (kind, name, pin)
        self.clock_network = self._clock_network(clocks)
        self.units = {}

    def _clock_network(self, clocks):
        """Repeaters and gates from the clock ports to the clock pins of registers and macros."""
        found = set()
        nets = [net for clock in clocks for net in [clock] + self.netlist.aliases.get(clock, [])]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, pin, pins in self.loads.get(net, []):
                if kind.startswith("ICG") and pin == "CLK":
                    found.add(name)
                    nets.append(pins.get("GCLK"))
                elif REPEATER.match(kind) and pin == "A":
                    found.add(name)
                    nets.append(pins.get("Y"))
        return found

    def kind_of(self, name):
        master = self.cells.get(name, ("",))[0]
        if master.startswith("fakeram"):
            return "macro"
        if name in self.clock_network:
            return "clock tree"
        if REGISTER.match(master):
            return "registers"
        return "combinational"

    def unit(self, name):
        """Unit of a cell. An unnamed cell counts for the unit of the first named cells that it drives, and an
        inferred clock gate or a tree buffer inside a unit's clock for the unit of the registers it clocks."""
        if name in self.units:
            return self.units[name]
        unit = unit_of(name)
        kind, pins = self.cells.get(name, ("", {}))
        if unit is None and kind.startswith("ICG"):
            units = Counter(unit_of(sink) for sink in self.clock_sinks(pins.get("GCLK")))
            units.pop(None, None)
            unit = units.most_common(1)[0][0] if units else None
        seen = {name}
        frontier = [name]
        while unit is None and frontier:
            units = Counter()
            following = []
            for cell in frontier:
                for pin, net in self.cells.get(cell, ("", {}))[1].items():
                    if pin not in OUTPUTS or not net:
                        continue
                    for _, load, _, _ in self.loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        load_unit = self.units.get(load) or unit_of(load)
                        if load_unit:
                            units[load_unit] += 1
                        else:
                            following.append(load)
            unit = units.most_common(1)[0][0] if units else None
            frontier = following
        self.units[name] = unit or "other"
        return self.units[name]

    def clock_sinks(self, net, depth=0):
        sinks = []
        for kind, name, pin, pins in self.loads.get(net, []):
            if pin.upper() == "CLK":
                sinks.append(name)
            elif pin == "A" and REPEATER.match(kind) and depth < 32:
                sinks += self.clock_sinks(pins.get("Y"), depth + 1)
        return sinks

    def gate_chain(self, name):
        """Clock gates between a register and its clock port, nearest first, and the port."""
        net = self.cells[name][1].get("CLK")
        chain = []
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return chain, net
            kind, cell, _ = driver
            pins = self.cells[cell][1]
            if kind.startswith("ICG"):
                chain.append(gate_of(cell))
                net = pins.get("CLK")
            elif REPEATER.match(kind):
                net = pins.get("A")
            else:
                return chain, f"{cell} ({kind})"
        fail(f"the clock of {name} could not be traced to a port")


def read_instances(path, count_path):
    """Internal, switching and leakage power in mW of every instance in the timer's report."""
    if not path.is_file() or not count_path.is_file():
        fail(f"missing {path if not path.is_file() else count_path}")
    powers = {}
    unparsed = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or set(line.strip()) <= set("-= "):
            continue
        if len(fields) == 5 and all(FLOAT.match(field) for field in fields[:4]):
            powers[fields[4].replace("\\", "")] = [float(value) * 1000.0 for value in fields[:3]]
        elif re.search(r"[Pp]ower|Internal|Switching|Leakage|Total|Watts|Instance", line) and \
                not any(FLOAT.match(field) for field in fields):
            continue
        else:
            unparsed.append(line)
    if unparsed:
        fail(f"{len(unparsed)} lines of {path} were not understood, the first: {unparsed[0]!r}")
    expected = int(count_path.read_text().split()[0])
    if len(powers) != expected:
        fail(f"{path} has {len(powers)} instances, the design has {expected}")
    return powers


def read_group_table(path):
    """Groups of the timer's text report, which keeps more digits than its JSON."""
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and all(FLOAT.match(field) for field in fields[1:5]):
            groups[fields[0]] = dict(zip(("internal", "switching", "leakage", "total"),
                                         (float(field) for field in fields[1:5])))
    return groups


def read_groups(folder, corner):
    """The timer's own split of the standard cells, in mW."""
    table = folder / f"groups_{corner}.txt"
    if table.is_file():
        groups, source = read_group_table(table), table
    else:
        source = folder / f"power_{corner}.json"
        groups = json.loads(source.read_text())
    path = source
    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro") if name not in groups]
    if missing:
        fail(f"{path} has no group {', '.join(missing)}")
    cells = [groups[name] for name in groups if name not in ("Total", "Macro", "Pad")]
    result = {
        "clock tree": groups["Clock"]["internal"] + groups["Clock"]["switching"],
        "registers": groups["Sequential"]["internal"] + groups["Sequential"]["switching"],
        "combinational": groups["Combinational"]["internal"] + groups["Combinational"]["switching"],
        "leakage": sum(group["leakage"] for group in cells),
    }
    result = {key: value * 1000.0 for key, value in result.items()}
    result["total"] = sum(result.values())
    result["macros"] = groups["Macro"]["total"] * 1000.0
    result["source"] = str(source)
    return result


def workload_breakdown(design, folder, corner):
    powers = read_instances(folder / f"instances_{corner}.txt", folder / f"instance_count_{corner}.txt")
    groups = read_groups(folder, corner)
    units = {unit: dict.fromkeys(KINDS, 0.0) for unit in UNIT_NAMES}
    macros = {}
    physical = 0.0
    for name, (internal, switching, leakage) in powers.items():
        master = design.cells.get(name, ("",))[0]
        if name not in design.cells:
            # Fill, tap and decap cells are in the layout but not in the netlist.
            physical += internal + switching + leakage
            continue
        kind = design.kind_of(name)
        if kind == "macro":
            macros[name] = internal + switching + leakage
            continue
        row = units[design.unit(name)]
        row[kind] += internal + switching
        row["leakage"] += leakage
    classified = {kind: sum(row[kind] for row in units.values()) for kind in KINDS}
    classified["total"] = sum(classified.values())
    return {
        "groups": groups,
        "classified": classified,
        "physical_mw": physical,
        "units": {unit: dict(row, total=sum(row.values())) for unit, row in units.items() if any(row.values())},
        "macros": macros,
    }


def flop_gating(design):
    by_level = Counter()
    by_chain = Counter()
    by_root = Counter()
    for kind, name, pins in design.netlist.cells:
        if not REGISTER.match(kind) or "CLK" not in pins:
            continue
        chain, root = design.gate_chain(name)
        by_level[chain[0] if chain else "none"] += 1
        by_chain[" < ".join(chain) if chain else "none"] += 1
        by_root[root] += 1
    total = sum(by_level.values())
    return {"flops": total, "by_level": {level: by_level.get(level, 0) for level in GATE_LEVELS},
            "by_chain": dict(by_chain.most_common()), "by_clock": dict(by_root)}


def breakdown(run, top, clocks):
    summary = json.loads((run / "summary.json").read_text())
    netlist = Netlist(summary["netlist"], top)
    design = Design(netlist, clocks)
    result = {
        "inputs": {
            "netlist": summary["netlist"],
            "def": summary["given"]["def"] or None,
            "spef": summary["spef"] or None,
            "parasitics": "extracted" if summary["spef"] else
                          ("estimated from the placement" if summary["given"]["def"] else "none"),
            "corners": summary.get("corner_libraries", {c: None for c in summary["corners"]}),
            "lanes": summary["lanes"],
        },
        "flop_gating": flop_gating(design),
        "workloads": [],
    }
    for item in summary["workloads"]:
        folder = run / item["name"]
        entry = {"name": item["name"], "label": item["label"], "window_ns": [item["from_ns"], item["to_ns"]],
                 "activity": str(folder / "pins.saif"), "pins_annotated": item["coverage"],
                 "annotation": item["annotation"], "corners": {}}
        for corner in summary["corners"]:
            entry["corners"][corner] = workload_breakdown(design, folder, corner)
        result["workloads"].append(entry)
    return result


def text_report(result):
    lines = []
    inputs = result["inputs"]
    lines.append(f"netlist     {inputs['netlist']}")
    lines.append(f"layout      {inputs['def']}")
    lines.append(f"parasitics  {inputs['spef'] or inputs['parasitics']}")
    for corner, libraries in inputs["corners"].items():
        lines.append(f"corner {corner.upper()}   {', '.join(Path(lib).name for lib in libraries) if libraries else '?'}")
    lines.append("")
    for item in result["workloads"]:
        lines.append(f"{item['label']}: window {item['window_ns'][0]} to {item['window_ns'][1]} ns, "
                     f"{100 * item['pins_annotated']:.1f}% of pins annotated from the simulation")
    lines.append("")

    corners = list(result["workloads"][0]["corners"]) if result["workloads"] else []
    for corner in corners:
        lines.append(f"Standard-cell power at {corner.upper()} in mW, the timer's groups")
        rows = []
        for item in result["workloads"]:
            groups = item["corners"][corner]["groups"]
            rows.append([item["label"]] + [f"{groups[kind]:.3f}" for kind in KINDS + ("total",)] +
                        [f"{groups['macros']:.3f}"])
        lines += rst_table(["workload"] + list(KINDS) + ["total", "SRAMs apart"], rows) + [""]

        lines.append(f"By unit at {corner.upper()} in mW (clock tree / registers / combinational / leakage = total)")
        header = ["unit"] + [item["label"] for item in result["workloads"]]
        rows = []
        for unit in UNIT_NAMES:
            row = [unit]
            for item in result["workloads"]:
                values = item["corners"][corner]["units"].get(unit)
                row.append(" / ".join(f"{values[kind]:.3f}" for kind in KINDS) + f" = {values['total']:.3f}"
                           if values else "-")
            if any(cell != "-" for cell in row[1:]):
                rows.append(row)
        totals = ["sum of units"]
        for item in result["workloads"]:
            classified = item["corners"][corner]["classified"]
            totals.append(" / ".join(f"{classified[kind]:.3f}" for kind in KINDS) + f" = {classified['total']:.3f}")
        rows.append(totals)
        lines += rst_table(header, rows) + [""]

    gating = result["flop_gating"]
    lines.append(f"Flops by nearest clock gate, of {gating['flops']}")
    lines += rst_table(["gate", "flops", "share"],
                       [[level, str(count), f"{100 * count / gating['flops']:.2f}%"]
                        for level, count in gating["by_level"].items()]) + [""]
    lines += rst_table(["gates, nearest first", "flops"],
                       [[chain, str(count)] for chain, count in gating["by_chain"].items()]) + [""]
    return "\n".join(lines)


def comparison(before, after):
    """Before and after tables of two breakdowns, by kind and by unit, at each corner."""
    lines = [f"before: {before['inputs']['def']}, {before['inputs']['spef'] or before['inputs']['parasitics']}",
             f"after:  {after['inputs']['def']}, {after['inputs']['spef'] or after['inputs']['parasitics']}", ""]
    first = {item["name"]: item for item in before["workloads"]}
    second = {item["name"]: item for item in after["workloads"]}
    names = [name for name in first if name in second]
    for corner in first[names[0]]["corners"]:
        full = {"before": first["workload"]["corners"][corner]["classified"]["total"] if "workload" in first else None,
                "after": second["workload"]["corners"][corner]["classified"]["total"] if "workload" in second else None}
        lines.append(f"By kind at {corner.upper()} in mW, before -> after")
        rows = []
        for name in names:
            old = first[name]["corners"][corner]["classified"]
            new = second[name]["corners"][corner]["classified"]
            row = [first[name]["label"]] + [f"{old[kind]:.3f} -> {new[kind]:.3f}" for kind in KINDS + ("total",)]
            if full["before"] and full["after"]:
                row.append(f"{100 * old['total'] / full['before']:.1f}% -> {100 * new['total'] / full['after']:.1f}%")
            rows.append(row)
        lines += rst_table(["workload"] + list(KINDS) + ["total", "of full load"], rows) + [""]
        lines.append(f"By unit at {corner.upper()} in mW, before -> after")
        rows = []
        for unit in UNIT_NAMES:
            row = [unit]
            for name in names:
                old = first[name]["corners"][corner]["units"].get(unit, {}).get("total", 0.0)
                new = second[name]["corners"][corner]["units"].get(unit, {}).get("total", 0.0)
                row.append(f"{old:.3f} -> {new:.3f}")
            rows.append(row)
        lines += rst_table(["unit"] + [first[name]["label"] for name in names], rows) + [""]
    lines.append("Flops by nearest clock gate, before -> after")
    levels = before["flop_gating"]["by_level"]
    rows = [[level, f"{levels[level]} -> {after['flop_gating']['by_level'][level]}"] for level in GATE_LEVELS]
    rows.append(["all", f"{before['flop_gating']['flops']} -> {after['flop_gating']['flops']}"])
    lines += rst_table(["gate", "flops"], rows) + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a power run")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--before", help="folder of an earlier power run to compare with, whose breakdown exists")
    args = parser.parse_args()
    run = Path(args.run)
    if not (run / "summary.json").is_file():
        fail(f"{run} holds no summary.json")
    design = json.loads(Path(args.design).read_text())
    if args.before:
        paths = [Path(args.before) / "breakdown.json", run / "breakdown.json"]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            fail(f"missing {', '.join(missing)}")
        print(comparison(*(json.loads(path.read_text()) for path in paths)))
        return
    print(write(run, design["top"], [clock["port"] for clock in design["clocks"]]))


def write(run, top, clocks):
    result = breakdown(run, top, clocks)
    if not result["workloads"]:
        fail(f"{run / 'summary.json'} has no workload")
    (run / "breakdown.json").write_text(json.dumps(result, indent=2) + "\n")
    text = text_report(result)
    (run / "breakdown.txt").write_text(text + "\n")
    return text


if __name__ == "__main__":
    main()
