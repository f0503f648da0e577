#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

import register_activity as activity
from register_activity import InputError, table

BANK_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MAP_CELL = "RM_IHPSG13_1P_64x64_c2_bm_bist"
BANKS = [f"u_port[{port}].u_lane.u_dbuf.u_bank{bank}.u_ram" for port in range(4) for bank in range(2)]
MAPS = [f"u_port[{port}].u_lane.u_hitless.u_map.u_ram" for port in range(4)]
CLOCK_SLEW_NS = 0.2


# LIBERTY
# Internal power groups per pin, with their when conditions, and the cell leakage. Every value in these
# libraries is a scalar, so the energies hold at any slew, 0.2 ns included.
def read_liberty(path):
    if not os.path.isfile(path):
        raise InputError(f"no Liberty file {path}")
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cell = None
    leakage_nw = None
    energy_unit = None
    pins = defaultdict(list)
    clocks = set()
    stack = []
    group = None
    for number, line in enumerate(text.splitlines(), 1):
        opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if opened:
            kind, argument = opened.groups()
            stack.append((kind, argument.strip()))
            if kind == "cell":
                cell = argument.strip()
            if kind == "internal_power":
                group = {"when": None, "rise": None, "fall": None}
            continue
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?", line)
        values = re.match(r"\s*values\s*\(\s*\"?\s*([-0-9.eE+]+)\s*\"?\s*\)\s*;", line)
        if values and stack and stack[-1][0] in ("rise_power", "fall_power") and group is not None:
            group["rise" if stack[-1][0] == "rise_power" else "fall"] = float(values.group(1))
        elif attribute and attribute.group(1) == "when" and stack and stack[-1][0] == "internal_power":
            group["when"] = attribute.group(2).strip()
        elif attribute and attribute.group(1) == "clock" and stack and stack[-1][0] == "pin":
            if attribute.group(2).strip() == "true":
                clocks.update(expand_pin(stack[-1][1]))
        elif attribute and attribute.group(1) == "cell_leakage_power":
            leakage_nw = float(attribute.group(2))
        elif attribute and attribute.group(1) == "leakage_power_unit":
            if attribute.group(2).strip() != "1nW":
                raise InputError(f"{path}:{number}: leakage unit {attribute.group(2)}, expected 1nW")
        elif attribute and attribute.group(1) == "capacitive_load_unit":
            pass
        if re.match(r"\s*capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", line):
            energy_unit = "pJ"
        for _ in range(line.count("}")):
            if not stack:
                raise InputError(f"{path}:{number}: unbalanced braces")
            kind, argument = stack.pop()
            if kind == "internal_power":
                owner = next((item for item in reversed(stack) if item[0] == "pin"), None)
                if owner is None or group["rise"] is None or group["fall"] is None:
                    raise InputError(f"{path}:{number}: internal power group without a pin or a value")
                for bit in expand_pin(owner[1]):
                    pins[bit].append(group)
                group = None
    if cell is None or leakage_nw is None or energy_unit is None or not pins:
        raise InputError(f"{path}: no cell, leakage, capacitance unit of 1 pF or internal power groups")
    return {"cell": cell, "leakage_nw": leakage_nw, "pins": dict(pins), "clocks": clocks}


def expand_pin(name):
    match = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
    return [f"{match.group(1)}[{index}]" for index in range(low, high + 1)]


def when_holds(expression, value):
    if expression is None:
        return True
    if not re.fullmatch(r"[\sA-Za-z_0-9!&|()]*", expression):
        raise InputError(f"unparsed when condition: {expression}")
    text = re.sub(r"[A-Za-z_]\w*", lambda match: f"value('{match.group(0)}')", expression)
    text = text.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return eval(text, {"value": value})


def clock_energy(liberty, pin, men, wen, ren):
    side = pin[:-len("CLK")]
    state = {f"{side}MEN": men, f"{side}WEN": wen, f"{side}REN": ren}
    matches = [group for group in liberty["pins"][pin] if when_holds(group["when"], lambda name: state[name])]
    if len(matches) != 1:
        raise InputError(f"{liberty['cell']} {pin}: {len(matches)} power groups for MEN {men} WEN {wen} REN {ren}")
    return matches[0]["rise"]


