#!/usr/bin/env python3
"""Plans a functional ECO: finds the registers whose logic differs between the released and the patched
synthesized netlists, and writes the cells and connections that bring their fan-in cones into the
routed database as a Tcl file for flow/eco_detect.tcl."""

import argparse
import fnmatch
import glob
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_leaf(master):
    return master.startswith(SEQUENTIAL_PREFIXES) or master.startswith("fakeram")


def function_of(master):
    """The cell's function without its drive strength and threshold voltage."""
    base = master.split("_ASAP7")[0]
    return base


class Cones:
    """Structural signatures of nets: a leaf is a register, macro or port by name, and a gate is its
    function and the signatures of its inputs by pin."""

    def __init__(self, design, directions, transparent=False):
        self.design = design
        self.directions = directions
        self.driver = design.drivers(directions)
        self.memo = {}
        self.transparent = transparent

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.memo[current] = current
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = "undriven"
                stack.pop()
                continue
            instance, pin = source
            if instance == "port":
                self.memo[current] = "port:" + pin
                stack.pop()
                continue
            master = self.design.cells[instance]
            if is_leaf(master):
                self.memo[current] = f"leaf:{instance}/{pin}"
                stack.pop()
                continue
            if master.startswith("TIE"):
                self.memo[current] = "1'b1" if "HI" in master else "1'b0"
                stack.pop()
                continue
            if self.transparent and master.startswith(("BUF", "HB")):
                source_net = self.design.pins[instance]["A"]
                if source_net not in self.memo:
                    stack.append(source_net)
                    continue
                self.memo[current] = self.memo[source_net]
                stack.pop()
                continue
            inputs = [(name, other) for name, other in sorted(self.design.pins[instance].items())
                      if name.split("[")[0] not in self.directions.outputs(master)]
            waiting = [other for _, other in inputs if other not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = function_of(master) + "/" + pin + "(" + ",".join(
                name + "=" + self.memo[other] for name, other in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def endpoints(design):
    """Register data and clock pins, macro inputs and output ports: (kind, name, pin) to net."""
    points = {}
    for instance, master in design.cells.items():
        if is_register(master):
            for pin in ("D", "CLK"):
                points[("register", instance, pin)] = design.pins[instance][pin]
        elif master.startswith("fakeram"):
            for pin, net in design.pins[instance].items():
                if not pin.startswith("rd_out"):
                    points[("macro", instance, pin)] = net
    for port, direction in design.ports.items():
        if direction == "output":
            points[("port", port, "")] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="patterns of the changed registers")
    parser.add_argument("--fold", nargs="*", default=[],
                        help="patterns of the changed registers whose clock gate enable changes too")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    libraries = [path for pattern in arguments.liberty for path in glob.glob(pattern)]
    directions = netlist.Directions(libraries)
    released = netlist.Netlist(arguments.released)
    patched = netlist.Netlist(arguments.patched)
    layout = netlist.Netlist(arguments.layout)
    # Synthesis names a register after its cell type too ($_DFF_P_, $_SDFF_PP0_ and so on), and a
    # changed reset or enable can change that suffix. A patched register that the database lacks under
    # its own name, while exactly one register of the database shares its name up to the suffix, is
    # that register, and takes the database's name.
    layout_registers = {}
    for instance, master in layout.cells.items():
        if is_register(master):
            layout_registers.setdefault(instance.split("$")[0], []).append(instance)
    renamed = {}
    for instance, master in list(patched.cells.items()):
        if not is_register(master) or instance in layout.cells:
            continue
        twins = layout_registers.get(instance.split("$")[0], [])
        if len(twins) == 1 and twins[0] not in patched.cells:
            renamed[instance] = twins[0]
    for instance, name in renamed.items():
        patched.cells[name] = patched.cells.pop(instance)
        patched.pins[name] = patched.pins.pop(instance)
    old = Cones(released, directions)
    new = Cones(patched, directions)
    old_through_buffers = Cones(released, directions, transparent=True)
    layout_through_buffers = Cones(layout, directions, transparent=True)

    # Registers that the patch adds, and the release's registers whose always blocks it changes. The
    # equivalence of the result with the patched netlist shows that no other register changed.
    changed = []
    for instance, master in sorted(patched.cells.items()):
        if not is_register(master):
            continue
        if instance not in layout.cells:
            changed.append((("register", instance, "D"), "new"))
        elif any(fnmatch.fnmatchcase(instance, pattern) for pattern in arguments.changed):
            changed.append((("register", instance, "D"), "changed"))
    for pattern in arguments.changed:
        if not any(fnmatch.fnmatchcase(key[1], pattern) for key, _ in changed):
            sys.exit(f"no register of the patched netlist matches {pattern}")

    # Nets of the patched netlist that the release already has, by signature, and that the routed
    # database still has under the same name with the same driver
    released_by_signature = {}
    for net in released.drivers(directions):
        released_by_signature.setdefault(old.signature(net), net)
    layout_driver = layout.drivers(directions)
    released_driver = old.driver

    def existing(net):
        """A reference to the routed database's net for this patched net, or None."""
        signature = new.signature(net)
        if signature in ("1'b0", "1'b1"):
            return None
        if signature.startswith("port:"):
            return ("port", signature[5:])
        if signature.startswith("leaf:"):
            instance, pin = signature[5:].rsplit("/", 1)
            if instance in layout.cells:
                return ("pin", instance, pin)
            return None
        match = released_by_signature.get(signature)
        if match is None or match not in layout_driver:
            return None
        if layout_driver[match] != released_driver[match] and layout_driver[match][0] != released_driver[match][0]:
            return None
        # The layout flow rebuilds and resizes logic under the same net names, so the net is reused only
        # where its cone in the routed database, seen through buffers, is still the synthesized one.
        if layout_through_buffers.signature(match) != old_through_buffers.signature(match):
            return None
        return ("net", match)

    # Cone copy, from each changed register's pins back to nets that exist
    new_cells = {}
    new_nets = {}
    reuse = {}
    work = []
    register_edits = []
    new_flops = []
    for (kind, instance, pin), status in changed:
        if status == "new" or instance not in layout.cells:
            if pin == "D":
                new_flops.append(instance)
            continue
        if pin != "D":
            sys.exit(f"the clock of {instance} changes, which this ECO does not handle")
        register_edits.append((instance, "D", patched.pins[instance]["D"]))
        work.append(patched.pins[instance]["D"])
    for instance in new_flops:
        new_cells[instance] = patched.cells[instance]
        new_nets[patched.pins[instance]["QN"]] = True
        work.append(patched.pins[instance]["D"])

    while work:
        net = work.pop()
        if net in new_nets or net in reuse:
            continue
        reference = existing(net)
        if reference is not None:
            reuse[net] = reference
            continue
        new_nets[net] = True
        source = new.driver.get(net)
        if source is None or source[0] == "port":
            sys.exit(f"the patched net {net} has no driver that the ECO can copy")
        instance = source[0]
        if instance in new_cells:
            continue
        master = patched.cells[instance]
        if is_leaf(master) and instance not in new_flops:
            sys.exit(f"the patched net {net} comes from {instance}, which the routed database lacks")
        new_cells[instance] = master
        for pin, other in patched.pins[instance].items():
            if pin.split("[")[0] not in directions.outputs(master) and other not in ("1'b0", "1'b1"):
                work.append(other)

    # New flops' clocks: registers of the release on the same clock net in the patched netlist, or the
    # enable of a clock gate that only new flops have, folded into the data input
    clock_of = {}
    clock_users = {}
    for instance, master in patched.cells.items():
        if is_register(master):
            clock_users.setdefault(patched.pins[instance]["CLK"], []).append(instance)
    folded = {}
    gates_on = {}
    loads = {}
    for instance, master in layout.cells.items():
        for pin, net in layout.pins[instance].items():
            if pin.split("[")[0] not in directions.outputs(master):
                loads.setdefault(net, []).append((instance, pin))
        if master.startswith("ICG") and instance not in ():
            gates_on.setdefault(layout.pins[instance].get("ENA"), []).append(instance)

    def gated_registers(gate):
        """Registers below a clock gate of the database, through the clock tree's buffers."""
        found = []
        nets = [layout.pins[gate]["GCLK"]]
        while nets:
            for instance, pin in loads.get(nets.pop(), []):
                master = layout.cells[instance]
                if is_register(master) and pin == "CLK":
                    found.append(instance)
                elif master.startswith(("BUF", "CKINV", "INV")):
                    nets.extend(net for name, net in layout.pins[instance].items() if name == "Y")
        if not found:
            sys.exit(f"the clock gate {gate} of the database gates no register")
        return found

    for flop in new_flops:
        net = patched.pins[flop]["CLK"]
        enables = []
        while True:
            siblings = [name for name in clock_users.get(net, []) if name in layout.cells]
            if siblings:
                clock_of[flop] = sorted(siblings)
                break
            gate, pin = new.driver[net]
            if not patched.cells[gate].startswith("ICG"):
                sys.exit(f"the clock of {flop} comes from {gate}, which the ECO cannot place under a gate")
            # A clock gate of the database with the same enable serves as it is.
            enable = existing(patched.pins[gate]["ENA"])
            twins = gates_on.get(enable[1], []) if enable and enable[0] == "net" else []
            if twins:
                clock_of[flop] = sorted(name for twin in twins for name in gated_registers(twin))
                break
            enables.append(patched.pins[gate]["ENA"])
            net = patched.pins[gate]["CLK"]
        folded[flop] = enables
        for enable in enables:
            work.append(enable)

    # A changed register whose clock gate enable the patch changes too keeps its gate of the database,
    # and the patched gate's enable is folded into its data input like a new flop's. The database's
    # gate must then be open whenever the new one is, which the equivalence check of the result with
    # the patched netlist shows. Synthesis rebuilds enables all over the design, so these registers are
    # named like the changed ones.
    layout_driver_of = layout.drivers(directions)

    def layout_gate(instance):
        net = layout.pins[instance]["CLK"]
        while net in layout_driver_of and layout_driver_of[net][0] != "port":
            driver = layout_driver_of[net][0]
            master = layout.cells[driver]
            if master.startswith("ICG"):
                return driver
            if not master.startswith(("BUF", "CKINV", "INV")):
                return None
            net = layout.pins[driver]["A"]
        return None

    for instance, _, _ in register_edits:
        if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in arguments.fold):
            continue
        source = new.driver.get(patched.pins[instance]["CLK"])
        if source is None or source[0] == "port" or not patched.cells[source[0]].startswith("ICG"):
            sys.exit(f"the changed register {instance} has no clock gate in the patched netlist to fold")
        if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in arguments.fold):
            continue
        gate = layout_gate(instance)
        if gate is None:
            sys.exit(f"the changed register {instance} has a new clock gate but none in the database")
        folded[instance] = [patched.pins[source[0]]["ENA"]]
        work.append(patched.pins[source[0]]["ENA"])
        work.append(patched.pins[instance]["QN"])
    while work:
        net = work.pop()
        if net in new_nets or net in reuse:
            continue
        reference = existing(net)
        if reference is not None:
            reuse[net] = reference
            continue
        new_nets[net] = True
        instance = new.driver[net][0]
        master = patched.cells[instance]
        new_cells[instance] = master
        for pin, other in patched.pins[instance].items():
            if pin.split("[")[0] not in directions.outputs(master) and other not in ("1'b0", "1'b1"):
                work.append(other)

    # A clock gate that only new flops have becomes a hold multiplexer at each flop's data input, so the
    # flop sits under the gate above it: D = EN ? D' : Q, as AOI22(EN, !D', !EN, QN).
    extra_cells = []
    data_of = {flop: patched.pins[flop]["D"] for flop in new_flops}
    data_of.update({instance: net for instance, _, net in register_edits})
    inverted = {}
    for flop in sorted(folded):
        if not folded[flop]:
            continue
        if len(folded[flop]) > 1:
            sys.exit(f"{flop} sits under {len(folded[flop])} new clock gates, which the ECO does not fold")
        enable = folded[flop][0]
        if enable not in inverted:
            inverted[enable] = f"{enable}_eco_inverted"
            new_nets[inverted[enable]] = True
            extra_cells.append(("INVx1_ASAP7_75t_L", {"A": enable, "Y": inverted[enable]}))
        data = data_of[flop]
        data_inverted = f"{data}_eco_inverted_{len(extra_cells)}"
        held = f"{data}_eco_held_{len(extra_cells)}"
        new_nets[data_inverted] = True
        new_nets[held] = True
        extra_cells.append(("INVx1_ASAP7_75t_L", {"A": data, "Y": data_inverted}))
        extra_cells.append(("AOI22xp5_ASAP7_75t_L", {"A1": enable, "A2": data_inverted, "B1": inverted[enable],
                                                      "B2": patched.pins[flop]["QN"], "Y": held}))
        data_of[flop] = held
    register_edits = [(instance, pin, data_of[instance]) for instance, pin, _ in register_edits]
    for index, (master, pins) in enumerate(extra_cells):
        name = f"eco_hold_mux_{index}"
        new_cells[name] = master
        patched.cells[name] = master
        patched.pins[name] = pins

    write_tcl(arguments.out, patched, directions, new_cells, new_nets, reuse, register_edits, new_flops,
              clock_of, data_of, arguments)
    # Cells of the routed database that drive only the changed registers' old data inputs, directly or
    # through each other: the dead gates that the ECO must sweep, and the bound of its removals
    layout_outputs = {}
    for instance, master in layout.cells.items():
        if is_leaf(master) or master.startswith(("TAP", "FILL", "DECAP")):
            continue
        outputs = directions.outputs(master)
        layout_outputs[instance] = [net for pin, net in layout.pins[instance].items() if pin.split("[")[0] in outputs]
    freed = {(instance, "D") for instance, _, _ in register_edits}
    dead = set()
    growing = True
    while growing:
        growing = False
        for instance, nets in layout_outputs.items():
            if instance in dead or not nets:
                continue
            if all(net not in layout.ports and all(load in freed or load[0] in dead for load in loads.get(net, []))
                   for net in nets):
                dead.add(instance)
                growing = True

    with open(arguments.report, "w") as report:
        report.write(f"released cells that only the changed registers' old inputs read {len(dead)}\n")
        for instance, name in sorted(renamed.items()):
            report.write(f"renamed register {instance} is {name}\n")
        report.write(f"endpoints changed {len([c for c in changed if c[1] == 'changed'])}, new {len([c for c in changed if c[1] == 'new'])}\n")
        for (kind, instance, pin), status in changed:
            report.write(f"{status} {kind} {instance} {pin}\n")
        report.write(f"cells copied {len(new_cells) - len(new_flops)}, new flops {len(new_flops)}, "
                     f"nets reused {len(reuse)}, new nets {len(new_nets)}\n")
        for flop in new_flops:
            report.write(f"flop {flop} clock beside {clock_of[flop][0]} ({len(clock_of[flop])} siblings), "
                         f"enables folded {len(folded[flop])}\n")
        for instance in sorted(set(folded) - set(new_flops)):
            report.write(f"changed register {instance} keeps its clock gate, enables folded {len(folded[instance])}\n")
    print(open(arguments.report).read().split("\n")[0])
    print(f"cells copied {len(new_cells) - len(new_flops)}, new flops {len(new_flops)}, nets reused {len(reuse)}")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, patched, directions, new_cells, new_nets, reuse, register_edits, new_flops, clock_of,
              data_of, arguments):
    names = {}
    for index, net in enumerate(sorted(new_nets)):
        names[net] = f"eco_detect_net_{index}"
    cell_names = {}
    for index, instance in enumerate(sorted(new_cells)):
        cell_names[instance] = instance if instance in new_flops or instance.startswith("eco_") \
            else f"eco_detect_cell_{index}"

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return ["const", net[-1]]
        if net in names:
            return ["new", names[net]]
        kind, *rest = reuse[net]
        return [kind, *rest]

    with open(path, "w") as out:
        out.write(f"# ECO edits generated by scripts/eco/plan.py\n# from {arguments.patched} against "
                  f"{arguments.released} and {arguments.layout}\n\n")
        out.write("# new nets\n")
        for net in sorted(names.values()):
            out.write(f"eco_net {net}\n")
        out.write("\n# cells of the new cones: name, master, {pin net-reference}\n")
        for instance in sorted(new_cells):
            if instance in new_flops:
                continue
            master = new_cells[instance]
            outputs = directions.outputs(master)
            # An output that no copied cell reads is left open, and none drives a net of the database.
            pins = " ".join(f"{pin} {tcl_word(' '.join(reference(net)))}"
                            for pin, net in sorted(patched.pins[instance].items())
                            if pin.split("[")[0] not in outputs or net in names)
            out.write(f"eco_cell {tcl_word(cell_names[instance])} {master} {{{pins}}}\n")
        out.write("\n# new flops: name, master, data, output, registers on the same gated clock\n")
        for flop in sorted(new_flops):
            pins = patched.pins[flop]
            siblings = " ".join(tcl_word(name) for name in clock_of[flop])
            out.write(f"eco_flop {tcl_word(flop)} {new_cells[flop]} {tcl_word(' '.join(reference(data_of[flop])))} "
                      f"{tcl_word(' '.join(reference(pins['QN'])))} {{{siblings}}}\n")
        out.write("\n# registers of the release with a new data input\n")
        for instance, pin, net in register_edits:
            out.write(f"eco_reconnect {tcl_word(instance)} {pin} {tcl_word(' '.join(reference(net)))}\n")


if __name__ == "__main__":
    main()
