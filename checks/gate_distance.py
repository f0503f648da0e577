#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

GATE_CELL = "sg13g2_slgcp_1"
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
REPEATER_INPUT = "A"
REPEATER_OUTPUTS = ("X", "Y")
REGISTERS = ("sg13g2_dfrbpq_", "sg13g2_sdfrbpq_", "sg13g2_dfrbp_", "sg13g2_sdfbbp_", "sg13g2_dlhq_",
             "sg13g2_dlhrq_", "sg13g2_dllq_", "sg13g2_dllrq_", "sg13g2_dlhr_", "sg13g2_dllr_")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
BANDS_UM = (50, 100, 150, 200, 300)

# Release 2.0's signed-off layout has its farthest gated register 1153.6 um from the gate, so the default
# holds a derivative to that and fails a gate left across the die. Anything tighter needs the gates split
# after placement first.
LIMIT_UM = 1200.0


def fail(message):
    sys.exit(f"gate distance: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read the LEF {path}: {error.strerror}")
        macro = None
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        fail(f"no MACRO SIZE in {' '.join(paths)}")
    return sizes


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    units = float(units.group(1))

    # COMPONENTS
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    cells = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if not found:
            fail(f"unplaced or unreadable component in {path}: {' '.join(entry.split())[:100]}")
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, int(x) / units + width / 2, int(y) / units + height / 2)
    if len(cells) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(cells)}")

    # NETS
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {path}")
    nets = {}
    pins = {}
    for entry in section.group(2).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+", 1)[0])
        nets[name] = connections
        for instance, pin in connections:
            pins[(instance, pin)] = name
    if len(nets) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} nets and lists {len(nets)}")
    return cells, nets, pins


def clocked(gate, cells, nets, pins):
    """Registers, repeaters and other loads below a gate's GCLK, through buffers and inverters."""
    registers, repeaters, others = [], [], []
    pending = [pins.get((gate, "GCLK"))]
    if pending[0] is None:
        return None
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == gate or instance == "PIN":
                continue
            master = cells[instance][0]
            if master.startswith(REPEATERS) and pin in REPEATER_OUTPUTS:
                continue
            if master.startswith(REPEATERS) and pin == REPEATER_INPUT:
                repeaters.append(instance)
                pending += [pins[(instance, output)] for output in REPEATER_OUTPUTS if (instance, output) in pins]
            elif master.startswith(REGISTERS) and pin in CLOCK_PINS:
                registers.append(instance)
            else:
                others.append(f"{instance}/{pin} ({master})")
    return registers, repeaters, others


def neighbours(register, cells, nets, pins):
    """Centroid of the cells on a register's D and Q nets."""
    spots = [cells[instance][1:] for pin in ("D", "Q") for instance, _ in nets.get(pins.get((register, pin)), ())
             if instance not in (register, "PIN")]
    if not spots:
        return cells[register][1:]
    return statistics.fmean(x for x, _ in spots), statistics.fmean(y for _, y in spots)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def best_spot(spots):
    """Centre of the registers' bounding box turned by 45 degrees, where the farthest is nearest."""
    sums = [x + y for x, y in spots]
    differences = [x - y for x, y in spots]
    middle_sum = (max(sums) + min(sums)) / 2
    middle_difference = (max(differences) + min(differences)) / 2
    return (middle_sum + middle_difference) / 2, (middle_sum - middle_difference) / 2


