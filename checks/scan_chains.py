#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\\(\S+)"                                   # escaped identifier
    r"|([A-Za-z_][A-Za-z0-9_$]*)"                # identifier
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"  # sized constant
    r"|(\d+)"                                    # number
    r"|([()\[\]{}.,;:=#])"                       # punctuation
    r"|(\S)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
SPARE = "spare_"                       # spare flops stay off the chains until an ECO uses them
LOCKUP_LATCH = re.compile(r"sg13g2_dll\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+|dlyb\w*)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")


class NetlistError(Exception):
    pass


# TOKENS
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, name, constant, number, punct, other = match.groups()
        if escaped is not None:
            tokens.append(("id", "\\" + escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        elif punct is not None:
            tokens.append(("p", punct))
        else:
            raise NetlistError(f"unexpected character {other!r}")
    return tokens


# CELL MODELS
def read_cell_pins(paths):
    """Pin directions of every module in the cell and macro models."""
    pins = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            for decl in re.finditer(r"\b(input|output|inout)\b([^;]*);", module.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", decl.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", body):
                    if name not in ("wire", "reg", "logic", "signed"):
                        directions[name] = decl.group(1)
            pins[module.group(1)] = directions
    return pins


# NETLIST
class Netlist:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = {}
        self.module = None
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"expected {value or kind}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token[1]

    def parse(self):
        self.take("id", "module")
        self.module = self.take("id")
        while self.take() != ";":
            pass
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.position += 1
                break
            if kind == "id" and value in DECLARATIONS:
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "id":
                self.instance()
            else:
                raise NetlistError(f"unparsed statement at {value!r}, token {self.position}")
        for kind, value in self.tokens[self.position:]:
            if value == "module":
                raise NetlistError("the netlist holds more than one module; only a flat netlist is traced")

    def declaration(self):
        direction = self.take("id")
        width = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take("num"))
            self.take("p", ":")
            lsb = int(self.take("num"))
            self.take("p", "]")
            width = (msb, lsb)
        while True:
            name = self.take("id")
            if width:
                self.widths[name] = width
            if direction in ("input", "output", "inout"):
                self.directions[name] = direction
            if self.take("p") == ";":
                break

    def expression(self):
        """The bits of an expression, most significant first; None stands for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "num" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("p", "}")
                return inner * count
            bits = self.expression()
            while self.take("p") == ",":
                bits += self.expression()
            return bits
        if kind in ("const", "num"):
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value[0] != "'" else 1
            return [None] * width
        name = self.take("id")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("num"))
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("num"))
            self.take("p", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def assignment(self):
        self.take("id", "assign")
        left = self.expression()
        self.take("p", "=")
        right = self.expression()
        self.take("p", ";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
        for target, source in zip(left, right):
            if target is not None:
                self.aliases[target] = source

    def instance(self):
        cell = self.take("id")
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take("id")
        self.take("p", "(")
        connections = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    raise NetlistError(f"instance {name} connects by position, which is not traced")
                self.take()
                pin = self.take("id")
                self.take("p", "(")
                bits = [] if self.peek()[1] == ")" else self.expression()
                self.take("p", ")")
                connections[pin] = bits
                if self.take("p") == ")":
                    break
        else:
            self.take()
        self.take("p", ";")
        self.instances.append((cell, name, connections))


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cell_pins):
        self.netlist = netlist
        self.parent = {}
        for target, source in netlist.aliases.items():
            if source is not None:
                self.union(target, source)
        self.loads = defaultdict(list)
        self.outputs = {}
        self.cells = {}
        unknown = set()
        for cell, name, connections in netlist.instances:
            self.cells[name] = (cell, connections)
            directions = cell_pins.get(cell)
            if directions is None:
                unknown.add(cell)
                continue
            for pin, bits in connections.items():
                if pin not in directions:
                    raise NetlistError(f"{cell} {name} has no pin {pin}")
                if len(bits) != 1 or bits[0] is None:
                    continue
                net = self.find(bits[0])
                if directions[pin] == "input":
                    self.loads[net].append((name, pin))
                else:
                    self.outputs[(name, pin)] = net
        self.unknown_cells = unknown
        self.output_index = defaultdict(list)
        for (name, pin), net in self.outputs.items():
            self.output_index[name].append(net)
        self.port_of = {}
        for port, direction in netlist.directions.items():
            if direction != "output" or port != "scan_out":
                continue
            for bit in self.port_bits(port):
                self.port_of[self.find(bit)] = bit

    def port_bits(self, port):
        if port in self.netlist.widths:
            msb, lsb = self.netlist.widths[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [port]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def output_net(self, name, pin):
        return self.outputs.get((name, pin))

    def scan_loads(self, net, inverted):
        """Scan elements and ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_of:
                found.append(("port", self.port_of[net], inverted))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name][0]
                if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif LOCKUP_LATCH.fullmatch(cell) and pin == "D":
                    found.append(("latch", name, inverted))
                elif BUFFER.fullmatch(cell) and pin == "A":
                    following = self.single_output(name)
                    if following:
                        pending.append((following, inverted))
                elif INVERTER.fullmatch(cell):
                    following = self.single_output(name)
                    if following:
                        pending.append((following, not inverted))
        return found

    def single_output(self, name):
        nets = self.output_index.get(name, [])
        return nets[0] if nets else None


