#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import scan_chains as chains

MACRO = re.compile(r"RM_IHPSG13_(1P|2P)_\w+")
SEQUENTIAL_GROUP = re.compile(r"\s*(ff|latch|statetable)\s*\(")

# Pins of the functional ports. A two-port bank writes through port A and reads through port B, a
# map reads and writes through its one port.
PORT_PINS = {
    "2P": ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "B_MEN", "B_WEN", "B_REN", "B_ADDR", "B_DIN", "B_BM"],
    "1P": ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"],
}
# Enables and addresses must be driven both ways. A data bit may be tied, and is listed.
DRIVEN = {
    "2P": ["A_MEN", "A_ADDR", "B_MEN", "B_ADDR"],
    "1P": ["A_MEN", "A_WEN", "A_REN", "A_ADDR"],
}
READ_DATA = {"2P": "B_DOUT", "1P": "A_DOUT"}
BIST_ENABLES = {"2P": ["A_BIST_EN", "B_BIST_EN"], "1P": ["A_BIST_EN"]}
CLOCKS = {"2P": ["A_CLK", "B_CLK"], "1P": ["A_CLK"]}

DEFAULT_FAULTS = [
    "bank_data=u_port[1].u_lane.u_dbuf.u_bank0.u_ram:A_DIN[5]:1",
    "bank_address=u_port[1].u_lane.u_dbuf.u_bank0.u_ram:B_ADDR[4]:0",
    "bank_write_enable=u_port[1].u_lane.u_dbuf.u_bank0.u_ram:A_MEN:0",
    "map_data=u_port[2].u_lane.u_hitless.u_map.u_ram:A_DIN[7]:0",
    "map_address=u_port[2].u_lane.u_hitless.u_map.u_ram:A_ADDR[3]:1",
    "map_write_enable=u_port[2].u_lane.u_hitless.u_map.u_ram:A_WEN:0",
]


class PatternError(Exception):
    pass


# CELL FUNCTIONS
# Three values: 0, 1 and None for unknown.
def v_not(a):
    return None if a is None else 1 - a


def v_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def v_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def v_xor(a, b):
    return None if a is None or b is None else a ^ b


