#!/usr/bin/env python3
"""Holds the final layout to the specification's utilization, Vt mix and clock gating targets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PHYSICAL, Checks, core_box, read_config, read_def, read_lef  # noqa: E402

FLOPS = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
CLOCK_GATES = re.compile(r"^ICG")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def area_of(design, masters, keep):
    total = 0.0
    for component in design["components"].values():
        master = component["master"]
        if keep(master):
            width, height = masters[master]["size"]
            total += width * height
    return total


def core_area(design):
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in core_box(design)]
    return (x1 - x0) * (y1 - y0)


def check_utilization(checks, floorplan, final, masters, settings):
    target = float(settings["UTILIZATION_TARGET"])
    start = area_of(floorplan, masters, lambda master: not PHYSICAL.match(master)) / core_area(floorplan)
    checks.report("utilization", abs(start - target) <= 0.01,
                  f"{100 * start:.2f}% of cells and macros over the core at the floorplan, target {100 * target:.0f} +-1")

    # The routed figure is reported for the record, and only its taps are counted with the cells
    routed = area_of(final, masters, lambda master: not master.startswith(("FILLER", "DECAP"))) / core_area(final)
    print(f"INFO utilization_routed: {100 * routed:.2f}% of cells, taps and macros over the core after routing")


def check_vt(checks, final, masters, limit):
    cells = [component["master"] for component in final["components"].values()
             if not PHYSICAL.match(component["master"]) and not masters[component["master"]]["class"].startswith("BLOCK")]
    unknown = sorted({master for master in cells if not VT.search(master)})
    slvt = sum(1 for master in cells if SLVT.search(master))
    share = slvt / len(cells) if cells else 1.0
    checks.report("vt_names", not unknown and bool(cells), f"{len(cells)} cells" +
                  (f", no Vt in {unknown[:3]}" if unknown else ", each with a Vt in its name"))
    checks.report("slvt_share", bool(cells) and share <= limit,
                  f"{slvt} SLVT cells of {len(cells)}, {100 * share:.2f}%, limit {100 * limit:.0f}%")


def check_gating(checks, final, masters, limit):
    components = final["components"]
    driver_of = {}
    net_of = {}
    for net, terminals in final["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                driver_of.setdefault(net, ("PIN", pin))
                continue
            net_of[(inst, pin)] = net
            if masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                driver_of[net] = (inst, pin)

    # A flop is gated when its clock pin traces back, through buffers and inverters only, to a clock gate
    def gated(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in driver_of:
                raise ValueError(f"the clock of {flop} has no driver")
            inst, _pin = driver_of[net]
            if inst == "PIN":
                return False
            master = components[inst]["master"]
            if CLOCK_GATES.match(master):
                return True
            if not CLOCK_PASS.match(master):
                raise ValueError(f"the clock of {flop} passes {inst} ({master})")
            net = net_of.get((inst, "A"))
        raise ValueError(f"the clock of {flop} is more than 64 stages deep")

    flops = [name for name, component in components.items() if FLOPS.match(component["master"])]
    behind = sum(1 for flop in flops if gated(flop))
    share = behind / len(flops) if flops else 0.0
    checks.report("gated_flops", bool(flops) and share >= limit,
                  f"{behind} of {len(flops)} flops behind a clock gate, {100 * share:.2f}%, at least {100 * limit:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slvt-max", type=float, default=0.28)
    parser.add_argument("--gated-min", type=float, default=0.90)
    options = parser.parse_args()

    checks = Checks()
    settings = read_config(options.config)
    masters = read_lef(options.lef)
    floorplan = read_def(options.floorplan)
    final = read_def(options.final)

    checks.run("utilization", check_utilization, floorplan, final, masters, settings)
    checks.run("slvt_share", check_vt, final, masters, options.slvt_max)
    checks.run("gated_flops", check_gating, final, masters, options.gated_min)
    print(f"{'FAILED' if checks.failed else 'PASSED'}: {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
