#!/usr/bin/env python3
"""Spare cells and revision ties of a final layout: the mix, the share of cell area, the reach from
every flop, that unused spares are tied and open, and that each revision pair abuts."""
import argparse
import math
import re
import sys

SPARE_PREFIX = "spare_"
SPARE_TIE = "sg13g2_tielo"
FLOPS = ("sg13g2_dfrbpq_", "sg13g2_sdfrbpq_")
FILL = ("sg13g2_fill_", "sg13g2_decap_")
OUTPUTS = {"Y", "X", "Q", "L_LO", "L_HI"}
REVISION = re.compile(r"^(u_regs\.u_revision|u_tap\.u_version)\.g_bit\\?\[(\d+)\\?\]\.u_(high|low|buffer)$")
REVISION_BITS = 12

# The spare budget is fixed at global placement, so the final share falls as the cell area grows after it.
# Release 1.2's cell area grew by 11% and its spares came out at 1.57%. The band allows growth of 4% to 36%.
SHARE_RANGE = (1.3, 1.7)          # per cent of the standard-cell area, about 1.5
REACH_UM = 100.0


def read_sizes(lef):
    sizes = {}
    macro = None
    try:
        handle = open(lef)
    except OSError as error:
        raise SystemExit(f"spares: cannot read the LEF {lef}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"spares: cannot read the DEF {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"spares: no UNITS DISTANCE MICRONS in {path}")
    units = float(units.group(1))
    components = {}
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"spares: no COMPONENTS in {path}")
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            raise SystemExit(f"spares: unplaced or unreadable component in {path}: {' '.join(entry.split())[:100]}")
        name, master, _, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)
    if len(components) != int(section.group(1)):
        raise SystemExit(f"spares: {path} declares {section.group(1)} components and lists {len(components)}")
    nets = {}
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"spares: no NETS in {path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = connections
        for instance, pin in connections:
            pins[(instance, pin)] = name
    return components, nets, pins


