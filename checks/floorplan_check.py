#!/usr/bin/env python3
import argparse
import os
import re
import sys

BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MAP = "RM_IHPSG13_1P_64x64_c2_bm_bist"
ROLES = ("bank0", "bank1", "map")

# Targets of the floorplan
UTILIZATION = 0.52
UTILIZATION_BAND = 0.01
MACRO_GAP = 60.0
COLUMN = 120.0
KEEP_OUT = 5.0
SEAM_LIMIT = 12.0
TOLERANCE = 0.01
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
TOP_ROUTING_LAYER = "Metal5"
PIN_EDGES = {0: "down", 1: "up", 2: "down", 3: "up"}

# Targets of the scan chains
SCAN_CHAINS = 8
SCAN_FLOP = "sg13g2_sdfrbpq_"
LOCKUP = "sg13g2_dllrq_"
HOP_LIMIT = 200.0
FIRST_STAGE = re.compile(r"(sync|rst)_stage1")
OFF_CHAIN = "u_tap."
SPARE = "spare_"                   # spare flops stay off the chains until an ECO uses them
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_clkbuf_")
INVERTERS = ("sg13g2_inv_", "sg13g2_clkinv_")


class CheckError(Exception):
    pass


def macro_spacing(tech_lef, layers):
    """The widest spacing that the technology LEF asks on any layer that the macros draw."""
    widest = 0.0
    layer = None
    in_table = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                in_table = False
            elif words[0] == "END":
                layer = None
            elif layer not in layers:
                continue
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif words[0] == "SPACING":
                widest = max(widest, float(words[1]))
            elif in_table and words[0] == "WIDTH":
                values = [float(word) for word in words[2:] if word != ";"]
                widest = max([widest] + values)
                in_table = not line.rstrip().endswith(";")
    if widest <= 0.0:
        raise CheckError(f"{tech_lef} gives no spacing for {', '.join(sorted(layers))}")
    return widest


