#!/usr/bin/env python3
"""Segment-load, segment-clock and unit-gate check of the RTL, made in runs of the main bench with tb/loads bound
into every group and into the four units with a gate of their own."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHECK_FILES = ["tb/loads/ncm_loads_check.sv", "tb/loads/ncm_gate_check.sv"]
GROUPS = 4
GATED_UNITS = ("config", "capture", "energy", "tracking")
ROW = re.compile(r"^LOADS: \S*g_group\[(\d+)\]\.u_group\.u_loads_check\.g_copy\[\d+\] segment (\d+): "
                 r"(\d+) checked, (\d+) idle, (\d+) exposed, (\d+) busy, "
                 r"(\d+) hold failures, (\d+) load failures, (\d+) unknown, "
                 r"(\d+) stopped, (\d+) stops, (\d+) marker failures$")
BAND_ROW = re.compile(r"^LOADS: \S*g_group\[(\d+)\]\.u_group\.u_loads_check band: "
                      r"(\d+) idle cycles checked, (\d+) band failures$")
GATE_ROW = re.compile(r"^GATES: (\w+): (\d+) load cycles, (\d+) closed cycles, (\d+) reset cycles, "
                      r"(\d+) failures$")
FIELDS = ("checked", "idle", "exposed", "busy", "hold", "load", "unknown", "stopped", "stops", "marker")
FAILURES = ("hold", "load", "unknown", "marker")


def log(text):
    print(f"loads: {text}", flush=True)


def fail(text):
    print(f"loads: error: {text}", flush=True)
    print("LOADS FAIL: the check did not run")
    sys.exit(1)


def cell_models(kit_folder, names, out_folder):
    """Run-time copies of the kit's RVT models of the cells the RTL instantiates, renamed to their flavour."""
    sources = sorted(Path(kit_folder).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no RVT cell models in {kit_folder}")
    out_folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in sorted({flavour for _, flavour in names}):
        wanted = {cell for cell, kind in names if kind == flavour}
        picked = [source for source in sources
                  if any(re.search(rf"^\s*module\s+{cell}_ASAP7_75t_R\b", source.read_text(), re.M)
                         for cell in wanted)]
        if not picked:
            fail(f"no RVT model of {', '.join(sorted(wanted))} in {kit_folder}")
        path = out_folder / f"cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}",
                               "".join(source.read_text() for source in picked)))
        files.append(path)
    return files


def read_run(log_path):
    """The bench's verdict, the count rows (segments and bands) and the check's failure messages."""
    if not log_path.is_file():
        return None, [], [], [], []
    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    rows = []
    for line in lines:
        match = ROW.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            rows.append({"group": values[0], "segment": values[1], **dict(zip(FIELDS, values[2:]))})
    bands = []
    for line in lines:
        match = BAND_ROW.match(line)
        if match:
            group, checked, failures = (int(value) for value in match.groups())
            bands.append({"group": group, "checked": checked, "band": failures})
    gates = []
    for line in lines:
        match = GATE_ROW.match(line)
        if match:
            unit, loads, closed, resets, failures = match.group(1), *(int(value) for value in match.groups()[1:])
            gates.append({"unit": unit, "loads": loads, "closed": closed, "resets": resets, "gate": failures})
    messages = [line for line in lines if re.search(r"(LOADS (HOLD|LOAD|ENABLE|MARKER|BAND)|GATES (LOAD|RESET|UNKNOWN)):",
                                                    line)]
    return (verdicts[-1] if verdicts else None), rows, bands, gates, messages


