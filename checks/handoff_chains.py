#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk_core", "clk_reg", "tck")


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^()]*)\)\s*\{'              # group header
    r'|(\})'                                  # group end
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'  # simple attribute
    r'|(\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;'   # complex attribute
    r'|(\S)', re.S)
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)


def read_liberty(path):
    """Cells as nested groups: {"attrs": {...}, "groups": [(kind, name, group)]}."""
    text = LIBERTY_COMMENT.sub(" ", open(path).read()).replace("\\\n", " ")
    root = {"attrs": {}, "groups": []}
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        kind, name, end, attribute, value, _complex, other = match.groups()
        if kind:
            group = {"attrs": {}, "groups": []}
            stack[-1]["groups"].append((kind, name.strip().strip('"'), group))
            stack.append(group)
        elif end:
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
        elif attribute:
            stack[-1]["attrs"][attribute] = value.strip().strip('"')
        elif other:
            raise CheckError(f"{path}: cannot read {text[match.start():match.start() + 60]!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: a group is not closed")
    return [library for kind, _, library in root["groups"] if kind == "library"]


def children(group, kind):
    return [(name, child) for child_kind, name, child in group["groups"] if child_kind == kind]


def bare(expression):
    return re.sub(r"[\s()]", "", expression)


def cell_roles(paths):
    """Role of each cell that a chain or clock can pass: scan flop, latch, buffer, inverter, clock gate,
    with the pins that matter, read from the cells' functions and test views."""
    directions = {}
    roles = {}
    for path in paths:
        libraries = read_liberty(path)
        if not libraries:
            raise CheckError(f"{path} holds no library")
        for name, cell in children(libraries[0], "cell"):
            pins = {pin: body for pin, body in children(cell, "pin")}
            directions[name] = {pin: body["attrs"].get("direction") for pin, body in pins.items()}
            inputs = [pin for pin, body in pins.items() if body["attrs"].get("direction") == "input"]
            outputs = [pin for pin, body in pins.items() if body["attrs"].get("direction") == "output"]
            flops, latches, tests = children(cell, "ff"), children(cell, "latch"), children(cell, "test_cell")
            if "clock_gating_integrated_cell" in cell["attrs"]:
                clock = [pin for pin, body in pins.items() if body["attrs"].get("clock_gate_clock_pin") == "true"]
                out = [pin for pin, body in pins.items() if body["attrs"].get("clock_gate_out_pin") == "true"]
                if len(clock) == 1 and len(out) == 1:
                    roles[name] = ("clock_gate", {"clock": clock[0], "out": out[0]})
            elif flops and tests:
                state = flops[0][0].split(",")[0].strip()
                test_pins = {body["attrs"].get("signal_type"): pin for pin, body in children(tests[0][1], "pin")}
                clocked = bare(flops[0][1]["attrs"].get("clocked_on", ""))
                q = [pin for pin in outputs if bare(pins[pin]["attrs"].get("function", "")) == state]
                if "test_scan_in" in test_pins and "test_scan_enable" in test_pins and len(q) == 1:
                    inverted = clocked.endswith("'") or clocked.startswith("!")
                    roles[name] = ("flop", {"scan_in": test_pins["test_scan_in"],
                                            "scan_enable": test_pins["test_scan_enable"],
                                            "clock": clocked.strip("!'"), "clock_inverted": inverted, "q": q[0]})
            elif latches:
                state = latches[0][0].split(",")[0].strip()
                enable = bare(latches[0][1]["attrs"].get("enable", ""))
                q = [pin for pin in outputs if bare(pins[pin]["attrs"].get("function", "")) == state]
                if len(q) == 1:
                    inverted = enable.endswith("'") or enable.startswith("!")
                    roles[name] = ("latch", {"data": bare(latches[0][1]["attrs"].get("data_in", "")),
                                             "clock": enable.strip("!'"), "clock_inverted": inverted, "q": q[0]})
            elif len(inputs) == 1 and len(outputs) == 1:
                function = bare(pins[outputs[0]]["attrs"].get("function", ""))
                if function == inputs[0]:
                    roles[name] = ("buffer", {"in": inputs[0], "out": outputs[0]})
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    roles[name] = ("inverter", {"in": inputs[0], "out": outputs[0]})
    if not any(role == "flop" for role, _ in roles.values()):
        raise CheckError("no scan flop with a test view in the Liberty files")
    return directions, roles


