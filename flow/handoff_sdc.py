#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
AT_MEAN = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
HELPER = "/opt/signoff/sdc.tcl"


def read_references(path):
    references = {}
    for line in Path(path).read_text().splitlines():
        clock, pin = line.split("\t")
        references[clock] = pin
    return references


def flatten(path, root, seen=()):
    if path in seen:
        sys.exit(f"handoff_sdc: {path} sources itself")
    lines = []
    for line in (root / path).read_text().splitlines():
        match = SOURCE.match(line)
        if not match:
            lines.append(line)
        elif match.group(1) == HELPER:
            continue
        elif match.group(1).startswith("constraints/"):
            lines.extend(flatten(match.group(1), root, seen + (path,)))
        else:
            sys.exit(f"handoff_sdc: {path} sources {match.group(1)}, which is not a project constraint file")
    return lines


def resolve(line, references, keep_pins):
    def replace(match):
        clock = match.group(1)
        if clock not in references:
            sys.exit(f"handoff_sdc: no reference pin for {clock}")
        if not keep_pins:
            return f"[list -clock {clock}]"
        return f"[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"
    return AT_MEAN.sub(replace, line)


def write(path, mode, lines, references, note, keep_pins=True, drop=()):
    body = [f"# Written by flow/handoff_sdc.py from constraints/ldc_{mode}.sdc{note}."]
    for line in lines:
        if any(word in line for word in drop):
            continue
        body.append(resolve(line, references, keep_pins))
    body += ["", "# CLOCK TREE", "# The block is routed, so its clocks are propagated through the tree.",
             "set_propagated_clock [all_clocks]"]
    text = "\n".join(body) + "\n"
    left = re.search(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)", text)
    if left:
        sys.exit(f"handoff_sdc: {path} still calls {left.group(1)}")
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Flatten a mode's SDC for the hand-off.")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--refs", required=True, help="clock and reference pin, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", help="copy without driving cells, for the timing models")
    parser.add_argument("--boundary", help="copy with ports alone, for timing a model")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    root = Path(args.root)
    lines = flatten(f"constraints/ldc_{args.mode}.sdc", root)
    references = read_references(args.refs)
    note = ", the port budgets counted from the reference pins of the routed tree"
    write(args.out, args.mode, lines, references, note)
    if args.model:
        write(args.model, args.mode, lines, references, note + ", without driving cells",
              drop=("set_driving_cell",))
    if args.boundary:
        # Inner pins do not exist on the model, whose arcs already hold the mode's case analysis.
        write(args.boundary, args.mode, lines, references, ", ports alone, without driving cells",
              keep_pins=False, drop=("set_driving_cell", "get_pins"))


if __name__ == "__main__":
    main()
