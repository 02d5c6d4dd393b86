#!/usr/bin/env python3
"""Pin tables of the macro from its DEF or abstract LEF, for the integration notes."""

import argparse
import re
import sys
from collections import OrderedDict

START_MARK = ".. pin table start"
END_MARK = ".. pin table end"
EDGE_ORDER = ["west", "north", "east", "south"]

# A pin's own rectangle turns with its orientation about the placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def statements(lines):
    text = []
    for line in lines:
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if not text and line.startswith("END "):
            yield line
            continue
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise InputError("statement without its closing ';': " + " ".join(text)[:80])


def parse_def_pin(text, units):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-" or len(words) < 2:
        raise InputError("unparsed pin statement: " + text[:80])
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == ";":
            index += 1
        elif word != "+":
            raise InputError(f"pin {pin['name']}: unparsed word '{word}'")
        else:
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                value = words[index + 2]
                if key == "DIRECTION":
                    pin["direction"] = value
                elif key == "USE":
                    pin["use"] = value
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                ports.append({"rects": [], "place": None})
                index += 2
            elif key == "LAYER":
                if not ports:
                    ports.append({"rects": [], "place": None})
                layer = words[index + 2]
                box = words[index + 3:index + 11]
                try:
                    if [box[0], box[3], box[4], box[7]] != ["(", ")", "(", ")"]:
                        raise ValueError
                    x1, y1, x2, y2 = (int(n) for n in (box[1], box[2], box[5], box[6]))
                except (ValueError, IndexError):
                    raise InputError(f"pin {pin['name']}: unparsed layer shape") from None
                ports[-1]["rects"].append((layer, x1, y1, x2, y2))
                index += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"rects": [], "place": None})
                try:
                    x, y = int(words[index + 3]), int(words[index + 4])
                except ValueError:
                    raise InputError(f"pin {pin['name']}: unparsed placement") from None
                orient = words[index + 6]
                if orient not in ORIENT:
                    raise InputError(f"pin {pin['name']}: unknown orientation {orient}")
                ports[-1]["place"] = (x, y, orient)
                index += 7
            else:
                raise InputError(f"pin {pin['name']}: unparsed key '{key}'")

    if not ports:
        raise InputError(f"pin {pin['name']}: no shape")
    for port in ports:
        if port["place"] is None:
            raise InputError(f"pin {pin['name']}: a port is not placed")
        if not port["rects"]:
            raise InputError(f"pin {pin['name']}: a port has no shape")
        x, y, orient = port["place"]
        turn = ORIENT[orient]
        for layer, x1, y1, x2, y2 in port["rects"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].append((layer, (min(ax, bx) + x) / units, (min(ay, by) + y) / units,
                                  (max(ax, bx) + x) / units, (max(ay, by) + y) / units))
    return pin


def read_def(path):
    units = None
    die = None
    pins = OrderedDict()
    declared = None
    section = None
    with open(path) as handle:
        for text in statements(handle):
            words = text.split()
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    section = "done"
                    break
                pin = parse_def_pin(text, units)
                if pin["name"] in pins:
                    raise InputError(f"pin {pin['name']} appears twice")
                pins[pin["name"]] = pin
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) != 4 or units is None:
                    raise InputError("DIEAREA is not one rectangle after UNITS")
                die = tuple(n / units for n in numbers)
            elif words[0] == "PINS" and section is None:
                declared = int(words[1].rstrip(";"))
                section = "PINS"
    if section != "done":
        raise InputError("no complete PINS section")
    if die is None:
        raise InputError("no DIEAREA")
    if declared != len(pins):
        raise InputError(f"PINS declares {declared} pins, the section holds {len(pins)}")
    return {"die": die, "origin": (0.0, 0.0), "pins": pins, "obstructions": {}}


