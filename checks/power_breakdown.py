#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

TOLERANCE = 0.001
COMPONENTS = ("internal", "switching", "leakage")
INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PIN_COLUMNS = ("instance", "pin", "direction", "net", "register_clock", "clock_pin", "clocks")
BANK_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MAP_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"

GROUPS = (
    ("clock network", "clock buffers and inverters"),
    ("clock network", "clock gates"),
    ("sequential", "flops"),
    ("sequential", "latches"),
    ("combinational", "logic"),
    ("combinational", "repair, hold and port buffers"),
    ("combinational", "tie, spare, antenna, fill"),
    ("macros", "delay buffer banks"),
    ("macros", "container maps"),
)

PORT_UNITS = (
    ("front end", "u_front"),
    ("demapper", "u_demap"),
    ("delay buffer", "u_dbuf"),
    ("read sequencer", "u_rdseq"),
    ("interpolator", "u_interp"),
    ("remapper", "u_remap"),
    ("hitless controller and map", "u_hitless"),
)
BLOCK_UNITS = (
    ("delay calculator", ("u_calc",)),
    ("register port", ("u_regs", "u_regif")),
    ("east timing", ("u_east",)),
    ("cycle counter", ("u_cycle",)),
    ("MBIST", ("u_mbist",)),
    ("TAP", ("u_tap",)),
    ("reset and test control", ("u_rst_core", "u_rst_reg", "u_rst_tck", "u_test")),
)
UNIT_ROWS = [name for name, _ in PORT_UNITS] + ["other port logic"] + [name for name, _ in BLOCK_UNITS] + ["top level"]
COARSE_ROWS = (
    ("delay buffer and read sequencer", ("delay buffer", "read sequencer")),
    ("hitless controller and map", ("hitless controller and map",)),
    ("register port", ("register port",)),
    ("front ends", ("front end",)),
    ("demapper", ("demapper",)),
)

# Cells that the synthesis, the repair steps and the clock tree add carry no unit in their names.
UNNAMED = re.compile(r"^(_\d+_(_\d+)?|(rebuffer|hold|fanout|load_slew|max_cap|max_length|wire|split|remap)\d+"
                     r"|clkbuf_.*|clk_reg_balance_.*|tck_balance_.*|macro_clock.*)$")
REPAIR = re.compile(r"^(rebuffer|hold|fanout|load_slew|max_cap|max_length|wire|split|input|output)\d+$")
PHYSICAL_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna|tiehi|tielo)")
LATCH_MASTER = re.compile(r"^sg13g2_dl")


class Failure(Exception):
    pass


def table_rows(path, columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise Failure(f"{path}: empty file")
        missing = [name for name in columns if name not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)} in the header")
        index = {name: header.index(name) for name in header}
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise Failure(f"{path}:{number}: {len(row)} fields where the header has {len(header)}")
            yield number, {name: row[position] for name, position in index.items()}


def read_power(path):
    power = {}
    for number, row in table_rows(path, INSTANCE_COLUMNS):
        try:
            values = [float(row[f"{name}_w"]) for name in COMPONENTS + ("total",)]
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed power figures")
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if row["instance"] in power:
            raise Failure(f"{path}:{number}: {row['instance']} twice")
        power[row["instance"]] = (row["cell"], row.get("kind"), values)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def read_macro_power(path):
    """Counted internal power per macro instance, in W, from macro_access.py power --out."""
    counted = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] == "liberty":
            continue
        if len(fields) != 5 or fields[0] != "macro" or fields[3] != "internal_mw":
            raise Failure(f"{path}:{number}: unparsed line")
        try:
            counted[fields[1]] = float(fields[4]) * 1e-3
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed power figure")
    if not counted:
        raise Failure(f"{path}: no macro lines")
    return counted


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    window = re.search(r"Window (\d+) to (\d+) steps of (\d+) (\w+) in (\S+)\.", text)
    if not (total and annotated and unannotated and window):
        raise Failure(f"{path}: no power total, annotation counts or window in the log")
    try:
        report = dict(zip(COMPONENTS + ("total",), (float(value) for value in total.groups())))
    except ValueError:
        raise Failure(f"{path}: unparsed total line: {total.group(0)}")
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
        line = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if not line:
            raise Failure(f"{path}: no {name} line in the power report")
        groups[name] = float(line.group(4))
    return {
        "report": report,
        "groups": groups,
        "annotated": int(annotated.group(1)),
        "unannotated": int(unannotated.group(1)),
        "window": window.groups(),
        "inputs": re.findall(r"^read (\S+)", text, re.M),
    }


