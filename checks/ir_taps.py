#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys

TOOL = "checks/ir_taps.py"
SUPPLY_V = 1.2
RAILS = ("VDD", "VSS")
TAPS_PER_RAIL = 4
SOURCE_LAYER = "TopMetal1"
BELOW_LAYER = "Metal5"
VIA_LAYER = "TopVia1"
SUM_TOLERANCE_PCT = 0.1
EQUAL_SHARE = 1e-3
POSITION_TOLERANCE = 0.001
EM_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
             "Node1 Y location", "Current"]
INPUTS = ("flow/ir.mk", "flow/ir_load.tcl", "checks/ir_loads.py", TOOL, "tools/ir_sim.mk", "checks/macro_access.py",
          "checks/register_activity.py")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# TECHNOLOGY LIMITS
# DCCURRENTDENSITY is in mA per um of width on a routing layer and in mA per um2 of cut area on a cut layer.
def read_limits(path):
    limits = {}
    layer = None
    for line in read_lines(path):
        match = re.match(r"LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*END\s+(\S+)", line)
        if match and match.group(1) == layer:
            layer = None
            continue
        match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
        if match and layer in (SOURCE_LAYER, VIA_LAYER):
            limits[layer] = float(match.group(1))
    for name in (SOURCE_LAYER, VIA_LAYER):
        if name not in limits:
            raise InputError(f"{path} gives no DCCURRENTDENSITY AVERAGE for {name}")
    return limits


# INPUTS OF ONE LOAD
def read_power(path):
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ["load"] and words[2:3] == ["power_mw"] \
                and (len(words) == 4 or len(words) == 6 and words[4] == "tool_power_mw"):
            return float(words[3])
    raise InputError(f"{path} has no power line")


def read_sources(path):
    sources = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        try:
            x, y, size, volts = (float(value) for value in line.split(","))
        except ValueError:
            raise InputError(f"{path}:{number}: not x, y, size, voltage")
        sources.append({"x": x, "y": y, "size": size, "volts": volts})
    return sources


def read_shapes(path):
    taps = []
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "tap" and len(words) == 7 and words[5] == "metal_width":
                box = tuple(float(value) for value in words[1:5])
                taps.append({"box": box, "metal_width": float(words[6]), "vias": []})
                continue
            if words[0] == "via" and len(words) == 9 and words[5] == "cuts" and words[7] == "area" and taps:
                taps[-1]["vias"].append({"box": tuple(float(value) for value in words[1:5]),
                                         "cuts": int(words[6]), "area": float(words[8])})
                continue
        except ValueError:
            pass
        raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    return taps


