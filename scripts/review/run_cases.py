#!/usr/bin/env python3
"""Directed cases of the design review of the changed specification sections, on the RTL or, for the
self-test, on faulty copies of it that must fail."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "loads"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_loads import cell_models  # noqa: E402
from mutate import MUTATIONS  # noqa: E402

BENCH_CHECKS = ["tb/loads/ncm_loads_check.sv", "tb/review/ncm_arm_check.sv"]
GROUPS = 4

# name: (top, extra files, plusargs, finding rows)
CASES = {
    "review_segments": ("tb_biwa_ncm", "bench", ["+test=review_segments"], "1, 2"),
    "review_core_reset": ("tb_biwa_ncm", "bench", ["+test=review_core_reset"], "6"),
    "flag": ("tb_review_ring", ["tb/review/tb_review_ring.sv"], ["+case=flag"], "3, 5"),
    "core": ("tb_review_ring", ["tb/review/tb_review_ring.sv"], ["+case=core"], "5"),
    "ring_fall": ("tb_review_ring", ["tb/review/tb_review_ring.sv"], ["+case=ring_fall"], "3, 5"),
    "spacing": ("tb_review_ring", ["tb/review/tb_review_ring.sv"], ["+case=spacing"], "9"),
    "power_core_first": ("tb_review_ring", ["tb/review/tb_review_ring.sv"], ["+case=power_core_first"], "4"),
    "power_ring_first": ("tb_review_ring", ["tb/review/tb_review_ring.sv"], ["+case=power_ring_first"], "4"),
    "span": ("tb_review_span", ["tb/review/tb_review_span.sv"], [], "7"),
}

# Self-test: (case, mutation or None for a bad input, message that the failure must contain)
SELFTESTS = [
    ("review_segments", "lane_hold", "REVIEW ARM: lane"),
    ("review_core_reset", "marker_reset", "LOADS MARKER:"),
    ("flag", "flag_from_reset", "release flag up at e_r + 0"),
    ("spacing", "busy_request", "cycles apart: 2 writes"),
    ("span", "span_full", "REVIEW SPAN: N = 36, segment 4 loads 41"),
    ("power_ring_late", None, "ring_rst_n was not asserted before rst_n was released"),
]

ARM_ROW = re.compile(r"^REVIEW ARM: \S+ (\d+) first markers, (\d+) last markers without a window, "
                     r"(\d+) arm failures, (\d+) drop failures$")
LOADS_ROW = re.compile(r"^LOADS: .* (\d+) hold failures, (\d+) load failures, (\d+) unknown, "
                       r"\d+ stopped, \d+ stops, (\d+) marker failures$")


def log(text):
    print(f"review: {text}", flush=True)


def judge(case, code, text):
    """Problems that keep a run from counting, then the failures of its checks."""
    lines = text.splitlines()
    if code == 124:
        return "time-out", []
    failures = [line for line in lines if line.startswith("REVIEW FAIL") or re.search(r"REVIEW (ARM|DROP): lane|"
                r"REVIEW DROP:|LOADS (HOLD|LOAD|ENABLE|MARKER):|REVIEW SPAN:", line)]
    if CASES.get(case, ("", []))[1] == "bench":
        verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
        if not verdicts:
            return f"no verdict from the bench (simulator exit {code})", failures
        arms = [ARM_ROW.match(line) for line in lines if ARM_ROW.match(line)]
        loads = [LOADS_ROW.match(line) for line in lines if LOADS_ROW.match(line)]
        if len(arms) != GROUPS or not loads:
            return f"{len(arms)} arming rows and {len(loads)} segment rows (simulator exit {code})", failures
        if verdicts[-1].startswith("BENCH FAIL"):
            failures.append(verdicts[-1])
        for match in arms:
            if int(match.group(1)) == 0:
                failures.append("a group saw no first marker")
            if int(match.group(3)) or int(match.group(4)):
                failures.append(match.group(0))
        for match in loads:
            if any(int(value) for value in match.groups()):
                failures.append(match.group(0))
        if case == "review_segments" and not any(int(match.group(2)) for match in arms):
            failures.append("no last marker reached an unarmed lane, so a stray done could not have been seen")
        if code != 0 and not failures:
            return f"the checks passed but the simulator exited {code}", failures
        return None, failures
    verdicts = [line for line in lines if line.startswith("REVIEW PASS") or re.match(r"REVIEW FAIL: \S+, ", line)]
    if not verdicts:
        return f"no verdict (simulator exit {code}, last line '{lines[-1] if lines else ''}')", failures
    if code != 0:
        return f"simulator exit {code}", failures
    return None, failures


def run_case(case, out, args, design, replace=None):
    top, extra, plusargs, _ = CASES[case] if case in CASES else ("tb_review_ring", ["tb/review/tb_review_ring.sv"],
                                                                 [f"+case={case}"], "4")
    root = Path.cwd()
    design_files = list(design["files"])
    if replace:
        original, copy = replace
        design_files[design_files.index(original)] = str(copy)
    bench = design["bench"]["files"] + BENCH_CHECKS if extra == "bench" else extra
    sources = args.models + design_files + bench
    missing = [name for name in sources if not (root / name).is_file()]
    if missing:
        return f"missing files {', '.join(missing)}", [], 0.0
    cells = set()
    for name in design_files:
        cells.update(re.findall(r"\b(\w+)_ASAP7_75t_(\w+)\b", (root / name).read_text()))
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("\n".join(str((root / name).resolve()) for name in
                               cell_models(args.cell_models, cells, out / "cells") + sources) + "\n")
    run_log = out / "run.log"
    run_log.unlink(missing_ok=True)
    command = shlex.split(args.simulate) + ["--files", str(files), "--top", top, "--log", str(run_log),
                                            "--seed", "1", "--timeout-s", str(args.timeout_s), "--"] + plusargs
    start = time.time()
    code = subprocess.run(command).returncode
    seconds = time.time() - start
    text = run_log.read_text(errors="replace") if run_log.is_file() else ""
    problem, failures = judge(case, code, text)
    for line in text.splitlines():
        if re.match(r"REVIEW (FLAG|CORE|RING|SPACING|POWER|BAND|PASS)|tb_biwa_ncm: review", line):
            print(f"  {case}: {line}")
    return problem, failures, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator wrapper, see tools/")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--timeout-s", type=int, default=300)
    parser.add_argument("--selftest", action="store_true", help="run the faulty copies, each of which must fail")
    args = parser.parse_args()

    out = Path(args.out)
    design = json.loads(Path(args.design).read_text())
    results = []

    if not args.selftest:
        for case in CASES:
            problem, failures, seconds = run_case(case, out / case, args, design)
            passed = problem is None and not failures
            log(f"{case} (rows {CASES[case][3]}): {'pass' if passed else 'FAIL'} "
                f"({problem or '; '.join(failures[:3]) or 'all checks held'}, {seconds:.0f} s)")
            results.append({"case": case, "passed": passed, "problem": problem, "failures": failures[:10],
                            "seconds": round(seconds, 1)})
        passed = sum(result["passed"] for result in results)
        print(f"REVIEW CASES {'PASS' if passed == len(results) else 'FAIL'}: {passed} passed, "
              f"{len(results) - passed} failed")
    else:
        for case, mutation, expected in SELFTESTS:
            folder = out / f"{case}_{mutation or 'input'}"
            replace = None
            if mutation:
                source = MUTATIONS[mutation][0]
                copy = folder / "rtl" / Path(source).name
                made = subprocess.run([sys.executable, str(Path(__file__).resolve().parent / "mutate.py"),
                                       "--mutation", mutation, "--out", str(copy)]).returncode
                if made != 0:
                    log(f"{case} with {mutation}: the faulty copy was not made")
                    results.append({"case": case, "mutation": mutation, "passed": False})
                    continue
                replace = (source, copy)
            problem, failures, seconds = run_case(case, folder, args, design, replace)
            caught = problem is None and any(expected in line for line in failures)
            log(f"{case} with {mutation or 'a late ring reset'}: {'failed as it must' if caught else 'NOT CAUGHT'} "
                f"({problem or '; '.join(failures[:2]) or 'no failure'}, {seconds:.0f} s)")
            results.append({"case": case, "mutation": mutation, "passed": caught, "problem": problem,
                            "failures": failures[:10]})
        passed = sum(result["passed"] for result in results)
        print(f"SELFTEST {'PASS' if passed == len(results) else 'FAIL'}: {passed} caught, "
              f"{len(results) - passed} not caught")

    (out / "summary.json").write_text(json.dumps(results, indent=2) + "\n")
    sys.exit(0 if all(result["passed"] for result in results) else 1)


if __name__ == "__main__":
    main()