# NETLIST
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sSbBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:])|(\S)")
NETLIST_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def read_netlist(path, directions):
    tokens = []
    for match in NETLIST_TOKEN.finditer(NETLIST_COMMENT.sub(" ", open(path).read())):
        escaped, name, constant, number, punct, other = match.groups()
        if other:
            raise CheckError(f"{path}: unexpected character {other!r}")
        tokens.append(escaped or name or constant or number or punct)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: {expected!r} expected, {token!r} found near token {position}")
        position += 1
        return token

    def net():
        name = take()
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            name += f"[{take()}]"
            take("]")
        return name

    take("module")
    take()
    while take() != ";":
        pass
    ports = {}
    cells = {}
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = take()
                if word != "wire":
                    for bit in (range(min(width), max(width) + 1) if width else [None]):
                        ports[name if bit is None else f"{name}[{bit}]"] = word
                if take() == ";":
                    break
            continue
        if word == "assign" or tokens[position + 1] != "(":
            raise CheckError(f"{path}: cannot read the statement starting {word!r} near token {position}")
        master, name = word, take()
        take("(")
        connections = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            if tokens[position] == "{":
                # Macro buses come as concatenations, most significant bit first.
                take("{")
                bits = [net()]
                while take() == ",":
                    bits.append(net())
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif tokens[position] != ")":
                connections[pin] = net()
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        cells[name] = (master, connections)
    if not cells:
        raise CheckError(f"{path}: no instances")
    return ports, cells