# NETLIST
def macro_pins(instances):
    macros = {}
    for names, cell in ((BANKS, BANK_CELL), (MAPS, MAP_CELL)):
        for name in names:
            if name not in instances:
                raise InputError(f"no macro {name} in the netlist")
            if instances[name][0] != cell:
                raise InputError(f"{name} is a {instances[name][0]}, expected {cell}")
            pins = {}
            for pin, net in instances[name][1].items():
                if isinstance(net, list):
                    for index, bit in enumerate(net):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            macros[name] = (cell, pins)
    extra = [name for name, (cell, _) in instances.items() if cell.startswith("RM_") and name not in macros]
    if extra:
        raise InputError(f"macros other than the twelve expected: {', '.join(extra)}")
    return macros


def register_nets(instances):
    nets = {}
    for name, (cell, pins) in instances.items():
        if activity.cell_kind(cell) in ("scan flop", "plain flop") and "Q" in pins:
            base, index = activity.register_name(name)
            nets[base + index] = pins["Q"]
    return nets


# ACCESSES
def port_accesses(events, pins, side, first, last, cache):
    def levels(net):
        if net not in cache:
            cache[net] = events.levels(net)
        return cache[net]

    def before(net, tindex):
        return levels(net)[tindex - 1]

    def word(nets, tindex):
        value = 0
        for position, net in enumerate(nets):
            bit = levels(net)[tindex]
            if bit > 1:
                return None
            value |= bit << position
        return value

    address_bits = sorted((pin for pin in pins if pin.startswith(f"{side}_ADDR[")),
                          key=lambda pin: int(pin.split("[")[1][:-1]))
    bist_address_bits = [pin.replace(f"{side}_ADDR", f"{side}_BIST_ADDR") for pin in address_bits]
    data_bits = sorted((pin for pin in pins if pin.startswith(f"{side}_DOUT[")),
                       key=lambda pin: int(pin.split("[")[1][:-1]))
    accesses = []
    for mode, clock in ((0, f"{side}_CLK"), (1, f"{side}_BIST_CLK")):
        for edge in events.rising(pins[clock], first, last):
            if before(pins[f"{side}_BIST_EN"], edge) != mode:
                continue
            prefix = f"{side}_BIST_" if mode else f"{side}_"
            men, wen, ren = (before(pins[prefix + name], edge) for name in ("MEN", "WEN", "REN"))
            if men == 1 and wen == 1:
                kind = "write"
            elif men == 1 and ren == 1:
                kind = "read"
            elif men == 1:
                kind = "select"
            elif men == 0:
                kind = "idle"
            else:
                kind = "unknown"
            bits = bist_address_bits if mode else address_bits
            address = 0
            for position, pin in enumerate(bits):
                bit = before(pins[pin], edge)
                address = None if address is None or bit > 1 else address | bit << position
            accesses.append({"edge": edge, "side": side, "bist": mode, "kind": kind, "men": men, "wen": wen, "ren": ren,
                             "address": address,
                             "data": word([pins[pin] for pin in data_bits], edge) if kind == "read" else None})
    accesses.sort(key=lambda access: access["edge"])
    return accesses


def repeats(accesses, sides):
    # A read repeats when its address was read before with no write to it since, on either port, or
    # returns the data of its port's previous read. A write counts ahead of a read at the same edge.
    last_read = {}
    last_write = {}
    previous = {side: None for side in sides}
    for access in accesses:
        address = access["address"]
        if access["kind"] == "write" and address is not None:
            last_write[address] = access["edge"]
        if access["kind"] != "read":
            continue
        access["repeat"] = (address is not None and address in last_read
                            and last_write.get(address, -1) < last_read[address])
        access["same_data"] = previous[access["side"]] is not None and access["data"] is not None \
            and access["data"] == previous[access["side"]]
        if address is not None:
            last_read[address] = access["edge"]
        previous[access["side"]] = access["data"]


