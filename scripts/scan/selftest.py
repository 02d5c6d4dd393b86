#!/usr/bin/env python3
"""Self-test of the scan shift check: it must fail, for the expected reason, on broken inputs."""

import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

# Sibling modules, without bytecode in the source folder
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from break_chain import break_chain  # noqa: E402
from scan_netlist import read_chain_report  # noqa: E402


def run_check(check, netlist, report, folder):
    """Exit code, printed lines and result of one run of the check."""
    folder.mkdir(parents=True, exist_ok=True)
    command = check + ["--netlist", str(netlist), "--chains", str(report), "--out", str(folder)]
    with open(folder / "check.log", "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = (folder / "check.log").read_text().splitlines()
    result_path = folder / "result.json"
    result = json.loads(result_path.read_text()) if result_path.is_file() else None
    return code, lines, result


def other_chains_pass(result, chain):
    wrong = [line["chain"] for line in result["chains"]
             if line["chain"] != chain and (line["faults"] or line["load_mismatches"] or line["out_mismatches"])]
    return f"chains {wrong} failed too" if wrong else None


def broken_chain_reason(result, chain):
    """Fault of the broken chain's line, or why the result does not show one."""
    if not result["chains"]:
        return None, "the check simulated nothing: " + "; ".join(result["faults"])
    line = next((line for line in result["chains"] if line["chain"] == chain), None)
    if line is None:
        return None, f"no line for chain {chain}"
    return line, other_chains_pass(result, chain)


def expect_swap(result, change):
    # The flops between the two swapped inputs close into a loop of their own, which stays
    # unknown from the X start, and the chain is that much shorter.
    line, problem = broken_chain_reason(result, change["chain"])
    if problem:
        return problem
    loop = change["other"] - change["position"]
    if line["first_load_mismatch"] != change["position"]:
        return f"first wrong flop at {line['first_load_mismatch']}, not {change['position']}"
    if line["load_unknown"] != loop:
        return f"{line['load_unknown']} unknown flops, not the {loop} of the loop"
    if line.get("out_best_lag") != change["length"] - loop:
        return f"the output follows after {line.get('out_best_lag')} cycles, not {change['length'] - loop}"
    return None


def expect_tie(result, change):
    # Every flop from the tied input on holds a constant, and scan_out with them.
    line, problem = broken_chain_reason(result, change["chain"])
    if problem:
        return problem
    first = line["first_load_mismatch"]
    if first is None or first < change["position"]:
        return f"first wrong flop at {first}, not at or after {change['position']}"
    if line["load_unknown"] or not line["out_mismatches"]:
        return f"{line['load_unknown']} unknown flops and {line['out_mismatches']} wrong output bits"
    return None


def expect_fault(text):
    def check(result, change):
        if result["chains"]:
            return "the check simulated a report it should have refused"
        if not any(text in fault for fault in result["faults"]):
            return f"no fault names '{text}': " + "; ".join(result["faults"])
        return None
    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="build folder of the self-test")
    parser.add_argument("--check", required=True,
                        help="command of the check without --netlist, --chains and --out")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    check = shlex.split(args.check)
    chains, faults = read_chain_report(args.chains)
    if faults:
        print("\n".join(faults))
        print("SCAN SHIFT SELFTEST FAIL: the good report does not read")
        sys.exit(1)

    # Broken inputs
    # A swap in a core chain and a tie in the ring chain, so that both clocks are covered. The
    # reports lose a line at a chain's end (a flop in no chain), gain an unreadable one or are missing.
    core = 3
    middle = len(chains[core]) // 2
    ring = max(chains)
    report_lines = Path(args.chains).read_text().splitlines(keepends=True)
    last_of_five = f"5 {len(chains[5]) - 1} "
    cases = [
        ("swap", dict(mode="swap", chain=core, position=middle, other=middle + 3), expect_swap),
        ("tie", dict(mode="tie", chain=ring, position=min(20, len(chains[ring]) - 1)), expect_tie),
        ("report_short", [line for line in report_lines if not line.startswith(last_of_five)],
         expect_fault(f"the scan flop {chains[5][-1]} is in no chain")),
        ("report_garbled", report_lines[:100] + ["2 17\n"] + report_lines[100:], expect_fault("line not parsed")),
        ("report_missing", None, expect_fault("is missing")),
    ]

    failed = 0
    for name, setting, expect in cases:
        folder = out / name
        netlist, report, change = Path(args.netlist), Path(args.chains), None
        if isinstance(setting, dict):
            netlist = folder / "biwa_ncm.v"
            change = break_chain(args.netlist, args.chains, netlist, **setting)
            print(f"selftest {name}: {change['about']}", flush=True)
        elif setting is None:
            report = folder / "no_such_report.txt"
        else:
            folder.mkdir(parents=True, exist_ok=True)
            report = folder / "scan_chains.txt"
            report.write_text("".join(setting))
        code, lines, result = run_check(check, netlist, report, folder)

        if code == 0:
            problem = "the check passed"
        elif not lines or lines[-1] != "SCAN SHIFT FAIL":
            problem = f"the check ended with exit {code} and no verdict, see {folder / 'check.log'}"
        elif result is None:
            problem = "the check wrote no result"
        else:
            problem = expect(result, change)
        for line in lines:
            if line.startswith("chain ") or line.startswith("scan: error"):
                print(f"  {line}")
        if problem:
            failed += 1
            print(f"selftest {name}: FAIL, {problem}", flush=True)
        else:
            print(f"selftest {name}: the check failed for the expected reason", flush=True)

    print(f"{len(cases) - failed} passed, {failed} failed")
    print("SCAN SHIFT SELFTEST " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
