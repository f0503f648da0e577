#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import textwrap
from decimal import ROUND_HALF_UP, Decimal

TOOL = "checks/integration_tables.py"
CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk_core", "clk_reg", "tck")
LOADS = ("mbist", "traffic")
LOAD_NAMES = {"mbist": "MBIST, all twelve macros", "traffic": "full traffic"}
RAILS = ("VDD", "VSS")
SUPPLY_LAYER = "TopMetal1"
FEEDS_PER_RAIL = 4
EDGES = ("west", "north", "east", "south")
LAYER_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
BLOCKS = ("source", "outline", "pins", "supply", "loads", "taps", "clocks")
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
POSITION_TOLERANCE = 0.01
TAP_TOOL = "checks/ir_taps.py"
VIA_LAYER = "TopVia1"
COUNTS = {2: "two", 4: "four", 8: "eight"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def um(value):
    return f"{value:,.2f}"


def ns(text):
    return str(Decimal(text).quantize(Decimal("0.001"), rounding=ROUND_HALF_UP))


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False, break_long_words=False)


# SETTINGS
def read_settings(text, where):
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    boxes = {}
    for key in ("CORE_AREA", "DIE_AREA"):
        if key not in settings:
            raise InputError(f"{where} sets no {key}")
        try:
            box = tuple(float(value) for value in settings[key].split())
        except ValueError:
            box = ()
        if len(box) != 4:
            raise InputError(f"{where}: {key} is not four numbers")
        boxes[key] = box
    return boxes


# DEF
def transform(rect, point, orient):
    a, b, c, d = ORIENT[orient]
    corners = [(a * x + b * y + point[0], c * x + d * y + point[1]) for x in rect[0::2] for y in rect[1::2]]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pin(words, scale, path):
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "PORT":
            port = {"layers": [], "place": None}
            ports.append(port)
            index += 1
        elif word == "LAYER":
            if port is None:
                port = {"layers": [], "place": None}
                ports.append(port)
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                raise InputError(f"{path}: cannot read the shape of pin {pin['name']}")
            rect = tuple(int(words[index + offset]) for offset in (1, 2, 5, 6))
            port["layers"].append((layer, rect))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            if port is None or words[index + 1] != "(" or words[index + 4] != ")":
                raise InputError(f"{path}: cannot read the place of pin {pin['name']}")
            port["place"] = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
            index += 6
        elif word in ("POLYGON", "VIA"):
            raise InputError(f"{path}: pin {pin['name']} has a {word}, which this script does not read")
        else:
            index += 1
    for port in ports:
        if port["place"] is None or not port["layers"]:
            raise InputError(f"{path}: pin {pin['name']} has a port without a shape or a place")
        point, orient = port["place"]
        if orient not in ORIENT:
            raise InputError(f"{path}: pin {pin['name']} has the orientation {orient}")
        for layer, rect in port["layers"]:
            box = transform(rect, point, orient)
            pin["shapes"].append((layer, tuple(value / scale for value in box)))
    if not pin["shapes"]:
        raise InputError(f"{path}: pin {pin['name']} has no shape")
    return pin


