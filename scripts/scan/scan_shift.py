#!/usr/bin/env python3
"""Scan shift check of a gate-level netlist against its chain report."""

import argparse
import json
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

# Sibling modules, without bytecode in the source folder
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import Netlist, NetlistError, read_chain_report  # noqa: E402

# The testbench drives these two clocks, in this order
CLOCKS = ["clk", "ring_clk"]
BENCH_TOP = "tb"


def log(text):
    print(f"scan: {text}", flush=True)


def verdict(passed, result, out):
    result["verdict"] = "pass" if passed else "fail"
    (out / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL", flush=True)
    sys.exit(0 if passed else 1)


def give_up(faults, result, out):
    for fault in faults:
        print(f"scan: error: {fault}", flush=True)
    result["faults"] = faults
    verdict(False, result, out)


def escaped(name):
    return "\\" + name + " "


# Files for the simulator

def cell_models(kit_folder, flavours, folder):
    """Copies of the kit's RVT cell models under each flavour's cell names."""
    sources = sorted(Path(kit_folder).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise FileNotFoundError(f"no RVT cell models in {kit_folder}")
    text = "".join(source.read_text() for source in sources)
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in flavours:
        path = folder / f"asap7_cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(path)
    return files


def write_package(path, chains, clock_of, cycles, patterns):
    width = max(cycles)
    lengths = ", ".join(str(len(chains[chain])) for chain in sorted(chains))
    clocks = ", ".join(str(clock_of[chain]) for chain in sorted(chains))
    words = ",\n    ".join(f"{width}'h{patterns[chain]:0{(width + 3) // 4}x}" for chain in sorted(chains))
    path.write_text(
        "package scan_shift_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int CLOCKS = {len(cycles)};\n"
        f"  localparam int MAX_LENGTH = {max(len(flops) for flops in chains.values())};\n"
        f"  localparam int MAX_CYCLES = {width};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam int CLOCK [CHAINS] = '{{{clocks}}};\n"
        f"  localparam int CYCLES [CLOCKS] = '{{{', '.join(str(count) for count in cycles)}}};\n"
        f"  localparam logic [MAX_CYCLES-1:0] PATTERN [CHAINS] = '{{\n    {words}}};\n"
        "endpackage\n")


def write_probe(path, chains):
    """QN of every chain flop by hierarchical name, position p at bit p."""
    longest = max(len(flops) for flops in chains.values())
    lines = ["module scan_probe (", f"  output logic [{len(chains) - 1}:0][{longest - 1}:0] qn", ");"]
    for chain in sorted(chains):
        flops = chains[chain]
        for position, name in enumerate(flops):
            lines.append(f"  assign qn[{chain}][{position}] = {BENCH_TOP}.dut.{escaped(name)}.QN;")
        if len(flops) < longest:
            lines.append(f"  assign qn[{chain}][{longest - 1}:{len(flops)}] = '0;")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def simulate(command, files, log_path, seed, threads, timeout):
    """Exit code of the simulator, or None after a time-out."""
    full = command + ["--files", str(files), "--top", BENCH_TOP, "--log", str(log_path),
                      "--seed", str(seed), "--threads", str(threads)]
    process = subprocess.Popen(full, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=10)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        return None


# Judging the bench's lines

def bits(text):
    """Value and unknown mask of a %b string, bit 0 last."""
    value = int(re.sub(r"[^1]", "0", text), 2)
    unknown = int(re.sub(r"[^0]", "1", re.sub(r"[01]", "0", text)), 2)
    return value, unknown


def ones(number):
    return bin(number).count("1")


def best_lag(seen, unknown, pattern, cycles, length):
    """Latency and polarity under which scan_out best follows the pattern, for the diagnosis."""
    best = None
    for lag in range(0, cycles):
        window = cycles - lag
        if window < min(64, length):
            break
        mask = ((1 << window) - 1) & ~(unknown >> lag)
        if not mask:
            continue
        differ = ((seen >> lag) ^ pattern) & mask
        for inverted in (False, True):
            wrong = ones(differ ^ mask if inverted else differ)
            share = wrong / ones(mask)
            if best is None or share < best[0]:
                best = (share, lag, inverted)
    return best


def judge(chain, flops, clock, cycles, pattern, load, out):
    """Mismatches of one chain: its load after exactly L shifts and its output from cycle L on."""
    length = len(flops)
    line = {"chain": chain, "clock": CLOCKS[clock], "length": length, "faults": []}

    # Load: position p holds the bit taken p + 1 cycles before, inverted where p is even
    value, unknown = bits(load[-length:]) if load is not None else (0, (1 << length) - 1)
    load_wrong = []
    for position in range(length):
        expected = ((pattern >> (length - 1 - position)) & 1) ^ (position % 2 == 0)
        if (unknown >> position) & 1 or ((value >> position) & 1) != expected:
            load_wrong.append(position)
    line["load_checked"] = length
    line["load_mismatches"] = len(load_wrong)
    line["load_unknown"] = ones(unknown)
    line["first_load_mismatch"] = load_wrong[0] if load_wrong else None
    if load is None:
        line["faults"].append("the bench printed no load")
    elif load_wrong:
        first = load_wrong[0]
        line["faults"].append(f"{len(load_wrong)} of {length} flops hold a wrong bit after {length} shifts "
                              f"({ones(unknown)} unknown), the first at position {first} ({flops[first]})")

    # Output: the bit driven before edge t is strobed before edge t + L, unchanged
    checked = cycles - length
    line["out_checked"] = checked
    if out is None:
        line["out_mismatches"] = checked
        line["out_unknown"] = checked
        line["faults"].append("the bench printed no output")
        return line
    seen, unknown = bits(out[-cycles:])
    window = ((1 << checked) - 1)
    expected = pattern & window
    wrong_mask = (((seen >> length) ^ expected) | (unknown >> length)) & window
    line["out_mismatches"] = ones(wrong_mask)
    line["out_unknown"] = ones((unknown >> length) & window)
    if wrong_mask:
        first = (wrong_mask & -wrong_mask).bit_length() - 1
        text = (f"scan_out[{chain}] differs in {ones(wrong_mask)} of {checked} cycles "
                f"({line['out_unknown']} unknown), the first at cycle {length + first}")
        best = best_lag(seen, unknown, pattern, cycles, length)
        if best and best[0] == 0:
            text += f"; it follows scan_in[{chain}] after {best[1]} cycles{', inverted' if best[2] else ''}"
        line["faults"].append(text)
        line["out_best_lag"] = best[1] if best else None
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report: chain, position, instance")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulate", required=True, help="simulator wrapper, see tools/")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--top", default="biwa_ncm")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("result.json", "sim.log"):
        (out / stale).unlink(missing_ok=True)
    result = {"netlist": args.netlist, "chains_report": args.chains, "seed": args.seed, "chains": [],
              "faults": []}
    start = time.time()

    # Report and netlist
    chains, faults = read_chain_report(args.chains)
    if faults:
        give_up(faults, result, out)
    if not Path(args.netlist).is_file():
        give_up([f"the netlist {args.netlist} is missing"], result, out)
    try:
        netlist = Netlist(args.netlist, args.top)
    except NetlistError as error:
        give_up([str(error)], result, out)
    log(f"read {len(netlist.instances)} cells in {time.time() - start:.0f} s")

    # Every scan flop in exactly one chain
    flops = {flop.name: flop for flop in netlist.scan_flops()}
    places = {}
    for chain, names in chains.items():
        for position, name in enumerate(names):
            places.setdefault(name, []).append((chain, position))
    for name, where in sorted(places.items()):
        if len(where) > 1:
            faults.append(f"{name} stands in the report {len(where)} times: "
                          + ", ".join(f"chain {chain} position {position}" for chain, position in where))
        if name not in flops:
            kind = netlist.by_name[name].kind if name in netlist.by_name else None
            faults.append(f"{name} (chain {where[0][0]} position {where[0][1]}) is "
                          + (f"a {kind}, not a scan flop" if kind else "not in the netlist"))
    missing = sorted(set(flops) - set(places))
    for name in missing[:20]:
        faults.append(f"the scan flop {name} is in no chain")
    if len(missing) > 20:
        faults.append(f"{len(missing) - 20} more scan flops are in no chain")
    result["scan_flops"] = len(flops)
    result["chained_flops"] = sum(len(names) for names in chains.values())
    plain_flops = Counter(instance.kind for instance in netlist.instances
                          if re.match(r"^(DFF|DHL|DLL)", instance.kind))
    result["flops_without_scan"] = sum(plain_flops.values())
    log(f"{len(flops)} scan flops in the netlist, {result['chained_flops']} in {len(chains)} chains of the report, "
        f"{sum(plain_flops.values())} other flops and latches outside them"
        + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(plain_flops.items()))})" if plain_flops else ""))

    # Ports and clocks of each chain
    for port in ("scan_in", "scan_out"):
        width = netlist.ports.get(port, (None, None))[1]
        if width is None or sorted(chains) != list(range(width[0] - width[1] + 1)):
            faults.append(f"the chains {sorted(chains)} do not match the bits of {port}")
    clock_of = {}
    roots = netlist.clock_roots([flops[name] for name in places if name in flops])
    for chain, names in sorted(chains.items()):
        found = {roots.get(name) for name in names if name in flops}
        if len(found) != 1 or None in found:
            shown = ", ".join(sorted(f"{root[0]} {'rising' if root[1] else 'falling'}" if root else "no port"
                                     for root in found))
            faults.append(f"chain {chain} is not clocked by one port's rising edge ({shown})")
            continue
        port, rising = found.pop()
        if not rising or port not in CLOCKS:
            faults.append(f"chain {chain} is clocked by the {'rising' if rising else 'falling'} edge of {port}")
            continue
        clock_of[chain] = CLOCKS.index(port)
    if faults:
        give_up(faults, result, out)

    # Pattern: two chain lengths of bits, so that the load is followed by a whole chain of output
    cycles = [2 * max([len(names) for chain, names in chains.items() if clock_of[chain] == clock] or [0])
              for clock in range(len(CLOCKS))]
    generator = random.Random(args.seed)
    patterns = {chain: generator.getrandbits(cycles[clock_of[chain]]) for chain in sorted(chains)}

    # Simulation
    try:
        cells = cell_models(args.cell_models, netlist.flavours(), out / "cells")
    except FileNotFoundError as error:
        give_up([str(error)], result, out)
    package = out / "scan_shift_pkg.sv"
    probe = out / "scan_probe.sv"
    write_package(package, chains, clock_of, cycles, patterns)
    write_probe(probe, chains)
    files = out / "files.f"
    sources = cells + [Path(model) for model in args.models] + [Path(args.netlist), package, probe,
                                                                 Path(args.testbench)]
    missing_sources = [str(source) for source in sources if not source.is_file()]
    if missing_sources:
        give_up([f"missing file {name}" for name in missing_sources], result, out)
    files.write_text("\n".join(str(source.resolve()) for source in sources) + "\n")

    sim_log = out / "sim.log"
    log(f"simulating {sum(cycles)} shift cycles, log {sim_log}")
    sim_start = time.time()
    code = simulate(shlex.split(args.simulate), files, sim_log, args.seed, args.threads, args.timeout)
    result["simulation_s"] = round(time.time() - sim_start, 1)
    text = sim_log.read_text(errors="replace") if sim_log.is_file() else ""
    if code is None:
        give_up([f"the simulation timed out after {args.timeout} s, see {sim_log}"], result, out)
    if code != 0 or not re.search(r"^SCAN SHIFT DONE$", text, re.M):
        tail = "\n".join(text.strip().splitlines()[-10:])
        give_up([f"the simulation ended with exit {code} before the bench finished, see {sim_log}"
                 + (f", which ends:\n{tail}" if tail else "")], result, out)
    log(f"simulation took {result['simulation_s']:.0f} s")

    loads = {}
    outputs = {}
    for kind, chain, count, value in re.findall(r"^(LOAD|OUT) (\d+) (\d+) ([01xXzZ]+)$", text, re.M):
        chain, count = int(chain), int(count)
        target = loads if kind == "LOAD" else outputs
        if chain in target:
            faults.append(f"the bench printed {kind} twice for chain {chain}")
        expected_count = len(chains[chain]) if kind == "LOAD" else cycles[clock_of[chain]]
        if count != expected_count:
            faults.append(f"the bench printed {kind} for chain {chain} after {count} cycles, not {expected_count}")
        target[chain] = value

    # Verdict per chain
    passed = not faults
    for chain in sorted(chains):
        line = judge(chain, chains[chain], clock_of[chain], cycles[clock_of[chain]], patterns[chain],
                     loads.get(chain), outputs.get(chain))
        result["chains"].append(line)
        checked = line["load_checked"] + line["out_checked"]
        wrong = line["load_mismatches"] + line["out_mismatches"]
        print(f"chain {chain}  {line['clock']:<8}  length {line['length']:>5}  bits checked {checked:>5}  "
              f"mismatches {wrong}", flush=True)
        for fault in line["faults"]:
            print(f"scan: error: chain {chain}: {fault}", flush=True)
            faults.append(f"chain {chain}: {fault}")
        passed = passed and not line["faults"]
    for fault in faults:
        if not fault.startswith("chain "):
            print(f"scan: error: {fault}", flush=True)
    result["faults"] = faults
    result["total_s"] = round(time.time() - start, 1)
    log(f"done in {result['total_s']:.0f} s")
    verdict(passed and not faults, result, out)


if __name__ == "__main__":
    main()
