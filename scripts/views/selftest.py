#!/usr/bin/env python3
"""Runs the views check on damaged copies of the views, each of which it must fail for its own reason."""

import argparse
import csv
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "check_views.py"


def run_check(arguments, log):
    result = subprocess.run([sys.executable, str(CHECK), *arguments], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def offset_arc(text, port, clock, kind, edge, offset):
    """The model text with every value of one arc's table raised by offset."""
    pin_start = text.index(f'pin("{port}")')
    pin_end = block_end(text, pin_start)
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}[kind]
    table = {"setup": "constraint", "hold": "constraint", "late": "cell", "early": "cell"}[kind]
    table = f"{edge}_{table}" if table == "constraint" else f"cell_{edge}"
    position = pin_start
    while True:
        start = text.index("timing()", position, pin_end)
        end = block_end(text, start)
        group = text[start:end]
        early = "sdf_cond" in group
        if (f'related_pin : "{clock}"' in group and f"timing_type : {timing_type};" in group
                and (kind not in ("late", "early") or early == (kind == "early"))):
            break
        position = end
    table_start = group.index(f"{table}(")
    table_end = block_end(group, table_start)

    def raised(match):
        return '"' + ",".join(f"{float(value) + offset:.2f}" for value in match.group(1).split(",")) + '"'

    new_table = re.sub(r'"([-0-9.e,]+)"', raised, group[table_start:table_end])
    return text[:start] + group[:table_start] + new_table + group[table_end:] + text[end:]


def move_pin(text, pin, width):
    """The LEF text with one pin's shapes mirrored to the opposite vertical edge."""
    start = text.index(f"PIN {pin}\n")
    end = text.index(f"END {pin}\n", start)

    def mirrored(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {width - x1:.4g} {y0:.4g} {width - x0:.4g} {y1:.4g} ;"

    return text[:start] + re.sub(r"RECT\s+([-0-9. ]+?)\s*;", mirrored, text[start:end]) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--check-dir", required=True, help="the folder of a views check run on the good views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signed-netlist", required=True)
    parser.add_argument("--signed-def", required=True)
    parser.add_argument("--equivalence", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a fresh timer session on a Tcl script")
    parser.add_argument("--timer-libs", required=True)
    parser.add_argument("--top", default="biwa_ncm")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    checked = Path(arguments.check_dir)
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    top = arguments.top
    results = []

    def expect(case, returncode, stdout, pattern):
        ok = returncode == 1 and re.search(pattern, stdout, re.M) is not None
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} selftest {case}: the check "
              f"{'failed it as it must' if ok else 'did not fail it for its reason'} (exit {returncode}, "
              f"wanted '{pattern}', log {out / (case + '.log')})")

    # A Liberty arc that passed, raised by a picosecond more than its tolerance
    rows = [row for row in csv.DictReader(open(checked / "arcs.tsv"), delimiter="\t")
            if row["corner"] == "SS" and row["result"] == "pass"]
    if not rows:
        results.append(False)
        print(f"FAIL selftest liberty_arc: no SS arc passed in {checked / 'arcs.tsv'} to damage")
    else:
        row = min(rows, key=lambda item: float(item["tolerance_ps"]))
        offset = float(row["tolerance_ps"]) + 1.0
        damaged = out / f"{top}_ss.lib"
        damaged.write_text(offset_arc((views / f"{top}_ss.lib").read_text(), row["port"], row["clock"],
                                      row["kind"], row["edge"], offset))
        code, stdout = run_check(["--parts", "timing", "--liberty", f"SS={damaged}",
                                  "--ports", f"SS={checked / 'ports_SS.txt'}", "--model-sdc", str(views / f"{top}_func.sdc"),
                                  "--clock-port", "clk=clk", "--clock-port", "ring_clk=ring_clk"], out / "liberty_arc.log")
        expect("liberty_arc", code, stdout,
               rf"^  SS {row['kind']} {row['edge']} {re.escape(row['port'])} from {row['clock']}: .* off by \+")

    # A pin moved from the west edge to the east edge of the LEF
    lef_text = (views / f"{top}.lef").read_text()
    width = float(re.search(r"SIZE ([0-9.]+) BY", lef_text).group(1))
    damaged = out / f"{top}.lef"
    damaged.write_text(move_pin(lef_text, "dfe_valid", width))
    code, stdout = run_check(["--parts", "lef", "--lef", str(damaged), "--def", arguments.layout], out / "lef_edge.log")
    expect("lef_edge", code, stdout, r"^  dfe_valid is \[\('M\d', 'east'\)\] in the LEF and \[\('M\d', 'west'\)\]")

    # A netlist one line longer than the signed-off one
    damaged = out / f"{top}.v"
    damaged.write_bytes((views / f"{top}.v").read_bytes() + b"// edited\n")
    code, stdout = run_check(["--parts", "netlist", "--netlist", str(damaged), "--gds", str(views / f"{top}.gds"),
                              "--signed-netlist", arguments.signed_netlist, "--signed-def", arguments.signed_def,
                              "--equivalence", arguments.equivalence, "--config", arguments.config,
                              "--flow", arguments.flow], out / "netlist_bytes.log")
    expect("netlist_bytes", code, stdout, r"^FAIL netlist_signed: .* differs from")

    # An SDC with a port that does not exist and an output without its delay
    sdc = (views / f"{top}_func.sdc").read_text()
    sdc = "\n".join(line for line in sdc.splitlines() if not re.match(r"set_output_delay .*\[get_ports \{rpt_valid\}\]", line))
    damaged = out / f"{top}_func.sdc"
    damaged.write_text(sdc + "\nset_load -pin_load 10.0000 [get_ports {rpt_ready_n}]\n")
    environment = dict(os.environ, VIEWS_LIBS=arguments.timer_libs, VIEWS_NETLIST=str(views / f"{top}.v"),
                       VIEWS_TOP=top, VIEWS_SPEF=str(views / f"{top}_ss.spef"), VIEWS_SDC=str(damaged))
    session = out / "func_SS.log"
    with open(session, "w") as stream:
        subprocess.run([*shlex.split(arguments.timer), str(Path(__file__).resolve().parent / "read_sdc.tcl")],
                       stdout=stream, stderr=subprocess.STDOUT, env=environment)
    code, stdout = run_check(["--parts", "sdc", "--sdc-log", str(session)], out / "sdc_damaged.log")
    expect("sdc_damaged", code, stdout, r"^FAIL sdc_func_SS: [1-9]\d* messages reading the SDC, [1-9]\d* lines from check_setup")

    # A flat report that is not there
    code, stdout = run_check(["--parts", "timing", "--liberty", f"SS={views / f'{top}_ss.lib'}",
                              "--ports", f"SS={out / 'absent.txt'}", "--model-sdc", str(views / f"{top}_func.sdc")],
                             out / "missing_report.log")
    expect("missing_report", code, stdout, r"^FAIL timing_SS: could not run")

    passed = sum(results)
    print(f"views-selftest: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) and results else 1


if __name__ == "__main__":
    sys.exit(main())