def read_def(path):
    scale = None
    die = None
    rows = []
    pins = []
    declared = None
    section = []
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                section.extend(words)
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not one rectangle")
                die = tuple(numbers)
            elif words[0] == "ROW" and len(words) >= 11 and words[6] == "DO":
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
            elif words[0] == "PINS":
                declared = int(words[1])
                in_pins = True
        else:
            raise InputError(f"{path} has no complete PINS section")
    if scale is None or die is None or not rows:
        raise InputError(f"{path} lacks UNITS, DIEAREA or ROW statements")
    statement = []
    for word in section:
        if word == ";":
            if statement:
                pins.append(read_pin(statement, scale, path))
            statement = []
        elif word.endswith(";"):
            statement.append(word[:-1])
            pins.append(read_pin(statement, scale, path))
            statement = []
        else:
            statement.append(word)
    if statement:
        raise InputError(f"{path}: the PINS section ends inside pin {statement[1] if len(statement) > 1 else '?'}")
    if len(pins) != declared:
        raise InputError(f"{path} declares {declared} pins and holds {len(pins)}")
    ys = sorted({row[1] for row in rows})
    pitches = {upper - lower for lower, upper in zip(ys, ys[1:])}
    steps = {row[4] for row in rows}
    if len(pitches) != 1 or len(steps) != 1:
        raise InputError(f"{path}: the rows are not one stack of equal pitch and site width")
    pitch = pitches.pop()
    step = steps.pop()
    left = min(row[0] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    core = (left / scale, ys[0] / scale, right / scale, (ys[-1] + pitch) / scale)
    rows_count, sites = len(ys), (right - left) // step
    return {"die": tuple(value / scale for value in die), "core": core, "rows": rows_count, "sites": sites,
            "pins": pins}


def touching_edge(box, die):
    edges = []
    if abs(box[0] - die[0]) < POSITION_TOLERANCE:
        edges.append("west")
    if abs(box[2] - die[2]) < POSITION_TOLERANCE:
        edges.append("east")
    if abs(box[1] - die[1]) < POSITION_TOLERANCE:
        edges.append("south")
    if abs(box[3] - die[3]) < POSITION_TOLERANCE:
        edges.append("north")
    return edges


def same_box(first, second):
    return all(abs(a - b) < POSITION_TOLERANCE for a, b in zip(first, second))


# CLOCK INSERTION
def read_clocks(path):
    columns = ["corner", "clock", "sense", "register_mean", "model_min", "model_max", "sinks", "earliest_sink",
               "latest_sink"]
    source = None
    header = False
    rows = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            match = re.match(r"# Written by make handoff from (\S+) at commit (\w+)\.$", line)
            if match:
                source = match.groups()
            continue
        fields = line.split("\t")
        if not header:
            if fields != columns:
                raise InputError(f"{path}:{number}: the header is not {' '.join(columns)}")
            header = True
            continue
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        try:
            row["text"] = {key: row[key] for key in ("register_mean", "model_min", "model_max")}
            row["model_min"] = float(row["model_min"])
            row["model_max"] = float(row["model_max"])
            row["sinks"] = int(row["sinks"])
            row["register_mean"] = None if row["register_mean"] == "-" else float(row["register_mean"])
        except ValueError:
            raise InputError(f"{path}:{number}: a figure is not a number")
        if row["sense"] not in ("positive", "negative") or row["corner"] not in CORNERS or row["clock"] not in CLOCKS:
            raise InputError(f"{path}:{number}: unknown corner, clock or sense")
        if row["model_min"] > row["model_max"]:
            raise InputError(f"{path}:{number}: the tree's minimum exceeds its maximum")
        key = (row["corner"], row["clock"], row["sense"])
        if key in rows:
            raise InputError(f"{path}:{number}: a second row for {' '.join(key)}")
        rows[key] = row
    if source is None:
        raise InputError(f"{path} does not name the layout and commit it was written from")
    for corner in CORNERS:
        for clock in CLOCKS:
            row = rows.get((corner, clock, "positive"))
            if row is None or row["register_mean"] is None:
                raise InputError(f"{path} has no register mean for {clock} at the {corner} corner")
    return source, rows


# IR REPORT
def read_ir(path):
    report = {"loads": {}}
    load = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"Static IR drop per rail at ([\d.]+) times each load, fed only at the rail's "
                         r"(\w+) supply pins\.$", line)
        if match:
            report["scale"] = float(match.group(1))
            report["feed_layer"] = match.group(2)
            continue
        match = re.match(r"Limit ([\d.]+)% of ([\d.]+) V per rail\.$", line)
        if match:
            report["limit_pct"] = float(match.group(1))
            report["supply_v"] = float(match.group(2))
            continue
        match = re.match(r"(\w+): ([\d.]+) mW at the load, ([\d.]+) mW scaled$", line)
        if match:
            load = match.group(1)
            report["loads"][load] = {"power_mw": float(match.group(2)), "scaled_mw": float(match.group(3)),
                                     "rails": {}}
            continue
        match = re.match(r"\s+macros: ([\d.]+) mW internal over (\d+), least ([\d.]+) mW$", line)
        if match and load:
            report["loads"][load]["macros_mw"] = float(match.group(1))
            report["loads"][load]["macros"] = int(match.group(2))
            continue
        match = re.match(r"\s+(VDD|VSS): ([\d.]+) mV \(([\d.]+)%\) at the load, ([\d.]+)% scaled, (\d+) feeds, "
                         r"worst at \((-?\d+), (-?\d+)\) um, .*$", line)
        if match and load:
            report["loads"][load]["rails"][match.group(1)] = {
                "drop_mv": float(match.group(2)), "drop_pct": float(match.group(3)),
                "scaled_pct": float(match.group(4)), "feeds": int(match.group(5)),
                "worst": (int(match.group(6)), int(match.group(7)))}
            continue
        if re.match(r"\s+activity: \d+ of \d+ pins from the dump", line) or re.match(r"The power is scaled by", line) \
                or re.match(r"Worst: ", line):
            continue
        if line.strip() in ("IR LOADS PASS", "IR LOADS FAIL"):
            report["verdict"] = line.strip()
            continue
        raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("scale", "limit_pct", "supply_v", "verdict"):
        if key not in report:
            raise InputError(f"{path} gives no {key.replace('_', ' ')}")
    if report["verdict"] != "IR LOADS PASS":
        raise InputError(f"{path} records a failed IR check, and no figure is taken from a failed run")
    if report["feed_layer"] != SUPPLY_LAYER:
        raise InputError(f"{path} feeds the grid on {report['feed_layer']}, not {SUPPLY_LAYER}")
    for name in LOADS:
        entry = report["loads"].get(name)
        if entry is None or "macros_mw" not in entry or set(entry["rails"]) != set(RAILS):
            raise InputError(f"{path} has no complete figures for the {name} load")
        if abs(entry["scaled_mw"] - entry["power_mw"] * report["scale"]) > 0.02:
            raise InputError(f"{path}: the {name} load's scaled power is not {report['scale']} times its power")
        for rail, figures in entry["rails"].items():
            if figures["feeds"] != FEEDS_PER_RAIL:
                raise InputError(f"{path}: {rail} under the {name} load is fed at {figures['feeds']} points, "
                                 f"not {FEEDS_PER_RAIL}")
            expected = figures["drop_mv"] * report["scale"] / (report["supply_v"] * 10)
            if abs(expected - figures["scaled_pct"]) > 0.002:
                raise InputError(f"{path}: {rail} under the {name} load reads {figures['scaled_pct']}% scaled, "
                                 f"which does not follow from {figures['drop_mv']} mV")
    return report


