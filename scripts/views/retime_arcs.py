#!/usr/bin/env python3
"""Sets the clock-to-output delay tables of a timing model to flat timing of the design at the tables'
own points, in place.

The model writer's late clock-to-output values lie above flat timing of the same session at the
tables' own points, by 0.2 to 1.0 ps at SS on release 1.2, and by the same amount at every load and
clock slew of a table; its early values agree to 0.03 ps. The timing model step therefore times each
output at every point of its tables in the writer's session (flow/handoff.tcl): `points` lists the
points for the session, and `apply` writes the times that it measured into the tables. The values are
written without on-chip variation, as the writer's are, and with four decimals, so that
derate_arcs.py rounds them once.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import arcs  # noqa: E402

VARIABLES = ["input_net_transition", "total_output_net_capacitance"]


def clock_to_output(model):
    tables, capacitance = arcs(model)
    chosen = {key: table for key, table in tables.items() if key[2] in ("late", "early")}
    if not chosen:
        sys.exit(f"{model} has no clock-to-output arc")
    for key, table in chosen.items():
        if table.variables != VARIABLES:
            sys.exit(f"{model}: the {key[2]} {key[3]} arc of {key[0]} is a table of {table.variables}, not {VARIABLES}")
    return chosen, capacitance


def write_points(model, out):
    """One line per output: port, clock port, the clock slews and the external loads of all its tables.
    A load is the table's total capacitance less the pin's own, which the model counts into every point."""
    tables, capacitance = clock_to_output(model)
    ports = {}
    for (port, clock, _kind, _edge), table in tables.items():
        slews, loads = ports.setdefault((port, clock), (set(), set()))
        slews.update(table.axes[0])
        loads.update(max(total - capacitance[port], 0.0) for total in table.axes[1])
    with open(out, "w") as stream:
        for (port, clock), (slews, loads) in sorted(ports.items()):
            stream.write(f"{{{port}}} {clock} {{{' '.join(f'{value:g}' for value in sorted(slews))}}} "
                         f"{{{' '.join(f'{value:.6f}' for value in sorted(loads))}}}\n")
    print(f"{out}: {len(ports)} outputs, {len(tables)} clock-to-output tables")


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def read_times(path):
    """{(port, kind, edge, slew, load): ps} from the session's lines 'port kind edge slew load ps'."""
    times = {}
    for line in open(path):
        match = re.match(r"\{(.+)\} (late|early) (rise|fall) (\S+) (\S+) (\S+)$", line.strip())
        if not match:
            sys.exit(f"{path}: unparsed line '{line.strip()}'")
        port, kind, edge, slew, load, value = match.groups()
        if value == "none":
            sys.exit(f"{path}: flat timing found no {kind} {edge} path to {port} at slew {slew}, load {load}")
        times[(port, kind, edge, round(float(slew), 4), round(float(load), 6))] = float(value)
    return times


def apply_times(model, times_path):
    tables, capacitance = clock_to_output(model)
    times = read_times(times_path)
    text = open(model).read()
    changed = 0
    largest = (0.0, None)
    for (port, clock, kind, edge), table in sorted(tables.items()):
        rows = []
        for i, slew in enumerate(table.axes[0]):
            row = []
            for j, total in enumerate(table.axes[1]):
                key = (port, kind, edge, round(slew, 4), round(max(total - capacitance[port], 0.0), 6))
                if key not in times:
                    sys.exit(f"{times_path} has no {kind} {edge} time of {port} at slew {slew:g}, load {key[4]:g}")
                row.append(times[key])
                shift = table.value_at(i, j) - times[key]
                if abs(shift) > abs(largest[0]):
                    largest = (shift, f"{kind} {edge} {port} at slew {slew:g}, total load {total:g}")
            rows.append(row)

        # The timing group of the arc within the pin: the early one carries an sdf_cond
        pin_start = text.index(f'pin("{port}")')
        pin_end = block_end(text, pin_start)
        position = pin_start
        while True:
            start = text.index("timing()", position, pin_end)
            end = block_end(text, start)
            group = text[start:end]
            if (f'related_pin : "{clock}"' in group and "timing_type : rising_edge;" in group
                    and ("sdf_cond" in group) == (kind == "early")):
                break
            position = end
        table_start = group.index(f"cell_{edge}(")
        table_end = block_end(group, table_start)
        values = ",\\\n".join('"' + ",".join(f"{value:.4f}" for value in row) + '"' for row in rows)
        new_table, count = re.subn(r"values\(.*?\);", lambda _: f"values({values});", group[table_start:table_end],
                                   count=1, flags=re.S)
        if count != 1:
            sys.exit(f"{model}: no values in the cell_{edge} table of the {kind} arc of {port}")
        text = text[:start] + group[:table_start] + new_table + group[table_end:] + text[end:]
        changed += 1
    text = text.replace("library (", "/* Clock-to-output delay tables timed flat at their points by "
                        "scripts/views/retime_arcs.py */\nlibrary (", 1)
    open(model, "w").write(text)
    print(f"{model}: {changed} clock-to-output tables timed flat; the writer's values differed by up to "
          f"{largest[0]:+.3f} ps ({largest[1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points", help="list the points of the clock-to-output tables")
    points.add_argument("model")
    points.add_argument("out")
    apply = commands.add_parser("apply", help="write the flat times into the tables")
    apply.add_argument("model")
    apply.add_argument("times")
    arguments = parser.parse_args()
    if arguments.command == "points":
        write_points(arguments.model, arguments.out)
    else:
        apply_times(arguments.model, arguments.times)


if __name__ == "__main__":
    main()