def split(spots, radius):
    """Groups of registers that one gate copy each could clock within the radius, outermost first."""
    left = list(spots)
    groups = []
    while left:
        centre = (statistics.fmean(x for x, _ in left), statistics.fmean(y for _, y in left))
        seed = max(left, key=lambda spot: distance(spot, centre))
        near = [spot for spot in left if distance(spot, seed) <= 2 * radius]
        middle = best_spot(near)
        members = [spot for spot in near if distance(spot, middle) <= radius] or [seed]
        taken = set(members)
        left = [spot for spot in left if spot not in taken]
        groups.append(members)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs for the cell sizes")
    parser.add_argument("--limit", type=float, default=LIMIT_UM,
                        help=f"fail on a gate whose farthest register is farther, um (default {LIMIT_UM:g})")
    parser.add_argument("--gate-cell", default=GATE_CELL)
    parser.add_argument("--worst", type=int, default=10, help="gates listed")
    parser.add_argument("--split-radius", type=float,
                        help="also count the gate copies needed to reach every register within this radius, um")
    parser.add_argument("--table", help="write every gate's figures here, tab-separated")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    cells, nets, pins = read_def(arguments.def_file, sizes)
    gates = sorted(name for name, cell in cells.items() if cell[0] == arguments.gate_cell)
    if not gates:
        fail(f"no {arguments.gate_cell} in {arguments.def_file}")

    # GATES
    results = []
    problems = []
    for gate in gates:
        found = clocked(gate, cells, nets, pins)
        name = gate.replace("\\", "")
        if found is None:
            problems.append(f"{name}: GCLK is on no net")
            continue
        registers, repeaters, others = found
        if others:
            problems.append(f"{name}: clock reaches {len(others)} loads that are neither registers nor "
                            f"buffers, first {others[0]}")
        if not registers:
            problems.append(f"{name}: clocks no register")
            continue
        here = cells[gate][1:]
        spots = [cells[register][1:] for register in registers]
        reach = sorted(distance(here, spot) for spot in spots)
        centroid = (statistics.fmean(x for x, _ in spots), statistics.fmean(y for _, y in spots))
        near_data = sum(distance(cells[register][1:], neighbours(register, cells, nets, pins))
                        < distance(cells[register][1:], here) for register in registers)
        enable = pins.get((gate, "GATE"))
        drivers = [instance for instance, pin in nets.get(enable, ()) if instance != gate and instance != "PIN"
                   and pin in ("X", "Y", "Q")]
        results.append({
            "gate": name,
            "registers": len(registers),
            "repeaters": len(repeaters),
            "worst": reach[-1],
            "median": statistics.median(reach),
            "to_centroid": distance(here, centroid),
            "at_centroid": max(distance(centroid, spot) for spot in spots),
            "best": max(distance(best_spot(spots), spot) for spot in spots),
            "copies": len(split(spots, arguments.split_radius)) if arguments.split_radius else 1,
            "near_data": near_data,
            "to_enable": distance(here, cells[drivers[0]][1:]) if drivers else float("nan"),
            "reach": reach,
        })

    # REPORT
    results.sort(key=lambda item: -item["worst"])
    every = sorted(value for item in results for value in item["reach"])
    print(f"{arguments.def_file}: {len(gates)} {arguments.gate_cell} gates, {len(every)} registers below them, "
          f"{sum(item['repeaters'] for item in results)} buffers and inverters between")
    print(f"register distance to its gate, um: median {statistics.median(every):.1f}, "
          f"90% {every[int(0.9 * (len(every) - 1))]:.1f}, worst {every[-1]:.1f}")
    worsts = sorted(item["worst"] for item in results)
    print(f"worst register per gate, um: median {statistics.median(worsts):.1f}, worst {worsts[-1]:.1f}")
    print("gates whose worst register is farther than: "
          + ", ".join(f"{band} um {sum(value > band for value in worsts)}" for band in BANDS_UM))
    print(f"gate to its registers' centroid, um: median {statistics.median(item['to_centroid'] for item in results):.1f}; "
          f"gate to its enable driver, um: median "
          f"{statistics.median(item['to_enable'] for item in results if item['to_enable'] == item['to_enable']):.1f}")
    estimate = sorted(item["at_centroid"] for item in results)
    print(f"worst register per gate with the gate at its registers' centroid, um: median "
          f"{statistics.median(estimate):.1f}, worst {estimate[-1]:.1f}, over 100 um "
          f"{sum(value > 100 for value in estimate)}")
    best = sorted(item["best"] for item in results)
    print(f"worst register per gate with the gate at its best spot, um: median {statistics.median(best):.1f}, "
          f"worst {best[-1]:.1f}, over 100 um {sum(value > 100 for value in best)}")
    if arguments.split_radius:
        copies = sum(item["copies"] for item in results)
        print(f"gates split into copies that each reach their registers within {arguments.split_radius:g} um: "
              f"{copies} gates, {copies - len(results)} more, {sum(item['copies'] > 1 for item in results)} gates split")
    near = sum(item["near_data"] for item in results)
    print(f"registers nearer to the cells on their D and Q nets than to their gate: {near} of {len(every)}")
    header = ("gate", "registers", "buffers", "worst um", "median um", "to centroid um", "best spot um",
              "to enable um", "copies")
    lines = [f"{item['gate']}\t{item['registers']}\t{item['repeaters']}\t{item['worst']:.1f}\t{item['median']:.1f}\t"
             f"{item['to_centroid']:.1f}\t{item['best']:.1f}\t{item['to_enable']:.1f}\t{item['copies']}"
             for item in results]
    print("\t".join(header))
    print("\n".join(lines[:arguments.worst]))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(["\t".join(header)] + lines) + "\n")

    # VERDICT
    over = [item for item in results if item["worst"] > arguments.limit]
    for problem in problems:
        print(f"FAIL {problem}")
    for item in over:
        print(f"FAIL {item['gate']}: a register {item['worst']:.1f} um away, limit {arguments.limit:g} um")
    if problems or over:
        sys.exit(1)
    print(f"gate distance: pass, every register within {arguments.limit:g} um of its gate")


if __name__ == "__main__":
    main()