def read_wires(path):
    wires = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != EM_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                wire = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])), float(row[6]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line: {','.join(row)}")
            # The file gives magnitudes. A sign would mean another convention, which this check does not read.
            if wire[2] < 0.0:
                raise InputError(f"{path}:{number}: a negative current")
            wires.append(wire)
    if not wires:
        raise InputError(f"{path} has no wires")
    return wires


def inside(node, box, layer):
    return node[0] == layer and box[0] - POSITION_TOLERANCE <= node[1] <= box[2] + POSITION_TOLERANCE \
        and box[1] - POSITION_TOLERANCE <= node[2] <= box[3] + POSITION_TOLERANCE


# TAP CURRENTS
# Every node of a tap's source is held at the rail's voltage and every other node lies between the rails,
# so each wire that leaves the source carries current away from it (VDD) or into it (VSS), and their sum is
# the tap's current. Current between two nodes of one source shows that the solver took another source
# than this check, and makes the tap unreadable.
def tap_currents(sources, shapes, wires, where):
    taps = []
    for source in sources:
        half = source["size"] / 2
        box = (source["x"] - half, source["y"] - half, source["x"] + half, source["y"] + half)
        shape = [tap for tap in shapes if abs((tap["box"][0] + tap["box"][2]) / 2 - source["x"]) < 0.01
                 and abs((tap["box"][1] + tap["box"][3]) / 2 - source["y"]) < 0.01]
        if len(shape) != 1:
            raise InputError(f"{where}: the source at ({source['x']}, {source['y']}) matches {len(shape)} tap shapes")
        shape = shape[0]
        current = 0.0
        leaving = 0
        between = 0.0
        via_current = 0.0
        for first, second, amperes in wires:
            first_in, second_in = inside(first, box, SOURCE_LAYER), inside(second, box, SOURCE_LAYER)
            if first_in and second_in:
                between = max(between, amperes)
            elif first_in or second_in:
                current += amperes
                leaving += 1
            layers = {first[0], second[0]}
            if layers == {SOURCE_LAYER, BELOW_LAYER}:
                for via in shape["vias"]:
                    if inside((BELOW_LAYER,) + first[1:], via["box"], BELOW_LAYER) \
                            and inside((BELOW_LAYER,) + second[1:], via["box"], BELOW_LAYER):
                        via_current += amperes
                        break
        if leaving == 0 or current <= 0.0:
            raise InputError(f"{where}: no current leaves the source at ({source['x']}, {source['y']})")
        if between > EQUAL_SHARE * current:
            raise InputError(f"{where}: {between * 1e3:.4f} mA flows inside the source at "
                             f"({source['x']}, {source['y']}), so its nodes are not all held")
        taps.append({"x": source["x"], "y": source["y"], "amperes": current, "wires": leaving,
                     "metal_width": shape["metal_width"], "vias": shape["vias"], "via_amperes": via_current})
    return taps


def commit_note():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", *INPUTS], capture_output=True, text=True,
                                 check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        raise InputError("git cannot name the commit")
    changed = sorted(line[3:] for line in changed if line.strip())
    return f"commit {commit}" + (f" with local changes to {', '.join(changed)}" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Current through each supply tap of the solved grid.")
    parser.add_argument("--dir", required=True, help="folder of make ir-mbist")
    parser.add_argument("--loads", nargs="+", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layout", required=True, help="database that the grid was solved on")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    misses = []

    def note(text):
        print(text)
        lines.append(text)

    try:
        limits = read_limits(arguments.tech_lef)
        origin = commit_note()
    except InputError as error:
        limits = None
        origin = "an unknown commit"
        misses.append(str(error))
    note(f"Supply tap currents written by {TOOL} in make ir-mbist from {os.path.relpath(arguments.layout)} "
         f"at {origin}.")
    note(f"A tap's current is the sum of the solved wire currents that leave its {SOURCE_LAYER} source nodes.")
    note(f"Each rail's taps must add up to the load's power over {SUPPLY_V:g} V within {SUM_TOLERANCE_PCT:g}%.")
    if limits:
        note(f"Densities at {arguments.scale:g} times each load against the technology LEF: {SOURCE_LAYER} "
             f"{limits[SOURCE_LAYER]:g} mA/um of width, {VIA_LAYER} {limits[VIA_LAYER]:g} mA/um2 of cut area.")
    note("")

    for load in arguments.loads:
        try:
            power_mw = read_power(os.path.join(arguments.dir, f"{load}.result"))
        except InputError as error:
            misses.append(f"{load}: {error}")
            continue
        rail_ma = power_mw / SUPPLY_V
        for rail in RAILS:
            stem = os.path.join(arguments.dir, f"{load}.{rail}")
            try:
                sources = read_sources(f"{stem}.vsrc")
                shapes = read_shapes(f"{stem}.taps")
                taps = tap_currents(sources, shapes, read_wires(f"{stem}.em.csv"), rail)
            except InputError as error:
                misses.append(f"{load}: {error}")
                continue
            if len(taps) != TAPS_PER_RAIL:
                misses.append(f"{load}: {rail} has {len(taps)} taps, not {TAPS_PER_RAIL}")
            middle = sum(tap["y"] for tap in taps) / len(taps)
            total_ma = 0.0
            for tap in sorted(taps, key=lambda tap: (tap["y"] < middle, tap["x"])):
                edge = "north" if tap["y"] > middle else "south"
                milliamps = tap["amperes"] * 1e3
                scaled = milliamps * arguments.scale
                total_ma += milliamps
                text = (f"tap {load} {rail} {edge} {tap['x']:.2f} {tap['y']:.2f}: {milliamps:.3f} mA, "
                        f"{scaled:.3f} mA scaled, {100.0 * milliamps / rail_ma:.1f}% of the rail, {tap['wires']} wires")
                if limits:
                    metal = scaled / tap["metal_width"]
                    metal_pct = 100.0 * metal / limits[SOURCE_LAYER]
                    text += (f", {SOURCE_LAYER} {metal:.3f} mA/um ({metal_pct:.1f}%) over {tap['metal_width']:.2f} um")
                    if metal_pct > 100.0:
                        misses.append(f"{load}: {rail} tap at ({tap['x']}, {tap['y']}) carries {metal:.3f} mA/um on "
                                      f"{SOURCE_LAYER}, over {limits[SOURCE_LAYER]:g}")
                    cuts = sum(via["cuts"] for via in tap["vias"])
                    area = sum(via["area"] for via in tap["vias"])
                    if cuts == 0 or tap["via_amperes"] <= 0.0:
                        misses.append(f"{load}: {rail} tap at ({tap['x']}, {tap['y']}) has no {VIA_LAYER} current "
                                      f"under it")
                    else:
                        via_scaled = tap["via_amperes"] * 1e3 * arguments.scale
                        via_pct = 100.0 * via_scaled / area / limits[VIA_LAYER]
                        text += (f", {VIA_LAYER} {via_scaled:.3f} mA scaled, {via_scaled / area:.4f} mA/um2 "
                                 f"({via_pct:.1f}%) over {cuts} cuts of {area:.3f} um2")
                        if via_pct > 100.0:
                            misses.append(f"{load}: {rail} tap at ({tap['x']}, {tap['y']}) carries "
                                          f"{via_scaled / area:.4f} mA/um2 on {VIA_LAYER}, over {limits[VIA_LAYER]:g}")
                note(text)
            difference = 100.0 * (total_ma - rail_ma) / rail_ma
            note(f"rail {load} {rail}: taps {total_ma:.3f} mA, rail {rail_ma:.3f} mA, difference {difference:+.3f}%")
            if abs(difference) > SUM_TOLERANCE_PCT:
                misses.append(f"{load}: {rail} taps add up to {total_ma:.3f} mA, not {rail_ma:.3f} mA "
                              f"({difference:+.3f}%, tolerance {SUM_TOLERANCE_PCT:g}%)")

    note("")
    for miss in misses:
        note(f"MISS {miss}")
    note("IR TAPS FAIL" if misses else "IR TAPS PASS")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
