#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
LIBERTY_ITEM = re.compile(r"\b(cell|pin)\s*\(\s*\"?(\w+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LOCKUP = re.compile(r"sg13g2_dll\w+$")
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w+|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK_PORTS = ("clk_core", "clk_reg", "tck")


class ChainError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# CELL PINS
def output_pins(liberty_paths):
    outputs = defaultdict(set)
    for path in liberty_paths:
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(open(path).read()):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell, pin = name, None
            elif kind == "pin":
                pin = name
            elif pin is not None and direction == "output":
                outputs[cell].add(pin)
    if not outputs:
        raise ChainError("no output pins read from the Liberty files")
    return outputs


# NETLIST
def read_netlist(path, outputs):
    text = open(path).read()
    cells = {}
    pins = {}
    drivers = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), clean(match.group(2))
        if master in ("module", "input", "output", "inout", "wire") or master.startswith("sg13g2_fill"):
            continue
        cells[name] = master
        pins[name] = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if not net:
                continue
            net = clean(net)
            pins[name][pin] = net
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        raise ChainError(f"no instances read from {path}")
    return cells, pins, drivers, loads


# CLOCKS
def trace_clock(net, cells, pins, drivers, memo):
    """Clock port behind a clock pin's net, and whether the clock is inverted on the way."""
    if net in CLOCK_PORTS:
        return net, 0
    if net in memo:
        return memo[net]
    if net not in drivers:
        raise ChainError(f"clock net {net} has no driver and is no clock port")
    name, _pin = drivers[net]
    master = cells[name]
    if PASS_CELL.match(master):
        upstream, step = pins[name]["A"], 0
    elif INVERTER.match(master):
        upstream, step = pins[name]["A"], 1
    elif CLOCK_GATE.match(master):
        upstream, step = pins[name]["CLK"], 0
    else:
        raise ChainError(f"clock net {net} is driven by {name} ({master})")
    port, parity = trace_clock(upstream, cells, pins, drivers, memo)
    memo[net] = (port, (parity + step) % 2)
    return memo[net]


# CHAINS
def scan_loads(net, cells, pins, loads, chain_out):
    """Scan inputs reached from a net through buffers and inverters, with the inversions on the way,
    and the inversions to the chain output if the net reaches it."""
    found = []
    out_parity = None
    queue = [(net, 0)]
    visited = set()
    while queue:
        net, parity = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == chain_out:
            out_parity = parity
        for name, pin in loads.get(net, ()):
            master = cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD" or LOCKUP.match(master) and pin == "D":
                found.append((name, parity))
            elif PASS_CELL.match(master):
                queue.append((pins[name]["X"], parity))
            elif INVERTER.match(master):
                queue.append((pins[name]["Y"], parity + 1))
    return found, out_parity


def trace_chain(index, cells, pins, drivers, loads, clock_memo):
    chain_in, chain_out = f"scan_in[{index}]", f"scan_out[{index}]"
    net = chain_in
    order = []
    parity = 0
    seen = set()
    while True:
        found, out_parity = scan_loads(net, cells, pins, loads, chain_out)
        if out_parity is not None and found:
            raise ChainError(f"chain {index}: {net} reaches both {chain_out} and a scan input")
        if out_parity is not None:
            return chain_in, chain_out, order, (parity + out_parity) % 2
        if len(found) != 1:
            names = ", ".join(name for name, _ in found) or "nothing"
            raise ChainError(f"chain {index}: {net} reaches {names}, not exactly one scan input")
        name, step = found[0]
        if name in seen:
            raise ChainError(f"chain {index} loops at {name}")
        seen.add(name)
        parity += step
        master = cells[name]
        if SCAN_FLOP.match(master):
            port, inverted_clock = trace_clock(pins[name]["CLK"], cells, pins, drivers, clock_memo)
            edge = "fall" if inverted_clock else "rise"
            order.append(("flop", name, master, port, edge))
        else:
            port, inverted_clock = trace_clock(pins[name]["GATE_N"], cells, pins, drivers, clock_memo)
            edge = "high" if inverted_clock else "low"
            order.append(("lockup", name, master, port, edge))
        net = pins[name]["Q"]


def check_lockups(index, order):
    """A chain changes clock only through a lockup latch clocked by the launching flop's clock."""
    previous = None
    for kind, name, _master, clock, _edge in order:
        if kind == "lockup":
            if previous is None or previous[3] != clock:
                raise ChainError(f"chain {index}: lockup {name} is not clocked by its launching flop's clock")
            previous = ("lockup", name, None, clock, None)
            continue
        if previous is not None and previous[0] == "flop" and previous[3] != clock:
            raise ChainError(f"chain {index}: {previous[1]} ({previous[3]}) feeds {name} ({clock}) "
                             "without a lockup latch")
        previous = (kind, name, None, clock, None)


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain file of a routed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        outputs = output_pins(args.liberty)
        cells, pins, drivers, loads = read_netlist(args.netlist, outputs)
        clock_memo = {}
        chains = []
        for index in range(args.chains):
            chain_in, chain_out, order, inverted = trace_chain(index, cells, pins, drivers, loads, clock_memo)
            check_lockups(index, order)
            chains.append((index, chain_in, chain_out, order, inverted))
    except ChainError as error:
        sys.exit(f"handoff_chains: {error}")

    with open(args.out, "w") as out:
        out.write(f"# Scan chains of {args.netlist}, traced by flow/handoff_chains.py.\n")
        out.write("# Cells are listed in shift order, from the chain's scan input to its scan output. A flop\n")
        out.write("# takes its scan data on the clock edge given; a lockup latch is open while its clock is at\n")
        out.write("# the level given.\n\n")
        for index, chain_in, chain_out, order, inverted in chains:
            flops = sum(1 for cell in order if cell[0] == "flop")
            lockups = len(order) - flops
            polarity = "inverting" if inverted else "non-inverting"
            out.write(f"chain {index} in {chain_in} out {chain_out} length {flops} lockups {lockups} {polarity}\n")
            position = 0
            for kind, name, master, clock, edge in order:
                if kind == "flop":
                    position += 1
                    out.write(f"  {position:5d} flop   {name} {master} {clock} {edge}\n")
                else:
                    out.write(f"      - lockup {name} {master} {clock} {edge}\n")
            out.write("end\n\n")
    for index, chain_in, chain_out, order, _inverted in chains:
        flops = sum(1 for cell in order if cell[0] == "flop")
        print(f"chain {index}: {chain_in} to {chain_out}, {flops} flops, {len(order) - flops} lockup latches")


if __name__ == "__main__":
    main()
