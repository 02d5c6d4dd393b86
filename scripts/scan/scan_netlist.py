"""Reading of a flat gate-level netlist and of the scan chain report, shared by the scan checks."""

import re
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

HEADER = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+?)\s*;", re.M)
REPORT_LINE = re.compile(r"^(\d+) (\d+) (\S+)$")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "reg", "endmodule", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def plain(text):
    """Name without its Verilog escape, a bus bit as name[index]."""
    text = text.strip()
    if text.startswith("\\"):
        head, _, rest = text[1:].partition(" ")
        return head + rest.replace(" ", "")
    return text.replace(" ", "")


class Instance:
    __slots__ = ("kind", "name", "pins", "start", "end")

    def __init__(self, kind, name, pins, start, end):
        self.kind = kind
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """Cells of one flat module, with their pin connections and their place in the text."""

    def __init__(self, path, top):
        self.path = Path(path)
        self.text = self.path.read_text()
        match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", self.text, re.M)
        if not match:
            raise NetlistError(f"{path} has no module {top}")
        end = self.text.find("endmodule", match.end())
        if end < 0:
            raise NetlistError(f"{path}: module {top} has no endmodule")
        if "/*" in self.text[match.start():end] or "assign " in self.text[match.start():end]:
            raise NetlistError(f"{path}: comments or assigns inside {top} are not read")

        self.ports = {}
        for direction, high, low, names in PORT.findall(self.text[match.start():end]):
            for name in names.split(","):
                self.ports[name.strip()] = (direction, (int(high), int(low)) if high else None)

        # Statements end at ';'. Escaped names never hold one in the router's netlists.
        self.instances = []
        position = self.text.find(";", match.start()) + 1
        while position < end:
            stop = self.text.find(";", position)
            if stop < 0 or stop > end:
                break
            statement = self.text[position:stop]
            header = HEADER.match(statement)
            if header and header.group(1) not in KEYWORDS:
                pins = {pin: plain(net) if net else None for pin, net in PIN.findall(statement)}
                self.instances.append(Instance(header.group(1), plain(header.group(2)), pins, position, stop + 1))
            position = stop + 1
        self.by_name = {instance.name: instance for instance in self.instances}

    def scan_flops(self):
        return [instance for instance in self.instances if SCAN_FLOP.match(instance.kind)]

    def flavours(self):
        found = set()
        for instance in self.instances:
            match = re.search(r"_ASAP7_75t_(\w+)$", instance.kind)
            if match:
                found.add(match.group(1))
        return sorted(found)

    def clock_roots(self, flops):
        """Port and polarity (1 for the rising edge) that clock each flop, through buffers,
        inverters and clock gates. None where the path meets any other driver."""
        drivers = {}
        for instance in self.instances:
            if CLOCK_GATE.match(instance.kind):
                output, source = "GCLK", "CLK"
            elif CLOCK_BUFFER.match(instance.kind) or CLOCK_INVERTER.match(instance.kind):
                output, source = "Y", "A"
            else:
                continue
            net = instance.pins.get(output)
            if net:
                drivers[net] = (instance.pins.get(source), CLOCK_INVERTER.match(instance.kind) is not None)
        roots = {}
        for flop in flops:
            net = flop.pins.get("CLK")
            rising = True
            for _ in range(256):
                if net is None or net in self.ports or net not in drivers:
                    break
                net, inverts = drivers[net]
                rising ^= inverts
            roots[flop.name] = (net, rising) if net in self.ports else None
        return roots


def read_chain_report(path):
    """Chains as lists of instance names by position, or a list of faults."""
    faults = []
    path = Path(path)
    if not path.is_file():
        return None, [f"the chain report {path} is missing"]
    positions = {}
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            if header_seen or number != 1:
                faults.append(f"{path}:{number}: a comment line after the header")
            header_seen = True
            continue
        match = REPORT_LINE.match(line)
        if not match:
            faults.append(f"{path}:{number}: line not parsed: {line!r}")
            continue
        chain, position, name = int(match.group(1)), int(match.group(2)), match.group(3)
        places = positions.setdefault(chain, {})
        if position in places:
            faults.append(f"{path}:{number}: chain {chain} position {position} is given twice")
        places[position] = name
    if not header_seen:
        faults.append(f"{path}: the header line is missing")
    if not positions:
        faults.append(f"{path} lists no chain")
    chains = {}
    for chain, places in sorted(positions.items()):
        length = max(places) + 1
        gaps = [position for position in range(length) if position not in places]
        if gaps:
            faults.append(f"{path}: chain {chain} has no instance at position {gaps[0]}"
                          f"{f' and {len(gaps) - 1} more' if len(gaps) > 1 else ''}")
        chains[chain] = [places.get(position) for position in range(length)]
    return chains, faults
