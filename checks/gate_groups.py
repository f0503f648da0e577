#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from register_activity import InputError, ROOT_CLOCKS, UNIT_ORDER, group_name, registers_of, table, unit_of


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def pattern_of(name):
    name = re.sub(r"\.u_cell$", "", name)
    name = re.sub(r"^u_port\[\d+\]", "u_port[*]", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def short(group):
    return group.replace("u_port[*].u_lane.", "")


def report(netlist):
    _, instances, registers, gates = registers_of(netlist)
    if not gates:
        raise InputError(f"{netlist}: no clock gate cells")
    for gate in gates:
        missing = [pin for pin in ("CLK", "GATE", "SCE", "GCLK") if pin not in instances[gate][1]]
        if missing:
            raise InputError(f"clock gate {gate} has no {', '.join(missing)} connection")
    flops = {name: register for name, register in registers.items() if register["kind"] != "latch"}

    # FLOPS BEHIND EACH GATE
    behind = defaultdict(list)
    for name, register in flops.items():
        if register["gate"]:
            behind[register["gate"]].append(name)
    empty = sorted(gate for gate in gates if not behind[gate])

    # GATE GROUPS
    groups = defaultdict(lambda: {"gates": 0, "flops": 0, "registers": Counter(), "sizes": Counter(), "clock": set()})
    for gate in gates:
        row = groups[pattern_of(gate)]
        row["gates"] += 1
        row["flops"] += len(behind[gate])
        row["sizes"][len(behind[gate])] += 1
        row["clock"].add(gates[gate]["clock"])
        for name in behind[gate]:
            row["registers"][short(group_name(name))] += 1

    def order(pattern):
        unit = unit_of(pattern.replace("[*]", "[0]"))[0]
        return UNIT_ORDER.index(unit), natural(pattern)

    rows = []
    for pattern in sorted(groups, key=order):
        row = groups[pattern]
        sizes = " ".join(f"{count}x{size}" for size, count in sorted(row["sizes"].items()))
        registers_text = ", ".join(f"{group} ({count})" for group, count in sorted(row["registers"].items(),
                                                                                  key=lambda item: natural(item[0])))
        rows.append([unit_of(pattern.replace("[*]", "[0]"))[0], short(pattern), "/".join(sorted(row["clock"])),
                     row["gates"], row["flops"], sizes, registers_text])

    lines = [f"Clock gates of {netlist}", ""]
    lines += table(["unit", "gate", "clock", "gates", "flops", "flops per gate", "register groups (flops)"], rows,
                   ["<", "<", "<", ">", ">", "<", "<"])
    gated = sum(len(names) for names in behind.values())
    lines.append("")

    # UNIT TOTALS
    totals = defaultdict(Counter)
    for row in rows:
        totals[row[0]]["gates"] += row[3]
        totals[row[0]]["flops"] += row[4]
    lines += table(["unit, gated", "gates", "flops"],
                   [[unit, totals[unit]["gates"], totals[unit]["flops"]] for unit in UNIT_ORDER if unit in totals]
                   + [["total", len(gates), gated]])
    lines.append("")

    # UNGATED FLOPS
    ungated = defaultdict(Counter)
    tied = 0
    for name, register in flops.items():
        if register["tied"]:
            tied += 1
        elif not register["gate"]:
            ungated[register["unit"]][register["clock"]] += 1
    rows = [[unit] + [ungated[unit][clock] for clock in ROOT_CLOCKS] for unit in UNIT_ORDER if unit in ungated]
    lines += table(["unit, ungated flops"] + list(ROOT_CLOCKS), rows)
    ungated_total = sum(sum(count.values()) for count in ungated.values())
    lines.append("")
    lines.append(f"Gates {len(gates)}, gate groups {len(groups)}, flops {len(flops)}: {gated} behind a gate, "
                 f"{ungated_total} ungated, {tied} with a tied clock.")
    failures = []
    if gated + ungated_total + tied != len(flops):
        failures.append("the gated, ungated and tied flops do not add up to the flops of the netlist")
    if empty:
        failures.append(f"{len(empty)} clock gates drive no flop: {', '.join(empty[:8])}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Clock gate groups of a flat netlist: the flops behind each gate.")
    parser.add_argument("netlist")
    parser.add_argument("--out", help="report file (default: standard output)")
    arguments = parser.parse_args()
    try:
        lines, failures = report(arguments.netlist)
    except InputError as error:
        print(f"gate_groups: FAIL: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    for failure in failures:
        print(f"gate_groups: FAIL: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
