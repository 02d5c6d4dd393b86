"""Census of the clock network of a layout, by gate, by level and by net."""

# Run with OpenROAD's Python:
#   openroad -python -exit scripts/clock_tree_census.py --def LAYOUT.def [--def ...] --label NAME [--label ...]

import argparse
import hashlib
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

from openroad import Design, Tech

CLOCK_PORTS = ("clk", "ring_clk")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF|DHL|DLL)")

GATE_KINDS = (
    ("band", r"\.u_band_gate\.u_icg$"),
    ("segment", r"\.u_segment_gate\.u_icg$"),
    ("lane", r"\.u_lane\.u_gate\.u_icg$"),
    ("derotator", r"\.u_derotator\.u_gate\.u_icg$"),
    ("energy store", r"^u_energy\.g_store.*\.u_gate\.u_icg$"),
    ("inferred", r"^clockgate"),
)
KIND_ORDER = ["port clk", "port ring_clk"] + [kind for kind, _ in GATE_KINDS]


def gate_kind(name):
    for kind, pattern in GATE_KINDS:
        if re.search(pattern, name):
            return kind
    raise SystemExit(f"error: clock gate {name} matches no known kind")


def origin_of(name):
    if name.startswith("clkbuf_sram"):
        return "SRAM clock feed"
    if name.startswith("clkbuf_"):
        return "tree builder"
    return "repair or synthesis"


class Census:
    """Walks the clock network from the clock ports through repeaters and clock gates."""

    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        # name, cell, origin, gate above, its kind, level from the port, level below the gate
        self.repeaters = []
        # kind, kind of the gate above, level from the port
        self.gates = {}
        # name, gate above, its kind, level below the gate, sinks by kind, routed length
        self.nets = []
        # sinks and repeaters below each gate (or port), down to the next gates
        self.subtree = defaultdict(Counter)
        # cell, net on the clock pin, and whether a repeater drives that net
        self.gate_feed = {}
        # sink places in um, by gate
        self.sink_points = defaultdict(list)
        self.problems = []

    def walk(self):
        pending = []
        for port in CLOCK_PORTS:
            term = self.block.findBTerm(port)
            if term is None or term.getNet() is None:
                raise SystemExit(f"error: clock port {port} is missing or unconnected")
            pending.append((term.getNet(), f"port {port}", f"port {port}", 0, 0))
        seen = set()
        while pending:
            net, gate, kind, level, depth = pending.pop()
            if net.getId() in seen:
                self.problems.append(f"net {net.getName()} reached twice")
                continue
            seen.add(net.getId())
            sinks = Counter()
            points = self.sink_points[gate]
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                master_name = master.getName()
                pin = iterm.getMTerm().getName()
                if REPEATER.match(master_name):
                    sinks["repeaters"] += 1
                    name = inst.getName()
                    self.repeaters.append((name, master_name, origin_of(name), gate, kind, level + 1, depth + 1))
                    self.subtree[gate]["repeaters"] += 1
                    for output in self.outputs(inst):
                        pending.append((output, gate, kind, level + 1, depth + 1))
                elif CLOCK_GATE.match(master_name) and pin == "CLK":
                    sinks["gates"] += 1
                    name = inst.getName()
                    child = gate_kind(name)
                    self.gates[name] = (child, kind, level)
                    self.gate_feed[name] = (master_name, net.getName(), depth > 0)
                    self.subtree[gate]["gates"] += 1
                    points.append(self.place(inst))
                    for output in self.outputs(inst):
                        pending.append((output, name, child, level, 0))
                elif FLOP.match(master_name) and pin == "CLK":
                    sinks["flops"] += 1
                    self.subtree[gate]["flops"] += 1
                    points.append(self.place(inst))
                elif master.isBlock():
                    sinks["macros"] += 1
                    self.subtree[gate]["macros"] += 1
                    points.append(self.place(inst))
                else:
                    self.problems.append(f"{inst.getName()}/{pin} ({master_name}) on clock net {net.getName()}")
            self.nets.append((net.getName(), gate, kind, depth, sinks, self.length(net)))
        if self.problems:
            for problem in self.problems[:20]:
                print(f"error: {problem}", file=sys.stderr)
            raise SystemExit(f"error: {len(self.problems)} pins of the clock network could not be classified")

    def place(self, inst):
        x, y = inst.getLocation()
        return x / self.dbu, y / self.dbu

    @staticmethod
    def outputs(inst):
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if not nets:
            raise SystemExit(f"error: {inst.getName()} on the clock network drives nothing")
        return nets

    def length(self, net):
        wire = net.getWire()
        if wire is None:
            return None
        return wire.getLength() / self.dbu


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    print("\n".join(lines))