def read_lef(path):
    macro = None
    origin = (0.0, 0.0)
    size = None
    pins = OrderedDict()
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for raw in handle:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise InputError("more than one MACRO in the LEF")
                macro = words[1]
            elif macro is None:
                continue
            elif key == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins[pin["name"]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif key == "USE" and pin:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [float(w) for w in words[1:] if w != "MASK" and re.fullmatch(r"-?[\d.]+", w)]
                if len(numbers) != 4 or layer is None:
                    raise InputError("unparsed RECT: " + raw.strip())
                x1, y1, x2, y2 = numbers
                if in_obs:
                    obstructions.setdefault(layer, []).append((x1, y1, x2, y2))
                elif pin:
                    pin["shapes"].append((layer, x1, y1, x2, y2))
                else:
                    raise InputError("RECT outside a pin or OBS: " + raw.strip())
            elif key in ("POLYGON", "PATH", "VIA"):
                raise InputError(f"{key} shapes are not read: " + raw.strip())
            elif key == "END" and len(words) > 1:
                if pin and words[1] == pin["name"]:
                    pin = None
                    layer = None
                elif words[1] == macro:
                    break
            elif key == "END" and in_obs:
                in_obs = False
                layer = None
    if macro is None or size is None:
        raise InputError("no MACRO with a SIZE in the LEF")
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise InputError(f"pin {name} has no shape")
    die = (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
    return {"die": die, "origin": origin, "pins": pins, "obstructions": obstructions, "macro": macro}


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    tolerance = 0.0005
    edges = []
    if abs(x1 - die[0]) < tolerance:
        edges.append("west")
    if abs(x2 - die[2]) < tolerance:
        edges.append("east")
    if abs(y1 - die[1]) < tolerance:
        edges.append("south")
    if abs(y2 - die[3]) < tolerance:
        edges.append("north")
    return edges


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(layout):
    rows = OrderedDict()
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise InputError(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        edges = edge_of(shape, layout["die"])
        if len(edges) != 1:
            raise InputError(f"pin {name} does not touch exactly one edge of the die")
        edge = edges[0]
        _, x1, y1, x2, y2 = shape
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        width = x2 - x1 if edge in ("north", "south") else y2 - y1
        depth = y2 - y1 if edge in ("north", "south") else x2 - x1
        bus, bit = bus_of(name)
        key = (edge, bus)
        row = rows.setdefault(key, {"edge": edge, "bus": bus, "direction": pin["direction"],
                                    "layers": set(), "bits": [], "sizes": set()})
        row["layers"].add(shape[0])
        row["bits"].append((bit, along))
        row["sizes"].add((round(width, 3), round(depth, 3)))
    return rows


def order_of(bits):
    if len(bits) == 1:
        return ""
    ranked = [bit for bit, _ in sorted(bits, key=lambda item: item[1])]
    if ranked == sorted(ranked):
        return "ascending"
    if ranked == sorted(ranked, reverse=True):
        return "descending"
    return "mixed"


def supply_rows(layout):
    rows = []
    for name, pin in layout["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        centers = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        spans = sorted({(round(shape[2], 3), round(shape[4], 3)) for shape in pin["shapes"]})
        pitches = sorted({round(b - a, 3) for a, b in zip(centers, centers[1:])})
        rows.append({"name": name, "use": pin["use"], "layers": layers, "count": len(centers),
                     "widths": widths, "first": centers[0], "last": centers[-1], "pitches": pitches,
                     "spans": spans})
    return rows


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bus_label(row):
    bits = [bit for bit, _ in row["bits"]]
    if bits == [None]:
        return f"``{row['bus']}``"
    if None in bits:
        raise InputError(f"{row['bus']} is both a bus and a single pin")
    return f"``{row['bus']}[{max(bits)}:{min(bits)}]``"


def render(layout, inputs, label):
    die = layout["die"]
    rows = signal_rows(layout)
    note = f" ({label})" if label else ""
    lines = [f".. Generated by scripts/integration/pin_table.py from {' and '.join(inputs)}{note}.",
             ".. Do not edit this block by hand; run the script with --write instead.", ""]

    table = []
    for edge in EDGE_ORDER:
        edge_rows = sorted((row for row in rows.values() if row["edge"] == edge),
                           key=lambda row: min(along for _, along in row["bits"]))
        for row in edge_rows:
            positions = [along for _, along in row["bits"]]
            span = f"{min(positions):.3f}" if len(positions) == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(row["direction"], row["direction"])
            size = " ".join(f"{width:.3f} x {depth:.3f}" for width, depth in sorted(row["sizes"]))
            table.append([edge, bus_label(row), direction, len(positions), "/".join(sorted(row["layers"])),
                          span, order_of(row["bits"]), size])
    lines += simple_table(["Edge", "Pins", "Dir", "Count", "Layer", "Centre (um)", "Bit order",
                           "Width x depth (um)"], table)
    lines.append("")

    supplies = []
    for row in supply_rows(layout):
        spans = ", ".join(f"{low:.3f} to {high:.3f}" for low, high in row["spans"])
        supplies.append([f"``{row['name']}``", row["use"].lower(), "/".join(row["layers"]), row["count"],
                         "/".join(f"{width:.3f}" for width in row["widths"]),
                         f"{row['first']:.3f} to {row['last']:.3f}",
                         "/".join(f"{pitch:.3f}" for pitch in row["pitches"]), spans])
    if not supplies:
        raise InputError("no supply pins")
    lines += simple_table(["Supply", "Use", "Layer", "Straps", "Width (um)", "Centre x (um)", "Pitch (um)",
                           "Extent y (um)"], supplies)

    if layout["obstructions"]:
        lines.append("")
        area = (die[2] - die[0]) * (die[3] - die[1])
        shares = OrderedDict()
        for layer in layout["obstructions"]:
            covered = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in layout["obstructions"][layer])
            shares.setdefault(f"{100.0 * covered / area:.1f}%", []).append(layer)
        lines += simple_table(["Obstruction layers in the LEF", "Share of the outline"],
                              [[", ".join(layers), share] for share, layers in shares.items()])
    return lines


def compare(def_layout, lef_layout):
    problems = []
    if any(abs(a - b) > 0.0005 for a, b in zip(def_layout["die"], lef_layout["die"])):
        problems.append(f"die {def_layout['die']} in the DEF, {lef_layout['die']} in the LEF")
    for name, pin in def_layout["pins"].items():
        other = lef_layout["pins"].get(name)
        if other is None:
            problems.append(f"pin {name} is missing from the LEF")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        ours = sorted((s[0],) + tuple(round(v, 3) for v in s[1:]) for s in pin["shapes"])
        theirs = sorted((s[0],) + tuple(round(v, 3) for v in s[1:]) for s in other["shapes"])
        if ours != theirs:
            problems.append(f"pin {name}: {ours} in the DEF, {theirs} in the LEF")
    for name in lef_layout["pins"]:
        if name not in def_layout["pins"]:
            problems.append(f"pin {name} is in the LEF only")
    return problems


def splice(document, lines):
    text = open(document).read()
    start = text.find(START_MARK)
    end = text.find(END_MARK)
    if start < 0 or end < start:
        raise InputError(f"{document} has no '{START_MARK}' ... '{END_MARK}' block")
    start = text.index("\n", start) + 1
    return text[:start] + "\n" + "\n".join(lines) + "\n\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF of the macro")
    parser.add_argument("--lef", help="abstract LEF of the macro")
    parser.add_argument("--label", help="what the input is, for the table's header (a run name)")
    parser.add_argument("--write", help="document whose pin table block is replaced")
    parser.add_argument("--check", help="document whose pin table block must equal the generated one")
    args = parser.parse_args()

    try:
        if not args.def_file and not args.lef:
            raise InputError("give --def, --lef or both")
        def_layout = read_def(args.def_file) if args.def_file else None
        lef_layout = read_lef(args.lef) if args.lef else None
        if def_layout and lef_layout:
            problems = compare(def_layout, lef_layout)
            for problem in problems:
                print("MISMATCH " + problem)
            if problems:
                raise InputError(f"the LEF differs from the DEF in {len(problems)} places")
            print(f"The LEF's {len(lef_layout['pins'])} pins match the DEF.")
            def_layout["obstructions"] = lef_layout["obstructions"]
        layout = def_layout or lef_layout
        inputs = [name for name in (args.def_file, args.lef) if name]
        lines = render(layout, inputs, args.label)

        if args.write:
            text = splice(args.write, lines)
            with open(args.write, "w") as handle:
                handle.write(text)
            print(f"wrote the pin table into {args.write}")
        elif args.check:
            if splice(args.check, lines) != open(args.check).read():
                raise InputError(f"the pin table in {args.check} is not the one this input gives")
            print(f"the pin table in {args.check} is up to date")
        else:
            print("\n".join(lines))
    except (InputError, OSError) as error:
        print(f"FAIL pin_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