def read_settings(path):
    """Settings of a flow file, with those of a file it includes first; a make variable in an include
    path stands for the including file's folder."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            include = re.match(r"\s*include\s+(\S+)\s*$", line)
            if include:
                target = re.sub(r"\$\([^)]*\)", os.path.dirname(os.path.abspath(path)), include.group(1))
                if not os.path.isfile(target):
                    raise CheckError(f"{path} includes {include.group(1)}, which is not a file")
                settings.update(read_settings(target))
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(path, wanted=None):
    masters = {}
    name = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = []
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name].setdefault("directions", {})[pin] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                masters[name].setdefault("layers", set()).add(layer)
            elif words[0] == "RECT" and pin is not None and (wanted is None or name in wanted):
                masters[name]["pins"][pin].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def tokens(path):
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                yield word


def read_def(path):
    design = {"components": {}, "pins": {}, "special": [], "routed_layers": set(), "blockages": [], "nets": {}}
    words = list(tokens(path))
    index = 0
    units = None

    def statement(start):
        end = start
        while words[end] != ";":
            end += 1
        return words[start:end], end + 1

    while index < len(words):
        word = words[index]
        if word == "UNITS":
            units = float(words[index + 3])
            index += 5
        elif word == "DIEAREA":
            body, index = statement(index + 1)
            numbers = [float(item) for item in body if re.match(r"-?\d", item)]
            design["die"] = [value / units for value in numbers[:4]]
        elif word == "COMPONENTS":
            index += 3
            while words[index] != "END":
                body, index = statement(index)
                name, master = body[1].replace("\\", ""), body[2]
                placed = None
                for position, item in enumerate(body):
                    if item in ("PLACED", "FIXED", "COVER"):
                        placed = (float(body[position + 2]) / units, float(body[position + 3]) / units,
                                  body[position + 5])
                design["components"][name] = (master, placed)
            index += 2
        elif word == "PINS":
            index += 3
            while words[index] != "END":
                body, index = statement(index)
                name = body[1].replace("\\", "")
                special = "SPECIAL" in body
                layer = None
                shape = None
                placed = None
                for position, item in enumerate(body):
                    if item == "LAYER" and layer is None:
                        layer = body[position + 1]
                        shape = [float(body[position + offset]) / units for offset in (3, 4, 7, 8)]
                    if item in ("PLACED", "FIXED", "COVER") and placed is None:
                        placed = (float(body[position + 2]) / units, float(body[position + 3]) / units)
                direction = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else None
                design["pins"][name] = {"layer": layer, "shape": shape, "at": placed, "special": special,
                                        "direction": direction}
            index += 2
        elif word == "BLOCKAGES":
            index += 3
            while words[index] != "END":
                body, index = statement(index)
                if body[1] == "PLACEMENT" and "SOFT" not in body and "RECT" in body:
                    at = body.index("RECT")
                    design["blockages"].append([float(body[at + offset]) / units for offset in (2, 3, 6, 7)])
            index += 2
        elif word == "SPECIALNETS":
            index += 3
            while words[index] != "END":
                body, index = statement(index)
                read_special(body, units, design["special"])
            index += 2
        elif word == "NETS":
            index += 3
            while words[index] != "END":
                body, index = statement(index)
                pins = []
                position = 2
                while position + 3 < len(body) and body[position] == "(":
                    pins.append((body[position + 1].replace("\\", ""), body[position + 2]))
                    position += 4
                design["nets"][body[1].replace("\\", "")] = pins
                for position, item in enumerate(body):
                    if item in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(body):
                        design["routed_layers"].add(body[position + 1])
            index += 2
        else:
            index += 1
    if units is None or "die" not in design:
        raise CheckError("the DEF has no UNITS or DIEAREA")
    if not design["components"] or not design["pins"]:
        raise CheckError("the DEF has no COMPONENTS or PINS section")
    if not design["special"]:
        raise CheckError("the DEF has no SPECIALNETS wires")
    return design


def read_special(body, units, wires):
    net = body[1]
    position = 2
    while position < len(body):
        if body[position] in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = body[position + 1]
            width = float(body[position + 2]) / units
            position += 3
            points = []
            while position < len(body) and body[position] not in ("NEW", "+") or (
                    position < len(body) and body[position] == "+" and body[position + 1] == "SHAPE"):
                if body[position] == "+" and body[position + 1] == "SHAPE":
                    position += 3
                    continue
                if body[position] == "(":
                    x, y = body[position + 1], body[position + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x) / units,
                                   last[1] if y == "*" else float(y) / units))
                    position += 4
                    continue
                position += 1
            if width > 0 and len(points) >= 2:
                for start, end in zip(points, points[1:]):
                    wires.append((net, layer, width, start, end))
        else:
            position += 1


def placed_box(master_size, placed):
    x, y, orient = placed
    width, height = master_size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(master):
    _, height = master["size"]
    low = high = 0
    for pin, rects in master["pins"].items():
        if pin.endswith("!"):
            continue
        for _, _, y1, _, y2 in rects:
            if y2 < height / 2:
                low += 1
            else:
                high += 1
    if low + high == 0:
        raise CheckError("macro LEF has no signal pins")
    return "down" if low > high else "up"


def supply_bands(master):
    _, height = master["size"]
    bands = {}
    for pin in ("VDD!", "VDDARRAY!"):
        spans = [(y1, y2) for layer, _, y1, _, y2 in master["pins"].get(pin, [])
                 if layer == "Metal4" and y2 - y1 < height - TOLERANCE]
        if not spans:
            raise CheckError(f"macro LEF has no Metal4 band for {pin}")
        bands[pin] = (min(low for low, _ in spans), max(high for _, high in spans))
    return bands


def trace_chains(design, cells):
    """Follows each chain from its scan input through flops, lockup latches and buffers to its output."""
    on_net = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            on_net[pin] = net
    components = design["components"]

    def master(name):
        return components[name][0]

    def centre(name):
        if name in design["pins"]:
            return design["pins"][name]["at"]
        kind, placed = components[name]
        box = placed_box(cells[kind]["size"], placed)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def clock_port(net):
        for _ in range(60):
            if net is None:
                return None
            pins = design["nets"].get(net, [])
            for comp, pin in pins:
                if comp == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return pin
            drivers = [(comp, pin) for comp, pin in pins if comp != "PIN" and
                       cells.get(master(comp), {}).get("directions", {}).get(pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            comp = drivers[0][0]
            inputs = [pin for pin in ("A", "CLK", "GATE") if pin in cells[master(comp)].get("directions", {})]
            if not inputs:
                return None
            net = on_net.get((comp, inputs[0]))
        return None

    def scan_loads(net, problems):
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, pin in design["nets"].get(net, []):
                if comp == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((pin, inverted))
                    continue
                kind = master(comp)
                if kind.startswith(SCAN_FLOP) and pin == "SCD" or kind.startswith(LOCKUP) and pin == "D":
                    found.append((comp, inverted))
                elif kind.startswith(PASS_CELLS) and pin == "A":
                    queue.append((on_net.get((comp, "X")), inverted))
                elif kind.startswith(INVERTERS) and pin == "A":
                    queue.append((on_net.get((comp, "Y")), not inverted))
        return found

    chains = []
    problems = []
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            problems.append(f"no port {port}")
            chains.append([])
            continue
        elements = [port]
        net = on_net.get(("PIN", port))
        while True:
            loads = scan_loads(net, problems)
            if len(loads) != 1:
                problems.append(f"chain {chain}: {elements[-1]} reaches {len(loads)} scan inputs, not one")
                break
            name, inverted = loads[0]
            if inverted:
                problems.append(f"chain {chain}: the bit is inverted between {elements[-1]} and {name}")
            if name in elements:
                problems.append(f"chain {chain}: {name} closes a loop")
                break
            elements.append(name)
            if name.startswith("scan_out"):
                break
            net = on_net.get((name, "Q"))
        chains.append([(name, master(name) if name in components else "port", centre(name),
                        clock_port(on_net.get((name, "GATE_N" if master(name).startswith(LOCKUP) else "CLK")))
                        if name in components else None) for name in elements])
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="the final band in percent, in place of 52% +- 1% (release 2.0: 50 54)")
    parser.add_argument("--final", action="store_true",
                        help="the DEF is the final layout, which the utilization target is set for")
    args = parser.parse_args()

    failures = []
    listed = []

    def verdict(name, problems, detail):
        print(f"{'PASS' if not problems else 'FAIL'} {name}: {detail}")
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    ... {len(problems) - 20} more")
        if problems:
            failures.append(name)

    settings = read_settings(args.config)
    for key in ("CORE_AREA", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise CheckError(f"{args.config} sets no {key}")
    core = [float(value) for value in settings["CORE_AREA"].split()]
    if len(core) != 4:
        raise CheckError("CORE_AREA is not four numbers")
    core_left, core_bottom, core_right, core_top = core

    sram = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    cells = read_lef(os.path.join(args.platform, "lef", "sg13g2_stdcell.lef"), wanted=())
    macros_lef = {}
    for master in (BANK, MAP):
        macros_lef.update(read_lef(os.path.join(sram, master + ".lef")))
    design = read_def(args.def_file)
    die = design["die"]

    # MACROS BY PORT AND ROLE
    macros = {}
    cell_area = 0.0
    cell_boxes = []
    unplaced = []
    for name, (master, placed) in design["components"].items():
        if master in (BANK, MAP):
            match = re.search(r"u_port\W*(\d+)\W.*u_(bank0|bank1|map)\W", name)
            if not match or placed is None:
                raise CheckError(f"macro {name} names no port and bank, or is not placed")
            key = (int(match.group(1)), match.group(2))
            if key in macros:
                raise CheckError(f"two macros for port {key[0]} {key[1]}")
            macros[key] = (name, master, placed_box(macros_lef[master]["size"], placed), placed[2])
        elif master in cells:
            if placed is None:
                unplaced.append(name)
                continue
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            width, height = cells[master]["size"]
            cell_area += width * height
            cell_boxes.append((name, placed_box((width, height), placed)))
        else:
            raise CheckError(f"component {name} has master {master}, which no LEF read here defines")
    missing = [f"port {port} {role}" for port in range(4) for role in ROLES if (port, role) not in macros]
    if missing:
        raise CheckError("no macro for " + ", ".join(missing))

    # UTILIZATION
    core_area = (core_right - core_left) * (core_top - core_bottom)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box, _ in macros.values())
    utilization = (cell_area + macro_area) / core_area
    problems = [f"{len(unplaced)} cells unplaced, such as {unplaced[0]}"] if unplaced else []
    # The clock trees, repair and hold buffers still add area after placement, so a placed layout is
    # only held under the band's top.
    if args.utilization:
        low, high = args.utilization[0] / 100, args.utilization[1] / 100
    else:
        low, high = UTILIZATION - UTILIZATION_BAND, UTILIZATION + UTILIZATION_BAND
    if args.final and not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1%} is outside {low:.0%} to {high:.0%}")
    if not args.final and utilization > high:
        problems.append(f"utilization {utilization:.1%} is over {high:.0%} before the trees")
    target = f"{low:.0%} to {high:.0%}" if args.final else \
        f"at most {high:.0%} before the trees, {low:.0%} to {high:.0%} at the end"
    verdict("utilization", problems,
            f"{cell_area / 1e6:.3f} mm2 cells + {macro_area / 1e6:.3f} mm2 macros over {core_area / 1e6:.3f} mm2 core"
            f" = {utilization:.1%} (target {target})")

    # ROWS, GAPS AND COLUMNS
    problems = []
    for (port, role), (name, _, box, _) in macros.items():
        if box[0] < core_left - TOLERANCE or box[1] < core_bottom - TOLERANCE or \
                box[2] > core_right + TOLERANCE or box[3] > core_top + TOLERANCE:
            problems.append(f"{name} lies outside the core")
    for port in range(4):
        boxes = [macros[(port, role)][2] for role in ROLES]
        if not (boxes[0][2] <= boxes[1][0] and boxes[1][2] <= boxes[2][0]):
            problems.append(f"port {port}: bank0, bank1 and map are not in order from west to east")
        for west, east, label in ((boxes[0], boxes[1], "bank0-bank1"), (boxes[1], boxes[2], "bank1-map")):
            gap = east[0] - west[2]
            if gap < MACRO_GAP - TOLERANCE:
                problems.append(f"port {port}: {label} gap {gap:.2f} um < {MACRO_GAP} um")
        if boxes[0][0] - core_left < COLUMN - TOLERANCE:
            problems.append(f"port {port}: west column {boxes[0][0] - core_left:.2f} um < {COLUMN} um")
        if core_right - boxes[2][2] < COLUMN - TOLERANCE:
            problems.append(f"port {port}: east column {core_right - boxes[2][2]:.2f} um < {COLUMN} um")
    banks = {port: macros[(port, "bank0")][2] for port in range(4)}
    for upper, lower in ((0, 1), (1, 2), (2, 3)):
        if banks[upper][1] < banks[lower][3] - TOLERANCE:
            problems.append(f"row {upper} is not north of row {lower}")
    seam = banks[1][1] - banks[2][3]
    if seam > SEAM_LIMIT + TOLERANCE:
        problems.append(f"rows 1 and 2 are {seam:.2f} um apart, not back to back (at most {SEAM_LIMIT} um)")
    verdict("macro rows", problems, f"gaps >= {MACRO_GAP} um, columns >= {COLUMN} um, rows 0 to 3 north to south,"
            f" rows 1 and 2 {seam:.2f} um apart")

    # MACRO SPACING
    # The macros' own metal reaches to within a few tens of nanometres of their outlines, so two macros
    # closer than the widest spacing rule of the layers they draw can break it in the merged GDS.
    drawn = set()
    for master in (BANK, MAP):
        drawn |= macros_lef[master].get("layers", set())
    spacing = macro_spacing(os.path.join(args.platform, "lef", "sg13g2_tech.lef"), drawn)
    problems = []
    closest = None
    names = list(macros.values())
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = names[first][2], names[second][2]
            apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            closest = apart if closest is None else min(closest, apart)
            if apart < spacing - 1e-6:
                problems.append(f"{names[first][0]} and {names[second][0]} are {apart:.3f} um apart")
    verdict("macro spacing", problems, f"closest pair {closest:.3f} um apart, at least {spacing:.2f} um"
            f" (widest spacing rule of {', '.join(sorted(drawn))})")

    # ORIENTATION AND PIN EDGES
    problems = []
    for (port, role), (name, master, box, orient) in sorted(macros.items()):
        if orient not in ("N", "FS"):
            problems.append(f"{name} is {orient}, not R0 (N) or MX (FS)")
            continue
        native = pin_edge(macros_lef[master])
        facing = native if orient == "N" else {"down": "up", "up": "down"}[native]
        if facing != PIN_EDGES[port]:
            problems.append(f"{name} pins face {facing}, not {PIN_EDGES[port]} to its channel")
    for port in range(4):
        edge = [macros[(port, role)][2][1 if PIN_EDGES[port] == "down" else 3] for role in ROLES]
        if max(edge) - min(edge) > TOLERANCE:
            problems.append(f"port {port}: pin edges of the row are not aligned ({', '.join(f'{e:.2f}' for e in edge)})")
    verdict("macro orientation", problems, "R0 or MX only, pins of rows 0 and 2 down, rows 1 and 3 up")

    # KEEP-OUTS
    problems = []
    for (port, role), (name, _, box, _) in macros.items():
        ring = (max(core_left, box[0] - KEEP_OUT), max(core_bottom, box[1] - KEEP_OUT),
                min(core_right, box[2] + KEEP_OUT), min(core_top, box[3] + KEEP_OUT))
        if not any(b[0] <= ring[0] + TOLERANCE and b[1] <= ring[1] + TOLERANCE and
                   b[2] >= ring[2] - TOLERANCE and b[3] >= ring[3] - TOLERANCE for b in design["blockages"]):
            problems.append(f"{name} has no hard placement blockage {KEEP_OUT} um round it")
        for cell, cell_box in cell_boxes:
            if cell_box[0] < ring[2] - TOLERANCE and ring[0] < cell_box[2] - TOLERANCE and \
                    cell_box[1] < ring[3] - TOLERANCE and ring[1] < cell_box[3] - TOLERANCE:
                problems.append(f"cell {cell} lies within {KEEP_OUT} um of {name}")
    verdict("macro keep-outs", problems, f"{KEEP_OUT} um round each macro, free of cells")

    # PIN SIDES
    channel_a = (banks[1][3], banks[0][1])
    channel_b = (banks[3][3], banks[2][1])
    groups = [
        ("west", r"(clk_core|rst_core_n|rx\d_.*|txhf\[\d\])$"),
        ("east", r"cmb\d_.*"),
        ("north", r"(clk_reg|rst_reg_n|reg_.*)$"),
        ("south", r"(tck|trst_n|tms|tdi|tdo|tdo_en|scan_.*)$"),
    ]
    problems = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        counted += 1
        expected = next((side for side, pattern in groups if re.match(pattern, name)), None)
        if expected is None:
            problems.append(f"{name} belongs to no pin group")
            continue
        if pin["at"] is None or pin["layer"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["at"]
        side = {abs(x - die[0]): "west", abs(x - die[2]): "east", abs(y - die[1]): "south", abs(y - die[3]): "north"}
        actual = side[min(side)]
        if actual != expected:
            problems.append(f"{name} is on the {actual} edge, not {expected}")
        if pin["layer"] not in SIGNAL_LAYERS:
            problems.append(f"{name} is on {pin['layer']}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        match = re.match(r"(?:rx|cmb)(\d)_|txhf\[(\d)\]", name)
        if match:
            port = int(match.group(1) or match.group(2))
            low, high = channel_a if port < 2 else channel_b
            if not low <= y <= high:
                problems.append(f"{name} at y {y:.2f} does not face channel {'A' if port < 2 else 'B'} ({low:.2f} to {high:.2f})")
    verdict("pin sides", problems, f"{counted} signal pins in the west, east, north and south groups, Metal2 to Metal5")

    # ROUTING LAYERS
    problems = []
    if settings["MAX_ROUTING_LAYER"] != TOP_ROUTING_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not {TOP_ROUTING_LAYER}")
    high_layers = sorted(layer for layer in design["routed_layers"] if layer.startswith("Top"))
    if high_layers:
        problems.append("signal wires on " + ", ".join(high_layers))
    verdict("routing layers", problems, f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}, signal wires up to {TOP_ROUTING_LAYER}")

    # STRAPS OVER SUPPLY BANDS
    problems = []
    for (port, role), (name, master, box, orient) in sorted(macros.items()):
        height = box[3] - box[1]
        bands = supply_bands(macros_lef[master])
        straps = [(net, min(start[1], end[1]) - width / 2, max(start[1], end[1]) + width / 2)
                  for net, layer, width, start, end in design["special"]
                  if layer == "Metal5" and start[1] == end[1]
                  and min(start[0], end[0]) <= box[0] + 0.5 * (box[2] - box[0])
                  and max(start[0], end[0]) >= box[2] - 0.5 * (box[2] - box[0])]
        for pin, (low, high) in bands.items():
            if orient == "FS":
                low, high = height - high, height - low
            low, high = box[1] + low, box[1] + high
            count = sum(1 for net, bottom, top in straps
                        if net == "VDD" and bottom >= low - TOLERANCE and top <= high + TOLERANCE)
            if count < 2:
                problems.append(f"{name}: {count} VDD straps over the {pin} band ({low:.2f} to {high:.2f})")
        ground = sum(1 for net, bottom, top in straps
                     if net == "VSS" and bottom >= box[1] - TOLERANCE and top <= box[3] + TOLERANCE)
        if ground < 2:
            problems.append(f"{name}: {ground} VSS straps")
    verdict("macro straps", problems, "Metal5, at least two VDD over each VDD! and VDDARRAY! band and two VSS per macro")

    # SCAN CHAINS
    chains, problems = trace_chains(design, cells)
    for chain, elements in enumerate(chains):
        if elements and elements[-1][0] != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {elements[-1][0]}, not scan_out[{chain}]")
        for name, _, at, _ in elements:
            if name in design["pins"] and (at is None or abs(at[1] - die[1]) > 1.0):
                problems.append(f"{name} is not on the south edge")
    flops = {name for name, (master, _) in design["components"].items()
             if master.startswith(SCAN_FLOP) and not name.startswith(SPARE)}
    stitched = [name for elements in chains for name, master, _, _ in elements if master.startswith(SCAN_FLOP)]
    missing = flops - set(stitched)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if len(stitched) != len(set(stitched)):
        problems.append("a flop stands on two chains")
    problems += [f"{name} of the test controller is on a chain" for name in stitched if name.startswith(OFF_CHAIN)]
    lengths = [sum(1 for _, master, _, _ in elements if master.startswith(SCAN_FLOP)) for elements in chains]
    verdict("scan chains", problems, f"{len(chains)} chains from scan_in to scan_out on the south edge, "
            f"{len(stitched)} of {len(flops)} scan flops")

    problems = []
    if not lengths or max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {lengths} differ by more than one flop")
    verdict("scan balance", problems, f"lengths {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    problems = []
    lockups = 0
    for chain, elements in enumerate(chains):
        flops_only = [item for item in elements if item[1].startswith(SCAN_FLOP)]
        for position in range(1, len(elements) - 1):
            name, master, _, domain = elements[position]
            if master.startswith(SCAN_FLOP) and domain is None:
                problems.append(f"chain {chain}: {name} has no clock port behind its clock pin")
            if not master.startswith(LOCKUP):
                continue
            lockups += 1
            launch = elements[position - 1]
            capture = elements[position + 1]
            if not launch[1].startswith(SCAN_FLOP) or not capture[1].startswith(SCAN_FLOP):
                problems.append(f"chain {chain}: lockup {name} is not between two flops")
            elif domain != launch[3] or launch[3] == capture[3]:
                problems.append(f"chain {chain}: lockup {name} on {domain} between {launch[3]} and {capture[3]}")
        for first, second in zip(flops_only, flops_only[1:]):
            if first[3] != second[3]:
                between = elements[elements.index(first) + 1:elements.index(second)]
                if not any(item[1].startswith(LOCKUP) for item in between):
                    problems.append(f"chain {chain}: {first[0]} ({first[3]}) to {second[0]} ({second[3]}) has no lockup")
    verdict("scan lockups", problems, f"{lockups} lockup latches, one at every change of clock")

    problems = []
    longest = 0.0
    for chain, elements in enumerate(chains):
        for first, second in zip(elements, elements[1:]):
            if first[2] is None or second[2] is None:
                continue
            hop = abs(first[2][0] - second[2][0]) + abs(first[2][1] - second[2][1])
            longest = max(longest, hop)
            if hop > HOP_LIMIT:
                problems.append(f"chain {chain}: {first[0]} to {second[0]} is {hop:.0f} um")
    verdict("scan hops", problems, f"longest hop {longest:.0f} um (limit {HOP_LIMIT:.0f} um, Manhattan, cell centres)")

    problems = []
    for chain, elements in enumerate(chains):
        last = [item for item in elements if item[1].startswith(SCAN_FLOP)]
        if last and FIRST_STAGE.search(last[-1][0]):
            problems.append(f"chain {chain} ends on the first stage {last[-1][0]}")
    verdict("scan ends", problems, "no chain ends on a synchroniser's first stage")

    # A miss stays open, and passes the run, only while its key stands in the pending list.
    pending = set()
    if os.path.exists(args.pending):
        for line in open(args.pending):
            if line.strip():
                pending.add(line.split()[0])
    for name in list(failures):
        key = "floorplan_" + name.replace(" ", "_")
        if key in pending:
            failures.remove(name)
            listed.append(name)
            print(f"OPEN {name}: listed as {key} in {args.pending}")

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {', '.join(failures)}")
        return 1
    if listed:
        print(f"FLOORPLAN CHECK OPEN: {', '.join(listed)}")
        return 0
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FLOORPLAN CHECK FAIL: cannot run: {error}")
        sys.exit(2)