def read_netlist(path):
    cells = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells


class Layout:
    def __init__(self, pins_path, power):
        self.kind = {name: entry[1] for name, entry in power.items()}
        self.cell = {name: entry[0] for name, entry in power.items()}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.sta_clock = set()
        for number, row in table_rows(pins_path, PIN_COLUMNS):
            name, net = row["instance"], row["net"]
            if name not in self.kind:
                raise Failure(f"{pins_path}:{number}: {name} is not in the instance table")
            if row["direction"] == "output" and row["clocks"] != "0":
                self.sta_clock.add(name)
            if net == "-":
                continue
            if row["direction"] == "output":
                if net in self.driver:
                    raise Failure(f"{pins_path}:{number}: {net} has two drivers")
                self.driver[net] = name
                self.outputs[name].append(net)
            elif row["direction"] == "input":
                self.loads[net].append((name, row["register_clock"] == "1"))
                self.inputs[name].append((net, row["register_clock"] == "1", row["clock_pin"] == "1"))
            else:
                raise Failure(f"{pins_path}:{number}: direction {row['direction']}")

    def connectivity(self):
        return {(name, net) for name, nets in self.outputs.items() for net in nets} | \
            {(name, pin[0]) for name, pins in self.inputs.items() for pin in pins}


def unit_of_name(name):
    top = name.split(".")[0]
    match = re.match(r"^u_port\[(\d)\]$", top)
    if match:
        port = int(match.group(1))
        parts = name.split(".")
        if len(parts) > 2 and parts[1] == "u_lane":
            for row, prefix in PORT_UNITS:
                if parts[2] == prefix:
                    return row, port
        return "other port logic", port
    for row, prefixes in BLOCK_UNITS:
        if top in prefixes:
            return row, None
    return None


def classify(layout):
    kind = layout.kind

    # CLOCK NETWORK
    # Traced back from every clock sink (register clock pins of flops, latches and macros) through buffers,
    # inverters and the clock pins of clock gates; every cell met on the way drives a clock pin.
    sinks = [(name, net) for name, pins in layout.inputs.items() if kind[name] in ("sequential", "macro")
             for net, register_clock, _ in pins if register_clock]
    clock_cells = set()
    stack = [net for _, net in sinks]
    while stack:
        net = stack.pop()
        name = layout.driver.get(net)
        if name is None or name in clock_cells:
            continue
        if kind[name] in ("buffer", "inverter"):
            clock_cells.add(name)
            stack.extend(net for net, _, _ in layout.inputs[name])
        elif kind[name] == "clock_gate":
            clock_cells.add(name)
            stack.extend(net for net, _, clock_pin in layout.inputs[name] if clock_pin)

    unused_spares = {name for name in kind if name.startswith("spare_")
                     and not any(layout.loads.get(net) for net in layout.outputs.get(name, ()))}

    group = {}
    for name, cell in layout.cell.items():
        if name in clock_cells:
            group[name] = GROUPS[1] if kind[name] == "clock_gate" else GROUPS[0]
        elif cell == BANK_MASTER:
            group[name] = GROUPS[7]
        elif cell == MAP_MASTER:
            group[name] = GROUPS[8]
        elif name in unused_spares or PHYSICAL_MASTER.match(cell):
            group[name] = GROUPS[6]
        elif kind[name] in ("sequential", "clock_gate"):
            group[name] = GROUPS[3] if LATCH_MASTER.match(cell) else GROUPS[2]
        elif kind[name] == "macro":
            raise Failure(f"{name}: macro {cell} is neither a delay buffer bank nor a container map")
        elif REPAIR.match(name):
            group[name] = GROUPS[5]
        else:
            group[name] = GROUPS[4]
    return group, clock_cells, sinks, unused_spares


