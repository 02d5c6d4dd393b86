#!/usr/bin/env python3
"""Four-state reset check of the RTL or a gate-level netlist, run from an all-X start or, on a netlist,
from seeded random start states."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH_TOP = "tb_xcheck"
BENCH_FILE = "tb/xcheck/tb_xcheck.sv"
RELEASE_ORDERS = ("core_first", "ring_first", "core_early", "ring_late")
WRITE_REGISTER = "u_config.write_valid"


def log(text):
    print(f"xcheck: {text}", flush=True)


def fail(text):
    print(f"xcheck: error: {text}", flush=True)
    print("XCHECK FAIL: the check did not run")
    sys.exit(1)


def cell_models(kit_folder, flavours, out_folder):
    """Run-time copies of the kit's RVT cell models, one per threshold flavour, renamed to it."""
    sources = sorted(Path(kit_folder).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no RVT cell models in {kit_folder}")
    text = "".join(source.read_text() for source in sources)
    out_folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in flavours:
        path = out_folder / f"cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(path)
    return files


def netlist_flavours(path):
    text = Path(path).read_text()
    return sorted(set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", text, re.M)))


def rtl_flavours(files):
    found = set()
    for name in files:
        found.update(re.findall(r"\b\w+_ASAP7_75t_(\w+)\b", Path(name).read_text()))
    return sorted(found)


def write_probe(netlist, path):
    """The bench reads the core's write register through this module, by its RTL or netlist name."""
    if netlist is None:
        source = f"tb_xcheck.dut.{WRITE_REGISTER}"
    else:
        pattern = re.compile(r"^\s*\w+\s+\\(" + re.escape(WRITE_REGISTER) + r"(?:\$\S*|_reg\S*)?)\s+\((.*?)\);",
                             re.M | re.S)
        found = pattern.findall(Path(netlist).read_text())
        if len(found) != 1:
            fail(f"expected one register {WRITE_REGISTER} in {netlist}, found {len(found)}")
        name, pins = found[0]
        if re.search(r"\.QN\s*\(", pins):
            source = f"~tb_xcheck.dut.\\{name} .QN"
        elif re.search(r"\.Q\s*\(", pins):
            source = f"tb_xcheck.dut.\\{name} .Q"
        else:
            fail(f"register {name} has neither Q nor QN")
    path.write_text("module xcheck_probe (\n  output logic write_taken\n);\n\n"
                    f"  assign write_taken = {source};\n\nendmodule\n")
    return source


def read_result(log_path):
    """Last verdict line of the bench and the table rows above it."""
    if not log_path.is_file():
        return None, []
    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL")]
    rows = [line for line in lines if line.startswith("XCHECK: ")]
    return (verdicts[-1] if verdicts else None), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist of the top")
    source.add_argument("--rtl", action="store_true", help="the RTL listed in the design file")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator wrapper, see tools/")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--release", nargs="*", default=list(RELEASE_ORDERS[:3]), choices=RELEASE_ORDERS,
                        help="orders run from an all-X start, where ring_late is a known miss")
    parser.add_argument("--random-release", nargs="*", default=[], choices=RELEASE_ORDERS,
                        help="orders run from random start states of the netlist's flops")
    parser.add_argument("--random-seeds", type=int, nargs="*", default=[1, 2], help="seeds of the random starts")
    parser.add_argument("--timeout-s", type=int, default=1800, help="wall-clock limit of each run")
    parser.add_argument("--expect-unknown", default="",
                        help="self-test: pass only if the check fails with this output unknown after release")
    parser.add_argument("--expect-no-sample", default="",
                        help="self-test: pass only if the check fails because this data output was never sampled")
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the bench")
    args = parser.parse_args()

    if args.random_release and not args.netlist:
        fail("random start states need a netlist, since the RTL's registers always start unknown")
    runs = [(order, None) for order in args.release]
    runs += [(order, seed) for order in args.random_release for seed in args.random_seeds]
    if not runs:
        fail("no run asked for")

    root = Path.cwd()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((root / args.design).read_text())
    top = design["top"]

    # File list
    for name in args.models + [BENCH_FILE]:
        if not (root / name).is_file():
            fail(f"missing file {name}")
    if args.netlist:
        if not Path(args.netlist).is_file():
            fail(f"no netlist {args.netlist}")
        if not re.search(r"\bmodule\s+" + re.escape(top) + r"\b", Path(args.netlist).read_text()):
            fail(f"{args.netlist} has no module {top}")
        design_files = [Path(args.netlist).resolve()]
        flavours = netlist_flavours(args.netlist)
    else:
        missing = [name for name in design["files"] if not (root / name).is_file()]
        if missing:
            fail(f"missing RTL files {', '.join(missing)}")
        design_files = [(root / name).resolve() for name in design["files"]]
        flavours = rtl_flavours(design_files)
    cells = cell_models(args.cell_models, flavours, out / "cells")
    probe = out / "xcheck_probe.sv"
    probe_source = write_probe(args.netlist, probe)
    files = out / "files.f"
    files.write_text("\n".join(str(Path(name).resolve()) for name in
                               cells + args.models + design_files + [probe, BENCH_FILE]) + "\n")
    log(f"{'netlist ' + args.netlist if args.netlist else 'RTL'}, cell flavours {', '.join(flavours) or 'none'}, "
        f"ring writes read at {probe_source}")

    # One run per release order and start state
    simulate = shlex.split(args.simulate)
    results = []
    for order, seed in runs:
        name = order if seed is None else f"{order}_random{seed}"
        run_log = out / f"{name}.log"
        run_log.unlink(missing_ok=True)
        start_state = [] if seed is None else ["--random-start", str(seed)]
        command = simulate + ["--files", str(files), "--top", BENCH_TOP, "--log", str(run_log),
                              "--timeout-s", str(args.timeout_s)] + start_state + \
            ["--", f"+release={order}"] + args.plusargs
        start = time.time()
        code = subprocess.run(command).returncode
        seconds = time.time() - start
        verdict, rows = read_result(run_log)
        for row in rows:
            print(f"  {row}")
        if code == 124:
            problem = f"time-out after {args.timeout_s} s"
        elif verdict is None:
            last = run_log.read_text(errors="replace").strip().splitlines()[-1:] if run_log.is_file() else []
            problem = (f"no verdict from the bench (simulator exit {code}, last line "
                       f"'{last[0] if last else ''}'), see {run_log}")
        elif verdict.startswith("XCHECK PASS") and code != 0:
            problem = f"the bench passed but the simulator exited {code}, see {run_log}"
        elif verdict.startswith("XCHECK FAIL") and code == 0:
            problem = f"the bench failed but the simulator exited 0, see {run_log}"
        else:
            problem = None
        passed = problem is None and verdict.startswith("XCHECK PASS")
        results.append({"run": name, "release": order, "random_seed": seed, "exit": code,
                        "seconds": round(seconds, 1), "verdict": verdict, "problem": problem, "passed": passed,
                        "log": str(run_log), "rows": rows})
        log(f"{name}: {verdict or 'no verdict'} ({problem or f'exit {code}'}, {seconds:.0f} s)")

    (out / "summary.json").write_text(json.dumps({"netlist": args.netlist, "rtl": args.rtl,
                                                   "results": results}, indent=2) + "\n")

    # Self-test: every run must end with the bench's own failure, and name the expected output
    if args.expect_unknown:
        pattern = re.compile(r"^XCHECK: " + re.escape(args.expect_unknown) + r" is [xz] at \S+ edge e_r\+")
        caught = [result for result in results if result["problem"] is None and not result["passed"]
                  and any(pattern.match(row) for row in result["rows"])]
        if len(caught) == len(results):
            log(f"self-test: the check failed on the bad netlist with {args.expect_unknown} unknown after "
                f"release, as it must")
            print("XCHECK SELFTEST PASS")
            sys.exit(0)
        log(f"self-test: the check did not fail on the bad netlist for the expected reason "
            f"({args.expect_unknown} unknown after release)")
        print("XCHECK SELFTEST FAIL")
        sys.exit(1)

    if args.expect_no_sample:
        pattern = re.compile(r"^XCHECK: " + re.escape(args.expect_no_sample) + r" was never sampled with ")
        caught = [result for result in results if result["problem"] is None and not result["passed"]
                  and any(pattern.match(row) for row in result["rows"])]
        if len(caught) == len(results):
            log(f"self-test: the check failed with no sample of {args.expect_no_sample}, as it must")
            print("XCHECK SELFTEST PASS")
            sys.exit(0)
        log(f"self-test: the check did not fail for want of a sample of {args.expect_no_sample}")
        print("XCHECK SELFTEST FAIL")
        sys.exit(1)

    failed = [result for result in results if not result["passed"]]
    for result in failed:
        print(f"XCHECK FAIL: {result['run']}: {result['problem'] or result['verdict']}")
    if not failed:
        print(f"XCHECK PASS: {len(results)} runs")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