def classify_bank_reads(events, accesses, port, bank, flops, core_edges, cache):
    # A bank read is needed when its container is open, its sample reaches the east words and, for the
    # bank that holds the newer sample, the fraction is not zero: with fraction 0 the interpolator
    # returns the older sample alone.
    def levels(name):
        net = flops.get(f"u_port[{port}].u_lane.{name}")
        if net is None:
            raise InputError(f"no register u_port[{port}].u_lane.{name} in the netlist")
        if net not in cache:
            cache[net] = events.levels(net)
        return cache[net]

    fraction = [levels(f"u_rdseq.read_fraction[{bit}]") for bit in range(6)]
    swap = levels("u_rdseq.read_swap")
    open_bit = levels("u_rdseq.read_open")
    run = levels("u_remap.run_delay[4]")
    sample_valid = levels("u_interp.sample_valid")
    position = {edge: index for index, edge in enumerate(core_edges)}
    misaligned = 0
    for access in accesses:
        if access["kind"] != "read" or access["bist"]:
            continue
        edge = access["edge"]
        index = position[edge]
        later = [core_edges[index + step] if index + step < len(core_edges) else None for step in (3, 4)]
        if later[0] is not None and sample_valid[later[0]] != 1:
            misaligned += 1
        value = sum((fraction[bit][edge - 1] & 1) << bit for bit in range(6))
        newer_bank = 1 - swap[edge - 1]
        if open_bit[edge - 1] != 1:
            access["class"] = "closed container or MBIST"
        elif any(moment is not None and run[moment] != 1 for moment in later):
            access["class"] = "east words not sent"
        elif value == 0 and bank == newer_bank:
            access["class"] = "newer sample, fraction 0"
        else:
            access["class"] = "needed"
    return misaligned


def classify_map_reads(accesses, port, flops, events, cache):
    def levels(name):
        net = flops.get(f"u_port[{port}].u_lane.{name}")
        if net is None:
            raise InputError(f"no register u_port[{port}].u_lane.{name} in the netlist")
        if net not in cache:
            cache[net] = events.levels(net)
        return cache[net]

    copy = levels("u_hitless.tag1_copy")
    register_read = levels("u_hitless.tag1_access")
    for access in accesses:
        if access["kind"] != "read" or access["bist"]:
            continue
        edge = access["edge"]
        source = "register read" if register_read[edge - 1] == 1 else "copy read" if copy[edge - 1] == 1 \
            else "fixed read"
        access["source"] = source
        access["class"] = "data already read" if access["repeat"] else "needed"


# POWER
def tied_level(net):
    match = re.fullmatch(r"\d*'[bh]([01])", net)
    return int(match.group(1)) if match else None


def pin_energy(events, liberty, pins, first, last, cache, duty_of=None, counts=None):
    # Per event: each toggle of a pin costs the group whose when condition holds just before it, and a
    # group without a condition takes the toggles that no condition covers.
    # Per duty: toggle count times the when probability from independent duties, as a power tool does.
    def levels(net):
        if net not in cache:
            level = tied_level(net)
            cache[net] = bytearray([level]) * len(events.times) if level is not None else events.levels(net)
        return cache[net]

    event_pj = Counter()
    duty_pj = Counter()
    clock_states = Counter()
    for pin, groups in liberty["pins"].items():
        net = pins.get(pin)
        if net is None:
            continue
        names = sorted({name for group in groups if group["when"]
                        for name in re.findall(r"[A-Za-z_]\w*", group["when"])})
        for name in names:
            if name not in pins:
                raise InputError(f"{liberty['cell']}: when condition of {pin} names {name}, which is not connected")
        plain = [group for group in groups if not group["when"]]
        if len(plain) > 1:
            raise InputError(f"{liberty['cell']} {pin}: {len(plain)} power groups without a when condition")
        choice = {}
        for assignment in range(1 << len(names)):
            values = {name: bool(assignment >> position & 1) for position, name in enumerate(names)}
            matches = [group for group in groups if group["when"]
                       and when_holds(group["when"], lambda name: values[name])]
            if len(matches) > 1:
                raise InputError(f"{liberty['cell']} {pin}: overlapping when conditions")
            choice[tuple(values[name] for name in names)] = matches[0] if matches else plain[0] if plain else None
        condition_levels = [levels(pins[name]) for name in names]
        rises = falls = 0
        previous = None
        changes = [] if tied_level(net) is not None else events.changes(net)
        for code in changes:
            tindex, value = code >> 2, code & 3
            inside = first <= tindex <= last
            known = previous in (0, 1) and value in (0, 1)
            if inside and previous is not None and value != previous and not known and counts is not None:
                counts[("unknown value", pin)] += 1
            if inside and known and value != previous:
                state = [level[tindex - 1] for level in condition_levels]
                group = choice[tuple(level == 1 for level in state)]
                if counts is not None and any(level > 1 for level in state):
                    counts[("unknown condition", pin)] += 1
                if group is not None:
                    event_pj[pin] += group["rise"] if value == 1 else group["fall"]
                    if pin.endswith("CLK") and value == 1:
                        clock_states[(pin, group["when"], group["rise"])] += 1
                    if counts is not None:
                        counts[(pin, group["when"] or "", "rise" if value == 1 else "fall")] += 1
                elif counts is not None:
                    counts[("uncovered", pin)] += 1
                if value == 1:
                    rises += 1
                else:
                    falls += 1
            previous = value
        if duty_of is None:
            continue
        for group in groups:
            probability = 1.0 if group["when"] is None else duty_probability(group["when"], pins, duty_of)
            duty_pj[pin] += probability * (rises * group["rise"] + falls * group["fall"])
    return event_pj, duty_pj, clock_states


