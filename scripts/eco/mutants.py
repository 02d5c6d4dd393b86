#!/usr/bin/env python3
"""Runs the patched bench on mutants of the DETECT change and of the core reset change. Each mutant is
a patch against the patched copy in build/eco/src, and it is caught when the bench fails there while
the design check passes. The unmutated copy runs first and must pass."""

import argparse
import json
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

LIMITS = "signoff/biwa_ncm.limits.toml"
ECO_CONFIG = Path("signoff/biwa_ncm_eco.toml")


def quoted(text):
    return json.dumps(text)


def write_config(path, design_json, eco):
    lines = [f"include = {quoted(LIMITS)}",
             f"name = {quoted(eco['name'])}",
             f"design = {quoted(str(design_json))}"]
    if "patience" in eco:
        lines.append(f"patience = {eco['patience']}")
    for macro in eco.get("macro", []):
        lines += ["", "[[macro]]"]
        for key, value in macro.items():
            if isinstance(value, list):
                value = "[" + ", ".join(quoted(item) for item in value) + "]"
            else:
                value = quoted(value)
            lines.append(f"{key} = {value}")
    path.write_text("\n".join(lines) + "\n")


def prepare(name, source, patch, out):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    copy = folder / "src"
    shutil.copytree(source, copy)
    (copy / "design.json").unlink()
    if patch is not None:
        with open(patch) as text:
            applied = subprocess.run(["patch", "-s", "-p1", "-d", str(copy)], stdin=text,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")

    # same design as eco-sources writes, with the scratch copy's paths
    design = json.loads((source / "design.json").read_text())
    old_prefix = str(source) + "/"
    new_prefix = str(copy) + "/"

    def moved(path):
        if not path.startswith(old_prefix):
            raise RuntimeError(f"{source}/design.json names {path}, outside the patched copy")
        return new_prefix + path[len(old_prefix):]

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design_json = copy / "design.json"
    design_json.write_text(json.dumps(design, indent=2) + "\n")
    return folder, design_json


def run_bench(folder, design_json, eco, jobs, limit_s):
    config = folder / "signoff.toml"
    write_config(config, design_json, eco)
    report_dir = folder / "signoff"
    log = folder / "signoff.log"
    command = ["signoff", "run", str(config), "--only", "design,bench", "--out", str(report_dir), "-j", str(jobs)]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit_s)
    except subprocess.TimeoutExpired:
        return {"error": f"no verdict within {limit_s} s ({log})"}
    seconds = time.monotonic() - start

    # Exit 1 is the verdict of a failed check. Any other code but 0 means the run itself broke.
    if finished.returncode not in (0, 1):
        return {"error": f"signoff exited with {finished.returncode} ({log})", "seconds": seconds}
    report_file = report_dir / "report.json"
    if not report_file.is_file():
        return {"error": f"no {report_file}", "seconds": seconds}
    try:
        checks = json.loads(report_file.read_text())["checks"]
        design = checks["design"]
        bench = checks["bench"]
    except (ValueError, KeyError, TypeError) as problem:
        return {"error": f"{report_file} can't be read: {problem!r}", "seconds": seconds}
    items = bench.get("items", [])
    failed = [item for item in items if item.get("status") != "pass"]

    # A run catches the mutant only by the bench's own verdict. A time-out, a crash or a failed build
    # item is a run that could not judge.
    caught = [item["name"] for item in failed if item.get("name", "").startswith("run/")
              and item.get("text", "").startswith("BENCH FAIL")]
    unjudged = [item for item in failed if item.get("name") not in caught]
    simulation = bench.get("figures", {}).get("rtl_simulation_s", {}).get("value")
    return {"design": design.get("status"), "bench": bench.get("status"), "failed": failed, "caught": caught,
            "unjudged": unjudged, "runs": sum(item.get("name", "").startswith("run/") for item in items),
            "seconds": seconds, "bench_s": bench.get("seconds") or 0.0, "simulation_s": simulation, "log": log}


def timing(result):
    text = f"bench {result['bench_s']:.0f} s"
    if result["simulation_s"] is not None:
        text += f", of which {result['simulation_s']:.0f} s simulation"
    return text


def listed(items):
    return "; ".join(f"{item.get('name')}: {item.get('text', '')[:160]}" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=Path("build/eco/src"), help="the patched copy")
    parser.add_argument("--cases", type=Path, default=Path("tests/cases/eco_mutants"), help="folder of mutant patches")
    parser.add_argument("--out", type=Path, default=Path("build/eco/mutants"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit-s", type=int, default=1800, help="time-out of one sign-off run")
    parser.add_argument("names", nargs="*", help="mutants to run, by patch name; default all")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    if not (arguments.source / "design.json").is_file():
        sys.exit(f"{arguments.source}/design.json is missing: run make eco-sources first")
    eco = tomllib.loads(ECO_CONFIG.read_text())
    patches = sorted(arguments.cases.glob("*.patch"))
    if arguments.names:
        patches = [arguments.cases / f"{name}.patch" for name in arguments.names]
    missing = [str(patch) for patch in patches if not patch.is_file()]
    if not patches or missing:
        sys.exit(f"no mutant patch to run: {' '.join(missing) or arguments.cases}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # unmutated copy
    folder, design_json = prepare("unmutated", arguments.source, None, arguments.out)
    result = run_bench(folder, design_json, eco, arguments.jobs, arguments.limit_s)
    if "error" in result:
        print(f"unmutated: {result['error']}")
        return 1
    if result["design"] != "pass" or result["bench"] != "pass" or result["failed"]:
        print(f"unmutated: design {result['design']}, bench {result['bench']} ({result['log']}) {listed(result['failed'])}")
        print("The bench must pass on the unmutated copy before any mutant is judged")
        return 1
    print(f"unmutated: bench passes all {result['runs']} runs ({timing(result)})")

    # mutants
    bad = 0
    for patch in patches:
        name = patch.stem
        try:
            folder, design_json = prepare(name, arguments.source, patch, arguments.out)
        except RuntimeError as problem:
            print(f"{name}: NOT JUDGED, {problem}")
            bad += 1
            continue
        result = run_bench(folder, design_json, eco, arguments.jobs, arguments.limit_s)
        if "error" in result:
            print(f"{name}: NOT JUDGED, {result['error']}")
            bad += 1
        elif result["design"] != "pass":
            print(f"{name}: NOT JUDGED, design check {result['design']} ({result['log']})")
            bad += 1
        elif result["bench"] == "fail" and result["caught"]:
            runs = ", ".join(run.removeprefix("run/") for run in result["caught"])
            print(f"{name}: caught by {runs} ({timing(result)})")
            if result["unjudged"]:
                print(f"  also failed, without the bench's verdict: {listed(result['unjudged'])}")
        elif result["bench"] == "pass" and not result["failed"]:
            print(f"{name}: SURVIVED ({timing(result)})")
            bad += 1
        else:
            print(f"{name}: NOT JUDGED, bench {result['bench']} ({result['log']}) {listed(result['unjudged'])}")
            bad += 1

    print(f"{len(patches) - bad} of {len(patches)} mutants caught")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