# TAP REPORT
def read_taps(path):
    number_pattern = r"(\d+(?:\.\d+)?)"
    tap_line = re.compile(
        rf"tap (\w+) (VDD|VSS) (north|south) {number_pattern} {number_pattern}: {number_pattern} mA, "
        rf"{number_pattern} mA scaled, {number_pattern}% of the rail, (\d+) wires, {SUPPLY_LAYER} "
        rf"{number_pattern} mA/um \({number_pattern}%\) over {number_pattern} um, {VIA_LAYER} {number_pattern} mA "
        rf"scaled, {number_pattern} mA/um2 \({number_pattern}%\) over (\d+) cuts of {number_pattern} um2$")
    rail_line = re.compile(rf"rail (\w+) (VDD|VSS): taps {number_pattern} mA, rail {number_pattern} mA, "
                           r"difference ([+-]\d+\.\d+)%$")
    report = {"taps": [], "rails": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(rf"Supply tap currents written by {re.escape(TAP_TOOL)} in make ir-mbist from (\S+) at "
                         r"commit (\w+)( with local changes to .*)?\.$", line)
        if match:
            if match.group(3):
                raise InputError(f"{path} was written{match.group(3)}, so its figures do not follow from a commit")
            report["layout"], report["commit"] = match.group(1), match.group(2)
            continue
        match = re.match(r"Each rail's taps must add up to the load's power over ([\d.]+) V within ([\d.]+)%\.$", line)
        if match:
            report["supply_v"], report["tolerance_pct"] = float(match.group(1)), float(match.group(2))
            continue
        match = re.match(rf"Densities at ([\d.]+) times each load against the technology LEF: {SUPPLY_LAYER} "
                         rf"([\d.]+) mA/um of width, {VIA_LAYER} ([\d.]+) mA/um2 of cut area\.$", line)
        if match:
            report["scale"] = float(match.group(1))
            report["limits"] = (float(match.group(2)), float(match.group(3)))
            continue
        match = tap_line.match(line)
        if match:
            fields = match.groups()
            report["taps"].append({
                "load": fields[0], "rail": fields[1], "edge": fields[2], "centre": (float(fields[3]), float(fields[4])),
                "milliamps": float(fields[5]), "scaled": float(fields[6]), "metal": float(fields[9]),
                "metal_pct": float(fields[10]), "metal_width": float(fields[11]), "via": float(fields[13]),
                "via_pct": float(fields[14]), "cuts": int(fields[15])})
            continue
        match = rail_line.match(line)
        if match:
            key = (match.group(1), match.group(2))
            if key in report["rails"]:
                raise InputError(f"{path}:{number}: a second sum for {' '.join(key)}")
            report["rails"][key] = {"taps": float(match.group(3)), "rail": float(match.group(4)),
                                    "difference_pct": float(match.group(5))}
            continue
        if line.startswith("A tap's current is the sum of the solved wire currents"):
            continue
        if line.strip() in ("IR TAPS PASS", "IR TAPS FAIL"):
            report["verdict"] = line.strip()
            continue
        raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("layout", "supply_v", "scale", "verdict"):
        if key not in report:
            raise InputError(f"{path} gives no {key.replace('_', ' ')}")
    if report["verdict"] != "IR TAPS PASS":
        raise InputError(f"{path} records a failed tap check, and no figure is taken from a failed run")
    for load in LOADS:
        for rail in RAILS:
            found = [tap for tap in report["taps"] if tap["load"] == load and tap["rail"] == rail]
            if len(found) != FEEDS_PER_RAIL:
                raise InputError(f"{path} has {len(found)} taps of {rail} under the {load} load, not {FEEDS_PER_RAIL}")
            total = report["rails"].get((load, rail))
            if total is None:
                raise InputError(f"{path} has no sum of {rail} under the {load} load")
            if abs(sum(tap["milliamps"] for tap in found) - total["taps"]) > 0.001 * FEEDS_PER_RAIL:
                raise InputError(f"{path}: the taps of {rail} under the {load} load do not add up to {total['taps']} mA")
            if abs(total["difference_pct"]) > report["tolerance_pct"]:
                raise InputError(f"{path}: {rail} under the {load} load is {total['difference_pct']}% off its current")
    return report


def read_sources(directory, load, rail):
    path = os.path.join(directory, f"{load}.{rail}.vsrc")
    points = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        try:
            x, y, _size, _voltage = (float(value) for value in line.split(","))
        except ValueError:
            raise InputError(f"{path}:{number}: not x, y, size, voltage")
        points.append((x, y))
    return sorted(points)


# TABLES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if not str(row[0]).strip():
            raise InputError("a table row with an empty first cell")
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bit_ranges(bits):
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous + 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


def layer_list(layers):
    return ", ".join(sorted(layers, key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else 99))


def outline_block(design, core, config_name):
    die = design["die"]
    rows = []
    for name, box in (("die", die), ("core", core)):
        width, height = box[2] - box[0], box[3] - box[1]
        rows.append([name, f"({um(box[0])}, {um(box[1])})", f"({um(box[2])}, {um(box[3])})",
                     f"{um(width)} x {um(height)}", f"{width * height / 1e6:.3f}"])
    lines = table(["outline", "lower left (um)", "upper right (um)", "size (um)", "area (mm2)"], rows)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    lines += [""] + paragraph(f"The die is {aspect:.3f} times as wide as it is tall. The core is that of "
                              f"{config_name}, which the DEF's {design['rows']} rows of {design['sites']:,} "
                              f"sites span exactly.")
    return lines


def pins_block(design):
    die = design["die"]
    groups = {}
    shapes = {}
    count = 0
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if len(pin["shapes"]) != 1:
            raise InputError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        layer, box = pin["shapes"][0]
        edges = touching_edge(box, die)
        if len(edges) != 1:
            raise InputError(f"pin {pin['name']} touches {len(edges)} die edges, not one")
        edge = edges[0]
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups.setdefault((edge, bus), {"bits": [], "layers": set(), "along": [], "directions": set()})
        if bit is not None:
            group["bits"].append(bit)
        group["layers"].add(layer)
        group["along"].append(along)
        group["directions"].add((pin["direction"] or "").lower())
        size = f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"
        shapes.setdefault((layer, size), []).append(pin["name"])
    rows = []
    for edge in EDGES:
        found = sorted(((min(group["along"]), bus, group) for (side, bus), group in groups.items() if side == edge))
        for first, bus, group in found:
            name = f"``{bus}[{bit_ranges(group['bits'])}]``" if group["bits"] else f"``{bus}``"
            last = max(group["along"])
            place = um(first) if um(first) == um(last) else f"{um(first)} to {um(last)}"
            rows.append([edge, name, "/".join(sorted(group["directions"])), len(group["along"]),
                         layer_list(group["layers"]), place])
    lines = table(["edge", "pins", "dir", "count", "layers", "centre along the edge (um)"], rows)
    shape_rows = [[layer, size, len(names)] for (layer, size), names in
                  sorted(shapes.items(), key=lambda item: LAYER_ORDER.index(item[0][0]))]
    lines += [""] + paragraph(f"The DEF has {count} signal pins. A position is the x of the pin's centre on the"
                              " north and south edges and its y on the west and east edges, from the die's lower"
                              " left corner. Every pin is one rectangle that touches its edge:") + [""]
    lines += table(["layer", "size (um)", "pins"], shape_rows)
    return lines


def supply_taps(design):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    taps = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if pin["name"] not in RAILS:
            raise InputError(f"supply pin {pin['name']} is neither {' nor '.join(RAILS)}")
        for layer, box in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                raise InputError(f"supply pin {pin['name']} has a shape on {layer}, not {SUPPLY_LAYER}")
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            edge = "north" if centre[1] > middle else "south"
            taps.append({"rail": pin["name"], "edge": edge, "centre": centre, "box": box, "layer": layer})
    for rail in RAILS:
        found = [tap for tap in taps if tap["rail"] == rail]
        if len(found) != FEEDS_PER_RAIL:
            raise InputError(f"{rail} has {len(found)} supply pins in the DEF, not {FEEDS_PER_RAIL}")
        for edge in ("north", "south"):
            if sum(tap["edge"] == edge for tap in found) != FEEDS_PER_RAIL // 2:
                raise InputError(f"{rail} does not have {FEEDS_PER_RAIL // 2} supply pins on the {edge} edge")
    return taps


def supply_block(taps):
    rows = []
    for tap in sorted(taps, key=lambda tap: (RAILS.index(tap["rail"]), tap["edge"] != "north", tap["centre"][0])):
        box = tap["box"]
        rows.append([tap["rail"], tap["edge"], um(tap["centre"][0]), um(tap["centre"][1]), tap["layer"],
                     f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"])
    return table(["rail", "edge", "x (um)", "y (um)", "layer", "size (um)"], rows)


def loads_block(report):
    scale = report["scale"]
    volts = report["supply_v"]
    rows = []
    for name in LOADS:
        entry = report["loads"][name]
        cells = [LOAD_NAMES[name], f"{entry['power_mw']:.2f}", f"{entry['macros_mw']:.2f}",
                 f"{entry['power_mw'] / volts:.1f}", f"{entry['power_mw'] * scale / volts:.1f}"]
        for rail in RAILS:
            figures = entry["rails"][rail]
            cells.append(f"{figures['drop_mv'] * scale:.2f} mV ({figures['scaled_pct']:.3f}%)")
        rows.append(cells)
    header = ["load", "power (mW)", "macros (mW)", "current (mA)", f"at {scale:g}x (mA)",
              f"VDD drop at {scale:g}x", f"VSS drop at {scale:g}x"]
    lines = table(header, rows)
    lines += [""] + paragraph(f"The current is the power over {volts:g} V, drawn from each rail. The drops are"
                              f" static, with each rail fed at its {COUNTS.get(FEEDS_PER_RAIL, FEEDS_PER_RAIL)} taps alone, against a limit"
                              f" of {report['limit_pct']:g}% ({report['limit_pct'] * volts * 10:.1f} mV) per"
                              " rail.")
    return lines


def taps_block(report):
    scale = report["scale"]
    metal_limit, via_limit = report["limits"]
    rows = []
    worst = {}
    keys = sorted({(tap["rail"], tap["edge"], tap["centre"]) for tap in report["taps"]},
                  key=lambda key: (RAILS.index(key[0]), key[1] != "north", key[2][0]))
    for rail, edge, centre in keys:
        found = {tap["load"]: tap for tap in report["taps"] if (tap["rail"], tap["edge"], tap["centre"]) == (rail, edge, centre)}
        if any(load not in found for load in LOADS):
            raise InputError(f"the {rail} tap at {centre} has no current under every load")
        cells = [rail, edge, um(centre[0])]
        for load in LOADS:
            cells += [f"{found[load]['milliamps']:.2f}", f"{found[load]['scaled']:.2f}"]
        higher = max(found.values(), key=lambda tap: tap["scaled"])
        cells += [f"{higher['metal']:.2f} ({higher['metal_pct']:.0f}%)", f"{higher['via']:.3f} ({higher['via_pct']:.0f}%)"]
        rows.append(cells)
        for name in ("metal_width", "cuts"):
            worst.setdefault(name, set()).add(higher[name])
    header = ["rail", "edge", "x (um)"]
    for load in LOADS:
        label = "MBIST" if load == "mbist" else load
        header += [f"{label} (mA)", f"at {scale:g}x (mA)"]
    header += [f"{SUPPLY_LAYER} (mA/um)", f"{VIA_LAYER} (mA/um2)"]
    lines = table(header, rows)
    largest = max(abs(total["difference_pct"]) for total in report["rails"].values())
    widths = "/".join(f"{width:.2f}" for width in sorted(worst["metal_width"]))
    cuts = "/".join(str(count) for count in sorted(worst["cuts"]))
    text = (f"Each tap's current is the sum of the solved wire currents that leave the tap's source nodes on"
            f" {SUPPLY_LAYER}, into the grid on VDD and out of it on VSS. The four taps of each rail add up to the"
            f" rail's current, the power over {report['supply_v']:g} V, within {largest:.3f}% at both loads. The"
            f" densities are those at {scale:g} times the higher load, against the technology LEF's {metal_limit:g}"
            f" mA/um and {via_limit:g} mA/um2 of cut area. The {SUPPLY_LAYER} figure takes the whole tap current"
            f" through the narrowest {SUPPLY_LAYER} shape at the tap ({widths} um, its strap), which overstates it."
            f" The {VIA_LAYER} figure is the mean over the array under the stub ({cuts} cuts), so a single cut can"
            " carry more.")
    lines += [""] + paragraph(text)
    return lines


def sink_kind(pin):
    if re.search(r"/[AB]_CLK$", pin):
        return "SRAM clock pin"
    if pin.startswith("scan_lockup"):
        return "lockup latch"
    return "flop"


def clocks_block(rows):
    table_rows = []
    for clock in CLOCKS:
        for sense in ("positive", "negative"):
            for corner in CORNERS:
                row = rows.get((corner, clock, sense))
                if row is None:
                    continue
                mean = "-" if row["register_mean"] is None else ns(row["text"]["register_mean"])
                table_rows.append([clock if sense == "positive" else f"{clock} (fall)", corner, mean,
                                   ns(row["text"]["model_min"]), ns(row["text"]["model_max"]), f"{row['sinks']:,}",
                                   sink_kind(row["earliest_sink"])])
    return table(["clock", "corner", "register mean (ns)", "tree min (ns)", "tree max (ns)", "sinks",
                  "earliest sink"], table_rows)


def git_commit(revision="HEAD"):
    try:
        result = subprocess.run(["git", "rev-parse", "--short", revision], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        raise InputError(f"git cannot name the commit {revision}")
    return result.stdout.strip()


def source_block(label, commit, def_path, config_name, clocks_path, clock_source, ir_path, taps_path, taps_commit):
    text = f"The generated tables are those of the {label} layout."
    if label != "final":
        text += (" They are not the figures of the final layout, and they will be regenerated on it, which will"
                 " change the outline, the pin and tap positions, the currents, the drops and the insertion"
                 " delays.")
    text += (f" They were written by {TOOL} at commit {commit} from the layout's DEF (``{def_path}``), the core"
             f" of {config_name}, the clock insertion file ``{clocks_path}`` that ``make handoff`` wrote from"
             f" ``{clock_source[0]}`` at commit {clock_source[1]}, and the reports ``{ir_path}`` and"
             f" ``{taps_path}`` of ``make ir-mbist`` (the tap currents at commit {taps_commit}), whose supply"
             " sources are the DEF's taps.")
    return paragraph(text)


# DOCUMENT
def marker(name, source, end=False):
    if end:
        return f".. tables generated by {TOOL} ({name}): end"
    return f".. tables generated by {TOOL} ({name}) from {source}: begin"


def update(path, blocks):
    lines = read_text(path).splitlines()
    begin = re.compile(r"\.\. tables generated by " + re.escape(TOOL) + r" \((\w+)\)( from .*)?: begin$")
    result = []
    seen = []
    index = 0
    while index < len(lines):
        match = begin.match(lines[index])
        if not match:
            result.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        if name not in blocks:
            raise InputError(f"{path}:{index + 1}: unknown table block {name}")
        if name in seen:
            raise InputError(f"{path}:{index + 1}: a second {name} block")
        end = marker(name, None, end=True)
        try:
            stop = lines.index(end, index + 1)
        except ValueError:
            raise InputError(f"{path}:{index + 1}: the {name} block has no end marker")
        result += blocks[name]
        seen.append(name)
        index = stop + 1
    missing = [name for name in blocks if name not in seen]
    if missing:
        raise InputError(f"{path} has no place for the blocks {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(result) + "\n")
    return seen


def main():
    parser = argparse.ArgumentParser(description="Prints the layout tables of the integration notes.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings that give the core")
    parser.add_argument("--config-rev", help="read the settings from this commit instead of the work tree")
    parser.add_argument("--clocks", required=True, help="clock_insertion.txt of make handoff")
    parser.add_argument("--ir", required=True, help="ir_mbist.txt of make ir-mbist")
    parser.add_argument("--taps", required=True, help="ir_taps.txt of make ir-mbist")
    parser.add_argument("--label", default="final", help="name of the layout in the text")
    parser.add_argument("--db", help="the release's final database, where it lies outside the DEF's layout folder")
    parser.add_argument("--update", metavar="DOC", help="replace the generated blocks of this document")
    args = parser.parse_args()

    try:
        commit = git_commit()
        if args.config_rev:
            config_commit = git_commit(args.config_rev)
            try:
                text = subprocess.run(["git", "show", f"{args.config_rev}:{args.config}"], capture_output=True,
                                      text=True, check=True).stdout
            except (OSError, subprocess.CalledProcessError):
                raise InputError(f"git has no {args.config} at {args.config_rev}")
            config_name = f"``{args.config}`` at commit {config_commit}"
        else:
            text = read_text(args.config)
            config_name = f"``{args.config}``"
        settings = read_settings(text, args.config)

        design = read_def(args.def_file)
        if not same_box(design["die"], settings["DIE_AREA"]):
            raise InputError(f"the DEF's die {design['die']} is not the DIE_AREA {settings['DIE_AREA']} of "
                             f"{args.config}, so the layout is of another floorplan")
        if not same_box(design["core"], settings["CORE_AREA"]):
            raise InputError(f"the DEF's rows span {design['core']}, not the CORE_AREA {settings['CORE_AREA']} of "
                             f"{args.config}, so the layout is of another floorplan")
        taps = supply_taps(design)

        clock_source, clock_rows = read_clocks(args.clocks)
        layout_dir = os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
        if os.path.realpath(clock_source[0]) != os.path.realpath(layout_dir):
            raise InputError(f"{args.clocks} was written from {clock_source[0]}, not from the DEF's layout "
                             f"{os.path.relpath(layout_dir)}")

        report = read_ir(args.ir)
        for load in LOADS:
            for rail in RAILS:
                sources = read_sources(os.path.dirname(args.ir) or ".", load, rail)
                pins = sorted(tap["centre"] for tap in taps if tap["rail"] == rail)
                if len(sources) != len(pins) or not all(same_box(a, b) for a, b in zip(sources, pins)):
                    raise InputError(f"the {load} load fed {rail} at {sources}, not at the DEF's taps {pins}, "
                                     f"so the IR report is of another layout")

        tap_report = read_taps(args.taps)
        tap_layout = os.path.realpath(tap_report["layout"])
        if args.db:
            # A patched release keeps its database in the flow's results, apart from its DEF's folder.
            if tap_layout != os.path.realpath(args.db):
                raise InputError(f"{args.taps} was written from {tap_report['layout']}, not from the release's "
                                 f"database {args.db}")
        elif not tap_layout.startswith(os.path.realpath(layout_dir) + os.sep):
            raise InputError(f"{args.taps} was written from {tap_report['layout']}, not from the DEF's layout "
                             f"{os.path.relpath(layout_dir)}")
        if tap_report["scale"] != report["scale"] or tap_report["supply_v"] != report["supply_v"]:
            raise InputError(f"{args.taps} and {args.ir} take another scale or supply")
        for tap in tap_report["taps"]:
            if not any(pin["rail"] == tap["rail"] and same_box(pin["centre"], tap["centre"]) for pin in taps):
                raise InputError(f"{args.taps} has a {tap['rail']} tap at {tap['centre']}, which is not one of the "
                                 f"DEF's taps, so it is of another layout")
        for (load, rail), total in tap_report["rails"].items():
            if load not in report["loads"]:
                raise InputError(f"{args.taps} has the load {load}, which {args.ir} lacks")
            expected = report["loads"][load]["power_mw"] / report["supply_v"]
            if abs(total["rail"] - expected) > 0.01:
                raise InputError(f"{args.taps} gives {rail} {total['rail']} mA under the {load} load, and {args.ir} "
                                 f"{expected:.3f} mA, so the two reports are of different runs")

        blocks = {
            "source": source_block(args.label, commit, args.def_file, config_name, args.clocks, clock_source,
                                   args.ir, args.taps, tap_report["commit"]),
            "outline": outline_block(design, settings["CORE_AREA"], config_name),
            "pins": pins_block(design),
            "supply": supply_block(taps),
            "loads": loads_block(report),
            "taps": taps_block(tap_report),
            "clocks": clocks_block(clock_rows),
        }
        inputs = {"source": args.def_file, "outline": args.def_file, "pins": args.def_file,
                  "supply": args.def_file, "loads": args.ir, "taps": args.taps, "clocks": args.clocks}
        framed = {name: [marker(name, inputs[name]), ""] + blocks[name] + ["", marker(name, None, end=True)]
                  for name in BLOCKS}
    except InputError as error:
        print(f"INTEGRATION TABLES FAIL: {error}", file=sys.stderr)
        return 1

    if args.update:
        try:
            written = update(args.update, framed)
        except InputError as error:
            print(f"INTEGRATION TABLES FAIL: {error}", file=sys.stderr)
            return 1
        print(f"integration tables: {len(written)} blocks of the {args.label} layout written into {args.update}")
    else:
        for name in BLOCKS:
            print("\n".join(framed[name]))
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