def duty_probability(expression, pins, duty_of):
    # Sum over the assignments of the named pins that satisfy the condition, each pin independent.
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    total = 0.0
    for assignment in range(1 << len(names)):
        values = {name: bool(assignment >> position & 1) for position, name in enumerate(names)}
        if when_holds(expression, lambda name: values[name]):
            probability = 1.0
            for name in names:
                duty = duty_of(pins[name])
                probability *= duty if values[name] else 1.0 - duty
            total += probability
    return total


def read_reference(path):
    if not os.path.isfile(path):
        raise InputError(f"no reference power result {path}")
    result = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and words[0] == "macro":
            # A result of the IR check gives the counted internal power and then the power tool's own, and
            # an older result only the tool's. The reference is the tool's figure.
            if len(words) == 9 and words[3] == "internal_mw" and words[5] == "tool_internal_mw" \
                    and words[7] == "total_mw":
                result[words[1]] = (float(words[6]), float(words[8]))
            elif len(words) == 7 and words[3] == "internal_mw" and words[5] == "total_mw":
                result[words[1]] = (float(words[4]), float(words[6]))
            else:
                raise InputError(f"{path}:{number}: unparsed macro line: {line.rstrip()}")
    if len(result) != len(BANKS) + len(MAPS):
        raise InputError(f"{path}: {len(result)} macro lines, expected {len(BANKS) + len(MAPS)}")
    return result


def short(name):
    match = re.match(r"u_port\[(\d)\]\.u_lane\.(u_dbuf\.u_bank(\d)|u_hitless\.u_map)\.u_ram", name)
    return f"port {match.group(1)} bank {match.group(3)}" if match.group(3) else f"port {match.group(1)} map"


# MACRO POWER FOR THE IR CHECK
# Every instance of the netlist whose cell is not in the standard cell Liberty is a macro, and needs a
# Liberty of its own in the macro folder at the same corner.
def liberty_cells(path):
    if not os.path.isfile(path):
        raise InputError(f"no Liberty file {path}")
    cells = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(path).read(), re.M))
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


def connected_pins(connections):
    pins = {}
    for pin, net in connections.items():
        if isinstance(net, list):
            for index, bit in enumerate(net):
                pins[f"{pin}[{index}]"] = bit
        else:
            pins[pin] = net
    return pins


