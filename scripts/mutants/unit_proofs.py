#!/usr/bin/env python3
"""Mutant proofs unit by unit: a patched module against the original, at the module's ports.

Each case names a patch under tests/cases/mutants, the module that it changes and the sources of
that module's subtree. Yosys builds a miter of the two copies from a start of zeros, with every
input free in every cycle (reset and abort among them) and the clock gates taken as enables. A
bounded search looks for a run in which an output differs, and ABC's property-directed
reachability then proves that none exists or finds one.
"""

import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

CASES = Path("tests/cases/mutants/unit_proofs.toml")
CLOCK_GATE_STUB = Path("tests/cases/mutants/clock_gate_stub.sv")

# The kit's clock gates stay as empty cells through the miter, and gates_to_enables.py then turns
# each into an enable of the registers behind it, so that every register runs on one clock.
MITER_SCRIPT = """\
read_slang {defines} --top {top} {golden} {stub}
hierarchy -top {top}
proc
flatten
{cut}rename {top} golden
design -stash stash_golden
read_slang {defines} --top {top} {mutated} {stub}
hierarchy -top {top}
proc
flatten
{cut}rename {top} mutated
design -stash stash_mutated
design -copy-from stash_golden -as golden golden
design -copy-from stash_mutated -as mutated mutated
memory -nomap
memory_map
opt -fast
setundef -zero
opt_clean
miter -equiv -flatten golden mutated miter
hierarchy -top miter
opt -fast
async2sync
dffunmap
opt_clean
write_json miter_gated.json
"""

AIGER_SCRIPT = """\
read_json miter.json
hierarchy -top miter
setundef -undriven -zero
setundef -zero -init
dffunmap
techmap
dffunmap
opt_clean
aigmap
opt_clean
write_aiger -zinit -map miter.map miter.aig
"""

# A bounded search first, which finds a short difference far sooner than the proof does
SEARCH_SCRIPT = "read_aiger miter.aig; strash; bmc3 -F {frames} -T {limit}"
ABC_SCRIPT = "read_aiger miter.aig; print_stats; strash; scleanup; &get; &lcorr; &scl; &scorr; &put; print_stats; pdr -T {limit}"

PROVED = re.compile(r"^Property proved\.", re.M)
DIFFERS = re.compile(r"was asserted in frame (\d+)")


def log(text):
    sys.stdout.write(f"unit proofs: {text}\n")
    sys.stdout.flush()


def build(case, out):
    """The golden and patched sources and the miter, or a reason why there is none."""
    shutil.rmtree(out, ignore_errors=True)
    (out / "golden").mkdir(parents=True)
    (out / "mutated").mkdir()
    for source in case["files"]:
        shutil.copy2(source, out / "golden" / Path(source).name)
        target = out / "mutated" / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)

    patch = Path(case["patch"])
    if not patch.is_file():
        return f"no patch {patch}"
    applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                              "-d", str(out / "mutated"), "-i", str(patch.resolve())],
                             capture_output=True, text=True)
    (out / "patch.log").write_text(applied.stdout + applied.stderr)
    if applied.returncode != 0 or "FAILED" in applied.stdout or "fuzz" in applied.stdout:
        return f"{patch} does not apply cleanly (see {out / 'patch.log'})"

    if all((out / "mutated" / source).read_bytes() == Path(source).read_bytes() for source in case["files"]):
        return f"{patch} changes no source file"

    top = case["top"]
    golden = " ".join(f"golden/{Path(source).name}" for source in case["files"])
    mutated = " ".join(f"mutated/{source}" for source in case["files"])
    stub = out / CLOCK_GATE_STUB.name
    shutil.copy2(CLOCK_GATE_STUB, stub)
    defines = " ".join(f"-G {key}={value}" for key, value in case.get("parameters", {}).items())
    # A cut compares named inner signals as outputs and takes outputs that only they feed off the miter
    cut = ""
    if case.get("cut"):
        cut += "expose " + " ".join(f"w:{name}" for name in case["cut"]) + "\n"
    if case.get("uncompared"):
        cut += "delete -port " + " ".join(f"w:{name}" for name in case["uncompared"]) + "\n"
    (out / "miter.ys").write_text(MITER_SCRIPT.format(defines=defines, top=top, golden=golden,
                                                      mutated=mutated, stub=stub.name, cut=cut))
    (out / "aiger.ys").write_text(AIGER_SCRIPT)
    steps = [["yosys", "-q", "-l", "miter.log", "miter.ys"],
             [sys.executable, str(Path(__file__).parent.resolve() / "gates_to_enables.py"),
              "miter_gated.json", "miter.json", "miter"]
             + [f"{name}={value}" for name, value in case.get("constants", {}).items()]
             + [f"{name}:{cycles}" for name, cycles in case.get("least_cycles", {}).items()],
             ["yosys", "-q", "-l", "aiger.log", "aiger.ys"]]
    for step in steps:
        done = subprocess.run(step, cwd=out, capture_output=True, text=True)
        (out / "steps.log").open("a").write(" ".join(step) + "\n" + done.stdout + done.stderr)
        if done.returncode != 0:
            return f"the miter was not built: {' '.join(step[:2])} failed (see {out / 'steps.log'})"
    if not (out / "miter.aig").is_file():
        return f"the miter was not written (see {out / 'steps.log'})"
    return None


