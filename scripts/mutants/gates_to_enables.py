#!/usr/bin/env python3
"""Clock gates as enables, in a flat Yosys JSON netlist with every register a plain $dff.

Usage: gates_to_enables.py IN.json OUT.json TOP [INPUT=VALUE | INPUT:CYCLES ...]. INPUT=VALUE holds
an input of the design at VALUE. INPUT:CYCLES makes every pulse of a one-bit input last at least
CYCLES cycles, as the reset synchronizer does for the reset that reaches each unit.

A register behind one or more clock gates takes the root clock and, as its enable, the AND of each
gate's ENA or SE along the way. In the design every enable comes from rising-edge registers of the
root clock, so this equals the latch cells for every register that a rising edge of the root
clock can move. The gates themselves go; any other register or latch, or a second root clock, is
refused.
"""

import json
import sys

GATE = "ICGx2_ASAP7_75t_L"
ONE = "00000000000000000000000000000001"


def number(value):
    text = str(value)
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text)


def tie(module, name, value):
    """An input of the miter held at a constant, as the scan enable is in functional mode."""
    port = module["ports"].pop(name, None)
    if port is None or port["direction"] != "input":
        sys.exit(f"gates_to_enables: the miter has no input {name}")
    constant = {bit: str((value >> index) & 1) for index, bit in enumerate(port["bits"])}
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [constant.get(bit, bit) for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [constant.get(bit, bit) for bit in net["bits"]]


def main():
    source, target, top = sys.argv[1:4]
    design = json.load(open(source))
    module = design["modules"][top]
    stretched = {}
    for setting in sys.argv[4:]:
        if "=" in setting:
            name, value = setting.split("=")
            tie(module, f"in_{name}", int(value))
        else:
            name, cycles = setting.split(":")
            stretched[f"in_{name}"] = int(cycles)
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])

    added = {}

    def add_cell(kind, a, b):
        y = new_bit()
        added[f"$gate_enable${len(added)}"] = {
            "hide_name": 1, "type": kind, "parameters": {
                "A_SIGNED": "0" * 32, "B_SIGNED": "0" * 32, "A_WIDTH": ONE, "B_WIDTH": ONE, "Y_WIDTH": ONE},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]}}
        return y

    roots = set()
    gated = 0
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind == GATE:
            continue
        if kind.startswith("$") and ("dff" in kind or "dlatch" in kind or kind in ("$ff", "$sr", "$aldff")):
            if kind != "$dff":
                sys.exit(f"gates_to_enables: {name} is a {kind}; run dffunmap and async2sync first")
            clock = cell["connections"]["CLK"][0]
            if number(cell["parameters"].get("CLK_POLARITY", ONE)) != 1:
                sys.exit(f"gates_to_enables: {name} takes the falling edge")
            enable = None
            while clock in gates:
                parent, ena, se = gates[clock]
                term = add_cell("$or", ena, se)
                enable = term if enable is None else add_cell("$and", enable, term)
                clock = parent
            roots.add(clock)
            if enable is None:
                continue
            width = number(cell["parameters"]["WIDTH"])
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = ONE
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            gated += width

    if len(roots) > 1:
        sys.exit(f"gates_to_enables: registers on {len(roots)} root clocks")

    for name, cycles in stretched.items():
        port = module["ports"].get(name)
        if port is None or port["direction"] != "input" or len(port["bits"]) != 1 or not roots:
            sys.exit(f"gates_to_enables: {name} is not a one-bit input beside a clock")
        pulse = port["bits"][0]
        sinks = [(cell, pin, index) for cell in [*cells.values(), *added.values()]
                 for pin, bits in cell["connections"].items()
                 if cell.get("port_directions", {}).get(pin) == "input"
                 for index, bit in enumerate(bits) if bit == pulse]
        held = pulse
        delayed = pulse
        for step in range(cycles - 1):
            registered = new_bit()
            added[f"$pulse_delay${name}${step}"] = {
                "hide_name": 1, "type": "$dff", "parameters": {"WIDTH": ONE, "CLK_POLARITY": ONE},
                "attributes": {}, "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                "connections": {"CLK": [next(iter(roots))], "D": [delayed], "Q": [registered]}}
            delayed = registered
            held = add_cell("$or", held, registered)
        for cell, pin, index in sinks:
            cell["connections"][pin][index] = held
    for name in [name for name, cell in cells.items() if cell["type"] == GATE]:
        del cells[name]
    cells.update(added)
    json.dump(design, open(target, "w"))
    print(f"gates_to_enables: {len(gates)} clock gates taken out, {gated} register bits now enabled")


if __name__ == "__main__":
    main()
