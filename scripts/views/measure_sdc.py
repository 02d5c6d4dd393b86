#!/usr/bin/env python3
"""Writes the constraints under which the views check times each port of the routed database."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import parse_path  # noqa: E402
from liberty import parse  # noqa: E402


def statements(text):
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def port_slews(report):
    """{(port, edge, side): slew} at every input port that a path of the report starts from or is clocked by."""
    slews = {}
    text = open(report).read()
    for block in re.split(r"^=== ", text, flags=re.M)[1:-1]:
        head, *body = block.splitlines()
        side = head.split()[-1]
        for chunk in re.split(r"^(?=Startpoint:)", "\n".join(body), flags=re.M):
            if not chunk.startswith("Startpoint:"):
                continue
            for points in parse_path(chunk.splitlines())["points"]:
                for description, edge, slew, _delay, _time in points:
                    if description.endswith(" (in)") and slew is not None and edge:
                        slews[(description[:-5], "rise" if edge == "^" else "fall", side)] = slew
    return slews


def slew_limits(liberty_path):
    """{port: max_transition} of the data inputs of a timing model."""
    cell, = parse(open(liberty_path).read()).children("cell")
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins.extend(bus.children("pin"))
    return {pin.names[0]: float(pin.attributes["max_transition"]) for pin in pins
            if pin.attributes.get("direction") == "input" and pin.attributes.get("clock") != "true"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the handed-off SDC of the mode that the timing models stand for")
    parser.add_argument("out")
    parser.add_argument("--ramps", metavar="REPORT",
                        help="replace each port's driving cell by ramps of the slews that it gave in this report")
    parser.add_argument("--siblings", nargs=2, metavar=("MODEL", "OUT"),
                        help="write the late ramps of the model's data inputs at their slew limits")
    arguments = parser.parse_args()

    # The slews of the other inputs whose paths merge with a port's change its setup, which one Liberty
    # arc cannot show, so the model takes them at their slew limits. Only the late ramps are raised.
    if arguments.siblings:
        model, out = arguments.siblings
        limits = slew_limits(model)
        if not limits:
            sys.exit(f"{model} has no data input with a max_transition")
        open(out, "w").write("".join(f"set_input_transition -rise -max {limit:.4f} [get_ports {{{port}}}]\n"
                                     f"set_input_transition -fall -max {limit:.4f} [get_ports {{{port}}}]\n"
                                     for port, limit in sorted(limits.items())))

    slews = port_slews(arguments.ramps) if arguments.ramps else {}
    kept = []
    clocks = {}
    for line in statements(open(arguments.sdc).read()):
        # Port delays, uncertainty and the bounds between the two clocks are replaced below
        if re.match(r"set_(input|output)_delay|set_clock_uncertainty", line):
            continue
        if "-from [get_clocks" in line and "-to [get_clocks" in line:
            continue
        # A Liberty arc has no form for a bound that ignores clock latency, so the model gives the reset
        # inputs their recovery check against the propagated clock, and that is what is timed here.
        if line.startswith("set_max_delay"):
            continue
        if arguments.ramps and line.startswith("set_driving_cell"):
            continue
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", line)
        if match:
            clocks[match.group(1)] = match.group(2)
        kept.append(line)
    if not clocks:
        sys.exit(f"{arguments.sdc} creates no clock on a port")

    if arguments.ramps:
        kept.append("")
        kept.append(f"# Ramps of the slews that the driving cells gave in {arguments.ramps}")
        # Every register takes the clocks' rising edge, so no path shows a falling clock slew, and the
        # falling edge takes the rising one.
        for port in clocks.values():
            for side in ("max", "min"):
                if (port, "rise", side) not in slews:
                    sys.exit(f"{arguments.ramps} shows no rising slew at the clock port {port}")
                slews.setdefault((port, "fall", side), slews[(port, "rise", side)])
        for (port, edge, side), slew in sorted(slews.items()):
            kept.append(f"set_input_transition -{edge} -{side} {slew:.4f} [get_ports {{{port}}}]")

    # Each data port counts from each clock's ideal edge, and paths stay within one clock, as in the model
    kept.append("")
    kept.append("# Port timing of the views check")
    kept.append("set_clock_groups -asynchronous " + " ".join(f"-group [get_clocks {{{clock}}}]" for clock in clocks))
    for index, clock in enumerate(clocks):
        add = " -add_delay" if index else ""
        kept.append(f"set_input_delay 0 -clock [get_clocks {{{clock}}}]{add} [all_inputs -no_clocks]")
        kept.append(f"set_output_delay 0 -clock [get_clocks {{{clock}}}]{add} [all_outputs]")
    open(arguments.out, "w").write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
