#!/usr/bin/env python3
"""Counts the flops of a synthesized netlist by unit and checks the groups that the container count sets."""
import argparse
import re
import sys
from collections import Counter, defaultdict

PORTS = 4
WORDS_PER_FRAME = 32
ENTRY_BITS = 17
POINTER_BITS = 16
PORT_UNITS = ("u_front", "u_demap", "u_dbuf", "u_hitless", "u_rdseq", "u_interp", "u_remap")


class InputError(Exception):
    pass


# STREAM FORMAT
# The same formulas as the RTL's package and remapper.
def sample_width(containers):
    return min(16, 240 // containers)


def first_word(containers, k):
    return 2 + (2 * sample_width(containers) * k) // 16


def previous_bits(containers):
    """Bits of the remapper's previous container that some east payload word reads.

    Synthesis keeps these and may keep more of the container's 2W bits, since it need not prove that
    the shifts of the other words never reach them.
    """
    width = sample_width(containers)
    used = set()
    for word in range(2, WORDS_PER_FRAME):
        latest = max(k for k in range(containers) if first_word(containers, k) <= word)
        offset = 16 * (word - 2) - 2 * width * (latest - 1)
        valid = min(16, max(0, 2 * width * containers - 16 * (word - 2)))
        used.update(bit for bit in range(offset, offset + valid) if bit < 2 * width)
    return used


# LIBERTY
def read_liberty(paths):
    kinds = {}
    for path in paths:
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            raise InputError(f"cannot read the library {path}: {error}")
        cell = None
        found = 0
        for line in text.splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                kinds.setdefault(cell, "logic")
                found += 1
                continue
            if cell is None:
                continue
            if re.match(r"\s*ff\s*\(", line):
                kinds[cell] = "flop"
            elif re.match(r"\s*latch\s*\(", line) and kinds[cell] != "clock gate":
                kinds[cell] = "latch"
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                kinds[cell] = "clock gate"
            elif re.match(r"\s*memory\s*\(", line):
                kinds[cell] = "macro"
        if found == 0:
            raise InputError(f"{path}: no cell in the library")
    return kinds


# NETLIST
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}


