#!/usr/bin/env python3
"""Copy of a netlist in which the flop behind one control output never takes its reset value."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(text):
    print(f"cut_reset: error: {text}", file=sys.stderr)
    sys.exit(1)


def plain(net):
    return net.replace(" ", "")


def is_flop(kind, pins):
    return "CLK" in pins and "QN" in pins and not kind.startswith("ICG")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="biwa_ncm")
    parser.add_argument("--output", required=True, help="control output whose flop is cut")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b.*?\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} has no module {args.top}")

    # Cells and the net each output pin drives
    cells = {}
    spans = {}
    drivers = {}
    position = module.start()
    for statement in module.group(0).split(";"):
        start = position
        position += len(statement) + 1
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        kind, name = match.group(1), match.group(2).strip()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        cells[name] = (kind, pins)
        spans[name] = (start, start + len(statement))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # Back from the port through the logic to the nearest flops, skipping the reset synchronizers
    if args.output not in drivers:
        fail(f"nothing drives {args.output}")
    found = []
    seen = set()
    queue = deque([(args.output, [])])
    while queue and not found:
        for _ in range(len(queue)):
            net, trail = queue.popleft()
            name = drivers.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            kind, pins = cells[name]
            if is_flop(kind, pins):
                if "reset" not in name:
                    found.append((name, trail + [name]))
                continue
            for pin, source in pins.items():
                if pin not in OUTPUT_PINS:
                    queue.append((source, trail + [name]))
    if len(found) != 1:
        fail(f"expected one flop behind {args.output}, found {len(found)}: {', '.join(n for n, _ in found)}")
    flop, trail = found[0]
    kind, pins = cells[flop]
    print(f"cut_reset: {args.output} comes from {flop} ({kind}) through {len(trail) - 1} cells")

    # The scan flops have no reset pin, since the reset is a term of their D logic. D is therefore fed
    # from the flop's own QN through an inverter, so the flop holds its start value (X) for good.
    start, end = spans[flop]
    statement = text[start:end]
    hold_net = "xcheck_hold_d"
    cut, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({hold_net})", statement)
    if count != 1:
        fail(f"{flop} has {count} D pins")
    declared = f"\n wire {hold_net};"
    source = pins["QN"] + (" " if pins["QN"].startswith("\\") else "")
    inverter = f";\n {args.inverter} xcheck_hold_inverter (.A({source}),\n    .Y({hold_net}))"
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:start] + declared + cut + inverter + text[end:])
    print(f"cut_reset: D of {flop} was {pins['D']}, now its own QN ({pins['QN']}) inverted; written {out}")


if __name__ == "__main__":
    main()
