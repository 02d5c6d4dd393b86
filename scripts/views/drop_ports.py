#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into inner wires, for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{arguments.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        if port not in names:
            sys.exit(f"{arguments.netlist}: no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)" + re.escape(port) + r";", re.M)
        if len(declaration.findall(text)) != 1:
            sys.exit(f"{arguments.netlist}: {port} is not declared once as an output")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
    kept = [name for name in names if name not in arguments.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