def read_netlist(path, kinds):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise InputError(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+([\w$]+)", text, flags=re.M)
    if not modules:
        raise InputError(f"{path}: no module")
    instances = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*([\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", statement, flags=re.S)
        if not match:
            raise InputError(f"{path}: cannot read the statement '{' '.join(words)[:100]}'")
        cell, name = match.groups()
        if cell not in kinds and cell not in modules:
            raise InputError(f"{path}: cell {cell} of {name} is in no library given")
        instances.append((cell, name.lstrip("\\")))
    if not instances:
        raise InputError(f"{path}: no cell instance")
    return instances


def register_of(name):
    """Register name and bit of a flop instance, such as u_hitless.g_held[3].entry[5]$_DFF_PP0_."""
    base = name.split("$", 1)[0]
    match = re.match(r"(.*)\[(\d+)\]$", base)
    if match:
        return match.group(1), int(match.group(2))
    return base, None


def unit_of(name):
    match = re.match(r"u_port\[(\d+)\]\.u_lane\.(\w+)", name)
    if match:
        unit = match.group(2) if match.group(2) in PORT_UNITS else "other port logic"
        return f"port {match.group(1)}", unit
    match = re.match(r"(u_\w+)\.", name)
    return "core", match.group(1) if match else "top"


# EXPECTED GROUPS
def expected_groups(containers):
    width = sample_width(containers)
    groups = []
    for port in range(PORTS):
        lane = rf"u_port\[{port}\]\.u_lane\."
        for k in range(16):
            bits = set(range(ENTRY_BITS)) if k < containers else set()
            groups.append((f"port {port} held entry {k}", lane + rf"u_hitless\.g_held\[{k}\]\.entry$", bits, bits))
        for k in range(16):
            bits = set(range(POINTER_BITS)) if k < containers else set()
            groups.append((f"port {port} read pointer {k}", lane + rf"u_rdseq\.g_pointer\[{k}\]\.value$", bits, bits))
        for label, register, bits in (("open bits", r"u_rdseq\.open$", containers),
                                      ("output sample I", r"u_interp\.sample_i$", width),
                                      ("output sample Q", r"u_interp\.sample_q$", width),
                                      ("remap window, latest container", r"u_remap\.current$", 2 * width)):
            groups.append((f"port {port} {label}", lane + register, set(range(bits)), set(range(bits))))
        groups.append((f"port {port} remap window, previous container", lane + r"u_remap\.previous$",
                       previous_bits(containers), set(range(2 * width))))
    return groups


def span(bits):
    bits = sorted(bits, key=lambda bit: -1 if bit is None else bit)
    if not bits:
        return "none"
    if None not in bits and bits == list(range(bits[0], bits[-1] + 1)):
        return f"{bits[0]} to {bits[-1]}"
    return ", ".join(str(bit) for bit in bits)


def expected_gates(containers):
    gates = []
    for port in range(PORTS):
        lane = rf"u_port\[{port}\]\.u_lane\."
        gates.append((f"port {port} held entry gates", lane + r"u_hitless\.g_held\[\d+\]\.u_gate\.", containers))
        gates.append((f"port {port} read pointer gates", lane + r"u_rdseq\.g_pointer\[\d+\]\.u_gate\.", containers))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="every library whose cells the netlist uses")
    parser.add_argument("--containers", required=True, type=int)
    args = parser.parse_args()
    if not 12 <= args.containers <= 16:
        print(f"netlist-flops: FAIL, {args.containers} containers, the design allows 12 to 16")
        return 1

    try:
        kinds = read_liberty(args.liberty)
        instances = read_netlist(args.netlist, kinds)
    except InputError as error:
        print(f"netlist-flops: FAIL, {error}")
        return 1

    flops = [name for cell, name in instances if kinds.get(cell) == "flop"]
    gates = [name for cell, name in instances if kinds.get(cell) == "clock gate"]
    macros = [name for cell, name in instances if kinds.get(cell) == "macro"]
    if not flops:
        print(f"netlist-flops: FAIL, {args.netlist} holds no flop of the libraries given")
        return 1

    registers = defaultdict(list)
    for name in flops:
        register, bit = register_of(name)
        registers[register].append(bit)

    # FLOPS BY UNIT
    units = Counter()
    for name in flops:
        units[unit_of(name)] += 1
    print(f"netlist {args.netlist}: {len(flops)} flops, {len(gates)} clock gates, {len(macros)} macros, "
          f"{args.containers} containers ({sample_width(args.containers)}-bit samples)")
    per_unit = defaultdict(dict)
    for (place, unit), count in units.items():
        per_unit[unit][place] = count
    port_columns = [f"port {port}" for port in range(PORTS)]
    print(f"{'unit':<20}" + "".join(f"{column:>9}" for column in port_columns + ["core"]))
    for unit in list(PORT_UNITS) + ["other port logic"] + sorted(u for u in per_unit if u not in PORT_UNITS
                                                                  and u != "other port logic"):
        if unit in per_unit:
            print(f"{unit:<20}" + "".join(f"{per_unit[unit].get(column, 0):>9}" for column in port_columns + ["core"]))

    # COUNT-DEPENDENT GROUPS
    failures = []
    checked = 0
    for label, pattern, required, allowed in expected_groups(args.containers):
        matched = [register for register in registers if re.match(pattern, register)]
        bits = [bit for register in matched for bit in registers[register]]
        checked += len(bits)
        if required == allowed and len(bits) != len(required):
            failures.append(f"{label}: {len(bits)} flops, {len(required)} expected")
        elif not required <= set(bits) <= allowed or len(set(bits)) != len(bits):
            failures.append(f"{label}: bits {span(bits)}, expected {span(required)}"
                            + (f" and at most {span(allowed)}" if required != allowed else ""))
    for label, pattern, count in expected_gates(args.containers):
        found = len([name for name in gates if re.match(pattern, name)])
        if found != count:
            failures.append(f"{label}: {found} clock gates, {count} expected")

    held = sum(len(bits) for register, bits in registers.items() if ".u_hitless.g_held[" in register)
    pointers = sum(len(bits) for register, bits in registers.items() if ".u_rdseq.g_pointer[" in register)
    print(f"held entries: {held} flops, {PORTS} x {ENTRY_BITS} x {args.containers} = "
          f"{PORTS * ENTRY_BITS * args.containers} expected")
    print(f"read pointers: {pointers} flops, {PORTS} x {POINTER_BITS} x {args.containers} = "
          f"{PORTS * POINTER_BITS * args.containers} expected")
    print(f"count-dependent groups: {checked} flops checked, {len(flops) - checked} others not judged")
    for failure in failures:
        print(f"netlist-flops: {failure}")
    if failures:
        print(f"netlist-flops: FAIL, {len(failures)} groups differ from the counts of {args.containers} containers")
        return 1
    print(f"netlist-flops: PASS, every count-dependent group matches {args.containers} containers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
