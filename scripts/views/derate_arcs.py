#!/usr/bin/env python3
"""Applies the SDC's on-chip variation to the clock-to-output arcs of a timing model, in place."""

import argparse
import re
import sys


def global_derates(sdc_path):
    derates = {}
    for match in re.finditer(r"^set_timing_derate (-early|-late) ([0-9.]+)\s*$", open(sdc_path).read(), re.M):
        derates[match.group(1)[1:]] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        sys.exit(f"{sdc_path} sets no derate on cells and nets alike for both sides")
    return derates


def scale_values(text, factor):
    def scaled(match):
        return '"' + ",".join(f"{float(value) * factor:.2f}" for value in match.group(1).split(",")) + '"'
    return re.sub(r'"([-0-9.e,]+)"', scaled, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("sdc", help="the SDC that the model was written from")
    arguments = parser.parse_args()
    derates = global_derates(arguments.sdc)
    text = open(arguments.model).read()

    # Each clock-to-output timing group: the early one carries an sdf_cond, the late one none
    pattern = re.compile(r"timing\(\) \{\n(?:(?!\btiming\(\)).)*?timing_type : rising_edge;.*?\n      \}\n", re.S)
    count = 0

    def derate(match):
        nonlocal count
        group = match.group(0)
        factor = derates["early"] if "sdf_cond" in group else derates["late"]
        count += 1
        return re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                      lambda table: table.group(1) + scale_values(table.group(2), factor) + table.group(3), group, flags=re.S)

    text = pattern.sub(derate, text)
    if count == 0:
        sys.exit(f"{arguments.model} has no clock-to-output arc")
    text = text.replace("library (", f"/* Clock-to-output arcs scaled by {derates['late']} (late) and {derates['early']} "
                        f"(early) by scripts/views/derate_arcs.py */\nlibrary (", 1)
    open(arguments.model, "w").write(text)
    print(f"{arguments.model}: {count} clock-to-output arcs derated, late {derates['late']}, early {derates['early']}")


if __name__ == "__main__":
    main()