class Function:
    """A Liberty function string, parsed once and evaluated on a dict of pin values."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.tree = self.expression()
        if self.position != len(self.tokens):
            raise PatternError(f"unparsed cell function {text!r}")
        self.inputs = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})

    def next(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expression(self):
        node = self.xor_term()
        while self.next() in ("+", "|"):
            self.position += 1
            node = ("or", node, self.xor_term())
        return node

    def xor_term(self):
        node = self.and_term()
        while self.next() == "^":
            self.position += 1
            node = ("xor", node, self.and_term())
        return node

    def and_term(self):
        node = self.factor()
        while self.next() in ("*", "&"):
            self.position += 1
            node = ("and", node, self.factor())
        return node

    def factor(self):
        token = self.next()
        if token is None:
            raise PatternError("cell function ends early")
        self.position += 1
        if token == "!":
            node = ("not", self.factor())
        elif token == "(":
            node = self.expression()
            if self.next() != ")":
                raise PatternError("unbalanced cell function")
            self.position += 1
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while self.next() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "pin":
            return values.get(node[1])
        if kind == "not":
            return v_not(self.evaluate(values, node[1]))
        first = self.evaluate(values, node[1])
        second = self.evaluate(values, node[2])
        return {"and": v_and, "or": v_or, "xor": v_xor}[kind](first, second)


def read_functions(path):
    """Output functions of the combinational cells, and the names of the sequential ones."""
    functions = defaultdict(dict)
    sequential = set()
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell and SEQUENTIAL_GROUP.match(line):
            sequential.add(cell)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = Function(match.group(1))
    if not functions:
        raise PatternError(f"no cell functions in {path}")
    return functions, sequential


# NETLIST CONES
class Design:
    def __init__(self, netlist_path, model_paths, liberty_path):
        self.netlist = chains.Netlist(chains.tokenize(open(netlist_path).read()))
        self.pins = chains.read_cell_pins(model_paths)
        self.graph = chains.Graph(self.netlist, self.pins)
        self.functions, self.sequential = read_functions(liberty_path)
        self.driver = {net: key for key, net in self.graph.outputs.items()}
        self.scan_flops = {name for name, (cell, _) in self.graph.cells.items() if chains.SCAN_FLOP.fullmatch(cell)}
        self.fixed = {}
        self.cones = {}

    def hold(self, net, value):
        self.fixed[self.graph.find(net)] = value
        self.cones.clear()

    def net_of(self, bit):
        return None if bit is None else self.graph.find(bit)

    def cone(self, net):
        """Gates in evaluation order and the leaves of the fan-in of a net, stopping at flops and ports.
        A leaf is ('flop', name, inverted) for a scan flop output, or a fixed value."""
        if net in self.cones:
            return self.cones[net]
        gates, leaves, order = [], {}, []
        seen = set()

        def visit(current, depth):
            if current in seen:
                return
            seen.add(current)
            if depth > 60:
                raise PatternError(f"fan-in of {net} is deeper than 60 gates")
            if current in self.fixed:
                leaves[current] = self.fixed[current]
                return
            source = self.driver.get(current)
            if source is None:
                leaves[current] = None
                return
            name, pin = source
            cell, connections = self.graph.cells[name]
            if cell in self.sequential or cell not in self.functions:
                if name in self.scan_flops and pin in ("Q", "Q_N"):
                    leaves[current] = ("flop", name, pin == "Q_N")
                else:
                    leaves[current] = None
                return
            function = self.functions[cell].get(pin)
            if function is None:
                raise PatternError(f"{cell} has no function for {pin}")
            inputs = {}
            for input_pin in function.inputs:
                bits = connections.get(input_pin)
                if not bits or bits[0] is None:
                    raise PatternError(f"{name} pin {input_pin} is unconnected or tied by a constant")
                inputs[input_pin] = self.graph.find(bits[0])
                visit(inputs[input_pin], depth + 1)
            order.append((current, function, inputs))

        visit(net, 0)
        flops = sorted({leaf[1] for leaf in leaves.values() if isinstance(leaf, tuple)})
        self.cones[net] = (order, leaves, flops)
        return self.cones[net]

    def evaluate(self, net, assignment):
        order, leaves, _ = self.cone(net)
        values = {}
        for leaf_net, leaf in leaves.items():
            if isinstance(leaf, tuple):
                value = assignment.get(leaf[1])
                values[leaf_net] = v_not(value) if leaf[2] else value
            else:
                values[leaf_net] = leaf
        for output, function, inputs in order:
            values[output] = function.evaluate({pin: values[source] for pin, source in inputs.items()})
        return values[net]

    def buffered_loads(self, net):
        """Non-buffer loads of a net through buffers and inverters, each with its inversion."""
        found, pending, seen = [], [(net, False)], set()
        while pending:
            current, inverted = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for name, pin in self.graph.loads.get(current, []):
                cell = self.graph.cells[name][0]
                if cell.startswith("sg13g2_antenna"):
                    # An antenna diode loads the net but drives nothing.
                    continue
                if chains.BUFFER.fullmatch(cell) and pin == "A":
                    pending.append((self.graph.single_output(name), inverted))
                elif chains.INVERTER.fullmatch(cell):
                    pending.append((self.graph.single_output(name), not inverted))
                else:
                    found.append((name, pin, inverted))
        return found

    def clock_source(self, net, enables):
        """The port a clock net comes from through buffers, inverters and clock gates. A clock gate
        passes its GATE net into enables, which the capture must hold high."""
        for _ in range(200):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return net
            name, pin = source
            cell, connections = self.graph.cells[name]
            if chains.BUFFER.fullmatch(cell) or chains.INVERTER.fullmatch(cell):
                net = self.net_of(connections["A"][0])
            elif chains.CLOCK_GATE.fullmatch(cell):
                enables.append(self.net_of(connections["GATE"][0]))
                net = self.net_of(connections["CLK"][0])
            else:
                raise PatternError(f"clock net {net} is driven by {cell} {name}")
        raise PatternError(f"clock net {net} does not reach a port")


# MACROS
class Macro:
    def __init__(self, design, name, cell):
        self.name = name
        self.label = name.lstrip("\\")
        self.kind = MACRO.fullmatch(cell).group(1)
        connections = design.graph.cells[name][1]
        self.pins = {}
        for pin in PORT_PINS[self.kind] + BIST_ENABLES[self.kind]:
            bits = connections.get(pin)
            if not bits:
                raise PatternError(f"{self.label} has no {pin}")
            # Bits are listed most significant first.
            self.pins[pin] = list(reversed(bits))
        self.width = len(self.pins["A_DIN"])
        self.address_bits = len(self.pins["A_ADDR"])
        read_bits = list(reversed(connections.get(READ_DATA[self.kind], [])))
        if len(read_bits) != self.width:
            raise PatternError(f"{self.label} has {len(read_bits)} read data bits, expected {self.width}")
        self.read_bits = read_bits
        self.clock_bits = [connections[pin][0] for pin in CLOCKS[self.kind]]


def find_macros(design):
    macros = [Macro(design, name, cell) for name, (cell, _) in sorted(design.graph.cells.items())
              if MACRO.fullmatch(cell)]
    if not macros:
        raise PatternError("the netlist holds no SRAM macro")
    return macros


def observe(design, macro):
    """The scan flop that captures each read data bit, with its inversion, or None."""
    captures = []
    for index, bit in enumerate(macro.read_bits):
        net = design.net_of(bit)
        loads = design.buffered_loads(net) if net else []
        flops = [(name, inverted) for name, pin, inverted in loads if name in design.scan_flops and pin == "D"]
        others = [(name, pin) for name, pin, _ in loads if not (name in design.scan_flops and pin == "D")]
        if len(flops) > 1:
            raise PatternError(f"{macro.label} read data bit {index} reaches {len(flops)} flops")
        if others:
            raise PatternError(f"{macro.label} read data bit {index} also reaches {others[0][0]} {others[0][1]}")
        captures.append(flops[0] if flops else None)
    return captures


# TEST PLAN
# Every macro runs the same plan in parallel: two passes, the second with inverse data, each
# writing a set of addresses and then reading them back. The addresses are 0, all ones, walking
# ones and walking zeros. A write address bit stuck at 0 lands the walking one on address 0 after
# 0 was written, and one stuck at 1 lands the walking zero on all ones, so the read of 0 or of all
# ones then fails whatever the array held before. The data are a checkerboard, inverted from one
# address to the next, with the address in the low bits, so no two addresses hold the same word.
def address_set(bits):
    mask = (1 << bits) - 1
    return [0, mask] + [1 << bit for bit in range(bits)] + [mask ^ (1 << bit) for bit in range(bits)]


def data_word(width, index, address, inverse):
    checkerboard = int("01" * (width // 2), 2)
    word = (checkerboard if index % 2 == 0 else ~checkerboard) ^ address
    word = ~word if inverse else word
    return word & ((1 << width) - 1)


def macro_plan(macro, length):
    """Per pattern, the operation of one macro: (write address, write data, write enable, read
    address, read enable). A disabled write points at an address read later in the pass, with
    wrong data, so a write enable stuck at 1 corrupts it. A disabled read points at a word other
    than the last one read, so a read enable stuck at 1 changes the held output."""
    addresses = address_set(macro.address_bits)
    count = len(addresses)
    full = (1 << macro.width) - 1
    spare = length - 2 * count - 1
    if spare < 0:
        raise PatternError(f"{macro.label} needs more than {length} patterns a pass")
    operations = []
    for inverse in (False, True):
        words = [data_word(macro.width, index, address, inverse) for index, address in enumerate(addresses)]
        for index in range(count):
            operations.append((addresses[index], words[index], 1, addresses[(index + 1) % count], 0))
        operations += [(addresses[-1], words[-1] ^ full, 0, None, 0)] * spare
        for index in range(count):
            if macro.kind == "1P":
                # One port: the read drives inverse data, so a write enable stuck at 1 writes through.
                operations.append((addresses[index], words[index] ^ full, 0, addresses[index], 1))
            elif index < count - 1:
                operations.append((addresses[-1], words[-1] ^ full, 0, addresses[index], 1))
            else:
                operations.append((addresses[0], words[0] ^ full, 0, addresses[index], 1))
        operations.append((addresses[0], words[0] ^ full, 0, addresses[0], 0))
    # The last read reaches the capture register one pattern later.
    operations.append((addresses[0], operations[-1][1], 0, addresses[1], 0))
    return operations


def plan_length(macros):
    return max(2 * len(address_set(macro.address_bits)) + 1 for macro in macros)


def pin_targets(macro, operation, tied, enables_follow_select=False):
    """Wanted values of the functional pins for one operation; tied pins are left out. Where WEN and REN
    follow MEN (release 2.0), a disabled access wants both low."""
    write_address, write_data, write_enable, read_address, read_enable = operation
    targets = {}

    def put(pin, index, value):
        if (pin, index) not in tied:
            targets[(pin, index)] = value

    if macro.kind == "2P":
        put("A_MEN", 0, write_enable)
        put("B_MEN", 0, read_enable)
        for index in range(macro.address_bits):
            put("A_ADDR", index, write_address >> index & 1)
            put("B_ADDR", index, read_address >> index & 1)
        for index in range(macro.width):
            put("A_DIN", index, write_data >> index & 1)
    else:
        # A disabled access keeps the direction of its phase: a write while writing, a read while reading.
        writing = write_enable or (not read_enable and read_address is None)
        selected = write_enable or read_enable
        put("A_MEN", 0, selected)
        put("A_WEN", 0, int(writing and (selected or not enables_follow_select)))
        put("A_REN", 0, int(not writing and (selected or not enables_follow_select)))
        address = write_address if writing else read_address
        for index in range(macro.address_bits):
            put("A_ADDR", index, address >> index & 1)
        for index in range(macro.width):
            put("A_DIN", index, write_data >> index & 1)
    return targets


def fixed_pins(design, macro):
    """Pins whose fan-in gives a value with every scan flop unknown: ties, and the test mode."""
    tied = {}
    for pin in PORT_PINS[macro.kind]:
        for index, bit in enumerate(macro.pins[pin]):
            net = design.net_of(bit)
            value = design.evaluate(net, {}) if net else None
            if bit is None or value is not None:
                tied[(pin, index)] = value
    return tied


# MACRO MODELS
def apply(macro, state, operation, tied):
    """One capture edge on the model of a macro, with tied pins at their values. Returns the read
    data seen by the capture register at this edge, before the macro updates its output."""
    write_address, write_data, write_enable, read_address, read_enable = operation
    data = write_data
    for (pin, index), value in tied.items():
        if pin == "A_DIN":
            data = data & ~(1 << index) | (value << index)
    seen = state["dout"]
    if macro.kind == "2P":
        if read_enable and write_enable and read_address == write_address:
            raise PatternError(f"{macro.label}: read and write of address {read_address} in one edge")
        if read_enable:
            state["dout"] = state["memory"].get(read_address)
        if write_enable:
            state["memory"][write_address] = data
    elif write_enable:
        state["memory"][write_address] = data
    elif read_enable:
        state["dout"] = state["memory"].get(read_address)
    return seen


# JUSTIFICATION
def solve(design, targets, order_hint):
    """Scan flop values that set every target net to its value, whatever the other flops hold."""
    groups = {}
    parent = {}

    def find(item):
        while parent.get(item, item) != item:
            item = parent[item]
        return item

    for net in targets:
        flops = design.cone(net)[2]
        parent.setdefault(("net", net), ("net", net))
        for flop in flops:
            parent.setdefault(("flop", flop), ("flop", flop))
            first, second = find(("net", net)), find(("flop", flop))
            if first != second:
                parent[first] = second
    for net in targets:
        groups.setdefault(find(("net", net)), []).append(net)

    assignment = {}
    for nets in groups.values():
        flops = sorted({flop for net in nets for flop in design.cone(net)[2]},
                       key=lambda flop: (-order_hint.get(flop, 0), flop))
        if not search(design, nets, targets, flops, 0, assignment):
            raise PatternError(f"no scan load sets {len(nets)} pins at once, e.g. net {nets[0]} to {targets[nets[0]]}")
    return assignment


def search(design, nets, targets, flops, position, assignment):
    undecided = False
    for net in nets:
        value = design.evaluate(net, assignment)
        if value is None:
            undecided = True
        elif value != targets[net]:
            return False
    if not undecided:
        return True
    if position == len(flops):
        return False
    flop = flops[position]
    for value in (1, 0):
        assignment[flop] = value
        if search(design, nets, targets, flops, position + 1, assignment):
            return True
    del assignment[flop]
    return False


# OUTPUT
def reference(net):
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def parse_fault(text):
    match = re.fullmatch(r"(\w+)=([\w.\[\]]+):(\w+)(?:\[(\d+)\])?:([01])", text)
    if not match:
        raise PatternError(f"fault {text!r} is not NAME=INSTANCE:PIN[BIT]:VALUE")
    name, instance, pin, bit, value = match.groups()
    return name, instance, pin, int(bit or 0), int(value)


def main():
    parser = argparse.ArgumentParser(description="Scan patterns that write and read every SRAM macro "
                                     "through its functional pins.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models giving the pin directions")
    parser.add_argument("--liberty", required=True, help="cell library giving the cell functions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", nargs="*", default=["rst_core_n=1", "rst_reg_n=1", "trst_n=1"],
                        help="ports held during capture, NET=VALUE")
    parser.add_argument("--test-mode", default="u_test.u_test_mode_buf",
                        help="cell whose output is test_mode, held 1")
    parser.add_argument("--fault", action="append", help="NAME=INSTANCE:PIN[BIT]:VALUE, a stuck pin to plant")
    parser.add_argument("--out", required=True, help="folder for the pattern files and the include")
    parser.add_argument("--enables-follow-select", action="store_true",
                        help="the macros' WEN and REN are low whenever MEN is low (release 2.0)")
    args = parser.parse_args()

    try:
        design = Design(args.netlist, args.models, args.liberty)
        design.hold(args.scan_enable, 0)
        for item in args.hold:
            net, value = item.split("=")
            design.hold(net, int(value))
        outputs = design.graph.output_index[find_instance(design, args.test_mode)]
        if len(outputs) != 1:
            raise PatternError(f"test mode cell {args.test_mode} has {len(outputs)} outputs")
        design.hold(outputs[0], 1)
        report = run(design, args)
    except (PatternError, chains.NetlistError, OSError) as error:
        print(f"sram_patterns: {error}", file=sys.stderr)
        return 1
    print(report)
    return 0


def run(design, args):
    macros = find_macros(design)

    # CHAINS
    position = {}
    lengths, inversions = [], []
    for chain in range(args.chains):
        elements, inverted = chains.trace_chain(design.graph, chain)
        flops = [(name, flop_inverted) for kind, name, flop_inverted in elements if kind == "flop"]
        for index, (name, flop_inverted) in enumerate(flops):
            position[name] = (chain, index, flop_inverted)
        lengths.append(len(flops))
        inversions.append(inverted)
    shift = max(lengths)

    # CLOCKS
    # Only one port may pulse in capture, so every macro and every capture register must take the same one.
    gate_enables = []
    clock_ports = set()
    for macro in macros:
        for bit in macro.clock_bits:
            clock_ports.add(design.clock_source(design.net_of(bit), gate_enables))
    captures = {macro.name: observe(design, macro) for macro in macros}
    capture_resets, capture_scan_enables = [], []
    for macro in macros:
        for capture in captures[macro.name]:
            if capture is None:
                continue
            flop = capture[0]
            connections = design.graph.cells[flop][1]
            clock_ports.add(design.clock_source(design.net_of(connections["CLK"][0]), gate_enables))
            capture_resets.append(design.net_of(connections["RESET_B"][0]))
            capture_scan_enables.append(design.net_of(connections["SCE"][0]))
    if len(clock_ports) != 1 or None in clock_ports:
        raise PatternError(f"macros and capture registers take clocks from {sorted(map(str, clock_ports))}")
    clock_port = clock_ports.pop()

    # PINS
    tied = {macro.name: fixed_pins(design, macro) for macro in macros}
    for macro in macros:
        for pin, index in sorted(tied[macro.name]):
            if pin in DRIVEN[macro.kind]:
                value = tied[macro.name][(pin, index)]
                raise PatternError(f"{macro.label} {pin}[{index}] is tied "
                                   + ("off in the netlist" if value is None else f"to {value}")
                                   + ", so no pattern can drive it both ways")
    always = {}
    for net in capture_resets + gate_enables:
        always[net] = 1
    for net in capture_scan_enables:
        always[net] = 0
    for macro in macros:
        for pin in BIST_ENABLES[macro.kind]:
            always[design.net_of(macro.pins[pin][0])] = 0

    # PATTERNS
    length = plan_length(macros)
    plans = {macro.name: macro_plan(macro, length) for macro in macros}
    count = len(next(iter(plans.values())))
    states = {macro.name: {"memory": {}, "dout": None} for macro in macros}
    loads, expects = [], []
    applied = defaultdict(lambda: defaultdict(set))
    observed = defaultdict(lambda: defaultdict(set))
    hint = defaultdict(int)
    for macro in macros:
        for pin in PORT_PINS[macro.kind]:
            for bit in macro.pins[pin]:
                if bit is not None:
                    for flop in design.cone(design.net_of(bit))[2]:
                        hint[flop] += 1
    for pattern in range(count):
        targets = dict(always)
        for macro in macros:
            wanted = pin_targets(macro, plans[macro.name][pattern], tied[macro.name], args.enables_follow_select)
            for (pin, index), value in wanted.items():
                net = design.net_of(macro.pins[pin][index])
                if targets.get(net, value) != value:
                    raise PatternError(f"pattern {pattern}: {macro.label} {pin}[{index}] shares net {net} "
                                       f"with a pin that needs the other value")
                targets[net] = value
                applied[macro.name][(pin, index)].add(value)
        assignment = solve(design, targets, hint)
        for net, value in targets.items():
            if design.evaluate(net, assignment) != value:
                raise PatternError(f"pattern {pattern}: net {net} does not take {value}")
        loads.append(assignment)
        response = {}
        for macro in macros:
            seen = apply(macro, states[macro.name], plans[macro.name][pattern], tied[macro.name])
            if seen is None:
                continue
            for index, capture in enumerate(captures[macro.name]):
                if capture is not None:
                    value = seen >> index & 1
                    response[capture[0]] = value ^ capture[1]
                    observed[macro.name][index].add(value)
        expects.append(response)

    # FILES
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "sram_load.hex"), "w") as handle:
        for assignment in loads:
            vectors = [[0] * args.chains for _ in range(shift)]
            for flop, value in assignment.items():
                if flop not in position:
                    raise PatternError(f"flop {flop} drives a macro pin but is on no chain")
                chain, index, flop_inverted = position[flop]
                vectors[shift - 1 - index][chain] = value ^ flop_inverted
            for vector in vectors:
                handle.write(f"{sum(bit << chain for chain, bit in enumerate(vector)):02x}\n")
    owner = [[0xF] * args.chains for _ in range(shift)]
    macro_index = {macro.name: index for index, macro in enumerate(macros)}
    for macro in macros:
        for capture in captures[macro.name]:
            if capture is not None:
                chain, index, _ = position[capture[0]]
                owner[lengths[chain] - 1 - index][chain] = macro_index[macro.name]
    with open(os.path.join(args.out, "sram_expect.hex"), "w") as handle:
        for response in expects:
            mask = [0] * shift
            expect = [0] * shift
            for flop, value in response.items():
                chain, index, flop_inverted = position[flop]
                cycle = lengths[chain] - 1 - index
                mask[cycle] |= 1 << chain
                expect[cycle] |= (value ^ flop_inverted ^ inversions[chain]) << chain
            for cycle in range(shift):
                handle.write(f"{mask[cycle]:02x}{expect[cycle]:02x}\n")
    with open(os.path.join(args.out, "sram_owner.hex"), "w") as handle:
        for cycle in range(shift):
            handle.write("".join(f"{owner[cycle][chain]:x}" for chain in reversed(range(args.chains))) + "\n")

    # FAULTS
    # A net that reaches only macro pins other than an enable stuck at 1, and the functional data
    # pins of flops, can act only at a capture edge, because scan_en holds every MEN low in shift.
    # Such a fault is forced around each capture alone, since a held force slows the simulator
    # about twentyfold. Any other fault is forced for the whole run.
    faults = [parse_fault(text) for text in (args.fault or DEFAULT_FAULTS)]
    entries = []
    for name, instance, pin, bit, value in faults:
        macro = next(macro for macro in macros if macro.name == find_instance(design, instance))
        if pin not in macro.pins and pin != READ_DATA[macro.kind]:
            raise PatternError(f"fault {name}: {instance} has no pin {pin}")
        bits = macro.read_bits if pin == READ_DATA[macro.kind] else macro.pins[pin]
        if bit >= len(bits) or bits[bit] is None:
            raise PatternError(f"fault {name}: {pin}[{bit}] is not a net")
        net = bits[bit]
        in_shift = False
        for load, load_pin, inverted in design.buffered_loads(design.net_of(net)):
            if load in macro_index:
                in_shift |= load_pin.endswith("MEN") and (value ^ inverted) == 1
            else:
                in_shift |= not (load in design.scan_flops and load_pin == "D")
        capture_flops = {capture[0] for capture in captures[macro.name] if capture is not None}
        others = sorted({load.lstrip(chr(92)) + " " + load_pin
                         for load, load_pin, _ in design.buffered_loads(design.net_of(net))
                         if load != macro.name and load not in capture_flops})
        # A net that reaches the same pin of another macro fails that macro too.
        sharing = [other.label for other in macros
                   if other is macro or any(other_net == net for bits in other.pins.values() for other_net in bits)]
        entries.append((name, macro, pin, bit, value, net, in_shift, others, sharing))

    lines = [f"// SRAM functional pin patterns for {args.netlist}, written by checks/sram_patterns.py.",
             f"localparam int SRAM_PATTERNS = {count};",
             f"localparam int SRAM_SHIFT = {shift};",
             f"localparam int SRAM_MACROS = {len(macros)};",
             "localparam string SRAM_MACRO_NAME [SRAM_MACROS] = '{"
             + ", ".join(f'"{macro.label}"' for macro in macros) + "};",
             f"localparam int SRAM_FAULTS = {len(entries)};",
             "localparam string SRAM_FAULT_NAME [SRAM_FAULTS + 1] = '{\"none\", "
             + ", ".join(f'"{entry[0]}"' for entry in entries) + "};",
             "localparam int SRAM_FAULT_MACRO [SRAM_FAULTS + 1] = '{-1, "
             + ", ".join(str(macro_index[entry[1].name]) for entry in entries) + "};",
             "localparam bit SRAM_FAULT_IN_SHIFT [SRAM_FAULTS + 1] = '{1'b0, "
             + ", ".join("1'b1" if entry[6] else "1'b0" for entry in entries) + "};"]
    for task, statement in (("plant_fault", "force {net} = 1'b{value};"), ("release_fault", "release {net};")):
        lines += ["", f"task automatic {task}(input int index);", "  case (index)"]
        for number, entry in enumerate(entries, 1):
            lines.append(f"    {number}: " + statement.format(net=reference(entry[5]), value=entry[4]))
        lines += ["    default: ;", "  endcase", "endtask"]
    with open(os.path.join(args.out, "sram_patterns.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "sram_faults.txt"), "w") as handle:
        for number, entry in enumerate(entries, 1):
            handle.write(f"{number} {entry[0]} {' '.join(entry[8])}\n")
    fault_notes = [f"fault {name}: {macro.label} {pin}[{bit}] stuck at {value} on net {net.lstrip(chr(92))}, "
                   + ("forced throughout" if in_shift else "forced at each capture")
                   + (f", also reaching {', '.join(others)}" if others else "")
                   + (f", expected to fail {' '.join(sharing)}" if len(sharing) > 1 else "")
                   for name, macro, pin, bit, value, net, in_shift, others, sharing in entries]

    # ENABLES IN SHIFT
    design.hold(args.scan_enable, 1)
    for macro in macros:
        for pin in ("A_MEN", "B_MEN"):
            if pin in macro.pins and design.evaluate(design.net_of(macro.pins[pin][0]), {}) != 0:
                raise PatternError(f"{macro.label} {pin} is not held low while {args.scan_enable} is high")

    # PIN SOURCES
    with open(os.path.join(args.out, "sram_pins.txt"), "w") as handle:
        for macro in macros:
            for pin in PORT_PINS[macro.kind]:
                for index, bit in enumerate(macro.pins[pin]):
                    if (pin, index) in tied[macro.name]:
                        value = tied[macro.name][(pin, index)]
                        handle.write(f"{macro.label} {pin}[{index}] tied {'off' if value is None else value}\n")
                    else:
                        flops = design.cone(design.net_of(bit))[2]
                        handle.write(f"{macro.label} {pin}[{index}] from " + " ".join(f.lstrip(chr(92)) for f in flops)
                                     + "\n")
            for index, capture in enumerate(captures[macro.name]):
                target = capture[0].lstrip(chr(92)) + (" inverted" if capture[1] else "") if capture else "none"
                handle.write(f"{macro.label} {READ_DATA[macro.kind]}[{index}] to {target}\n")

    # REPORT
    report = [f"{len(macros)} macros clocked by {clock_port}, {count} patterns of one capture each, "
              f"{shift} shift cycles a load",
              f"tester cycles {(count + 1) * shift + count}: {(count + 1)} loads and unloads of {shift}, "
              f"{count} captures",
              "macro                                            kind  inputs both ways  tied  data tied  "
              "read bits both ways  one way  unobserved"]
    for macro in macros:
        both = sum(1 for values in applied[macro.name].values() if values == {0, 1})
        one = [key for key, values in applied[macro.name].items() if values != {0, 1}]
        if one:
            raise PatternError(f"{macro.label} {one[0][0]}[{one[0][1]}] is driven only to {applied[macro.name][one[0]]}")
        read_both = sum(1 for values in observed[macro.name].values() if values == {0, 1})
        read_one = sum(1 for values in observed[macro.name].values() if len(values) == 1)
        unobserved = sum(1 for capture in captures[macro.name] if capture is None)
        data_tied = sum(1 for pin, _ in tied[macro.name] if pin == "A_DIN")
        report.append(f"{macro.label:48} {macro.kind:>4}  {both:16}  {len(tied[macro.name]):4}  {data_tied:9}  "
                      f"{read_both:19}  {read_one:7}  {unobserved:10}")
    report += fault_notes
    return "\n".join(report)


def find_instance(design, instance):
    for name in ("\\" + instance, instance):
        if name in design.graph.cells:
            return name
    raise PatternError(f"no instance {instance}")


if __name__ == "__main__":
    sys.exit(main())