# TRACING
class Netlist:
    def __init__(self, ports, cells, directions, roles):
        self.ports, self.cells, self.roles = ports, cells, roles
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in cells.items():
            pins = directions.get(master, {})
            for pin, net in connections.items():
                if pins.get(pin) == "output":
                    if net in self.drivers:
                        raise CheckError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif pins.get(pin) == "input":
                    self.loads[net].append((name, pin))

    def role(self, name):
        return self.roles.get(self.cells[name][0], (None, {}))

    def pin(self, name, pin):
        connections = self.cells[name][1]
        if pin not in connections:
            raise CheckError(f"{name} has no connection on {pin}")
        return connections[pin]

    def forward(self, net):
        """Data pins and output ports that a net reaches through buffers and inverters, with the
        number of inversions on the way."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                found.append(("port", net, parity))
            for name, pin in self.loads.get(net, ()):
                role, pins = self.role(name)
                if role in ("buffer", "inverter"):
                    queue.append((self.pin(name, pins["out"]), parity + (role == "inverter")))
                elif role == "flop" and pin == pins["scan_in"] or role == "latch" and pin == pins["data"]:
                    found.append((role, name, parity))
        return found

    def backward(self, net, allowed):
        """Source port of a net through the cells whose roles are allowed, and the inversions."""
        parity = 0
        path = []
        while self.ports.get(net) != "input":
            if net not in self.drivers:
                raise CheckError(f"net {net} has no driver and is no input port")
            name, _ = self.drivers[net]
            role, pins = self.role(name)
            if role not in allowed:
                raise CheckError(f"net {net} is driven by {name} ({self.cells[name][0]})")
            path.append(name)
            if len(path) > 200:
                raise CheckError(f"net {net} loops")
            parity += role == "inverter"
            net = self.pin(name, pins["clock" if role == "clock_gate" else "in"])
        return net, parity % 2

    def chain(self, index):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if self.ports.get(start) != "input" or self.ports.get(end) != "output":
            raise CheckError(f"the netlist has no ports {start} and {end}")
        cells = []
        net, parity, seen = start, 0, set()
        while True:
            found = self.forward(net)
            ends = [item for item in found if item[0] == "port"]
            scan = [item for item in found if item[0] != "port"]
            if any(item[1] == end for item in ends):
                if scan:
                    raise CheckError(f"chain {index}: {net} reaches both {end} and {scan[0][1]}")
                parity += next(item[2] for item in ends if item[1] == end)
                return start, end, cells, parity % 2
            if len(scan) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                raise CheckError(f"chain {index}: {net} reaches {names}, not exactly one scan input or {end}")
            role, name, step = scan[0]
            if name in seen:
                raise CheckError(f"chain {index} loops at {name}")
            seen.add(name)
            parity += step
            master = self.cells[name][0]
            pins = self.role(name)[1]
            clock, inverted = self.backward(self.pin(name, pins["clock"]), ("buffer", "inverter", "clock_gate"))
            inverted ^= pins["clock_inverted"]
            if clock not in CLOCK_PORTS:
                raise CheckError(f"{name} is clocked from the port {clock}")
            if role == "flop":
                enable, enable_inverted = self.backward(self.pin(name, pins["scan_enable"]), ("buffer", "inverter"))
                if enable != "scan_en" or enable_inverted:
                    raise CheckError(f"{name}: the scan enable comes from {enable}"
                                     + (" inverted" if enable_inverted else "") + ", not scan_en")
                cells.append(("flop", name, master, clock, "fall" if inverted else "rise"))
            else:
                # A latch whose enable is inverted is open while its clock is low.
                cells.append(("lockup", name, master, clock, "low" if inverted else "high"))
            net = self.pin(name, pins["q"])


# CHAIN FILE
HEADER = re.compile(r"chain (\d+) in (\S+) out (\S+) length (\d+) lockups (\d+) (inverting|non-inverting)$")
FLOP = re.compile(r"\s+(\d+) flop\s+(\S+) (\S+) (\S+) (rise|fall)$")
LOCKUP = re.compile(r"\s+- lockup (\S+) (\S+) (\S+) (low|high)$")


def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if current is None:
            if not line.strip() or line.startswith("#"):
                continue
            match = HEADER.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
            index = int(match.group(1))
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} appears twice")
            current = {"in": match.group(2), "out": match.group(3), "length": int(match.group(4)),
                       "lockups": int(match.group(5)), "inverted": match.group(6) == "inverting", "cells": [],
                       "positions": [], "line": number}
            chains[index] = current
        elif line == "end":
            current = None
        elif FLOP.match(line):
            position, name, master, clock, edge = FLOP.match(line).groups()
            current["cells"].append(("flop", name, master, clock, edge))
            current["positions"].append(int(position))
        elif LOCKUP.match(line):
            current["cells"].append(("lockup", *LOCKUP.match(line).groups()))
        else:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if current is not None:
        raise CheckError(f"{path}: chain at line {current['line']} has no end line")
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


# COMPARISON
def compare(index, written, traced, report):
    misses = 0
    start, end, cells, inverted = traced
    flops = sum(cell[0] == "flop" for cell in cells)
    lockups = [cell for cell in cells if cell[0] == "lockup"]
    for field, file_value, netlist_value in (("scan input", written["in"], start), ("scan output", written["out"], end),
                                             ("length", written["length"], flops),
                                             ("lockup count", written["lockups"], len(lockups)),
                                             ("inversion", written["inverted"], bool(inverted))):
        if file_value != netlist_value:
            misses += 1
            report.append(f"FAIL chain {index}: {field} {file_value} in the file, {netlist_value} in the netlist")
    listed_flops = sum(cell[0] == "flop" for cell in written["cells"])
    if listed_flops != written["length"]:
        misses += 1
        report.append(f"FAIL chain {index}: the header gives length {written['length']}, the file lists {listed_flops}")
    listed_lockups = len(written["cells"]) - listed_flops
    if listed_lockups != written["lockups"]:
        misses += 1
        report.append(f"FAIL chain {index}: the header gives {written['lockups']} lockup latches, "
                      f"the file lists {listed_lockups}")
    if written["positions"] != list(range(1, len(written["positions"]) + 1)):
        misses += 1
        report.append(f"FAIL chain {index}: the flop positions do not count 1 to {len(written['positions'])}")
    differences = [place for place in range(max(len(cells), len(written["cells"])))
                   if place >= len(cells) or place >= len(written["cells"]) or cells[place] != written["cells"][place]]
    if differences:
        misses += 1
        place = differences[0]
        shown = lambda items: " ".join(items[place]) if place < len(items) else "nothing"
        report.append(f"FAIL chain {index}: {len(differences)} cells differ, the first at cell {place + 1}: "
                      f"file {shown(written['cells'])}, netlist {shown(cells)}")
    where = []
    for place, cell in enumerate(cells):
        if cell[0] == "lockup":
            before = sum(item[0] == "flop" for item in cells[:place])
            launch = cells[place - 1][3] if place else "-"
            capture = cells[place + 1][3] if place + 1 < len(cells) else "-"
            where.append(f"{cell[1]} after flop {before} ({launch} to {capture}, open {cell[4]})")
    report.append(f"chain {index}: {start} to {end}, {flops} flops, {len(lockups)} lockup latches"
                  + (f": {'; '.join(where)}" if where else "") + ("" if not inverted else ", inverting"))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off chain file with the netlist's scan connections.")
    parser.add_argument("--chains", required=True, help="chain file to check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = [f"Chain file {args.chains} against the scan connections of {args.netlist}.", ""]
    misses = 0
    try:
        directions, roles = cell_roles(args.liberty)
        netlist = Netlist(*read_netlist(args.netlist, directions), directions, roles)
        written = read_chain_file(args.chains)
        count = sum(1 for port, direction in netlist.ports.items() if port.startswith("scan_in[") and direction == "input")
        if count == 0:
            raise CheckError("the netlist has no scan_in port")
        chained = {}
        for index in range(count):
            traced = netlist.chain(index)
            for cell in traced[2]:
                if cell[1] in chained:
                    raise CheckError(f"{cell[1]} sits in chains {chained[cell[1]]} and {index}")
                chained[cell[1]] = index
            if index not in written:
                misses += 1
                report.append(f"FAIL chain {index} is in the netlist, not in the file")
                continue
            misses += compare(index, written.pop(index), traced, report)
        for index in written:
            misses += 1
            report.append(f"FAIL chain {index} is in the file, not in the netlist")
        # Spare flops stay off the chains until an ECO uses them.
        spares = [name for name, (master, _) in netlist.cells.items()
                  if roles.get(master, ("",))[0] == "flop" and name.lstrip(chr(92)).startswith("spare_")]
        scan_flops = [name for name, (master, _) in netlist.cells.items()
                      if roles.get(master, ("",))[0] == "flop" and name not in set(spares)]
        if spares:
            report.append(f"{len(spares)} spare flops left off the chains")
        outside = [name for name in scan_flops if name not in chained]
        if outside:
            misses += 1
            report.append(f"FAIL {len(outside)} scan flops sit in no chain, among them {', '.join(sorted(outside)[:3])}")
        report.append(f"{len(scan_flops)} scan flops in the netlist, {sum(1 for name in chained if name in set(scan_flops))} "
                      f"of them in the {count} chains")
    except (OSError, CheckError) as error:
        report.append(f"FAIL cannot check: {error}")
        misses += 1
    report.append("")
    report.append(f"{'FAIL' if misses else 'PASS'}: {misses} misses in the chain file")
    open(args.report, "w").write("\n".join(report) + "\n")
    print(report[-1])
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