def attribute(layout, clock_cells, sinks, unused_spares):
    kind = layout.kind
    named = {}
    for name in kind:
        if UNNAMED.match(name):
            continue
        unit = unit_of_name(name)
        named[name] = unit if unit else ("top level", None)

    anchors = {name for name in kind if kind[name] in ("sequential", "clock_gate", "macro") and name not in unused_spares}
    passable = {name for name in kind if kind[name] in ("buffer", "inverter", "other") and name not in clock_cells}

    # DATA CELLS
    # An unnamed cell goes to the units of the register and macro pins that its output cone reaches first,
    # in proportion to the pins of each unit at that depth. A cell whose cone reaches only block outputs
    # goes the same way to the registers and macros that drive its input cone.
    def spread(start, forward):
        seen = {start}
        frontier = list(layout.outputs[start]) if forward else [pin[0] for pin in layout.inputs[start]]
        while frontier:
            hits = collections.Counter()
            following = []
            for net in frontier:
                if forward:
                    ends = [name for name, _ in layout.loads.get(net, ())]
                else:
                    ends = [layout.driver[net]] if net in layout.driver else []
                for name in ends:
                    if name in anchors:
                        hits[named.get(name, ("top level", None))] += 1
                    elif name in passable and name not in seen:
                        seen.add(name)
                        following.extend(layout.outputs[name] if forward else [pin[0] for pin in layout.inputs[name]])
            if hits:
                total = sum(hits.values())
                return {unit: count / total for unit, count in hits.items()}
            frontier = following
        return None

    share = {}
    rules = collections.Counter()
    for name in kind:
        if name in clock_cells:
            continue
        if name in named:
            share[name] = {named[name]: 1.0}
            rules["by name"] += 1
            continue
        found = spread(name, True)
        if found:
            rules["output cone"] += 1
        else:
            found = spread(name, False)
            rules["input cone" if found else "no register reached, top level"] += 1
        share[name] = found or {("top level", None): 1.0}

    # CLOCK TREE
    # Each clock-network cell is split among units in proportion to the clock sinks below it.
    sink_unit = {}
    for name, net in sinks:
        sink_unit.setdefault(name, named.get(name, ("top level", None)))
    below = {}

    def count(name):
        if name in below:
            return below[name]
        below[name] = collections.Counter()
        tally = collections.Counter()
        for net in layout.outputs[name]:
            for load, register_clock in layout.loads.get(net, ()):
                if load in clock_cells:
                    tally.update(count(load))
                elif register_clock and load in sink_unit:
                    tally[sink_unit[load]] += 1
        below[name] = tally
        return tally

    clock_share = {}
    for name in clock_cells:
        tally = count(name)
        total = sum(tally.values())
        clock_share[name] = {unit: value / total for unit, value in tally.items()} if total else {("top level", None): 1.0}
    return share, clock_share, rules


