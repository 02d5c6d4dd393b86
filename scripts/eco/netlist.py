"""Flat gate-level netlists as written by synthesis and by the layout flow, and the pin directions of
their cells from Liberty."""

import gzip
import re



def plain(name):
    """An escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


def bits(expression, widths):
    """Nets of a connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return [net for part in parts for net in bits(part, widths)]
    if expression in ("1'b0", "1'h0"):
        return ["1'b0"]
    if expression in ("1'b1", "1'h1"):
        return ["1'b1"]
    name = plain(expression.split()[0]) if expression.startswith("\\") else expression
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path):
        self.cells = {}       # instance: master
        self.pins = {}        # instance: {pin: net}, bus pins split as NAME[i]
        self.ports = {}       # port bit: direction
        widths = {}
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement in ("endmodule",) or statement.startswith("module "):
                if statement.startswith("endmodule "):
                    statement = statement[len("endmodule "):]
                else:
                    continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in (plain(item.strip()) for item in names.split(",")):
                    if high is not None:
                        widths[name] = (int(high), int(low))
                    if kind == "wire":
                        continue
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            if statement.startswith("assign "):
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            head = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement)
            if not head:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            master, name, body = head.group(1), plain(head.group(2)), head.group(3)
            self.cells[name] = master
            self.pins[name] = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if not expression:
                    continue
                nets = bits(expression, widths)
                if len(nets) == 1:
                    self.pins[name][pin] = nets[0]
                else:
                    for position, net in enumerate(nets):
                        self.pins[name][f"{pin}[{len(nets) - 1 - position}]"] = net

    def drivers(self, directions):
        """{net: (instance, pin)} for cell outputs and ('port', name) for input ports."""
        driven = {}
        for name, pins in self.pins.items():
            outputs = directions.outputs(self.cells[name])
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    driven[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                driven[port] = ("port", port)
        return driven


class Directions:
    """Output pins of each cell, read from Liberty files."""

    def __init__(self, paths):
        self.output_pins = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                cell = None
                pin = None
                for line in stream:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        self.output_pins.setdefault(cell, set())
                        continue
                    match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1).split("[")[0]
                        continue
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if match and cell and pin and match.group(1) == "output":
                        self.output_pins[cell].add(pin)

    def outputs(self, master):
        if master not in self.output_pins:
            raise ValueError(f"no Liberty view names the cell {master}")
        return self.output_pins[master]