def figures(census):
    """Headline figures of one layout."""
    repeaters = census.repeaters
    by_origin = Counter(origin for _, _, origin, _, _, _, _ in repeaters)
    leaf_nets = [entry for entry in census.nets if entry[4]["flops"] + entry[4]["macros"] + entry[4]["gates"]]
    routed = [entry[5] for entry in census.nets if entry[5] is not None]
    return {
        "repeaters on the clock network": len(repeaters),
        "of them buffers / inverters": "%d / %d" % (
            sum(1 for entry in repeaters if not INVERTER.match(entry[1])),
            sum(1 for entry in repeaters if INVERTER.match(entry[1]))),
        "from the tree builder": by_origin["tree builder"],
        "SRAM clock feeds": by_origin["SRAM clock feed"],
        "from repair or synthesis": by_origin["repair or synthesis"],
        "clock gates on the network": len(census.gates),
        "gated nets with repeaters below": sum(1 for gate in census.gates if census.subtree[gate]["repeaters"]),
        "clock nets": len(census.nets),
        "nets with sinks (leaf nets)": len(leaf_nets),
        "levels from the port, most": max(entry[5] for entry in repeaters),
        "routed clock wire (um)": "%.0f" % sum(routed) if len(routed) == len(census.nets) else "not routed",
    }


def spread(points):
    """Half perimeter of the box around a set of places, in um."""
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def by_kind(census):
    """Gates, sinks, repeaters, leaf nets and wire per kind of subtree root."""
    rows = {}
    for kind in KIND_ORDER:
        roots = [kind] if kind.startswith("port") else \
            [gate for gate, entry in census.gates.items() if entry[0] == kind]
        if not roots:
            continue
        total = Counter()
        for root in roots:
            total.update(census.subtree[root])
        sinks = [sum(census.subtree[root][key] for key in ("flops", "gates", "macros")) for root in roots]
        spreads = [spread(census.sink_points[root]) for root in roots]
        leaves = [entry for entry in census.nets if entry[2] == kind and entry[3] > 0 and
                  entry[4]["flops"] + entry[4]["gates"] + entry[4]["macros"]]
        leaf_sinks = sum(entry[4]["flops"] + entry[4]["gates"] + entry[4]["macros"] for entry in leaves)
        wire = sum(entry[5] or 0.0 for entry in census.nets if entry[2] == kind)
        rows[kind] = {
            "roots": len(roots),
            "flops": total["flops"],
            "gates": total["gates"],
            "macros": total["macros"],
            "sinks/root": "%.1f" % statistics.mean(sinks),
            "spread um": "%.1f" % statistics.mean(spreads),
            "repeaters": total["repeaters"],
            "per root": "%.2f" % (total["repeaters"] / len(roots)),
            "leaf nets": len(leaves),
            "sinks/leaf": "%.1f" % (leaf_sinks / len(leaves)) if leaves else "-",
            "wire um": "%.0f" % wire,
        }
    return rows


def feeds(census):
    """Hand-placed gates by cell and by what drives their clock pin."""
    fanout = {name: sum(sinks.values()) for name, _, _, _, sinks, _ in census.nets}
    counts = Counter()
    for gate, (master, net, repeated) in census.gate_feed.items():
        kind = census.gates[gate][0]
        if kind == "inferred":
            continue
        feed = "own repeater" if repeated and fanout[net] == 1 else "shared repeater" if repeated else "gate or port"
        counts[(kind, re.sub(r"_ASAP7_75t_.*$", "", master), feed)] += 1
    return counts


def hierarchy(census):
    """Clock gates by the kind of gate (or port) above them."""
    counts = Counter((parent, kind) for kind, parent, _ in census.gates.values())
    return counts


def by_level(census):
    """Repeaters by level below their own gate (or port), for each kind of root."""
    counts = defaultdict(Counter)
    for _, _, _, _, kind, _, depth in census.repeaters:
        counts[kind][depth] += 1
    return counts


def gated_net_sizes(census):
    """Sinks of each gated net: sizes of the nets that a gate drives with and without repeaters below it."""
    direct = Counter()
    treed = Counter()
    for gate, (kind, _, _) in census.gates.items():
        entry = census.subtree[gate]
        sinks = entry["flops"] + entry["gates"] + entry["macros"]
        bucket = "1" if sinks <= 1 else "2-4" if sinks <= 4 else "5-8" if sinks <= 8 else \
            "9-16" if sinks <= 16 else "17-32" if sinks <= 32 else "33-64" if sinks <= 64 else ">64"
        (treed if entry["repeaters"] else direct)[(kind, bucket)] += 1
    return direct, treed


def leaf_sizes(census):
    """Sinks on each net driven by a repeater, as the builder's fanout figure counts them."""
    sizes = Counter()
    for _, _, _, depth, sinks, _ in census.nets:
        if depth == 0:
            continue
        fanout = sinks["flops"] + sinks["gates"] + sinks["macros"] + sinks["repeaters"]
        sizes[fanout] += 1
    return sizes


