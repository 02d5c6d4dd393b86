#!/usr/bin/env python3
"""Proofs that surviving mutants change no top port, each on a patched copy of the RTL."""

import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

PATCHES = Path("tests/cases/mutants")

# The unpatched copy goes first. It must be proved equal, else no verdict on a mutant means anything.
CONTROL = "unchanged"

# exit codes of the proof command
EQUAL = 0
DIFFERENT = 1


def log(text):
    print(f"mutants: {text}", flush=True)


def mutate(name, files, out):
    """A copy of the design's sources with the mutant's patch applied, or unpatched for the control."""
    copy = out / "mutated"
    shutil.rmtree(copy, ignore_errors=True)
    for source in files:
        target = copy / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    if name == CONTROL:
        return copy, None
    patch = PATCHES / f"{name}.patch"
    if not patch.is_file():
        return None, f"no patch {patch}"
    applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(copy),
                              "-i", str(patch.resolve())], capture_output=True, text=True)
    (out / "patch.log").write_text(applied.stdout + applied.stderr)
    if applied.returncode != 0 or "FAILED" in applied.stdout or "fuzz" in applied.stdout:
        return None, f"{patch} does not apply cleanly to the RTL (see {out / 'patch.log'})"
    if all((copy / source).read_bytes() == Path(source).read_bytes() for source in files):
        return None, f"{patch} changes no source file"
    return copy, None


def prove(name, args, files):
    out = Path(args.out) / name
    out.mkdir(parents=True, exist_ok=True)
    copy, problem = mutate(name, files, out)
    if problem:
        return {"name": name, "code": None, "seconds": 0, "verdict": problem}
    command = shlex.split(args.prove) + [
        "--original", ".", "--mutated", str(copy), "--work", str(out / "proof"),
        "--files", " ".join(files), "--libs", args.libs, "--timeout-s", str(args.timeout_s)]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    start = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout_s + 900)
        code, text = run.returncode, (run.stdout + run.stderr).strip()
    except subprocess.TimeoutExpired:
        code, text = None, f"stopped after {args.timeout_s + 900} s"
    (out / "prove.log").write_text(text + "\n")
    lines = text.splitlines()
    return {"name": name, "code": code, "seconds": round(time.time() - start),
            "verdict": lines[-1] if lines else "no output"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prove", required=True, help="proof command (tools/mutant_prove.sh)")
    parser.add_argument("--libs", required=True, help="cell and macro libraries, separated by blanks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout-s", type=int, default=1800)
    parser.add_argument("--expect-difference", action="store_true",
                        help="self-test: each mutant must be shown to change a port")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    files = json.load(open("design.json"))["files"]
    wanted = DIFFERENT if args.expect_difference else EQUAL
    results = []
    for name in [CONTROL] + args.names:
        log(f"{name} ...")
        result = prove(name, args, files)
        result["pass"] = result["code"] == (EQUAL if name == CONTROL else wanted)
        results.append(result)
        log(f"{name}: exit {result['code']}, {result['seconds']} s: {result['verdict']}")
        if name == CONTROL and not result["pass"]:
            log("the unchanged copy was not proved equal to the original, so no mutant is tried")
            break

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = [f"{'mutant':34} {'exit':>4} {'s':>6}  result"]
    for result in results:
        if result["name"] == CONTROL:
            word = "PROVED" if result["pass"] else "NOT PROVED"
        elif args.expect_difference:
            word = "DIFFERS" if result["pass"] else "NOT SHOWN TO DIFFER"
        else:
            word = "PROVED" if result["pass"] else "NOT PROVED"
        rows.append(f"{result['name']:34} {str(result['code']):>4} {result['seconds']:>6}  {word}: {result['verdict']}")
    (out / "results.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))

    missed = [result["name"] for result in results if not result["pass"]]
    missed += [name for name in args.names if name not in [result["name"] for result in results]]
    if missed:
        print(f"MUTANT PROOFS FAIL: {len(missed)} of {len(args.names) + 1}: {', '.join(missed)}")
        sys.exit(1)
    print(f"MUTANT PROOFS PASS: {len(results)} of {len(results)}, the unchanged copy among them")


if __name__ == "__main__":
    main()
