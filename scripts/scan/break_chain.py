#!/usr/bin/env python3
"""Copy of a netlist with one scan chain link broken, for the self-test of the scan shift check."""

import argparse
import json
import re
import sys
from pathlib import Path

# Sibling modules, without bytecode in the source folder
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import Netlist, read_chain_report  # noqa: E402

SI = re.compile(r"\.SI\s*\(\s*([^()]*?)\s*\)")


def scan_input(text, instance):
    """Net on the SI pin of one instance, as the netlist writes it."""
    found = SI.findall(text[instance.start:instance.end])
    if len(found) != 1:
        raise ValueError(f"{instance.name} has {len(found)} SI connections")
    return found[0]


def rewire(text, instance, net):
    return SI.sub(lambda _: f".SI({net})", text[instance.start:instance.end])


def break_chain(netlist_path, report_path, out_path, mode, chain, position, other=None, top="biwa_ncm"):
    chains, faults = read_chain_report(report_path)
    if faults:
        raise ValueError("; ".join(faults))
    flops = chains[chain]
    if not 0 < position < len(flops):
        raise ValueError(f"chain {chain} has no position {position} after its first")
    netlist = Netlist(netlist_path, top)
    text = netlist.text
    first = netlist.by_name[flops[position]]
    edits = []
    if mode == "swap":
        if other is None or not position < other < len(flops):
            raise ValueError("a swap needs a second, later position in the same chain")
        second = netlist.by_name[flops[other]]
        first_net, second_net = scan_input(text, first), scan_input(text, second)
        edits.append((first, rewire(text, first, second_net)))
        edits.append((second, rewire(text, second, first_net)))
        about = f"SI of positions {position} and {other} of chain {chain} swapped ({first_net}, {second_net})"
    elif mode == "tie":
        edits.append((first, rewire(text, first, "1'b0")))
        about = f"SI of position {position} of chain {chain} tied to 0 (was {scan_input(text, first)})"
    else:
        raise ValueError(f"unknown mode {mode}")

    pieces = []
    cursor = 0
    for instance, statement in sorted(edits, key=lambda edit: edit[0].start):
        pieces.append(text[cursor:instance.start])
        pieces.append(statement)
        cursor = instance.end
    pieces.append(text[cursor:])
    out_path = Path(out_path)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text("".join(pieces))
    return {"mode": mode, "chain": chain, "position": position, "other": other, "length": len(flops),
            "about": about, "netlist": str(out_path)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="netlist to write")
    parser.add_argument("--mode", choices=["swap", "tie"], required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--other", type=int, help="second position of a swap")
    args = parser.parse_args()
    change = break_chain(args.netlist, args.chains, args.out, args.mode, args.chain, args.position, args.other)
    print(json.dumps(change))


if __name__ == "__main__":
    main()
