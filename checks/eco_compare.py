#!/usr/bin/env python3
"""Compares the final DEF of a metal-only ECO with the DEF it started from: every component, fill
included, keeps its master, place and orientation, the pins stay, and the nets whose wiring changed
are listed with the layers and vias that were added or taken away."""
import argparse
import re
import sys
from collections import Counter


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("DIEAREA", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name == "DIEAREA":
            match = re.search(r"^DIEAREA .*?;", text, re.M)
            found[name] = match.group(0) if match else None
            continue
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else None
    for name, value in found.items():
        if value is None:
            raise SystemExit(f"eco_compare: no {name} in {path}")
    return found


def entries(section):
    result = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            result[match.group(1)] = " ".join(match.group(2).split())
    return result


def net_parts(body):
    head, _, routing = body.partition("+ ROUTED")
    connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])))
    segments = Counter()
    for statement in re.split(r"\bNEW\b", routing):
        statement = " ".join(statement.split())
        if statement:
            segments[statement] += 1
    return connections, segments


def layers_of(segments):
    found = set()
    for statement in segments:
        words = statement.split()
        if words:
            found.add(words[0])
        found.update(word for word in words if re.match(r"(?i)via\d", word))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    problems = []
    lines = []

    if start["DIEAREA"] != final["DIEAREA"]:
        problems.append("the die area changed")
    if start["SPECIALNETS"] != final["SPECIALNETS"]:
        problems.append("the supply nets changed")
    start_pins = entries(start["PINS"])
    final_pins = entries(final["PINS"])
    if start_pins != final_pins:
        problems.append(f"{sum(1 for name in start_pins.keys() | final_pins.keys() if start_pins.get(name) != final_pins.get(name))} pins changed")

    start_cells = entries(start["COMPONENTS"])
    final_cells = entries(final["COMPONENTS"])
    added = sorted(final_cells.keys() - start_cells.keys())
    removed = sorted(start_cells.keys() - final_cells.keys())
    changed = sorted(name for name in start_cells.keys() & final_cells.keys() if start_cells[name] != final_cells[name])
    problems += [f"component {name} added" for name in added[:5]]
    problems += [f"component {name} removed" for name in removed[:5]]
    problems += [f"component {name} changed: {start_cells[name]} -> {final_cells[name]}" for name in changed[:5]]

    start_nets = {name: net_parts(body) for name, body in entries(start["NETS"]).items()}
    final_nets = {name: net_parts(body) for name, body in entries(final["NETS"]).items()}
    new_nets = sorted(final_nets.keys() - start_nets.keys())
    lost_nets = sorted(start_nets.keys() - final_nets.keys())
    rewired = []
    rerouted = []
    for name in sorted(final_nets.keys() & start_nets.keys()):
        (start_connections, start_segments) = start_nets[name]
        (final_connections, final_segments) = final_nets[name]
        if start_connections != final_connections:
            rewired.append(name)
        if start_segments != final_segments:
            rerouted.append(name)

    lines.append(f"components: {len(final_cells)} in both, {len(added)} added, {len(removed)} removed, "
                 f"{len(changed)} moved, resized or turned")
    lines.append(f"pins: {'unchanged' if start_pins == final_pins else 'CHANGED'}; die area: "
                 f"{'unchanged' if start['DIEAREA'] == final['DIEAREA'] else 'CHANGED'}; supply nets: "
                 f"{'unchanged' if start['SPECIALNETS'] == final['SPECIALNETS'] else 'CHANGED'}")
    lines.append(f"nets: {len(new_nets)} new, {len(lost_nets)} gone, {len(rewired)} with other pins, "
                 f"{len(rerouted) + len(new_nets)} with other wiring")
    layer_count = Counter()
    lines.append("")
    lines.append("net | pins | wiring added on | wiring taken away on")
    for name in new_nets + rerouted:
        start_segments = start_nets[name][1] if name in start_nets else Counter()
        final_segments = final_nets[name][1]
        gained = final_segments - start_segments
        lost = start_segments - final_segments
        pins = "new net" if name in new_nets else ("other pins" if name in rewired else "same pins")
        gained_layers = layers_of(gained)
        layer_count.update(gained_layers)
        lines.append(f"{name} | {pins} | {' '.join(gained_layers) or '-'} | {' '.join(layers_of(lost)) or '-'}")
    for name in lost_nets:
        lines.append(f"{name} | gone | - | {' '.join(layers_of(start_nets[name][1])) or '-'}")
    lines.insert(3, "layers with added wiring, by net count: " +
                 ", ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())))

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for problem in problems:
            handle.write(f"PROBLEM {problem}\n")
    print("\n".join(lines[:4]))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"eco_compare: FAIL, {len(problems)} problems")
        return 1
    print("eco_compare: PASS, base layers, pins and outline unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