def prove(name, case, args):
    out = Path(args.out) / name
    start = time.time()
    problem = build(case, out)
    if problem:
        return {"name": name, "verdict": "error", "detail": problem, "seconds": round(time.time() - start)}

    text = ""
    limit_s = max(args.limit_s, case.get("limit_s", 0))
    for script in (SEARCH_SCRIPT.format(frames=args.search_frames, limit=args.search_s),
                   ABC_SCRIPT.format(limit=limit_s)):
        command = ["yosys-abc", "-c", script]
        (out / "abc.cmd").open("a").write(" ".join(command) + "\n")
        try:
            run = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=limit_s + 300)
            text += run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            text += f"stopped after {limit_s + 300} s\n"
        if DIFFERS.search(text):
            break
    (out / "abc.log").write_text(text)
    seconds = round(time.time() - start)

    differs = DIFFERS.search(text)
    if PROVED.search(text):
        return {"name": name, "verdict": "equal", "detail": "no output differs in any run", "seconds": seconds}
    if differs:
        return {"name": name, "verdict": "differs", "detail": f"an output differs in cycle {differs.group(1)}",
                "seconds": seconds}
    last = [line for line in text.splitlines() if line.strip()]
    return {"name": name, "verdict": "undecided", "detail": last[-1][:120] if last else "no output",
            "seconds": seconds}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-s", type=int, default=1800, help="time for each proof")
    parser.add_argument("--search-frames", type=int, default=30, help="depth of the bounded search")
    parser.add_argument("--search-s", type=int, default=120, help="time for the bounded search")
    parser.add_argument("--selftest", action="store_true",
                        help="run the self-test cases instead: patches that change an output, which must be shown "
                             "to differ, and controls that change none, which must be proved equal")
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side, one thread each")
    parser.add_argument("names", nargs="*", help="cases to run (default: all of the kind)")
    args = parser.parse_args()

    cases = tomllib.loads(CASES.read_text())["case"]
    chosen = {name: case for name, case in cases.items()
              if ("selftest" in case) == args.selftest and (not args.names or name in args.names)}
    unknown = [name for name in args.names if name not in cases]
    if unknown or not chosen:
        log(f"no such case: {', '.join(unknown) or 'none chosen'}")
        sys.exit(2)

    def wanted(case):
        return case.get("selftest", "equal")

    def run(item):
        name, case = item
        log(f"{name} ({case['top']}) ...")
        result = prove(name, case, args)
        result["pass"] = result["verdict"] == wanted(case)
        result["wanted"] = wanted(case)
        log(f"{name}: {result['verdict']} after {result['seconds']} s, {result['detail']}")
        return result

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run, chosen.items()))

    rows = [f"{'case':28} {'s':>6}  {'wanted':8} {'verdict':10} detail"]
    rows += [f"{result['name']:28} {result['seconds']:>6}  {result['wanted']:8} {result['verdict']:10} "
             f"{result['detail']}" for result in results]
    Path(args.out).mkdir(parents=True, exist_ok=True)
    (Path(args.out) / "results.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))

    missed = [result["name"] for result in results if not result["pass"]]
    kind = "UNIT PROOF SELFTEST" if args.selftest else "UNIT PROOFS"
    if missed:
        print(f"{kind} FAIL: {len(missed)} of {len(results)} not as expected: {', '.join(missed)}")
        sys.exit(1)
    print(f"{kind} PASS: {len(results)} of {len(results)} as expected")


if __name__ == "__main__":
    main()
