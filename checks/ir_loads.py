#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SUPPLY_V = 1.2
RAILS = ("VDD", "VSS")
FEEDS_PER_RAIL = 4
MIN_ANNOTATED = 0.99
# The solver prints its total power to three digits.
SOLVED_POWER_TOLERANCE = 0.005


def read_result(path):
    result = {"macros": {}, "feeds": {}, "drops": {}, "solved_mw": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "load" and len(words) == 6 and words[2] == "power_mw" and words[4] == "tool_power_mw":
            result["power_mw"] = float(words[3])
            result["tool_power_mw"] = float(words[5])
        elif words[0] == "macro" and len(words) == 9 and words[3] == "internal_mw" \
                and words[5] == "tool_internal_mw" and words[7] == "total_mw":
            result["macros"][words[1]] = (float(words[4]), float(words[6]))
        elif words[0] == "pins" and len(words) == 5 and words[1] == "annotated" and words[3] == "unannotated":
            result["annotated"] = (int(words[2]), int(words[4]))
        elif words[0] == "feeds" and len(words) == 3:
            result["feeds"][words[1]] = int(words[2])
        elif words[0] == "rail" and len(words) == 6 and words[2] == "drop_mv" and words[4] == "power_mw":
            result["drops"][words[1]] = float(words[3])
            result["solved_mw"][words[1]] = float(words[5])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return result


# The macros of the netlist with their internal power counted from the dump, as the layout tool was given it.
def read_counted(path):
    counted = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "liberty":
            continue
        if len(words) == 5 and words[0] == "macro" and words[3] == "internal_mw":
            counted[words[1]] = float(words[4])
            continue
        raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not counted:
        raise ValueError(f"{path}: no macro")
    return counted


# The voltage file has every supply pin of the rail, so its extreme gives the drop to full precision
# where the report rounds it to three digits.
def worst_pin(path, rail):
    worst = None
    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for row in rows:
            volts = float(row[5])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], float(row[3]), float(row[4]))
    if worst is None:
        raise ValueError(f"{path}: no pins")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with LOAD.result and LOAD.RAIL.voltage.csv")
    parser.add_argument("--loads", nargs="+", required=True)
    parser.add_argument("--macro-load", required=True, help="the load whose macros must all draw power")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    misses = []

    def note(text):
        print(text)
        lines.append(text)

    note(f"Static IR drop per rail at {arguments.scale:g} times each load, fed only at the rail's TopMetal1 supply pins.")
    note(f"The power is scaled by {arguments.scale:g} on the solved drop, which is linear in the cell currents.")
    note(f"Limit {arguments.limit_pct:g}% of {SUPPLY_V:g} V per rail.")
    note("")

    worst_overall = None
    for load in arguments.loads:
        try:
            result = read_result(f"{arguments.dir}/{load}.result")
            counted = read_counted(f"{arguments.dir}/{load}.macros")
        except (OSError, ValueError) as error:
            misses.append(f"{load}: {error}")
            continue
        if "power_mw" not in result:
            misses.append(f"{load}: no power line")
            continue
        note(f"{load}: {result['power_mw']:.2f} mW at the load, {result['power_mw'] * arguments.scale:.2f} mW scaled")

        # ACTIVITY
        macros = result["macros"]
        macro_mw = sum(internal for internal, _ in macros.values())
        tool_macro_mw = sum(tool for _, tool in macros.values())
        annotated, unannotated = result.get("annotated", (0, 0))
        share = annotated / (annotated + unannotated) if annotated else 0.0
        note(f"  activity: {annotated} of {annotated + unannotated} pins from the dump ({100.0 * share:.1f}%), "
             f"the macros' internal power counted edge by edge ({macro_mw:.2f} mW, the power report's "
             f"{tool_macro_mw:.2f} mW)")
        if share < MIN_ANNOTATED:
            misses.append(f"{load}: only {100.0 * share:.1f}% of the pins have activity from the dump")

        # MACROS
        if set(macros) != set(counted):
            misses.append(f"{load}: {len(macros)} macros in the result, {len(counted)} in the netlist, "
                          f"{len(set(macros) ^ set(counted))} differ")
        for name, (internal, _) in macros.items():
            if name in counted and abs(internal - counted[name]) > 1e-4:
                misses.append(f"{load}: macro {name} took {internal:.4f} mW, counted {counted[name]:.4f} mW")
        note(f"  macros: {macro_mw:.2f} mW internal over {len(macros)}, "
             f"least {min((internal for internal, _ in macros.values()), default=0.0):.3f} mW")
        if load == arguments.macro_load:
            for name, (internal, _) in macros.items():
                if internal <= 0.0:
                    misses.append(f"{load}: macro {name} draws no internal power")
        expected_mw = result["tool_power_mw"] + macro_mw - tool_macro_mw
        if abs(result["power_mw"] - expected_mw) > 0.002 + 2e-4 * len(macros):
            misses.append(f"{load}: {result['power_mw']:.3f} mW is not the report's {result['tool_power_mw']:.3f} mW "
                          f"with the macros' counted internal power ({expected_mw:.3f} mW)")

        # RAILS
        for rail in RAILS:
            feeds = result["feeds"].get(rail)
            if feeds != FEEDS_PER_RAIL:
                misses.append(f"{load}: {rail} fed at {feeds} points, not {FEEDS_PER_RAIL}")
            if rail not in result["drops"]:
                misses.append(f"{load}: no drop for {rail}")
                continue
            solved = result["solved_mw"][rail]
            if abs(solved - result["power_mw"]) > SOLVED_POWER_TOLERANCE * result["power_mw"]:
                misses.append(f"{load}: the {rail} solution took {solved:.1f} mW, not {result['power_mw']:.2f} mW")
            try:
                drop, instance, x, y = worst_pin(f"{arguments.dir}/{load}.{rail}.voltage.csv", rail)
            except (OSError, ValueError, IndexError) as error:
                misses.append(f"{load}: {error}")
                continue
            reported_mv = result["drops"][rail]
            if abs(drop * 1e3 - reported_mv) > 0.01 * reported_mv + 0.06:
                misses.append(f"{load}: {rail} voltage file gives {drop * 1e3:.3f} mV, the report {reported_mv:.3f} mV")
            scaled_pct = 100.0 * drop * arguments.scale / SUPPLY_V
            note(f"  {rail}: {drop * 1e3:.2f} mV ({100.0 * drop / SUPPLY_V:.3f}%) at the load, "
                 f"{scaled_pct:.3f}% scaled, {feeds} feeds, worst at ({x:.0f}, {y:.0f}) um, {instance}")
            if worst_overall is None or scaled_pct > worst_overall[0]:
                worst_overall = (scaled_pct, load, rail)
            if scaled_pct > arguments.limit_pct:
                misses.append(f"{load}: {rail} {scaled_pct:.3f}% over {arguments.limit_pct:g}%")

    note("")
    if worst_overall:
        note(f"Worst: {worst_overall[0]:.3f}% on {worst_overall[2]} at the {worst_overall[1]} load.")
    for miss in misses:
        note(f"MISS {miss}")
    note("IR LOADS FAIL" if misses or worst_overall is None else "IR LOADS PASS")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if misses or worst_overall is None else 0


if __name__ == "__main__":
    sys.exit(main())