def macro_power(arguments):
    events = activity.Events(arguments.events)
    from_ps, to_ps = activity.parse_window(arguments.window)
    first, last = events.window(from_ps, to_ps)
    seconds = (to_ps - from_ps) * 1e-12
    standard = liberty_cells(arguments.cell_liberty)
    _, instances = activity.read_netlist(arguments.netlist)

    libraries = {}
    macros = {}
    for name, (cell, connections) in sorted(instances.items()):
        if cell in standard:
            continue
        if cell not in libraries:
            path = os.path.join(arguments.liberty_dir, f"{cell}_{arguments.corner}.lib")
            if not os.path.isfile(path):
                raise InputError(f"{name} is a {cell}, which is not in {arguments.cell_liberty} and has no "
                                 f"Liberty {path}")
            liberty = read_liberty(path)
            if liberty["cell"] != cell:
                raise InputError(f"{path} describes {liberty['cell']}, not {cell}")
            if not liberty["clocks"]:
                raise InputError(f"{path}: {cell} has no clock pin")
            libraries[cell] = (path, liberty)
        macros[name] = (cell, connected_pins(connections))
    if not macros:
        raise InputError(f"{arguments.netlist}: no macro, every cell is in {arguments.cell_liberty}")

    # COUNT
    cache = {}
    powers = {}
    states = defaultdict(Counter)
    faults = []
    for name, (cell, pins) in macros.items():
        path, liberty = libraries[cell]
        unconnected = sorted(clock for clock in liberty["clocks"] if clock not in pins)
        if unconnected:
            faults.append(f"{name}: clock pin {', '.join(unconnected)} not connected")
        missing = sorted(pin for pin in set(liberty["pins"]) | liberty["clocks"]
                         if pin in pins and tied_level(pins[pin]) is None and not events.has(pins[pin]))
        if missing:
            faults.append(f"{name}: {len(missing)} pins whose nets are not in the dump, such as {missing[0]} "
                          f"({pins[missing[0]]})")
        if unconnected or missing:
            continue
        counts = Counter()
        event_pj, _, _ = pin_energy(events, liberty, pins, first, last, cache, counts=counts)
        # A pin whose groups are all zero, such as a data output, costs nothing whatever its value.
        priced = {pin for pin, groups in liberty["pins"].items()
                  if any(group["rise"] or group["fall"] for group in groups)}
        for kind in ("unknown value", "unknown condition", "uncovered"):
            toggles = sorted((key[1], count) for key, count in counts.items()
                             if len(key) == 2 and key[0] == kind and key[1] in priced)
            if toggles:
                faults.append(f"{name}: {sum(count for _, count in toggles)} toggles in the window with {kind}, "
                              f"on {len(toggles)} pins such as {toggles[0][0]}")
        edges = sum(count for key, count in counts.items()
                    if len(key) == 3 and key[0] in liberty["clocks"] and key[2] == "rise")
        if edges == 0:
            faults.append(f"{name}: no rising clock edge in the window")
        powers[name] = sum(event_pj.values()) / seconds * 1e-9
        states[cell].update({key: count for key, count in counts.items() if len(key) == 3})
        states[cell][("instances", "", "")] += 1
    if faults:
        raise InputError("\n".join(faults))

    with open(arguments.out + ".partial", "w") as handle:
        for cell, (path, _) in sorted(libraries.items()):
            handle.write(f"liberty {cell} {path}\n")
        for name, (cell, _) in macros.items():
            handle.write(f"macro {name} {cell} internal_mw {powers[name]:.5f}\n")
    os.replace(arguments.out + ".partial", arguments.out)

    # REPORT
    lines = [f"Internal power of the {len(macros)} macros counted edge by edge from {events.vcd}, "
             f"{from_ps} ps to {to_ps} ps.",
             "Each toggle of a macro pin costs the Liberty internal power group whose when condition holds "
             "just before it, at the corner's Liberty:"]
    lines.extend(f"  {path}" for path, _ in libraries.values())
    lines.append("")
    for cell, (_, liberty) in sorted(libraries.items()):
        count = states[cell].pop(("instances", "", ""))
        energy = {}
        for pin, groups in liberty["pins"].items():
            for group in groups:
                energy[(pin, group["when"] or "")] = (group["rise"], group["fall"])
        rows = []
        other_toggles = 0
        other_pj = 0.0
        for (pin, when, direction), toggles in states[cell].items():
            pj = energy[(pin, when)][0 if direction == "rise" else 1]
            if pin not in liberty["clocks"]:
                other_toggles += toggles
                other_pj += pj * toggles
            elif direction == "rise":
                rows.append([pin, when, f"{pj:.4f}", f"{toggles / count:.0f}",
                             f"{pj * toggles / count / seconds * 1e-9:.4f}"])
        lines.append(f"{cell}, {count} instances: rising clock edges by state, mean of the instances")
        lines.extend(table(["pin", "when", "pJ per edge", "edges", "mW"], sorted(rows), ["<", "<", ">", ">", ">"]))
        lines.append(f"Other pins, mean of the instances: {other_toggles / count:.0f} toggles, "
                     f"{other_pj / count / seconds * 1e-9:.4f} mW.")
        lines.append("")
    rows = [[name, cell, f"{powers[name]:.4f}"] for name, (cell, _) in macros.items()]
    rows.append(["total", "", f"{sum(powers.values()):.4f}"])
    lines.append("Internal power per macro (mW)")
    lines.extend(table(["macro", "cell", "internal mW"], rows, ["<", "<", ">"]))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"macro_access: {len(macros)} macros, {sum(powers.values()):.3f} mW internal, {arguments.out}")
    return 0


def power_main(argv):
    parser = argparse.ArgumentParser(prog="macro_access.py power",
                                     description="Internal power of every macro, counted edge by edge from a dump.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--events", required=True, help="file from register_activity.py events")
    parser.add_argument("--window", required=True, help="FROM:TO with ns or ps on each")
    parser.add_argument("--cell-liberty", required=True, help="standard cell Liberty of the corner")
    parser.add_argument("--liberty-dir", required=True, help="folder of the macro Liberty files")
    parser.add_argument("--corner", required=True, help="corner suffix of the macro Liberty files")
    parser.add_argument("--out", required=True, help="liberty and macro lines for the IR check")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)
    try:
        return macro_power(arguments)
    except (InputError, OSError) as error:
        print(f"macro_access: {error}", file=sys.stderr)
        return 1


