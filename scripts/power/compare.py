#!/usr/bin/env python3
"""Power tables of two or more power runs side by side, for run records.

Reads the breakdown.json that scripts/power/run_power.py writes for each run and prints, in
reStructuredText, the standard-cell power by kind and by unit at TT and SS, with the ratios against
full load. Each run is given as LABEL=FOLDER. Run records say which command wrote their tables.
"""

import argparse
import json
import sys
from pathlib import Path

KINDS = ["clock tree", "registers", "combinational", "leakage", "total"]
WORKLOADS = [("workload", "full"), ("idle", "idle"), ("partial", "partial")]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return out + [rule]


def load(folder):
    path = Path(folder) / "breakdown.json"
    if not path.is_file():
        sys.exit(f"compare: {path} is missing")
    data = json.loads(path.read_text())
    runs = {}
    for item in data["workloads"]:
        runs[item["name"]] = item["corners"]
    missing = [name for name, _ in WORKLOADS if name not in runs]
    if missing:
        sys.exit(f"compare: {path} has no {', '.join(missing)} workload")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a power run, two or more")
    options = parser.parse_args()
    runs = []
    for text in options.runs:
        label, _, folder = text.partition("=")
        if not folder:
            sys.exit(f"compare: give LABEL=FOLDER, not {text}")
        runs.append((label, load(folder)))
    if len(runs) < 2:
        sys.exit("compare: give two runs or more")

    lines = []
    for corner in ("tt", "ss"):
        lines += [f"By kind at {corner.upper()}, mW", ""]
        rows = []
        for name, short in WORKLOADS:
            for label, data in runs:
                groups = data[name][corner]["groups"]
                rows.append([short, label] + [f"{groups[kind]:.3f}" for kind in KINDS])
        lines += table(["workload", "run"] + KINDS, rows) + [""]

        lines += [f"Ratios at {corner.upper()}", ""]
        rows = []
        for label, data in runs:
            full = data["workload"][corner]["groups"]["total"]
            rows.append([label, f"{100 * data['idle'][corner]['groups']['total'] / full:.1f}%",
                         f"{100 * data['partial'][corner]['groups']['total'] / full:.1f}%"])
        lines += table(["run", "idle / full", "partial / full"], rows) + [""]

        lines += [f"By unit at {corner.upper()}, mW (total of the four kinds)", ""]
        units = list(runs[0][1]["workload"][corner]["units"])
        header = ["unit"] + [f"{short}, {label}" for name, short in WORKLOADS for label, _ in runs]
        rows = []
        for unit in units:
            row = [unit]
            for name, _ in WORKLOADS:
                for label, data in runs:
                    value = data[name][corner]["units"].get(unit)
                    row.append(f"{value['total']:.3f}" if value else "-")
            rows.append(row)
        lines += table(header, rows) + [""]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
