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
REVISION = re.compile(r"^(u_regs\.u_revision|u_tap\.u_version)\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$")
REVISION_BITS = 12

SHARE_RANGE = (1.2, 1.8)          # per cent of the standard-cell area, about 1.5
REACH_UM = 120.0                  # about 100 um; groups sit in the roomiest bin of their tile


def read_sizes(lef):
    sizes = {}
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"spares: no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--used", default="", help="spares that an ECO took, one name a line")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components, nets, pins = read_def(args.def_path)
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip()}
    problems = []

    # MIX AND SHARE
    spares = {name: value for name, value in components.items() if name.startswith(SPARE_PREFIX)}
    if not spares:
        raise SystemExit("spares: FAIL, the layout has no spare cells")
    cell_area = 0.0
    spare_area = 0.0
    mix = {}
    for name, (master, _, _, _) in components.items():
        if master not in sizes:
            continue
        if master.startswith(FILL):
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
    gates = [(x, y) for name, (master, x, y, _) in spares.items() if master != SPARE_TIE and name not in used]
    reach = []
    for name, (master, x, y, _) in components.items():
        if name.startswith(SPARE_PREFIX) or not master.startswith(FLOPS):
            continue
        reach.append(min(math.hypot(x - gx, y - gy) for gx, gy in gates))
    reach.sort()
    if reach[-1] > REACH_UM:
        problems.append(f"a flop is {reach[-1]:.1f} um from the nearest free spare gate, over {REACH_UM}")

    # TIED AND OPEN
    tie_nets = {pins.get((name, "L_LO")) for name, (master, *_) in spares.items() if master == SPARE_TIE}
    for name, (master, *_) in spares.items():
        if master == SPARE_TIE or name in used:
            continue
        for (instance, pin), net in ((key, value) for key, value in pins.items() if key[0] == name):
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
        if set(cells) != {"high", "low"}:
            problems.append(f"{prefix} bit {bit} lacks a tie")
            continue
        left, right = sorted(cells.values(), key=lambda cell: cell[2])
        if left[3] != right[3] or abs(right[2] - left[2] - sizes[left[1]][0]) > 0.001:
            problems.append(f"{prefix} bit {bit}: the ties do not abut ({left[2]:.2f}, {right[2]:.2f}, rows {left[3]}, {right[3]})")
        high = cells["high"][0]
        low = cells["low"][0]
        high_loads = len(nets.get(pins.get((high, "L_HI")), [])) - 1
        low_loads = len(nets.get(pins.get((low, "L_LO")), [])) - 1
        if (high_loads > 0) == (low_loads > 0):
            problems.append(f"{prefix} bit {bit}: {high_loads} loads on the high tie and {low_loads} on the low one")
        values.setdefault(prefix, 0)
        values[prefix] |= (1 if high_loads > 0 else 0) << bit

    print(f"spares: {len(spares)} cells, {spare_area:.0f} um2, {share:.2f}% of {cell_area:.0f} um2 of cells")
    print("mix: " + ", ".join(f"{count} {master}" for master, count in sorted(mix.items())))
    print(f"used by an ECO: {len(used)}")
    print(f"reach from {len(reach)} flops to the nearest free spare gate: median {reach[len(reach) // 2]:.1f} um, "
          f"99% {reach[int(0.99 * len(reach))]:.1f} um, worst {reach[-1]:.1f} um")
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
