#!/usr/bin/env python3
"""Writes the except list of the ECO's [frozen] table from the ECO's own reports: the dead gates that it
swept, which the placement item counts as removed, and the new flops, which the clock-tree item counts
as added sinks. The list replaces the block between the marker lines of the configuration."""

import argparse
import re
import sys

BEGIN = "# except: begin, written by scripts/eco/frozen_except.py"
END = "# except: end"


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--swept", required=True, help="the ECO's list of swept cells: name and master")
    parser.add_argument("--plan", required=True, help="the plan's report, with a line for each new flop")
    parser.add_argument("--config", required=True, help="the sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    arguments = parser.parse_args()

    swept = [line.split()[0] for line in open(arguments.swept) if line.strip()]
    flops = [match.group(1) for match in re.finditer(r"^flop (\S+) clock beside", open(arguments.plan).read(), re.M)]
    if not swept or not flops:
        sys.exit("the ECO's reports list no swept cell or no new flop")

    lines = [BEGIN,
             f"# The {len(swept)} gates of the changed registers' old cones, and of the repair buffers on them,",
             "# that drove nothing once those registers took their new cones and were swept. The placement",
             "# item counts each as a removed start cell.",
             "except = ["]
    lines += [f"  {quoted(name)}," for name in sorted(swept)]
    lines += [f"# The {len(flops)} new flops, each a new leaf on the clock of the registers beside it. The",
              "# clock-tree item counts each as an added sink."]
    lines += [f"  {quoted(name)}," for name in sorted(flops)]
    lines += ["]", END]

    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"{arguments.config} has no except block between '{BEGIN}' and '{END}'")
    updated = pattern.sub(lambda _: "\n".join(lines), text)
    if arguments.check:
        if updated != text:
            sys.exit(f"{arguments.config}: the except list differs from the ECO's reports")
        print(f"{arguments.config}: the except list matches the ECO's reports ({len(swept)} swept, {len(flops)} flops)")
        return
    open(arguments.config, "w").write(updated)
    print(f"{arguments.config}: {len(swept)} swept cells and {len(flops)} new flops")


if __name__ == "__main__":
    main()
