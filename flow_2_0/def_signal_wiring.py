#!/usr/bin/env python3
"""Moves the drawn wiring of signal nets from SPECIALNETS into NETS of a DEF."""
import argparse
import re
import sys


class Failure(Exception):
    pass


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        raise Failure(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """(first, last) line of each '- NAME' entry between a section's header and its end."""
    spans = []
    first = None
    for i in range(start + 1, end):
        if re.match(r"^\s*- ", lines[i]):
            first = i
        if first is not None and lines[i].rstrip().endswith(";"):
            spans.append((first, i))
            first = None
    if first is not None:
        raise Failure(f"an entry from line {first + 1} has no closing ';'")
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--layer-width", action="append", default=[], metavar="LAYER=DBU",
                        help="default width of a routing layer; a special wire of another width stops the run")
    parser.add_argument("--expect", type=int, required=True, help="signal nets with drawn wiring")
    args = parser.parse_args()
    widths = {}
    for item in args.layer_width:
        layer, _, value = item.partition("=")
        widths[layer] = value
    try:
        lines = open(args.input).read().split("\n")
        special_start, special_end = section(lines, "SPECIALNETS")
        moved = {}
        keep = []
        for first, last in entries(lines, special_start, special_end):
            head = re.match(r"^\s*- (\S+)(.*)$", lines[first])
            if "+ USE SIGNAL" not in lines[first] or "(" in head.group(2):
                keep.append((first, last))
                continue
            wiring = []
            for line in lines[first + 1:last + 1]:
                text = line.rstrip().rstrip(";").rstrip()
                step = re.match(r"^(\s*)(\+ FIXED|NEW) (\S+) (\d+) (\(.*)$", text)
                if not step:
                    raise Failure(f"{head.group(1)}: unparsed wiring '{text.strip()}'")
                indent, keyword, layer, width, rest = step.groups()
                is_via = not re.search(r"\)\s*\(", rest)
                if not is_via and widths.get(layer) != width:
                    raise Failure(f"{head.group(1)}: a {layer} wire of width {width}, not its default")
                wiring.append(f"{indent}{keyword} {layer} {rest}")
            moved[head.group(1)] = wiring
        if len(moved) != args.expect:
            raise Failure(f"{len(moved)} signal nets with drawn wiring, {args.expect} expected")

        nets_start, nets_end = section(lines, "NETS")
        found = set()
        out = lines[:special_start]
        out.append(f"SPECIALNETS {len(keep)} ;")
        for first, last in keep:
            out.extend(lines[first:last + 1])
        out.extend(lines[special_end:nets_start + 1])
        for first, last in entries(lines, nets_start, nets_end):
            name = re.match(r"^\s*- (\S+)", lines[first]).group(1)
            block = lines[first:last + 1]
            if name in moved:
                block[-1] = block[-1].rstrip()[:-1].rstrip()
                block.extend(moved[name])
                block[-1] += " ;"
                found.add(name)
            out.extend(block)
        out.extend(lines[nets_end:])
        missing = sorted(set(moved) - found)
        if missing:
            raise Failure(f"{len(missing)} nets with drawn wiring are not in NETS, such as {missing[0]}")
        open(args.output, "w").write("\n".join(out))
    except (Failure, OSError) as error:
        print(f"def_signal_wiring: {error}", file=sys.stderr)
        return 1
    print(f"def_signal_wiring: {len(moved)} signal nets' drawn wiring moved from SPECIALNETS to NETS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