def judge(code, timeout_s, verdict, rows, bands, gates, copies, log_path, bench_may_fail=False):
    """Problems of one run that stop it from counting at all, then the check's own failures."""
    if code == 124:
        return f"time-out after {timeout_s} s", []
    if verdict is None:
        last = log_path.read_text(errors="replace").strip().splitlines()[-1:] if log_path.is_file() else []
        return f"no verdict from the bench (simulator exit {code}, last line '{last[0] if last else ''}')", []
    if not verdict.startswith("BENCH PASS") and not bench_may_fail:
        return f"the bench failed: {verdict}", []
    expected = {(group, segment) for group in range(GROUPS) for segment in range(copies)}
    found = {(row["group"], row["segment"]) for row in rows}
    if found != expected or len(rows) != len(expected):
        return f"{len(rows)} count rows for {len(expected)} segments (simulator exit {code})", []
    if sorted(band["group"] for band in bands) != list(range(GROUPS)):
        return f"{len(bands)} band rows for {GROUPS} groups (simulator exit {code})", []
    if sorted(gate["unit"] for gate in gates) != sorted(GATED_UNITS):
        return f"{len(gates)} unit-gate rows for {len(GATED_UNITS)} units (simulator exit {code})", []

    failures = []
    for row in rows:
        name = f"group {row['group']} segment {row['segment']}"
        if row["checked"] == 0:
            failures.append(f"{name}: no checked cycle")
        for kind in FAILURES:
            if row[kind]:
                failures.append(f"{name}: {row[kind]} {kind} failures")
    for band in bands:
        if band["band"]:
            failures.append(f"group {band['group']}: {band['band']} band failures")
    for gate in gates:
        if gate["gate"]:
            failures.append(f"{gate['unit']} gate: {gate['gate']} failures")
        if gate["closed"] == 0:
            failures.append(f"{gate['unit']} gate: never closed, so a load that it misses could not have been seen")
        if gate["resets"] == 0:
            failures.append(f"{gate['unit']} gate: no reset cycle, so a gate closed in reset could not have been seen")
    if sum(band["checked"] for band in bands) == 0:
        failures.append("no group was idle past its drain, so a band clock left running could not have been seen")
    if sum(row["exposed"] for row in rows) == 0:
        failures.append("no exposed idle cycle, so a wrong load could not have been seen")
    if sum(row["stops"] for row in rows) == 0:
        failures.append("no segment clock stopped, so a marker left inside could not have been seen")
    if not verdict.startswith("BENCH PASS"):
        failures.append(f"the bench failed: {verdict}")
    if not failures and code != 0:
        return f"the checks passed but the simulator exited {code}", []
    if failures and code == 0:
        return "the checks failed but the simulator exited 0", failures
    return None, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator wrapper, see tools/")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--tests", nargs="+", default=["partial", "workload", "alternate"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-s", type=int, default=600, help="wall-clock limit of each run")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="run with COPY in place of the RTL file RTL")
    parser.add_argument("--expect-hold-failure", type=int, metavar="GROUP",
                        help="self-test: pass only if every run fails on the hold check in GROUP and nothing else")
    parser.add_argument("--expect-band-failure", action="store_true",
                        help="self-test: pass only if every run ends with the bench passing and the band check "
                             "failing in some group, and nothing else failing")
    parser.add_argument("--expect-gate-failure", metavar="UNIT", choices=GATED_UNITS,
                        help="self-test: pass only if every run ends with the gate check failing in UNIT alone, "
                             "whatever the bench's verdict")
    parser.add_argument("--expect-marker-failure", action="store_true",
                        help="self-test: pass only if every run ends with the marker check failing in some segment, "
                             "whatever the bench's verdict")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((root / args.design).read_text())
    bench = design["bench"]

    # File list
    design_files = list(design["files"])
    for item in args.replace:
        original, _, copy = item.partition("=")
        if original not in design_files:
            fail(f"{original} is not an RTL file of {args.design}")
        if not Path(copy).is_file():
            fail(f"missing copy {copy}")
        if Path(copy).read_bytes() == (root / original).read_bytes():
            fail(f"{copy} is the same as {original}")
        design_files[design_files.index(original)] = copy
    sources = args.models + design_files + bench["files"] + CHECK_FILES
    missing = [name for name in sources if not (root / name).is_file()]
    if missing:
        fail(f"missing files {', '.join(missing)}")
    cells = set()
    for name in design_files:
        cells.update(re.findall(r"\b(\w+)_ASAP7_75t_(\w+)\b", (root / name).read_text()))
    files = out / "files.f"
    files.write_text("\n".join(str((root / name).resolve()) for name in
                               cell_models(args.cell_models, cells, out / "cells") + sources) + "\n")
    lanes = re.search(r"LANES_DEFAULT\s*=\s*(\d+)", (root / "rtl/ncm_pkg.sv").read_text())
    group_file = design_files[design["files"].index("rtl/ncm_group.sv")]
    segment = re.search(r"localparam int SEGMENT = (\d+);", (root / group_file).read_text())
    if not (lanes and segment):
        fail("the lane count or the segment size was not found in the RTL")
    copies = -(-int(lanes.group(1)) // int(segment.group(1)))
    log(f"RTL{' with ' + ', '.join(args.replace) if args.replace else ''}, {GROUPS} groups of {copies} segments")

    # One run per bench test
    simulate = shlex.split(args.simulate)
    results = []
    for test in args.tests:
        run_log = out / f"{test}.log"
        run_log.unlink(missing_ok=True)
        command = simulate + ["--files", str(files), "--top", bench["top"], "--log", str(run_log),
                              "--seed", str(args.seed), "--timeout-s", str(args.timeout_s), "--", f"+test={test}"]
        start = time.time()
        code = subprocess.run(command).returncode
        seconds = time.time() - start
        verdict, rows, bands, gates, messages = read_run(run_log)
        problem, failures = judge(code, args.timeout_s, verdict, rows, bands, gates, copies, run_log,
                                  bench_may_fail=args.expect_marker_failure or args.expect_gate_failure)

        print(f"  {test}: group segment  checked     idle  exposed     busy  stopped  stops  failures")
        for row in sorted(rows, key=lambda row: (row["group"], row["segment"])):
            print(f"  {test}: {row['group']:5d} {row['segment']:7d} {row['checked']:8d} {row['idle']:8d} "
                  f"{row['exposed']:8d} {row['busy']:8d} {row['stopped']:8d} {row['stops']:6d} "
                  f"{sum(row[kind] for kind in FAILURES):9d}")
        for band in sorted(bands, key=lambda band: band["group"]):
            print(f"  {test}: group {band['group']} band: {band['checked']} idle cycles checked, "
                  f"{band['band']} failures")
        for gate in sorted(gates, key=lambda gate: gate["unit"]):
            print(f"  {test}: {gate['unit']} gate: {gate['loads']} load cycles, {gate['closed']} closed cycles, "
                  f"{gate['resets']} reset cycles, {gate['gate']} failures")
        for message in messages[:6]:
            print(f"  {test}: {message}")
        passed = problem is None and not failures
        log(f"{test}: {'pass' if passed else 'FAIL'} ({problem or '; '.join(failures[:4]) or f'exit {code}'}, "
            f"{seconds:.0f} s)")
        results.append({"test": test, "exit": code, "seconds": round(seconds, 1), "verdict": verdict,
                        "problem": problem, "failures": failures, "passed": passed, "rows": rows, "bands": bands,
                        "gates": gates,
                        "log": str(run_log)})

    (out / "summary.json").write_text(json.dumps({"replace": args.replace, "seed": args.seed,
                                                   "results": results}, indent=2) + "\n")

    passed = sum(result["passed"] for result in results)
    print(f"LOADS {'PASS' if passed == len(results) else 'FAIL'}: {passed} passed, {len(results) - passed} failed")

    # Self-test: every run must end normally, with the bench passing and the hold check failing in the group
    if args.expect_hold_failure is not None:
        group = args.expect_hold_failure
        caught = [result for result in results if result["problem"] is None
                  and any(row["group"] == group and row["hold"] for row in result["rows"])
                  and not any(row["load"] or row["unknown"] or row["marker"] for row in result["rows"])
                  and not any(band["band"] for band in result["bands"])]
        log(f"self-test: the hold check failed in group {group} in {len(caught)} of {len(results)} runs")
        print(f"SELFTEST {'PASS' if len(caught) == len(results) else 'FAIL'}: {len(caught)} passed, "
              f"{len(results) - len(caught)} failed")
        sys.exit(0 if len(caught) == len(results) else 1)

    # Self-test: every run must end normally, with the bench passing and only the band check failing
    if args.expect_band_failure:
        caught = [result for result in results if result["problem"] is None
                  and result["verdict"].startswith("BENCH PASS")
                  and any(band["band"] for band in result["bands"])
                  and not any(row[kind] for row in result["rows"] for kind in FAILURES)]
        log(f"self-test: the band check failed in {len(caught)} of {len(results)} runs")
        print(f"SELFTEST {'PASS' if len(caught) == len(results) else 'FAIL'}: {len(caught)} passed, "
              f"{len(results) - len(caught)} failed")
        sys.exit(0 if len(caught) == len(results) else 1)

    # Self-test: every run must end with the unit's gate check failing, and no other unit's
    if args.expect_gate_failure:
        unit = args.expect_gate_failure
        caught = [result for result in results if result["problem"] is None
                  and any(gate["unit"] == unit and gate["gate"] for gate in result["gates"])
                  and not any(gate["unit"] != unit and gate["gate"] for gate in result["gates"])]
        log(f"self-test: the gate check failed in {unit} in {len(caught)} of {len(results)} runs")
        print(f"SELFTEST {'PASS' if len(caught) == len(results) else 'FAIL'}: {len(caught)} passed, "
              f"{len(results) - len(caught)} failed")
        sys.exit(0 if len(caught) == len(results) else 1)

    # Self-test: every run must count rows for all segments and see a stopped segment holding a marker
    if args.expect_marker_failure:
        caught = [result for result in results if result["problem"] is None
                  and any(row["marker"] for row in result["rows"])]
        log(f"self-test: the marker check failed in {len(caught)} of {len(results)} runs")
        print(f"SELFTEST {'PASS' if len(caught) == len(results) else 'FAIL'}: {len(caught)} passed, "
              f"{len(results) - len(caught)} failed")
        sys.exit(0 if len(caught) == len(results) else 1)

    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