def load(lef_dir, lefs, def_path):
    tech = Tech()
    for lef in lefs:
        path = os.path.join(lef_dir, lef)
        if not os.path.isfile(path):
            raise SystemExit(f"error: no LEF {path}")
        tech.readLef(path)
    design = Design(tech)
    if not os.path.isfile(def_path):
        raise SystemExit(f"error: no DEF {def_path}")
    design.readDef(def_path)
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise SystemExit(f"error: {def_path} holds no placed design")
    return tech, design, block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True)
    parser.add_argument("--label", action="append", required=True)
    parser.add_argument("--out", help="file for the tables, in place of standard output")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--lef", action="append", default=[
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram7_64x256.lef", "fakeram_256x64.lef"])
    options = parser.parse_args()
    if len(options.defs) != len(options.label):
        raise SystemExit("error: give one --label for each --def")

    if options.out:
        sys.stdout = open(options.out, "w")
    print("Clock tree census, written by scripts/clock_tree_census.py from these layouts:")
    censuses = {}
    # Each design is kept to the end, because its block is freed with it.
    held = []
    for label, def_path in zip(options.label, options.defs):
        tech, design, block = load(options.lef_dir, options.lef, def_path)
        census = Census(block)
        census.walk()
        censuses[label] = census
        held.append((tech, design))
        digest = hashlib.sha256()
        with open(def_path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        print(f"{label}: {def_path}, sha256 {digest.hexdigest()[:16]}, "
              f"{len(block.getInsts())} instances")
    print()
    labels = options.label

    heads = {label: figures(census) for label, census in censuses.items()}
    keys = list(next(iter(heads.values())))
    table("Clock network", ["figure"] + labels, [[key] + [heads[label][key] for label in labels] for key in keys])

    kinds_of = {label: by_kind(census) for label, census in censuses.items()}
    for label, rows in kinds_of.items():
        header = list(next(iter(rows.values())))
        table(f"Subtrees by the kind of gate (or port) at their root, {label}", ["root"] + header,
              [[kind] + list(values.values()) for kind, values in rows.items()])

    for column in ("repeaters", "spread um", "sinks/leaf", "wire um"):
        kinds = [kind for kind in KIND_ORDER if any(kind in rows for rows in kinds_of.values())]
        table(f"{column} by the kind of gate (or port) at the subtree's root", ["root"] + labels,
              [[kind] + [kinds_of[label].get(kind, {}).get(column, "-") for label in labels] for kind in kinds])

    for label, census in censuses.items():
        counts = hierarchy(census)
        children = [kind for kind, _ in GATE_KINDS if any(key[1] == kind for key in counts)]
        parents = [kind for kind in KIND_ORDER if any(key[0] == kind for key in counts)]
        table(f"Clock gates by the gate (or port) above them, {label}", ["above"] + children,
              [[parent] + [counts[(parent, child)] for child in children] for parent in parents])

    for label, census in censuses.items():
        counts = feeds(census)
        feed_kinds = ["gate or port", "shared repeater", "own repeater"]
        table(f"Hand-placed clock gates by cell and by what drives their clock pin, {label}",
              ["gate", "cell"] + feed_kinds,
              [[kind, cell] + [counts[(kind, cell, feed)] for feed in feed_kinds]
               for kind, cell in sorted({(key[0], key[1]) for key in counts},
                                        key=lambda pair: (KIND_ORDER.index(pair[0]), pair[1]))])

    levels = {label: Counter(entry[5] for entry in census.repeaters) for label, census in censuses.items()}
    depth_most = max(max(count) for count in levels.values())
    table("Repeaters by level from the clock port", ["level"] + labels,
          [[level] + [levels[label][level] for label in labels] for level in range(1, depth_most + 1)])

    for label, census in censuses.items():
        counts = by_level(census)
        depth_most = max(max(levels) for levels in counts.values())
        table(f"Repeaters by level below their gate or port, {label}",
              ["root"] + [str(level) for level in range(1, depth_most + 1)],
              [[kind] + [counts[kind][level] for level in range(1, depth_most + 1)]
               for kind in KIND_ORDER if kind in counts])

    for label, census in censuses.items():
        direct, treed = gated_net_sizes(census)
        buckets = ["1", "2-4", "5-8", "9-16", "17-32", "33-64", ">64"]
        gate_kinds = [kind for kind, _ in GATE_KINDS if any(key[0] == kind for key in list(direct) + list(treed))]
        table(f"Gates by the sinks below them (gates driving sinks directly / with repeaters), {label}",
              ["gate"] + buckets,
              [[kind] + [f"{direct[(kind, bucket)]}/{treed[(kind, bucket)]}" for bucket in buckets]
               for kind in gate_kinds])

    sizes = {label: leaf_sizes(census) for label, census in censuses.items()}
    fanouts = sorted(set().union(*[set(size) for size in sizes.values()]))
    table("Nets driven by a repeater, by fanout", ["fanout"] + labels,
          [[fanout] + [sizes[label][fanout] for label in labels] for fanout in fanouts])

    masters = {label: Counter(entry[1] for entry in census.repeaters) for label, census in censuses.items()}
    names = sorted(set().union(*[set(count) for count in masters.values()]))
    table("Repeaters by cell", ["cell"] + labels,
          [[name] + [masters[label][name] for label in labels] for name in names])
    return 0


if __name__ == "__main__":
    sys.exit(main())
