#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FREE_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class ReadError(Exception):
    pass


# LEF
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ReadError(f"{path} has no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ReadError(f"{path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, text_of_pin = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", text_of_pin)
        use = re.search(r"USE\s+(\w+)", text_of_pin)
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", text_of_pin, re.M | re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) != 5:
                        raise ReadError(f"{path}: cannot read {line.strip()!r} in pin {name}")
                    shapes.append((layer, tuple(round(float(value) * 1000) for value in words[1:])))
                else:
                    raise ReadError(f"{path}: cannot read {line.strip()!r} in pin {name}")
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": sorted(shapes)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstruction_layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    layers = set(re.findall(r"\bLAYER\s+(\S+)\s*;", body))
    die = (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return die, pins, obstruction_layers, layers


# DEF
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def place(box, point, orient):
    a, b, c, d = ORIENT[orient]
    corners = [(a * x + b * y + point[0], c * x + d * y + point[1]) for x in box[0::2] for y in box[1::2]]
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not area or not section:
        raise ReadError(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = 1000 / int(units.group(1))
    die = tuple(round(int(value) * scale) for value in area.groups())
    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise ReadError(f"{path}: cannot read the pin entry {entry.strip()[:60]!r}")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            location = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not layers or not location:
                raise ReadError(f"{path}: pin {name.group(1)} has a port without layer or place")
            point = (int(location.group(1)), int(location.group(2)))
            for layer, *box in layers:
                placed = place([int(value) for value in box], point, location.group(3))
                shapes.append((layer, tuple(round(value * scale) for value in placed)))
        pins[name.group(1)] = {"direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else None, "shapes": sorted(shapes)}
    if len(pins) != int(section.group(1)):
        raise ReadError(f"{path}: read {len(pins)} pins, the section counts {section.group(1)}")
    return die, pins


def side(box, die):
    """Edge of the die nearest the shape."""
    gaps = {"W": box[0] - die[0], "S": box[1] - die[1], "E": die[2] - box[2], "N": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract's pins with the final DEF's.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    misses = []
    lines = [f"Abstract {args.lef} against {args.def_path}", ""]
    try:
        lef_die, lef_pins, obstruction_layers, lef_layers = read_lef(args.lef)
        def_die, def_pins = read_def(args.def_path)
    except (OSError, ReadError) as error:
        misses.append(f"cannot read: {error}")
        lef_pins = def_pins = {}
        lef_layers = obstruction_layers = set()
        lef_die = def_die = None

    # OUTLINE
    if lef_die is not None and lef_die != def_die:
        misses.append(f"outline: LEF {lef_die}, DEF {def_die} (nm)")

    # PINS
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"{name}: in the LEF, not in the DEF")
    sides = Counter()
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, block = lef_pins[name], def_pins[name]
        if lef["shapes"] != block["shapes"]:
            misses.append(f"{name}: LEF shapes {lef['shapes']}, DEF shapes {block['shapes']}")
            continue
        if lef["direction"] != block["direction"] or lef["use"] != block["use"]:
            misses.append(f"{name}: LEF {lef['direction']} {lef['use']}, DEF {block['direction']} {block['use']}")
        for layer, box in lef["shapes"]:
            sides[(layer, side(box, def_die), "supply" if name in SUPPLIES else "signal")] += 1

    # SUPPLY FEED POINTS
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            misses.append(f"{name}: no supply pin in the LEF")
            continue
        if pin["use"] != use:
            misses.append(f"{name}: USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            misses.append(f"{name}: feed points on {sorted(layers)}, not on {SUPPLY_LAYER} alone")

    # FREE LAYER
    if FREE_LAYER in lef_layers:
        misses.append(f"{FREE_LAYER} appears in the abstract, which must leave it free for the top")

    lines.append(f"{len(def_pins)} pins in the DEF, {len(lef_pins)} in the LEF; obstructions on "
                 f"{', '.join(sorted(obstruction_layers)) or 'no layer'}; no {FREE_LAYER} shape: "
                 f"{'yes' if FREE_LAYER not in lef_layers else 'no'}")
    lines.append("")
    lines.append(f"{'layer':10} {'side':5} {'kind':7} shapes")
    for (layer, edge, kind), count in sorted(sides.items()):
        lines.append(f"{layer:10} {edge:5} {kind:7} {count}")
    lines.append("")
    lines += [f"FAIL {miss}" for miss in misses]
    lines.append(f"{'FAIL' if misses else 'PASS'}: {len(misses)} misses")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