def nearest(points, targets):
    """Distance from each point to the nearest target, searched ring by ring over a grid of buckets."""
    step = 25.0
    buckets = {}
    for x, y in targets:
        buckets.setdefault((int(x // step), int(y // step)), []).append((x, y))
    span = max(max(abs(key[0]) for key in buckets), max(abs(key[1]) for key in buckets)) + 2
    distances = []
    for x, y in points:
        column, row = int(x // step), int(y // step)
        best = math.inf
        ring = 0
        # a target in ring r is at least (r - 1) steps away
        while ring <= 2 * span + abs(column) + abs(row) and (ring - 1) * step < best:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for tx, ty in buckets.get((i, j), ()):
                        best = min(best, math.hypot(x - tx, y - ty))
            ring += 1
        distances.append(best)
    return distances


TOOL = "checks/spares.py"
MERGE_UM = 20.0


def bands(edges, low, high):
    """Breakpoints from macro edges, with bands under MERGE_UM folded into the next."""
    points = sorted({low, high} | {edge for edge in edges if low < edge < high})
    kept = [points[0]]
    for point in points[1:]:
        if point - kept[-1] >= MERGE_UM or point == high:
            kept.append(point)
    if len(kept) > 2 and kept[-1] - kept[-2] < MERGE_UM:
        del kept[-2]
    return list(zip(kept[:-1], kept[1:]))


def region_table(components, sizes, def_path, used):
    macros = [(x, y, x + sizes[m][0], y + sizes[m][1]) for name, (m, x, y, o) in components.items()
              if m.startswith("RM_") and m in sizes]
    cells = [(x, y) for name, (m, x, y, o) in components.items() if not m.startswith("RM_") and m in sizes]
    low_x, low_y = min(x for x, _ in cells), min(y for _, y in cells)
    high_x, high_y = max(x for x, _ in cells) + 1, max(y for _, y in cells) + 4
    columns = bands([edge for box in macros for edge in (box[0], box[2])], low_x, high_x)
    rows = bands([edge for box in macros for edge in (box[1], box[3])], low_y, high_y)[::-1]
    gates = {}
    flops = {}
    for name, (master, x, y, _) in components.items():
        if not name.startswith(SPARE_PREFIX) or master == SPARE_TIE:
            continue
        column = next((i for i, (a, b) in enumerate(columns) if a <= x < b), len(columns) - 1)
        row = next((i for i, (a, b) in enumerate(rows) if a <= y < b), len(rows) - 1)
        target = flops if master.startswith(FLOPS) else gates
        target[(row, column)] = target.get((row, column), 0) + 1
    header = ["y (um)"] + [f"x {a:,.0f}-{b:,.0f}" for a, b in columns]
    body = []
    for row, (a, b) in enumerate(rows):
        cells_text = []
        for column in range(len(columns)):
            count = gates.get((row, column), 0)
            flop_count = flops.get((row, column), 0)
            cells_text.append(f"{count}" + (f" + {flop_count} F" if flop_count else "") if count or flop_count else "-")
        body.append([f"{a:,.0f}-{b:,.0f}"] + cells_text)
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


def update_doc(doc, lines, def_path):
    begin = f".. table generated by {TOOL}: begin"
    end = f".. table generated by {TOOL}: end"
    text = open(doc).read().split("\n")
    # the split keeps the file's last newline as an empty last item
    if begin not in text or end not in text:
        raise SystemExit(f"spares: {doc} has no markers for the spare table")
    first, last = text.index(begin), text.index(end)
    block = [begin, "", f"Spare gates (and spare flops, F) by region of {def_path}, by cell origin, used ones included.", ""]
    block += lines + ["", end]
    text[first:last + 1] = block
    with open(doc, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--used", default="", help="spares that an ECO took, one name a line")
    parser.add_argument("--update", metavar="DOC", help="rewrite the spare table between its markers in DOC")
    parser.add_argument("--label", help="how the table names its layout (default: the DEF's path)")
    parser.add_argument("--reach-limit", type=float, default=REACH_UM, metavar="UM",
                        help=f"largest distance from a flop to its nearest free spare (default {REACH_UM:.0f})")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        sizes.update(read_sizes(lef))
    components, nets, pins = read_def(args.def_path)
    unsized = sorted({master for master, *_ in components.values() if master not in sizes})
    if unsized:
        raise SystemExit(f"spares: no size in the LEFs for {len(unsized)} masters, {', '.join(unsized[:5])}")
    used = set()
    if args.used:
        try:
            used = {line.split()[0] for line in open(args.used) if line.strip()}
        except OSError as error:
            raise SystemExit(f"spares: cannot read the used spares {args.used}: {error.strerror}")
    problems = []

    # MIX AND SHARE
    spares = {name: value for name, value in components.items() if name.startswith(SPARE_PREFIX)}
    if not spares:
        raise SystemExit("spares: FAIL, the layout has no spare cells")
    cell_area = 0.0
    spare_area = 0.0
    mix = {}
    for name, (master, _, _, _) in components.items():
        if master.startswith(FILL) or master.startswith("RM_"):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if name.startswith(SPARE_PREFIX):
            spare_area += width * height
            mix[master] = mix.get(master, 0) + 1
    share = 100.0 * spare_area / cell_area
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        problems.append(f"spares take {share:.2f}% of the cell area, outside {SHARE_RANGE}")

    # REACH
    # From each flop's origin to the origin of the nearest free spare other than a tie, gate or flop.
    # The reach to the nearest free spare flop alone is reported too, and not judged.
    free = [(master, x, y) for name, (master, x, y, _) in spares.items() if master != SPARE_TIE and name not in used]
    gates = [(x, y) for master, x, y in free]
    spare_flops = [(x, y) for master, x, y in free if master.startswith(FLOPS)]
    flops = [(x, y) for name, (master, x, y, _) in components.items()
             if not name.startswith(SPARE_PREFIX) and master.startswith(FLOPS)]
    if not flops or not gates:
        raise SystemExit(f"spares: FAIL, {len(flops)} flops and {len(gates)} free spares in {args.def_path}")
    reach = sorted(nearest(flops, gates))
    flop_reach = sorted(nearest(flops, spare_flops)) if spare_flops else []
    if reach[-1] > args.reach_limit:
        far = sum(1 for distance in reach if distance > args.reach_limit)
        problems.append(f"{far} flops are over {args.reach_limit:.0f} um from the nearest free spare, "
                        f"the farthest {reach[-1]:.1f} um")

    # TIED AND OPEN
    tie_nets = {pins.get((name, "L_LO")) for name, (master, *_) in spares.items() if master == SPARE_TIE}
    spare_pins = {}
    for (instance, pin), net in pins.items():
        if instance in spares:
            spare_pins.setdefault(instance, []).append((pin, net))
    for name, (master, *_) in spares.items():
        if master == SPARE_TIE or name in used:
            continue
        for pin, net in spare_pins.get(name, []):
            if pin in OUTPUTS:
                problems.append(f"{name}/{pin} drives {net}")
            elif net not in tie_nets:
                problems.append(f"{name}/{pin} is on {net}, not on a spare tie")
    missing = [name for name in used if name not in spares]
    problems += [f"used spare {name} is not in the layout" for name in missing]

    # REVISION PAIRS
    pairs = {}
    for name, (master, x, y, orient) in components.items():
        match = REVISION.match(name)
        if match:
            pairs.setdefault((match.group(1), int(match.group(2))), {})[match.group(3)] = (name, master, x, y)
    if len(pairs) != REVISION_BITS:
        problems.append(f"{len(pairs)} revision bits in the layout, {REVISION_BITS} expected")
    values = {}
    for (prefix, bit), cells in sorted(pairs.items()):
        if not {"high", "low"} <= set(cells):
            problems.append(f"{prefix} bit {bit} lacks a tie")
            continue
        # Release 1.x pairs the two ties; from release 2.0 the bit's buffer stands between them.
        row = sorted(cells.values(), key=lambda cell: cell[2])
        for left, right in zip(row, row[1:]):
            if left[3] != right[3] or abs(right[2] - left[2] - sizes[left[1]][0]) > 0.001:
                problems.append(f"{prefix} bit {bit}: {left[0]} and {right[0]} do not abut "
                                f"({left[2]:.2f}, {right[2]:.2f}, rows {left[3]}, {right[3]})")
        high = cells["high"][0]
        low = cells["low"][0]
        high_loads = len(nets.get(pins.get((high, "L_HI")), [])) - 1
        low_loads = len(nets.get(pins.get((low, "L_LO")), [])) - 1
        if (high_loads > 0) == (low_loads > 0):
            problems.append(f"{prefix} bit {bit}: {high_loads} loads on the high tie and {low_loads} on the low one")
        values.setdefault(prefix, 0)
        values[prefix] |= (1 if high_loads > 0 else 0) << bit

    if args.update:
        update_doc(args.update, region_table(components, sizes, args.def_path, used), args.label or f"``{args.def_path}``")
    print(f"spares: {len(spares)} cells, {spare_area:.0f} um2, {share:.2f}% of {cell_area:.0f} um2 of cells")
    print("mix: " + ", ".join(f"{count} {master}" for master, count in sorted(mix.items())))
    print(f"used by an ECO: {len(used)}")
    print(f"reach from {len(reach)} flops to the nearest free spare: median {reach[len(reach) // 2]:.1f} um, "
          f"99% {reach[int(0.99 * len(reach))]:.1f} um, worst {reach[-1]:.1f} um (limit {args.reach_limit:.0f} um)")
    if flop_reach:
        print(f"reach to the nearest of {len(spare_flops)} free spare flops: median {flop_reach[len(flop_reach) // 2]:.1f} um, "
              f"worst {flop_reach[-1]:.1f} um")
    else:
        print("reach to the nearest free spare flop: none is left")
    print("revision ties: " + ", ".join(f"{prefix} = {value:#x}" for prefix, value in sorted(values.items())))
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"spares: FAIL, {len(problems)} problems")
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
