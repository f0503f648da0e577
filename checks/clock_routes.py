#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

ROUTING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


def fail(message):
    print(f"clock_routes: {message}")
    sys.exit(2)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(1)


def statements(body, name, path):
    for entry in body.split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s*(.*)", entry, re.S)
        if not match:
            fail(f"{path}: {name} entry not understood: {' '.join(entry.split())[:120]}")
        yield match.group(1), match.group(2)


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    text = open(path).read()
    masters = {}
    for name, body in statements(section(text, "COMPONENTS", path), "COMPONENTS", path):
        masters[name] = body.split()[0] if body.split() else fail(f"{path}: component {name} has no master")
    nets = {}
    for name, body in statements(section(text, "NETS", path), "NETS", path):
        parts = ROUTING.split(body)
        head = parts[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        use = re.search(r"\+\s+USE\s+(\S+)", head)
        wires = Counter()
        for status, routing in zip(parts[1::2], parts[2::2]):
            if re.search(r"\+\s+[A-Z]", routing):
                fail(f"{path}: net {name} has a statement after its wiring: {' '.join(routing.split())[-120:]}")
            for segment in re.split(r"\bNEW\b", routing):
                segment = " ".join(segment.split())
                if segment:
                    wires[(status, segment)] += 1
        nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "wires": wires}
    return masters, nets


# Clock nets are those that the DEF marks USE CLOCK, and every net that one of them reaches through the
# input of a buffer, inverter or clock gate. The second part takes in the branches that the flow draws
# after the tree is built, which are written as signal nets.
def clock_nets(masters, nets, through, inputs, outputs):
    by_instance = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            by_instance.setdefault(instance, []).append((pin, name))
    found = {name for name, net in nets.items() if net["use"] == "CLOCK"}
    queue = list(found)
    while queue:
        for instance, pin in nets[queue.pop()]["pins"]:
            if pin not in inputs or not through.match(masters.get(instance, "")):
                continue
            for other_pin, other_net in by_instance.get(instance, []):
                if other_pin in outputs and other_net not in found:
                    found.add(other_net)
                    queue.append(other_net)
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares the wiring of every clock net between two DEF files.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--through", default=r"^sg13g2_(buf|inv|slgcp|lgcp)_",
                        help="masters that pass a clock from input to output")
    parser.add_argument("--inputs", default="A,CLK", help="clock inputs of those masters")
    parser.add_argument("--outputs", default="X,Y,GCLK", help="clock outputs of those masters")
    parser.add_argument("--report", help="file for the findings")
    args = parser.parse_args()
    through = re.compile(args.through)
    inputs = set(args.inputs.split(","))
    outputs = set(args.outputs.split(","))

    first_masters, first_nets = read_def(args.first)
    second_masters, second_nets = read_def(args.second)
    first_clocks = clock_nets(first_masters, first_nets, through, inputs, outputs)
    second_clocks = clock_nets(second_masters, second_nets, through, inputs, outputs)
    marked = sum(1 for net in first_nets.values() if net["use"] == "CLOCK")

    lines = [f"first: {args.first}", f"second: {args.second}",
             f"clock nets: {len(first_clocks)} in the first ({marked} marked USE CLOCK), {len(second_clocks)} in the second"]
    differing = set()
    for name in sorted(first_clocks | second_clocks):
        if name not in first_clocks or name not in second_clocks:
            lines.append(f"{name}: a clock net in the {'first' if name in first_clocks else 'second'} file only")
            differing.add(name)
            continue
        first_net, second_net = first_nets[name], second_nets[name]
        if first_net["pins"] != second_net["pins"]:
            lines.append(f"{name}: other pins")
            differing.add(name)
        if first_net["wires"] != second_net["wires"]:
            gone = first_net["wires"] - second_net["wires"]
            new = second_net["wires"] - first_net["wires"]
            lines.append(f"{name}: {sum(gone.values())} segments gone, {sum(new.values())} new")
            lines += [f"    - {status} {segment}" for status, segment in sorted(gone)[:5]]
            lines += [f"    + {status} {segment}" for status, segment in sorted(new)[:5]]
            differing.add(name)
    wires = sum(sum(first_nets[name]["wires"].values()) for name in first_clocks)
    lines.append(f"wire segments compared: {wires}")
    lines.append(f"FAIL: {len(differing)} clock nets differ" if differing
                 else "PASS: every clock net has the same pins and wires")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