def main():
    if sys.argv[1:2] == ["power"]:
        return power_main(sys.argv[2:])
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--events", nargs="+", required=True, help="LOAD=FILE from register_activity.py events")
    parser.add_argument("--window", nargs="+", required=True, help="LOAD=FROM:TO with ns or ps on each")
    parser.add_argument("--liberty", nargs=2, required=True, help="bank and map Liberty, typical corner")
    parser.add_argument("--reference", nargs="+", help="LOAD=RESULT of the project's power run, macro lines")
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (InputError, OSError) as error:
        print(f"macro_access: {error}", file=sys.stderr)
        return 1


def run(arguments):
    event_files = activity.pairs(arguments.events, "--events")
    windows = {load: activity.parse_window(text) for load, text in activity.pairs(arguments.window, "--window").items()}
    for load in event_files:
        if load not in windows:
            raise InputError(f"no --window for load {load}")
    libraries = {}
    for path in arguments.liberty:
        liberty = read_liberty(path)
        libraries[liberty["cell"]] = liberty
    for cell in (BANK_CELL, MAP_CELL):
        if cell not in libraries:
            raise InputError(f"no Liberty for {cell}")
    reference = {load: read_reference(path)
                 for load, path in activity.pairs(arguments.reference, "--reference").items()}
    _, instances = activity.read_netlist(arguments.netlist)
    macros = macro_pins(instances)
    flops = register_nets(instances)
    os.makedirs(arguments.out_dir, exist_ok=True)
    lines = []

    def note(text=""):
        lines.append(text)

    # ENERGY PER ACCESS
    note(f"Energy per access, typical corner, from {', '.join(arguments.liberty)}")
    note(f"Every internal power value of these libraries is a scalar, so the energies hold at a clock slew of "
         f"{CLOCK_SLEW_NS} ns as at any other.")
    rows = []
    for cell, side_names in ((BANK_CELL, (("A", "write port"), ("B", "read port"))), (MAP_CELL, (("A", "port"),))):
        liberty = libraries[cell]
        for side, label in side_names:
            clock = f"{side}_CLK"
            rows.append([cell, f"{side} {label}", f"{clock_energy(liberty, clock, 1, 0, 1):.4f}",
                         f"{clock_energy(liberty, clock, 1, 1, 0):.4f}", f"{clock_energy(liberty, clock, 1, 1, 1):.4f}",
                         f"{clock_energy(liberty, clock, 0, 0, 0):.4f}", f"{clock_energy(liberty, clock, 0, 1, 0):.4f}",
                         f"{clock_energy(liberty, clock, 0, 0, 1):.4f}", f"{liberty['leakage_nw']:.1f}"])
    lines.extend(table(["macro", "port", "read pJ", "write pJ", "write+read pJ", "desel. pJ (WEN 0, REN 0)",
                        "desel. pJ (WEN 1)", "desel. pJ (REN 1)", "leakage nW"], rows))
    note("The energies are the rise_power of the port's clock pin under the when condition that holds; the "
         "BIST clock pin has its own groups on the BIST enables, and its fall_power is 0 in every group.")
    rows = []
    for cell in (BANK_CELL, MAP_CELL):
        families = {}
        for pin, groups in libraries[cell]["pins"].items():
            family = re.sub(r"\[\d+\]$", "", pin)
            if pin.endswith("CLK") or family in families:
                continue
            families[family] = groups
        for family, groups in families.items():
            text = "; ".join(f"{group['when'] or 'always'}: {group['rise']:.4f} / {group['fall']:.4f}"
                             for group in groups)
            if any(group["rise"] or group["fall"] for group in groups):
                rows.append([cell.split("_")[2], family, text])
    note("")
    note("Energy per toggle of the other input pins, rise / fall in pJ")
    lines.extend(table(["macro", "pin", "when: rise / fall"], rows, ["<", "<", "<"]))
    note("")

    for load, path in event_files.items():
        events = activity.Events(path)
        from_ps, to_ps = windows[load]
        first, last = events.window(from_ps, to_ps)
        core_edges_window = events.rising(activity.CORE_CLOCK, first, last)
        cycles = len(core_edges_window)
        core_edges = events.rising(activity.CORE_CLOCK, 0, len(events.times) - 1)
        seconds = (to_ps - from_ps) * 1e-12
        cache = {}
        duty_cache = {}

        def duty_of(net):
            if net not in duty_cache:
                high = 0
                changes = events.changes(net)
                for position, code in enumerate(changes):
                    start = max(events.times[code >> 2], from_ps)
                    stop = events.times[changes[position + 1] >> 2] if position + 1 < len(changes) else to_ps
                    if code & 3 == 1 and min(stop, to_ps) > start:
                        high += min(stop, to_ps) - start
                duty_cache[net] = high / (to_ps - from_ps)
            return duty_cache[net]

        note(f"Load {load}: {events.vcd}, window {from_ps} ps to {to_ps} ps, {cycles} clk_core cycles; an access "
             f"is counted at a rising edge of the port's clock (the BIST clock when BIST_EN is set) in the window, "
             f"from the enables just before the edge.")
        rows = []
        need_rows = []
        power_rows = []
        read_classes = Counter()
        map_sources = Counter()
        saving_pj = 0.0
        misaligned_reads = 0
        records = []
        states_by_cell = defaultdict(Counter)
        for name, (cell, pins) in macros.items():
            liberty = libraries[cell]
            sides = ("A", "B") if cell == BANK_CELL else ("A",)
            counts = Counter()
            unneeded = 0
            repeat_reads = 0
            same_data = 0
            by_side = {side: port_accesses(events, pins, side, first, last, cache) for side in sides}
            repeats(sorted((access for side in sides for access in by_side[side]),
                           key=lambda access: (access["edge"], access["kind"] != "write")), sides)
            unneeded_pj = 0.0
            for side in sides:
                accesses = by_side[side]
                port, bank = int(name[7]), None
                if cell == BANK_CELL:
                    bank = int(re.search(r"u_bank(\d)", name).group(1))
                    misaligned_reads += classify_bank_reads(events, accesses, port, bank, flops, core_edges, cache)
                else:
                    classify_map_reads(accesses, port, flops, events, cache)
                for access in accesses:
                    mode = "bist " if access["bist"] else ""
                    counts[f"{side} {mode}{access['kind']}"] += 1
                    if access["kind"] == "read":
                        repeat_reads += access.get("repeat", False)
                        same_data += access.get("same_data", False)
                        if "class" in access:
                            read_classes[(cell, access["class"])] += 1
                            if access["class"] != "needed":
                                unneeded += 1
                                idle_pj = clock_energy(liberty, f"{side}_CLK", 0, access["wen"], access["ren"])
                                unneeded_pj += clock_energy(liberty, f"{side}_CLK", 1, 0, 1) - idle_pj
                        if "source" in access:
                            map_sources[access["source"]] += 1
                    records.append((name, side, access))
            selects = sum(value for key, value in counts.items() if key.split()[-1] in ("read", "write", "select"))
            reads = sum(value for key, value in counts.items() if key.endswith("read"))
            writes = sum(value for key, value in counts.items() if key.endswith("write"))
            bist = sum(value for key, value in counts.items()
                       if " bist " in f" {key} " and key.split()[-1] in ("read", "write", "select"))
            per_side = []
            for side in sides:
                per_side.append(f"{side}: " + " ".join(
                    f"{kind} {counts[f'{side} {mode}{kind}'] / cycles:.4f}"
                    for mode in ("", "bist ") for kind in ("read", "write")
                    if counts[f"{side} {mode}{kind}"]))
            rows.append([short(name), f"{selects / cycles:.4f}", f"{reads / cycles:.4f}", f"{writes / cycles:.4f}",
                         f"{bist / cycles:.4f}", "; ".join(per_side)])
            functional_reads = sum(counts[f"{side} read"] for side in sides)
            needed_reads = functional_reads - unneeded
            saving_pj += unneeded_pj
            need_rows.append([short(name), f"{selects / cycles:.4f}", f"{(selects - unneeded) / cycles:.4f}",
                              activity.percent(unneeded, selects), f"{unneeded_pj / seconds * 1e-9:.3f}",
                              f"{functional_reads / cycles:.4f}", f"{needed_reads / cycles:.4f}",
                              activity.percent(repeat_reads, reads), activity.percent(same_data, reads)])

            # POWER
            event_pj, duty_pj, clock_states = pin_energy(events, liberty, pins, first, last, cache, duty_of)
            states_by_cell[cell].update(clock_states)
            states_by_cell[cell][("macros", None, 0)] += 1
            clock_pj = sum(value for pin, value in event_pj.items() if pin.endswith("CLK"))
            other_pj = sum(value for pin, value in event_pj.items() if not pin.endswith("CLK"))
            event_mw = (clock_pj + other_pj) / seconds * 1e-9
            duty_mw = sum(duty_pj.values()) / seconds * 1e-9
            leakage_mw = liberty["leakage_nw"] * 1e-6
            reference_text = ""
            if load in reference:
                if name not in reference[load]:
                    raise InputError(f"no reference power for {name}")
                reference_text = f"{reference[load][name][0]:.4f}"
            power_rows.append([short(name), f"{clock_pj / seconds * 1e-9:.4f}", f"{other_pj / seconds * 1e-9:.4f}",
                               f"{event_mw:.4f}", f"{duty_mw:.4f}", f"{leakage_mw:.5f}", reference_text])

        note("")
        note(f"Accesses per clk_core cycle, load {load}")
        lines.extend(table(["macro", "selected", "reads", "writes", "of them BIST", "per port"], rows))
        note("")
        note(f"Accesses the data need, load {load}")
        lines.extend(table(["macro", "accesses/cycle", "needed/cycle", "not needed %", "not needed mW",
                            "functional reads/cycle", "needed reads/cycle", "reads of a word already read %",
                            "reads equal to the port's last %"], need_rows))
        rows = [[cell.split("_")[2], kind, count, f"{count / cycles:.4f}"]
                for (cell, kind), count in sorted(read_classes.items())]
        if rows:
            note("")
            note(f"Functional reads by class, all ports summed, load {load}")
            lines.extend(table(["macro", "class", "reads", "per cycle"], rows))
        if read_classes:
            note(f"Bank reads whose port's sample_valid was not set three edges after the read: {misaligned_reads}.")
        if map_sources:
            note("Map reads by source: "
                 + ", ".join(f"{source} {count}" for source, count in sorted(map_sources.items())))
        note(f"Internal energy of the reads that are not needed, less the deselected edge that replaces each: "
             f"{saving_pj:.0f} pJ, {saving_pj / seconds * 1e-9:.3f} mW over the window.")
        note("")
        rows = []
        for cell, states in states_by_cell.items():
            count = states.pop(("macros", None, 0))
            for (pin, when, energy), edges in sorted(states.items()):
                rows.append([cell.split("_")[2], pin, when, f"{energy:.4f}", f"{edges / count / cycles:.4f}",
                             f"{energy * edges / count / cycles:.3f}",
                             f"{energy * edges / count / seconds * 1e-9:.4f}"])
        note(f"Clock pin energy by state, mean of the macros of each kind, load {load}")
        lines.extend(table(["macro", "pin", "when", "pJ per edge", "edges per cycle", "pJ per cycle", "mW"], rows,
                           ["<", "<", "<", ">", ">", ">", ">"]))
        note("")
        note(f"Macro power from the Liberty at the measured activity, load {load} (mW)")
        lines.extend(table(["macro", "clock pins", "other pins", "internal, per event", "internal, per duty",
                            "leakage", f"reported internal ({load})" if load in reference else "reported"],
                           power_rows))
        note("")
        with open(os.path.join(arguments.out_dir, f"macro_accesses_{load}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["macro", "port", "edge_ps", "bist", "kind", "address", "repeat", "same_data", "source",
                             "class"])
            for name, side, access in records:
                if access["kind"] == "idle":
                    continue
                writer.writerow([name, side, events.times[access["edge"]], access["bist"], access["kind"],
                                 "" if access["address"] is None else access["address"],
                                 int(access.get("repeat", False)), int(access.get("same_data", False)),
                                 access.get("source", ""), access.get("class", "")])

    note("Definitions: selected = edges with MEN set (the BIST MEN under BIST_EN); read = MEN and REN without WEN; "
         "write = MEN and WEN. Needed accesses are every write and every read whose class is needed: a bank read is "
         "not needed when its container is closed, its sample misses the east words, or it fetches the newer "
         "sample for a fraction of 0; a map read is not needed when its address was read before in the window with "
         "no write to it since. Per event charges each clock edge and pin toggle with the group whose when "
         "condition holds just before it; per duty takes toggles times the when probability from each pin's duty.")
    with open(os.path.join(arguments.out_dir, "macros.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