def trace_chain(graph, chain):
    """Elements of one chain from its scan input to its scan output, each with the inversion from the
    scan input to its scan data pin, and the inversion from the scan input to the scan output."""
    start = graph.find(f"scan_in[{chain}]")
    frontier = [(start, False)]
    elements = []
    visited = set()
    while True:
        found = []
        for net, inverted in frontier:
            found += graph.scan_loads(net, inverted)
        where = elements[-1][1] if elements else f"scan_in[{chain}]"
        if not found:
            raise NetlistError(f"chain {chain} is broken after {where}: nothing takes its output")
        if len(found) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found)
            raise NetlistError(f"chain {chain} forks after {where}: {names}")
        kind, name, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends on {name}")
            return elements, inverted
        if name in visited:
            raise NetlistError(f"chain {chain} loops back to {name}")
        visited.add(name)
        elements.append((kind, name, inverted))
        frontier = []
        if kind == "flop":
            q = graph.output_net(name, "Q")
            q_n = graph.output_net(name, "Q_N")
            if q is not None:
                frontier.append((q, inverted))
            if q_n is not None:
                frontier.append((q_n, not inverted))
        else:
            q = graph.output_net(name, "Q")
            if q is not None:
                frontier.append((q, inverted))


def gated_flops(graph):
    """Every clock gate with the flops whose clock it drives, through buffers and inverters."""
    gates = []
    for name, (cell, _) in sorted(graph.cells.items()):
        if not CLOCK_GATE.fullmatch(cell):
            continue
        flops = []
        pending = [graph.output_net(name, "GCLK")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in graph.loads.get(net, []):
                load_cell = graph.cells[load][0]
                if pin == "CLK" and re.fullmatch(r"sg13g2_s?df\w+", load_cell):
                    flops.append(load)
                elif BUFFER.fullmatch(load_cell) or INVERTER.fullmatch(load_cell):
                    pending.append(graph.single_output(load))
        gates.append((name, sorted(flops)))
    return gates


# OUTPUT
def reference(name):
    """A hierarchical reference below the testbench's dut instance."""
    if name.startswith("\\"):
        return f"dut.{name} "
    return f"dut.{name}"


# The testbenches take the chain lengths and polarities, and every clock gate with its flops.
def write_include(path, netlist_path, lengths, inversions, gates):
    lines = [f"// Scan chains and clock gates of {netlist_path}, traced by checks/scan_chains.py.",
             f"localparam int SCAN_CHAINS = {len(lengths)};",
             "localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
             "localparam bit CHAIN_INVERTED [SCAN_CHAINS] = '{"
             + ", ".join("1'b1" if value else "1'b0" for value in inversions) + "};",
             f"localparam int CHAIN_MAX = {max(lengths)};"]
    flops = [(index, flop) for index, (_, members) in enumerate(gates) for flop in members]
    lines += [f"localparam int CLOCK_GATES = {len(gates)};",
              f"localparam int GATED_FLOPS = {len(flops)};",
              "wire [CLOCK_GATES-1:0] gate_enable;",
              "wire [CLOCK_GATES-1:0] gate_test_enable;",
              "wire [GATED_FLOPS-1:0] gated_d;",
              "wire [GATED_FLOPS-1:0] gated_q;"]
    if flops:
        lines.append("localparam int GATED_BY [GATED_FLOPS] = '{"
                     + ", ".join(str(index) for index, _ in flops) + "};")
    for index, (gate, _) in enumerate(gates):
        lines.append(f"assign gate_enable[{index}] = {reference(gate)}.GATE;")
        lines.append(f"assign gate_test_enable[{index}] = {reference(gate)}.SCE;")
    for position, (_, flop) in enumerate(flops):
        lines.append(f"assign gated_d[{position}] = {reference(flop)}.D;")
        lines.append(f"assign gated_q[{position}] = {reference(flop)}.Q;")
    lines.append("localparam string GATE_NAME [CLOCK_GATES] = '{"
                 + ", ".join('"' + gate.lstrip("\\") + '"' for gate, _ in gates) + "};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and clock gates of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models giving the pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        netlist = Netlist(tokenize(open(args.netlist).read()))
        graph = Graph(netlist, read_cell_pins(args.models))
        lengths, inversions, on_chains = [], [], set()
        print("chain  flops  lockups  inverted  first  last")
        for chain in range(args.chains):
            elements, inverted = trace_chain(graph, chain)
            flops = [name for kind, name, _ in elements if kind == "flop"]
            if not flops:
                raise NetlistError(f"chain {chain} holds no scan flop")
            lockups = len(elements) - len(flops)
            lengths.append(len(flops))
            inversions.append(inverted)
            on_chains.update(flops)
            print(f"{chain:5}  {len(flops):5}  {lockups:7}  {int(inverted):8}  {flops[0].lstrip(chr(92))}  "
                  f"{flops[-1].lstrip(chr(92))}")
        scan_flops = {name for name, (cell, _) in graph.cells.items()
                      if SCAN_FLOP.fullmatch(cell) and not name.lstrip(chr(92)).startswith(SPARE)}
        missing = sorted(scan_flops - on_chains)
        if missing:
            raise NetlistError(f"{len(missing)} scan flops are on no chain, for example {missing[0].lstrip(chr(92))}")
        gates = gated_flops(graph)
        for gate, flops in gates:
            if not flops:
                raise NetlistError(f"clock gate {gate.lstrip(chr(92))} drives no flop")
        print(f"{len(on_chains)} scan flops on {args.chains} chains, "
              f"{len(gates)} clock gates before {sum(len(f) for _, f in gates)} flops")
        if graph.unknown_cells:
            print("black boxes: " + " ".join(sorted(graph.unknown_cells)))
        write_include(args.include, args.netlist, lengths, inversions, gates)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