def fmt(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def render(header, rows):
    widths = [max([len(header[column])] + [len(str(row[column])) for row in rows if row]) for column in range(len(header))]
    widths = [widths[0]] + [max(10, width) for width in widths[1:]]
    lines = ["  ".join(title.ljust(width) if index == 0 else title.rjust(width)
                       for index, (title, width) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return lines


def group_sums(power, group):
    sums = collections.defaultdict(lambda: [0.0] * 4)
    for name, (_, _, values) in power.items():
        target = sums[group[name]]
        for index in range(4):
            target[index] += values[index]
    return sums


def group_table(sums):
    rows = []
    total = [0.0] * 4
    for key in GROUPS:
        values = sums.get(key, [0.0] * 4)
        rows.append([f"{key[0]}: {key[1]}"] + [fmt(value) for value in values])
        total = [a + b for a, b in zip(total, values)]
    rows.append(None)
    for head in ("clock network", "sequential", "combinational", "macros"):
        values = [sum(sums.get(key, [0.0] * 4)[index] for key in GROUPS if key[0] == head) for index in range(4)]
        rows.append([f"{head}, all"] + [fmt(value) for value in values])
    rows.append(None)
    rows.append(["total"] + [fmt(value) for value in total])
    return rows, total


def unit_sums(power, share, clock_share):
    own = collections.defaultdict(lambda: [0.0] * 4)
    clock = collections.defaultdict(lambda: [0.0] * 4)
    for name, (_, _, values) in power.items():
        target, split = (clock, clock_share[name]) if name in clock_share else (own, share[name])
        for unit, fraction in split.items():
            for index in range(4):
                target[unit][index] += values[index] * fraction
    return own, clock


def by_row(sums):
    rows = collections.defaultdict(lambda: [0.0] * 4)
    for (row, _), values in sums.items():
        for index in range(4):
            rows[row][index] += values[index]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with LOAD.instances.tsv, LOAD.pins.tsv and LOAD.log")
    parser.add_argument("--loads", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--compare", action="append", default=[], metavar="LABEL=TSV",
                        help="another per-instance power table of the same layout, grouped as the first load")
    parser.add_argument("--macro-power", action="append", default=[], metavar="LOAD=FILE",
                        help="macro internal power counted edge by edge (macro_access.py power), in place of the "
                             "timer's, which takes its when conditions from independent pin duties")
    parser.add_argument("--limit", action="append", default=[], metavar="LOAD=MW",
                        help="fail when the load's total is above this many mW")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []

    def note(text=""):
        print(text)
        lines.append(text)

    failures = []
    try:
        netlist = read_netlist(arguments.netlist)
        loads = {}
        for load in arguments.loads:
            power = read_power(f"{arguments.dir}/{load}.instances.tsv")
            log = read_log(f"{arguments.dir}/{load}.log")
            loads[load] = (power, log)
            if log["unannotated"] or not log["annotated"]:
                raise Failure(f"{load}: {log['annotated']} pins annotated, {log['unannotated']} without activity")
            if set(power) != set(netlist):
                extra = sorted(set(power) - set(netlist))[:3]
                lost = sorted(set(netlist) - set(power))[:3]
                raise Failure(f"{load}: instances differ from {arguments.netlist} (extra {extra}, missing {lost})")
            wrong = [name for name, (cell, _, _) in power.items() if netlist[name] != cell]
            if wrong:
                raise Failure(f"{load}: {len(wrong)} instances of another cell than in the netlist, first {wrong[0]}")
            if any(kind is None for _, kind, _ in power.values()):
                raise Failure(f"{load}: the instance table has no kind column")

        first = arguments.loads[0]
        layout = Layout(f"{arguments.dir}/{first}.pins.tsv", loads[first][0])
        for load in arguments.loads[1:]:
            if Layout(f"{arguments.dir}/{load}.pins.tsv", loads[load][0]).connectivity() != layout.connectivity():
                raise Failure(f"{load}: its pin table has another connectivity than {first}'s")
        group, clock_cells, sinks, unused_spares = classify(layout)
        share, clock_share, rules = attribute(layout, clock_cells, sinks, unused_spares)

        compares = []
        for item in arguments.compare:
            label, _, path = item.partition("=")
            if not path:
                raise Failure(f"--compare {item}: not LABEL=TSV")
            other = read_power(path)
            if set(other) != set(loads[first][0]):
                raise Failure(f"{path}: not the same instances as {first}")
            compares.append((label, path, other))

        overrides = {}
        for item in arguments.macro_power:
            load, _, path = item.partition("=")
            if load not in loads or not path:
                raise Failure(f"--macro-power {item}: not LOAD=FILE for one of the loads")
            counted = read_macro_power(path)
            power, log = loads[load]
            macros = {name for name, (_, kind, _) in power.items() if kind == "macro"}
            if set(counted) != macros:
                raise Failure(f"{path}: {len(counted)} macros, the {load} table has {len(macros)} of other names")
            timer = 0.0
            for name, value in counted.items():
                cell, kind, values = power[name]
                timer += values[0]
                power[name] = (cell, kind, [value, values[1], values[2], value + values[1] + values[2]])
            delta = sum(counted.values()) - timer
            log["report"]["internal"] += delta
            log["report"]["total"] += delta
            overrides[load] = (path, timer, sum(counted.values()))

        limits = {}
        for item in arguments.limit:
            load, _, value = item.partition("=")
            if load not in loads:
                raise Failure(f"--limit {item}: {load} is not one of the loads")
            try:
                limits[load] = float(value)
            except ValueError:
                raise Failure(f"--limit {item}: not LOAD=MW") from None
    except Failure as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    # INPUTS
    note("Power of the final layout by group and by unit, per load, in mW.")
    for load, (_, log) in loads.items():
        begin, end, step, unit = log["window"][:4]
        note(f"{load}: {arguments.dir}/{load}.instances.tsv, window {begin} to {end} x {step} {unit} of {log['window'][4]}")
        note(f"  read: {' '.join(log['inputs'])}")
        note(f"  pins annotated from the dump {log['annotated']}, without activity {log['unannotated']}")
        if load in overrides:
            path, timer, counted = overrides[load]
            note(f"  macro internal power counted edge by edge, {fmt(counted)} mW ({path}), in place of the "
                 f"timer's {fmt(timer)} mW from independent pin duties; report_power's total below is changed "
                 f"by the difference")
    note(f"netlist {arguments.netlist}: {len(netlist)} instances, the same names and cells as each table")
    note(f"clock network: {len(clock_cells)} cells drive the {len(sinks)} clock sinks through buffers, inverters and "
         f"clock gates; the timer propagates a clock ({first}'s constraints) out of {len(layout.sta_clock)} cells, "
         f"{len(layout.sta_clock - clock_cells)} of them not in the network and {len(clock_cells - layout.sta_clock)} "
         f"of the network not among them")
    note(f"unused spare cells: {len(unused_spares)}")
    note("unit of each non-clock cell: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
    note()

    # GROUPS
    totals = {}
    group_cache = {}
    for load, (power, log) in loads.items():
        sums = group_sums(power, group)
        group_cache[load] = sums
        rows, total = group_table(sums)
        totals[load] = total
        note(f"POWER BY GROUP, {load}")
        for line in render(["group", "internal", "switching", "leakage", "total"], rows):
            note(line)
        report = log["report"]
        note(f"report_power total {fmt(report['internal'])} {fmt(report['switching'])} {fmt(report['leakage'])} "
             f"{fmt(report['total'])}; timer's own groups: " +
             ", ".join(f"{name} {fmt(value)}" for name, value in log["groups"].items() if name != "Pad"))
        for index, name in enumerate(COMPONENTS + ("total",)):
            if abs(total[index] - report[name]) > TOLERANCE * report["total"]:
                failures.append(f"{load}: {name} {fmt(total[index])} mW against the report's {fmt(report[name])} mW")
        note()

    # UNITS
    unit_cache = {}
    for load, (power, log) in loads.items():
        own, clock = unit_sums(power, share, clock_share)
        unit_cache[load] = (own, clock)
        own_rows, clock_rows = by_row(own), by_row(clock)
        rows = []
        total = [0.0] * 8
        for row in UNIT_ROWS:
            values = own_rows.get(row, [0.0] * 4)
            clock_values = clock_rows.get(row, [0.0] * 4)
            line = values[:3] + clock_values[:3] + [clock_values[3], values[3] + clock_values[3]]
            total = [a + b for a, b in zip(total, line)]
            rows.append([row] + [fmt(value) for value in line])
        rows.append(None)
        rows.append(["total"] + [fmt(value) for value in total])
        note(f"POWER BY UNIT, {load} (four ports summed; the clock columns are the unit's share of the clock network)")
        for line in render(["unit", "internal", "switching", "leakage", "clock int", "clock sw", "clock leak",
                            "clock tree", "total"], rows):
            note(line)
        if abs(total[7] - log["report"]["total"]) > TOLERANCE * log["report"]["total"]:
            failures.append(f"{load}: units add up to {fmt(total[7])} mW against {fmt(log['report']['total'])} mW")
        note()

        port_rows = []
        for row in [name for name, _ in PORT_UNITS] + ["other port logic"]:
            port_rows.append([row] + [fmt(own.get((row, port), [0.0] * 4)[3] + clock.get((row, port), [0.0] * 4)[3])
                                      for port in range(4)])
        note(f"PER PORT, {load} (total with clock tree)")
        for line in render(["unit", "port 0", "port 1", "port 2", "port 3"], port_rows):
            note(line)
        note()

    # BOTH LOADS
    names = list(loads)
    header = ["group"] + [f"{load} {part}" for load in names for part in ("int", "sw", "total")]
    rows = []
    for key in GROUPS:
        rows.append([f"{key[0]}: {key[1]}"] + [fmt(group_cache[load].get(key, [0.0] * 4)[index])
                                               for load in names for index in (0, 1, 3)])
    rows.append(None)
    rows.append(["total"] + [fmt(totals[load][index]) for load in names for index in (0, 1, 3)])
    note("BOTH LOADS BY GROUP")
    for line in render(header, rows):
        note(line)
    note()
    rows = []
    for row in UNIT_ROWS:
        cells = []
        for load in names:
            own, clock = (by_row(part) for part in unit_cache[load])
            cells += [fmt(own.get(row, [0.0] * 4)[3]), fmt(clock.get(row, [0.0] * 4)[3]),
                      fmt(own.get(row, [0.0] * 4)[3] + clock.get(row, [0.0] * 4)[3])]
        rows.append([row] + cells)
    rows.append(None)
    for label, parts in COARSE_ROWS:
        cells = []
        for load in names:
            own, clock = (by_row(part) for part in unit_cache[load])
            own_total = sum(own.get(part, [0.0] * 4)[3] for part in parts)
            clock_total = sum(clock.get(part, [0.0] * 4)[3] for part in parts)
            cells += [fmt(own_total), fmt(clock_total), fmt(own_total + clock_total)]
        rows.append([label] + cells)
    note("BOTH LOADS BY UNIT (cells, clock tree, total)")
    for line in render(["unit"] + [f"{load} {part}" for load in names for part in ("cells", "clock", "total")], rows):
        note(line)
    note()

    # OTHER TABLES OF THE SAME LAYOUT
    for label, path, other in compares:
        sums = group_sums(other, group)
        ours = group_cache[first]
        rows = []
        total_ours, total_other = [0.0] * 4, [0.0] * 4
        for key in GROUPS:
            mine, theirs = ours.get(key, [0.0] * 4), sums.get(key, [0.0] * 4)
            total_ours = [a + b for a, b in zip(total_ours, mine)]
            total_other = [a + b for a, b in zip(total_other, theirs)]
            rows.append([f"{key[0]}: {key[1]}", fmt(mine[0]), fmt(theirs[0]), fmt(mine[1]), fmt(theirs[1]),
                         fmt(mine[3]), fmt(theirs[3]), fmt(theirs[3] - mine[3])])
        rows.append(None)
        rows.append(["total", fmt(total_ours[0]), fmt(total_other[0]), fmt(total_ours[1]), fmt(total_other[1]),
                     fmt(total_ours[3]), fmt(total_other[3]), fmt(total_other[3] - total_ours[3])])
        note(f"{first.upper()} AGAINST {label.upper()} ({path}), grouped alike")
        for line in render(["group", "int ours", f"int {label}", "sw ours", f"sw {label}", "total ours",
                            f"total {label}", "difference"], rows):
            note(line)
        cells = collections.defaultdict(float)
        for name, (cell, _, values) in other.items():
            cells[cell] += values[3] - loads[first][0][name][2][3]
        largest = sorted(cells.items(), key=lambda item: -abs(item[1]))[:4]
        note("largest differences by cell: " + ", ".join(f"{cell} {fmt(value)}" for cell, value in largest))
        note()

    for load, limit in limits.items():
        figure = totals[load][3] * 1e3
        verdict = "within" if figure <= limit else "above"
        note(f"LIMIT {load}: {figure:.3f} mW, {verdict} the limit of {limit:g} mW")
        if figure > limit:
            failures.append(f"{load}: {figure:.3f} mW is above the limit of {limit:g} mW")
    if failures:
        for failure in failures:
            note(f"FAIL {failure}")
    else:
        note(f"PASS every group and unit table adds up to report_power's total within {TOLERANCE:.1%}")
    try:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"power breakdown: cannot write {arguments.report}: {error.strerror}", file=sys.stderr)
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
