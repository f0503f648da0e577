#!/usr/bin/env python3
"""Estimates what each power candidate saves, from the measured register, clock and macro figures."""
import argparse
import csv
import os
import re
import statistics
import sys

import macro_access

CORE_PERIOD_NS = 8.138
GATE_FLOPS = 16               # flops behind one added clock gate, as behind the read pointer gates
FLOP_AREA_UM2 = 63.504        # sg13g2_sdfrbpq_1
GATE_AREA_UM2 = 30.8448       # sg13g2_slgcp_1
MAP_WORD_BITS = 17            # map entry bits that a function uses
SAMPLE_BITS = 32
CONTAINERS = 12
PORTS = 4


class InputError(Exception):
    pass


def rows(path, needed):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    with open(path) as handle:
        delimiter = "\t" if path.endswith(".tsv") else ","
        reader = csv.DictReader(handle, delimiter=delimiter)
        missing = [column for column in needed if column not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        return list(reader)


def pairs(items, option):
    result = {}
    for item in items:
        load, _, path = item.partition("=")
        if not path:
            raise InputError(f"{option} {item}: not LOAD=PATH")
        result[load] = path
    for load in ("traffic", "mbist"):
        if load not in result:
            raise InputError(f"{option}: no {load}")
    return result


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# MEASURED FIGURES
def flop_figures(flops_path):
    flops = rows(flops_path, ["instance", "clock", "gate", "class", "group", "cycles", "ticks", "kept", "valid_low"])
    cycles = max(int(flop["cycles"]) for flop in flops if flop["clock"] == "clk_core")
    for flop in flops:
        flop["enabled"] = bool(re.search(r"\$_(A?L?S?DFFE|DFFSRE)_", flop["instance"]))
    return flops, cycles


def tick_energy_fj(power_path, flops, cycles):
    # A flop on the free-running clock that never changes: all its internal power is the tick itself.
    power = {row["instance"]: row for row in rows(power_path, ["instance", "cell", "internal_w"])}
    held = [number(power[flop["instance"]]["internal_w"], power_path) for flop in flops
            if flop["clock"] == "clk_core" and not flop["gate"] and int(flop["ticks"]) == cycles
            and int(flop["kept"]) == cycles and flop["instance"] in power
            and power[flop["instance"]]["cell"] == "sg13g2_sdfrbpq_1"]
    if len(held) < 100:
        raise InputError(f"{power_path}: only {len(held)} held flops on the free-running clock")
    return statistics.median(held) * CORE_PERIOD_NS * 1e6, len(held)


def clock_figures(power_path, sinks):
    power = rows(power_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w"])
    leaf = sum(number(row["internal_w"], power_path) + number(row["switching_w"], power_path)
               for row in power if row["instance"].startswith("clkbuf_leaf_"))
    upper = sum(number(row["internal_w"], power_path) + number(row["switching_w"], power_path)
                for row in power if row["instance"].startswith("clkbuf_") and not row["instance"].startswith("clkbuf_leaf_"))
    gates = [number(row["internal_w"], power_path) + number(row["switching_w"], power_path)
             for row in power if row["cell"] == "sg13g2_slgcp_1"]
    leaf_internal = sum(number(row["internal_w"], power_path) for row in power if row["instance"].startswith("clkbuf_leaf_"))
    if not leaf or not upper or len(gates) != 48:
        raise InputError(f"{power_path}: no leaf or upper clock buffers, or not 48 clock gates ({len(gates)})")
    to_fj = CORE_PERIOD_NS * 1e6
    return {"leaf_fj": leaf / sinks * to_fj, "upper_fj": upper / sinks * to_fj,
            "gate_fj": statistics.mean(gates) * to_fj, "leaf_mw": leaf * 1e3, "upper_mw": upper * 1e3,
            "leaf_internal_mw": leaf_internal * 1e3}


def milliwatts(energy_fj, cycles):
    return energy_fj * 1e-15 / (cycles * CORE_PERIOD_NS * 1e-9) * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", nargs=2, required=True, help="traffic=CSV mbist=CSV of the register report")
    parser.add_argument("--power", nargs=2, required=True, help="traffic=TSV mbist=TSV, own instance power")
    parser.add_argument("--signoff", required=True, help="the sign-off power check's instance table, traffic")
    parser.add_argument("--accesses", nargs=2, required=True, help="traffic=CSV mbist=CSV of the macro report")
    parser.add_argument("--liberty", nargs=2, required=True, help="bank and map Liberty, typical corner")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        lines = report(arguments)
    except (InputError, macro_access.InputError) as error:
        print(f"power candidates: {error}", file=sys.stderr)
        return 1
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def report(arguments):
    flops_path = pairs(arguments.flops, "--flops")
    power_path = pairs(arguments.power, "--power")
    access_path = pairs(arguments.accesses, "--accesses")
    bank_lib = macro_access.read_liberty(arguments.liberty[0])
    map_lib = macro_access.read_liberty(arguments.liberty[1])

    flops, cycles, tick, clock = {}, {}, {}, {}
    for load in ("traffic", "mbist"):
        flops[load], cycles[load] = flop_figures(flops_path[load])
    sinks = len(flops["traffic"]) + 12
    tick["own"], held = tick_energy_fj(power_path["traffic"], flops["traffic"], cycles["traffic"])
    tick["signoff"], _ = tick_energy_fj(arguments.signoff, flops["traffic"], cycles["traffic"])
    for load in ("traffic", "mbist"):
        clock[load] = clock_figures(power_path[load], sinks)
    leaf = clock["traffic"]["leaf_fj"]
    gate_cost = clock["traffic"]["gate_fj"] + clock["traffic"]["upper_fj"]

    lines = [
        "Power candidates, estimated from the measured figures (typical corner, mW at the load's window).",
        f"windows: traffic {cycles['traffic']} cycles, MBIST {cycles['mbist']} cycles of {CORE_PERIOD_NS} ns",
        f"tick of a held flop (median of {held} sg13g2_sdfrbpq_1 on the free-running clock): "
        f"{tick['own']:.2f} fJ in the own power run, {tick['signoff']:.2f} fJ in the sign-off's",
        f"leaf clock buffers {clock['traffic']['leaf_mw']:.3f} mW, upper tree {clock['traffic']['upper_mw']:.3f} mW "
        f"over {sinks} clock sinks: {leaf:.2f} and {clock['traffic']['upper_fj']:.2f} fJ per sink and cycle",
        f"an added clock gate: {clock['traffic']['gate_fj']:.2f} fJ a cycle (mean of the 48) and one sink of the "
        f"upper tree, {gate_cost:.2f} fJ; {GATE_FLOPS} flops per gate",
        "A gated tick saves the flop's tick and its share of the leaf buffers; every added gate costs its own",
        "clock every cycle.",
        "",
    ]

    def gating(selected, ticks_of, load, figure):
        saved_ticks = sum(ticks_of(flop) for flop in selected)
        gates = -(-len(selected) // GATE_FLOPS)
        energy = saved_ticks * (tick[figure] + leaf) - gates * gate_cost * cycles[load]
        return milliwatts(energy, cycles[load]), saved_ticks, gates

    table = []

    def candidate(name, select, ticks_of, area_flops=0, open_in_mbist=False):
        chosen = {load: [flop for flop in flops[load] if select(flop)] for load in ("traffic", "mbist")}
        own, saved, gates = gating(chosen["traffic"], ticks_of, "traffic", "own")
        signoff, _, _ = gating(chosen["traffic"], ticks_of, "traffic", "signoff")
        mbist, _, _ = gating(chosen["mbist"], (lambda flop: 0) if open_in_mbist else ticks_of, "mbist", "own")
        table.append((name, len(chosen["traffic"]), saved, gates, own, signoff, mbist,
                      gates * GATE_AREA_UM2 + area_flops * FLOP_AREA_UM2))

    # CLOCK GATING
    candidate("clock gates on the flops that synthesis gives an enable (DFFE)",
              lambda flop: flop["enabled"] and not flop["gate"] and flop["clock"] == "clk_core",
              lambda flop: int(flop["kept"]))
    candidate("enables on the MBIST collar registers and the unused map capture bits",
              lambda flop: (".u_collar." in flop["group"] and not flop["enabled"])
              or flop["group"].endswith("u_map.read_data[17:63]"),
              lambda flop: int(flop["kept"]), open_in_mbist=True)
    candidate("idle-slot pipeline stages gated by their valid bit",
              lambda flop: flop["class"] == "idle-slot pipeline" and not flop["enabled"]
              and flop["valid_low"] not in ("", "0"),
              lambda flop: int(flop["valid_low"] or 0))

    lines.append("Clock gating (saved ticks at the traffic load; MBIST column with the same rule on its window; the")
    lines.append("three sets of flops do not overlap, so their savings add):")
    lines.append(f"{'candidate':70s} {'flops':>6s} {'ticks saved':>12s} {'gates':>6s} {'own mW':>8s} "
                 f"{'sign-off mW':>11s} {'MBIST mW':>9s} {'area um2':>9s}")
    for name, count, saved, gates, own, signoff, mbist, area in table:
        lines.append(f"{name:70s} {count:6d} {saved:12d} {gates:6d} {own:8.3f} {signoff:11.3f} {mbist:9.3f} {area:9.0f}")
    lines.append("")

    # MACRO ACCESSES
    accesses = {load: rows(access_path[load], ["macro", "port", "bist", "kind", "repeat"]) for load in ("traffic", "mbist")}
    bank_read = macro_access.clock_energy(bank_lib, "B_CLK", 1, 0, 1)
    bank_idle_read = macro_access.clock_energy(bank_lib, "B_CLK", 0, 0, 1)
    map_read = macro_access.clock_energy(map_lib, "A_CLK", 1, 0, 1)
    map_idle_read = macro_access.clock_energy(map_lib, "A_CLK", 0, 0, 1)

    def repeated(load, cell_kind):
        return sum(1 for access in accesses[load] if access["kind"] == "read" and access["bist"] == "0"
                   and access["repeat"] == "1" and (".u_map." in access["macro"]) == (cell_kind == "map"))

    lines.append("Macro accesses (pJ from the SRAM Liberty's clock pin groups):")
    map_repeats = repeated("traffic", "map")
    map_saving = milliwatts(map_repeats * (map_read - map_idle_read) * 1e3, cycles["traffic"])
    map_flops = PORTS * CONTAINERS * MAP_WORD_BITS
    map_cost = milliwatts(-(-map_flops // GATE_FLOPS) * gate_cost * cycles["traffic"], cycles["traffic"])
    lines.append(f"map word held in registers: {map_repeats} repeated map reads x ({map_read:.4f} - {map_idle_read:.4f}) pJ "
                 f"= {map_saving:.3f} mW, less {-(-map_flops // GATE_FLOPS)} clock gates of {map_flops} held bits "
                 f"{map_cost:.3f} mW: {map_saving - map_cost:.3f} mW; area {map_flops * FLOP_AREA_UM2 + -(-map_flops // GATE_FLOPS) * GATE_AREA_UM2:.0f} um2")
    bank_repeats = repeated("traffic", "bank")
    bank_saving = milliwatts(bank_repeats * (bank_read - bank_idle_read) * 1e3, cycles["traffic"])
    sample_flops = PORTS * CONTAINERS * SAMPLE_BITS
    sample_loads = PORTS * CONTAINERS * cycles["traffic"] / 32
    sample_cost = milliwatts(sample_loads * SAMPLE_BITS * (tick["own"] + leaf)
                             + PORTS * CONTAINERS * gate_cost * cycles["traffic"], cycles["traffic"])
    lines.append(f"newer sample kept for the next frame: {bank_repeats} bank reads of a word already read x "
                 f"({bank_read:.4f} - {bank_idle_read:.4f}) pJ = {bank_saving:.3f} mW, less {sample_flops} registers loaded "
                 f"once a frame and {PORTS * CONTAINERS} gates {sample_cost:.3f} mW: {bank_saving - sample_cost:.3f} mW; "
                 f"area {sample_flops * FLOP_AREA_UM2 + PORTS * CONTAINERS * GATE_AREA_UM2:.0f} um2")

    # CLOCK LEAVES
    # Twice the sinks per leaf buffer halves the leaf buffers' own power; the sink pins and most of the
    # leaf wiring stay. The upper tree then drives half as many leaves, which bounds its share.
    for load in ("traffic", "mbist"):
        leaf_part = clock[load]["leaf_internal_mw"] / 2
        lines.append(f"clock leaves of 16 sinks instead of 8, {load}: leaf buffers' internal power "
                     f"{clock[load]['leaf_internal_mw']:.3f} mW halved, {leaf_part:.3f} mW; with half the upper tree "
                     f"({clock[load]['upper_mw']:.3f} mW) too, {leaf_part + clock[load]['upper_mw'] / 2:.3f} mW")

    # DESELECTED EDGES
    # A clock pin charges a deselected edge by the levels of its WEN and REN. Tied or left high they cost
    # more than low, so each pin's idle edges are priced at its present levels against both low.
    idle_levels = {macro: [("A_CLK", "A", "0", 1, 0), ("A_BIST_CLK", "A", "1", 1, 0),
                           ("B_CLK", "B", "0", 0, 1), ("B_BIST_CLK", "B", "1", 0, 1)]
                   for macro in macro_access.BANKS}
    idle_levels.update({macro: [("A_CLK", "A", "0", 0, 1), ("A_BIST_CLK", "A", "1", 0, 0)]
                        for macro in macro_access.MAPS})
    for load in ("traffic", "mbist"):
        energy = 0.0
        for macro, pins in idle_levels.items():
            liberty = map_lib if macro in macro_access.MAPS else bank_lib
            for pin, side, bist, wen, ren in pins:
                used = sum(1 for access in accesses[load]
                           if access["macro"] == macro and access["port"] == side and access["bist"] == bist)
                energy += (cycles[load] - used) * (macro_access.clock_energy(liberty, pin, 0, wen, ren)
                                                   - macro_access.clock_energy(liberty, pin, 0, 0, 0))
        lines.append(f"WEN and REN low on deselected edges, {load}: {milliwatts(energy * 1e3, cycles[load]):.3f} mW")
    return lines


if __name__ == "__main__":
    sys.exit(main())
