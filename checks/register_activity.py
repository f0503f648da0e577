#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from array import array
from collections import Counter, defaultdict

EVENTS_FORMAT = b"LDC-EVENTS 1\n"
VALUE_CODES = {ord("0"): 0, ord("1"): 1, ord("x"): 2, ord("X"): 2, ord("z"): 3, ord("Z"): 3}
TIME_UNITS_PS = {"fs": 0.001, "ps": 1, "ns": 1000, "us": 1000000}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = ("CLK", "GATE_N", "GATE")
ROOT_CLOCKS = ("clk_core", "clk_reg", "tck")
CORE_CLOCK = "clk_core"

# UNITS
# Instance-name prefixes of the report rows, port rows first.
PORT_UNITS = (
    ("u_lane.u_front", "front end"),
    ("u_lane.u_demap", "demapper"),
    ("u_lane.u_dbuf", "delay buffer"),
    ("u_lane.u_rdseq", "read sequencer"),
    ("u_lane.u_interp", "interpolator"),
    ("u_lane.u_remap", "remapper"),
    ("u_lane.u_hitless", "hitless controller and map"),
)
CORE_UNITS = (
    ("u_calc", "delay calculator"),
    ("u_regs", "register port"),
    ("u_regif", "register port"),
    ("u_east", "east timing"),
    ("u_cycle", "cycle counter"),
    ("u_mbist", "MBIST"),
    ("u_tap", "TAP"),
    ("u_rst_core", "reset and test control"),
    ("u_rst_reg", "reset and test control"),
    ("u_rst_tck", "reset and test control"),
    ("u_test", "reset and test control"),
)
UNIT_ORDER = [row for _, row in PORT_UNITS] + ["other port logic"] + list(dict.fromkeys(row for _, row in CORE_UNITS)) \
    + ["top level"]


class InputError(Exception):
    pass


def under(name, prefix):
    return name == prefix or name.startswith(prefix + ".")


def unit_of(name):
    match = re.match(r"u_port\[(\d+)\]\.(.*)", name)
    if match:
        port = int(match.group(1))
        for prefix, row in PORT_UNITS:
            if under(match.group(2), prefix):
                return row, port
        return "other port logic", port
    for prefix, row in CORE_UNITS:
        if under(name, prefix):
            return row, None
    return "top level", None


# NETLIST
def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"no netlist {path}")
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise InputError(f"{path}: no module header")
    if text.count("endmodule") != 1:
        raise InputError(f"{path}: expected one flat module")
    body = text[header.end():text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire "):
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            if len(words) == 3:
                msb, lsb = (int(value) for value in re.match(r"\[(\d+):(\d+)\]", words[1]).groups())
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    ports[f"{words[2]}[{index}]"] = words[0]
            else:
                ports[words[-1]] = words[0]
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                pins[pin] = bits[::-1]
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return ports, instances


def cell_kind(cell):
    if cell.startswith("sg13g2_sdf"):
        return "scan flop"
    if cell.startswith("sg13g2_df"):
        return "plain flop"
    if re.match(r"sg13g2_dl[lh]", cell):
        return "latch"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gate"
    return None


def net_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                for bit in net if isinstance(net, list) else [net]:
                    drivers[bit] = (name, pin)
    return drivers


# The clock of a register is traced back through single-input cells (tree buffers and inverters)
# to a clock gate, a block input or a tie cell, counting the inversions on the way.
def trace_clock(net, ports, instances, drivers, path=None):
    inverted = False
    for _ in range(200):
        if net in ports:
            return "root", net, inverted
        driver = drivers.get(net)
        if driver is None:
            raise InputError(f"clock net {net} has no driver")
        name, pin = driver
        cell, pins = instances[name]
        kind = cell_kind(cell)
        if kind == "clock gate":
            return "gate", name, inverted
        if cell.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
            return "tied", name, inverted
        inputs = [value for key, value in pins.items() if key not in OUTPUT_PINS]
        if len(inputs) != 1 or isinstance(inputs[0], list):
            raise InputError(f"clock net {net} is driven by {cell} {name}, not a buffer, inverter or clock gate")
        if cell.startswith("sg13g2_inv"):
            inverted = not inverted
        if path is not None:
            path.append(name)
        net = inputs[0]
    raise InputError(f"clock net {net}: no block input after 200 cells")


def register_name(instance):
    base = re.sub(r"\$\S*$", "", instance)
    match = re.match(r"(.*?)((\[\d+\])*)$", base)
    return match.group(1), match.group(2)


def group_name(instance):
    base, _ = register_name(instance)
    base = re.sub(r"^u_port\[\d+\]", "u_port[*]", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def registers_of(path):
    ports, instances = read_netlist(path)
    drivers = net_drivers(instances)
    registers = {}
    gates = {}
    for name, (cell, pins) in instances.items():
        kind = cell_kind(cell)
        if kind == "clock gate":
            root_kind, root, inverted = trace_clock(pins["CLK"], ports, instances, drivers)
            if root_kind != "root":
                raise InputError(f"clock gate {name} is clocked from {root_kind} {root}")
            gates[name] = {"clock": root, "inverted": inverted, "output": pins.get("GCLK")}
        elif kind in ("scan flop", "plain flop", "latch"):
            clock_pin = next((pin for pin in CLOCK_PINS if pin in pins), None)
            if clock_pin is None:
                raise InputError(f"{cell} {name} has no clock pin")
            registers[name] = {"cell": cell, "kind": kind, "clock_net": pins[clock_pin], "q": pins.get("Q"),
                               "clock_pin": clock_pin}
    for name, register in registers.items():
        path = []
        root_kind, root, inverted = trace_clock(register["clock_net"], ports, instances, drivers, path)
        register["gate"] = root if root_kind == "gate" else None
        if root_kind == "gate":
            gates[root].setdefault("cells", set()).update(path)
        register["tied"] = root_kind == "tied"
        register["inverted"] = inverted
        if root_kind == "gate":
            register["clock"] = gates[root]["clock"]
            register["inverted"] = inverted != gates[root]["inverted"]
        elif root_kind == "root":
            register["clock"] = root
        else:
            register["clock"] = None
        register["unit"], register["port"] = unit_of(name)
    for name, register in registers.items():
        if register["clock"] not in ROOT_CLOCKS + (None,):
            raise InputError(f"{name} is clocked from input {register['clock']}, not one of {', '.join(ROOT_CLOCKS)}")
    return ports, instances, registers, gates


# EVENTS
# A dump is converted once into per-net value changes: every code is (timestamp index << 2) | value,
# value 0, 1, x or z, keeping the last value of a net at each timestamp.
def write_events(vcd, scope, out):
    if not os.path.isfile(vcd):
        raise InputError(f"no dump {vcd}")
    wanted = scope.strip("/").split("/")
    nets = {}
    vectors = {}
    stack = []
    unit_ps = None
    with open(vcd, "rb", buffering=1 << 24) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == b"$timescale":
                text = b" ".join(words[1:]).replace(b"$end", b"").decode().strip()
                if not text:
                    text = next(handle).decode().strip()
                match = re.match(r"(\d+)\s*(fs|ps|ns|us)$", text)
                if not match:
                    raise InputError(f"{vcd}: unparsed timescale {text}")
                unit_ps = int(match.group(1)) * TIME_UNITS_PS[match.group(2)]
            elif words[0] == b"$scope":
                stack.append(words[2].decode())
            elif words[0] == b"$upscope":
                stack.pop()
            elif words[0] == b"$var":
                if stack != wanted:
                    continue
                width = int(words[2])
                code = words[3]
                name = words[4].decode().lstrip("\\")
                if width == 1:
                    if len(words) > 6:
                        name += words[5].decode()
                    nets.setdefault(code, (name, array("I")))
                else:
                    msb, lsb = (int(value) for value in re.match(r"\[(\d+):(\d+)\]", words[5].decode()).groups())
                    step = -1 if msb >= lsb else 1
                    bits = [(f"{name}[{index}]", array("I")) for index in range(msb, lsb + step, step)]
                    vectors[code] = bits
            elif words[0] == b"$enddefinitions":
                break
        if unit_ps is None:
            raise InputError(f"{vcd}: no timescale")
        if not nets and not vectors:
            raise InputError(f"{vcd}: no variables in scope {scope}")
        times = array("q")
        tindex = -1
        base = 0
        dump_end = None
        skip_block = False
        for line in handle:
            head = line[0]
            if head == 35:
                times.append(int(line[1:]))
                tindex += 1
                base = tindex << 2
                continue
            value = VALUE_CODES.get(head)
            if value is not None:
                entry = nets.get(line[1:].rstrip())
                if entry is None or skip_block:
                    continue
                codes = entry[1]
                if codes and codes[-1] >> 2 == tindex:
                    codes[-1] = base | value
                else:
                    codes.append(base | value)
            elif head == 98 or head == 66:
                text, code = line[1:].split()
                bits = vectors.get(code)
                if bits is None or skip_block:
                    continue
                text = text.lower()
                pad = text[0:1] if text[0:1] in (b"x", b"z") else b"0"
                text = text.rjust(len(bits), pad)[-len(bits):]
                for (name, codes), character in zip(bits, text):
                    value = VALUE_CODES[character]
                    if codes and codes[-1] >> 2 == tindex:
                        codes[-1] = base | value
                    elif not codes or codes[-1] & 3 != value:
                        codes.append(base | value)
            elif line.startswith(b"$dumpoff"):
                dump_end = times[-1]
                break
            elif line.startswith((b"$dumpvars", b"$end", b"$dumpall", b"$comment")):
                continue
            elif head == 114 or head == 82:
                continue
            elif line.strip():
                raise InputError(f"{vcd}: unparsed line after the definitions: {line[:80]!r}")
    if tindex < 1:
        raise InputError(f"{vcd}: fewer than two timestamps")
    if dump_end is None:
        dump_end = times[-1]
    if unit_ps != 1:
        times = array("q", (int(round(time * unit_ps)) for time in times))
        dump_end = int(round(dump_end * unit_ps))
    entries = list(nets.values()) + [bit for bits in vectors.values() for bit in bits]
    header = {"vcd": os.path.abspath(vcd), "scope": scope, "start_ps": times[0], "end_ps": dump_end,
              "times": len(times), "nets": [[name, len(codes)] for name, codes in entries]}
    temporary = out + ".partial"
    with open(temporary, "wb") as handle:
        handle.write(EVENTS_FORMAT)
        handle.write(json.dumps(header).encode() + b"\n")
        times.tofile(handle)
        for _, codes in entries:
            codes.tofile(handle)
    os.replace(temporary, out)
    return header


class Events:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"no events file {path}")
        with open(path, "rb") as handle:
            if handle.readline() != EVENTS_FORMAT:
                raise InputError(f"{path}: not an events file")
            header = json.loads(handle.readline())
            self.times = array("q")
            self.times.fromfile(handle, header["times"])
            total = sum(count for _, count in header["nets"])
            self.codes = array("I")
            self.codes.fromfile(handle, total)
        self.path = path
        self.vcd = header["vcd"]
        self.scope = header["scope"]
        self.start_ps = header["start_ps"]
        self.end_ps = header["end_ps"]
        self.index = {}
        offset = 0
        for name, count in header["nets"]:
            self.index[name] = (offset, count)
            offset += count
        self.view = memoryview(self.codes)

    def has(self, net):
        return net in self.index

    def changes(self, net):
        if net not in self.index:
            raise InputError(f"{self.path}: net {net} is not in the dump")
        offset, count = self.index[net]
        return self.view[offset:offset + count]

    def window(self, from_ps, to_ps):
        if from_ps < self.start_ps or to_ps > self.end_ps or from_ps >= to_ps:
            raise InputError(f"window {from_ps} ps to {to_ps} ps is not inside the dump "
                             f"({self.start_ps} ps to {self.end_ps} ps) of {self.vcd}")
        first = next(index for index, time in enumerate(self.times) if time > from_ps)
        last = max(index for index, time in enumerate(self.times) if time <= to_ps)
        return first, last

    def rising(self, net, first, last, level=1):
        edges = array("I")
        previous = None
        for code in self.changes(net):
            value = code & 3
            if previous == 1 - level and value == level and first <= code >> 2 <= last:
                edges.append(code >> 2)
            previous = value
        return edges

    def changed(self, net, first, last):
        moments = set()
        previous = None
        for code in self.changes(net):
            value = code & 3
            if previous is not None and value != previous and first <= code >> 2 <= last:
                moments.add(code >> 2)
            previous = value
        return moments

    def levels(self, net):
        # Value after each timestamp, one byte per timestamp.
        result = bytearray(len(self.times))
        changes = self.changes(net)
        for position, code in enumerate(changes):
            start = code >> 2
            stop = changes[position + 1] >> 2 if position + 1 < len(changes) else len(self.times)
            result[start:stop] = bytes((code & 3,)) * (stop - start)
        return result

    def value_before(self, net, tindex):
        value = None
        for code in self.changes(net):
            if code >> 2 >= tindex:
                break
            value = code & 3
        return value


def parse_window(text):
    match = re.match(r"^\s*([0-9.]+)\s*(ps|ns)\s*:\s*([0-9.]+)\s*(ps|ns)\s*$", text)
    if not match:
        raise InputError(f"window '{text}' is not FROM(ns|ps):TO(ns|ps)")
    scale = {"ps": 1, "ns": 1000}
    return (int(round(float(match.group(1)) * scale[match.group(2)])),
            int(round(float(match.group(3)) * scale[match.group(4)])))


def pairs(values, option):
    result = {}
    for value in values or []:
        if "=" not in value:
            raise InputError(f"{option} {value}: expected LOAD=VALUE")
        key, text = value.split("=", 1)
        result[key] = text
    return result


# REGISTER GROUPS
# Class of each RTL register and, for slot pipeline stages, the valid bit that says whether the
# stage holds a container's data after an edge. A valid bit taken OFFSET edges later belongs to
# the stage that consumes the data.
CONFIGURATION = "configuration"
POINTER = "pointer and state"
PIPELINE = "idle-slot pipeline"
OTHER = "other"
CLASS_ORDER = (CONFIGURATION, POINTER, PIPELINE, OTHER)

GROUP_RULES = (
    (r"u_regs\.(toffset|asym|ring_target|east_offset|east_source|east_enable)$", CONFIGURATION,
     "register-written setting", None),
    (r"u_tap\.(tap_ir|mbist_run|tap_scan_mode)$", CONFIGURATION, "TAP-written setting", None),
    (r"u_rdseq\.g_pointer\[\*\]\.value$", POINTER, "read pointer per container", None),
    (r"u_rdseq\.open$", POINTER, "open flag per container", None),
    (r"u_rdseq\.stage1_(container|pointer|sum|target|enable)$", PIPELINE, "pointer stage 1",
     ("u_lane.u_rdseq.stage1_valid",)),
    (r"u_rdseq\.stage2_(container|open|load|up|down|pointer|load_value)$", PIPELINE, "pointer stage 2",
     ("u_lane.u_rdseq.stage2_valid",)),
    (r"u_rdseq\.read_(en|open|addr0|addr1|swap|fraction)$", PIPELINE, "bank read register",
     ("u_lane.u_rdseq.read_valid",)),
    (r"u_rdseq\.(stage1_valid|stage2_valid|read_valid)$", PIPELINE, "slot valid bit", None),
    (r"u_dbuf\.u_bank[01]\.read_data$", PIPELINE, "bank read capture", ("u_lane.u_interp.valid_d2",)),
    (r"u_interp\.(swap|fraction|open)_d1$", PIPELINE, "read alignment", ("u_lane.u_interp.valid_d1",)),
    (r"u_interp\.(swap|fraction|open)_d2$", PIPELINE, "read alignment", ("u_lane.u_interp.valid_d2",)),
    (r"u_interp\.stage1_(open|fraction|older_i|older_q|step_i|step_q)$", PIPELINE, "interpolator stage 1",
     ("u_lane.u_interp.stage1_valid",)),
    (r"u_interp\.sample_[iq]$", PIPELINE, "interpolator output", ("u_lane.u_interp.sample_valid",)),
    (r"u_interp\.(valid_d1|valid_d2|stage1_valid|sample_valid)$", PIPELINE, "slot valid bit", None),
    (r"u_remap\.current$", PIPELINE, "remapper sample window", None),
    (r"u_remap\.(remap_data|remap_k|cmb_data|cmb_k)$", PIPELINE, "east word output", None),
    (r"u_demap\.write_(addr|data)$", PIPELINE, "bank write register",
     ("u_lane.u_demap.write_en0", "u_lane.u_demap.write_en1")),
    (r"u_demap\.write_en[01]$", PIPELINE, "bank write enable", None),
    (r"u_hitless\.u_map\.read_data\[0:16\]$", PIPELINE, "map read capture, used bits",
     ("u_lane.u_rdseq.stage1_valid", 2)),
    (r"u_hitless\.u_map\.read_data\[17:63\]$", OTHER, "map read capture, bits no function uses", None),
    (r"u_hitless\.(target|target_enable)$", PIPELINE, "map target", ("u_lane.u_rdseq.stage1_valid", 1)),
    (r"u_hitless\.mem_wdata$", PIPELINE, "map write data", ("u_lane.u_hitless.mem_we",)),
    (r"u_hitless\.mem_addr$", PIPELINE, "map address", ("u_lane.u_hitless.mem_en",)),
    (r"u_hitless\.tag([123])_index$", PIPELINE, "map copy tag", None),
    (r"u_hitless\.(mem_en|mem_we|tag[123]_copy|tag[123]_access)$", PIPELINE, "map access control", None),
    (r"u_hitless\.(fifo_data|fifo_index|fifo_count|copy_state|copy_window|copy_next|access_state|map_ack|map_rdata"
     r"|map_active|swap_pending)$", OTHER, "map copy and register access", None),
    (r"u_(dbuf\.u_bank[01]|hitless\.u_map)\.u_collar\.", OTHER, "MBIST collar", None),
    (r"^u_mbist\.", OTHER, "MBIST sequencer", None),
    (r"^u_tap\.", OTHER, "TAP", None),
    (r"u_front\.(history_time|history_number|history_valid)$", OTHER, "transmit timestamp history", None),
    (r"u_front\.(rx_time|meas_\w+|pair_\w+|tx_time|tx_number|rx_hfn|hfn_strobe)$", OTHER,
     "timestamps and measurement", None),
    (r"u_front\.word_\w+$", OTHER, "west input register", None),
    (r"u_front\.(locked|candidate|word_position|frame_count|lock_losses|tx_second|tx_synced|txhf_previous)$", OTHER,
     "lock, position and strobe state", None),
    (r"u_demap\.word_previous\d$", OTHER, "receive word window", None),
    (r"u_rdseq\.(frame_base|frame_ok|primed|comp_seen|phase)$", OTHER, "frame snapshot", None),
    (r"u_remap\.(word_delay|run_delay)$", OTHER, "east word timing delay", None),
    (r"u_remap\.(control_data|control_comma)$", OTHER, "control word", None),
    (r"u_lane\.mbist_active_d1$", OTHER, "MBIST block", None),
    (r"^u_calc\.", OTHER, "delay calculator", None),
    (r"^u_east\.", OTHER, "east counters", None),
    (r"^u_cycle\.", OTHER, "cycle counter", None),
    (r"(^u_rst_|^u_regif\.u_rst_core_reg\.)", OTHER, "reset synchroniser", None),
    (r"^u_regs\.", OTHER, "register access", None),
    (r"^u_regif\.", OTHER, "register port crossing", None),
)


def group_of(instance):
    name = group_name(instance)
    _, index = register_name(instance)
    if name.endswith("u_hitless.u_map.read_data"):
        bit = int(re.findall(r"\d+", index)[-1])
        name += "[0:16]" if bit <= 16 else "[17:63]"
    for pattern, kind, note, valid in GROUP_RULES:
        if re.search(pattern, name):
            return name, kind, note, valid
    return name, OTHER, "", None


# ACTIVITY
def flop_activity(events, registers, window):
    first, last = window
    roots = {(clock, inverted): events.rising(clock, first, last, 0 if inverted else 1)
             for clock in ROOT_CLOCKS for inverted in (False, True)}
    tick_cache = {}
    results = {}
    for name, register in registers.items():
        if register["kind"] == "latch" or register["clock"] is None:
            continue
        net = register["clock_net"]
        if net not in tick_cache:
            edges = events.rising(net, first, last)
            tick_cache[net] = (len(edges), set(edges), edges)
        ticks, tick_set, _ = tick_cache[net]
        if register["q"] is None:
            raise InputError(f"{name} has no Q net")
        moments = events.changed(register["q"], first, last)
        changed = len(moments & tick_set)
        cycles = len(roots[(register["clock"], register["inverted"])])
        results[name] = {"cycles": cycles, "ticks": ticks, "changed": changed,
                         "kept": ticks - changed, "off_tick": len(moments - tick_set)}
    return roots, tick_cache, results


def valid_low_counts(events, registers, results, tick_cache, core_edges):
    # Ticks of a slot pipeline stage whose valid bit is low after the edge, counted per flop.
    by_register = {}
    for name in registers:
        base, index = register_name(name)
        by_register[base + index] = name
    level_cache = {}
    edge_position = {edge: position for position, edge in enumerate(core_edges)}

    def valid_levels(port, spec):
        key = (port, spec)
        if key in level_cache:
            return level_cache[key]
        names = [item for item in spec if isinstance(item, str)]
        offset = next((item for item in spec if isinstance(item, int)), 0)
        combined = None
        for valid in names:
            instance = by_register.get(f"u_port[{port}].{valid}")
            if instance is None:
                raise InputError(f"no valid register u_port[{port}].{valid} in the netlist")
            levels = events.levels(registers[instance]["q"])
            combined = levels if combined is None else bytearray(a | b for a, b in zip(combined, levels))
        level_cache[key] = (combined, offset)
        return level_cache[key]

    for name, result in results.items():
        register = registers[name]
        _, kind, _, spec = group_of(name)
        if kind != PIPELINE or spec is None:
            continue
        levels, offset = valid_levels(register["port"], spec)
        _, tick_set, edges = tick_cache[register["clock_net"]]
        low = 0
        low_changed = 0
        moments = events.changed(register["q"], edges[0] if edges else 0, edges[-1] if edges else 0) & tick_set
        for edge in edges:
            target = edge
            if offset:
                position = edge_position.get(edge)
                if position is None or position + offset >= len(core_edges):
                    continue
                target = core_edges[position + offset]
            if levels[target] == 0:
                low += 1
                if edge in moments:
                    low_changed += 1
        result["valid_low"] = low
        result["valid_low_changed"] = low_changed


# TABLES
def table(headers, rows, aligns=None):
    widths = [len(text) for text in headers]
    text_rows = [[str(cell) for cell in row] for row in rows]
    for row in text_rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:{align}{width}}" for text, align, width in zip(headers, aligns, widths)), rule]
    for row in text_rows:
        lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    lines.append(rule)
    return lines


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def report(arguments):
    netlist = arguments.netlist
    event_files = pairs(arguments.events, "--events")
    windows = {load: parse_window(text) for load, text in pairs(arguments.window, "--window").items()}
    for load in event_files:
        if load not in windows:
            raise InputError(f"no --window for load {load}")
    _, instances, registers, gates = registers_of(netlist)
    os.makedirs(arguments.out_dir, exist_ok=True)
    lines = []

    def note(text=""):
        lines.append(text)

    # COUNTS
    note(f"Registers of {netlist}")
    note("")
    kinds = ("scan flop", "plain flop", "latch")
    counts = defaultdict(Counter)
    per_port = defaultdict(Counter)
    spares = Counter()
    for name, register in registers.items():
        counts[register["unit"]][register["kind"]] += 1
        if register["port"] is not None:
            per_port[register["unit"]][(register["port"], register["kind"])] += 1
        if register["tied"]:
            spares[register["kind"]] += 1
    rows = []
    for unit in UNIT_ORDER:
        if unit not in counts:
            continue
        count = counts[unit]
        ports_text = ""
        if unit in per_port:
            ports_text = " / ".join(str(sum(per_port[unit][(port, kind)] for kind in kinds)) for port in range(4))
        rows.append([unit] + [count[kind] for kind in kinds] + [sum(count.values()), ports_text])
    total = Counter()
    for count in counts.values():
        total.update(count)
    rows.append(["total"] + [total[kind] for kind in kinds] + [sum(total.values()), ""])
    lines += table(["unit", "scan flops", "plain flops", "latches", "total", "ports 0/1/2/3"], rows)
    note(f"Latches are the scan lock-up latches (named scan_lockup_*, top level by name); the latches of the "
         f"{len(gates)} clock gate cells are not counted.")
    note(f"Spare flops with the clock pin tied low: {spares['scan flop'] + spares['plain flop']} (top level).")
    note("")

    # CLOCK GATES
    behind = Counter(register["gate"] for register in registers.values() if register["gate"])
    rows = []
    for gate in sorted(gates, key=lambda name: [int(text) if text.isdigit() else text
                                                for text in re.split(r"(\d+)", name)]):
        rows.append([gate, gates[gate]["clock"], len(gates[gate].get("cells", ())), behind.get(gate, 0)])
    lines += table(["clock gate", "clock", "clock cells after it", "flops behind it"], rows)
    flops = [register for register in registers.values() if register["kind"] != "latch"]
    gated = sum(1 for register in flops if register["gate"])
    ungated = Counter(register["clock"] for register in flops if not register["gate"] and not register["tied"])
    tied = sum(1 for register in flops if register["tied"])
    note(f"Flops behind the {len(gates)} gates: {gated}; ungated flops per clock: "
         + ", ".join(f"{clock} {ungated[clock]}" for clock in ROOT_CLOCKS)
         + f"; spare flops with a tied clock: {tied}.")
    sum_ok = gated + sum(ungated.values()) + tied == len(flops)
    note(f"Check: {gated} + {sum(ungated.values())} + {tied} = {gated + sum(ungated.values()) + tied}, "
         f"flops in the netlist {len(flops)}: {'equal' if sum_ok else 'NOT EQUAL'}.")
    empty = [gate for gate in gates if not behind.get(gate)]
    if empty:
        note(f"Gates with no flop behind them: {', '.join(empty)}")
    note("")

    failures = []
    if not sum_ok:
        failures.append("the gated and ungated flops do not add up to the flops of the netlist")
    if empty:
        failures.append("some clock gates drive no flop")

    # ACTIVITY PER LOAD
    group_rows = {}
    for load, path in event_files.items():
        events = Events(path)
        from_ps, to_ps = windows[load]
        window = events.window(from_ps, to_ps)
        roots, tick_cache, results = flop_activity(events, registers, window)
        core_edges = events.rising(CORE_CLOCK, 0, len(events.times) - 1)
        valid_low_counts(events, registers, results, tick_cache, core_edges)
        note(f"Load {load}: {events.vcd}, scope {events.scope}, window {from_ps} ps to {to_ps} ps.")
        note("Clock cycles in the window (rising edges of the block input after the window start, up to and "
             "including its end): " + ", ".join(f"{clock} {len(roots[(clock, False)])}" for clock in ROOT_CLOCKS)
             + "; a flop clocked through an odd number of inverters counts the falling edges: "
             + ", ".join(name for name, register in registers.items()
                         if register["inverted"] and register["kind"] != "latch") + ".")
        off_tick = sum(result["off_tick"] for result in results.values())
        unknown = sum(1 for name, result in results.items()
                      if events.value_before(registers[name]["q"], window[0]) not in (0, 1))
        note(f"Flop outputs that changed other than at a rising edge of their own clock pin: {off_tick}; "
             f"flops unknown (x or z) at the window start: {unknown}.")
        mismatch = [name for name, result in results.items()
                    if not registers[name]["gate"] and result["ticks"] != result["cycles"]]
        if mismatch:
            failures.append(f"{load}: {len(mismatch)} ungated flops tick other than once per cycle of their clock")
            note(f"Ungated flops whose ticks differ from their clock's cycles: {len(mismatch)} (first {mismatch[0]}).")
        note("")

        per_unit = defaultdict(Counter)
        per_unit_port = defaultdict(Counter)
        for name, result in results.items():
            register = registers[name]
            key = (register["unit"], register["clock"])
            for field in ("cycles", "ticks", "kept", "changed"):
                per_unit[key][field] += result[field]
            per_unit[key]["flops"] += 1
            if register["port"] is not None:
                per_unit_port[(register["unit"], register["port"])]["cycles"] += result["cycles"]
                per_unit_port[(register["unit"], register["port"])]["kept"] += result["kept"]
                per_unit_port[(register["unit"], register["port"])]["gated"] += result["cycles"] - result["ticks"]
        rows = []
        totals = Counter()
        for unit in UNIT_ORDER:
            for clock in ROOT_CLOCKS:
                if (unit, clock) not in per_unit:
                    continue
                entry = per_unit[(unit, clock)]
                gated_off = entry["cycles"] - entry["ticks"]
                totals.update(entry)
                rows.append([unit, clock, entry["flops"], entry["cycles"], percent(entry["kept"], entry["cycles"]),
                             percent(gated_off, entry["cycles"]), percent(entry["changed"], entry["cycles"])])
        for clock in ROOT_CLOCKS:
            entry = Counter()
            for (unit, domain), values in per_unit.items():
                if domain == clock:
                    entry.update(values)
            rows.append(["all units", clock, entry["flops"], entry["cycles"], percent(entry["kept"], entry["cycles"]),
                         percent(entry["cycles"] - entry["ticks"], entry["cycles"]),
                         percent(entry["changed"], entry["cycles"])])
        rows.append(["total", "", totals["flops"], totals["cycles"], percent(totals["kept"], totals["cycles"]),
                     percent(totals["cycles"] - totals["ticks"], totals["cycles"]),
                     percent(totals["changed"], totals["cycles"])])
        note(f"Register-cycles per unit, load {load}")
        lines.extend(table(["unit", "clock", "flops", "register-cycles", "kept %", "gated off %", "loaded new %"],
                           rows))
        port_units = sorted({unit for unit, _ in per_unit_port}, key=UNIT_ORDER.index)
        rows = []
        for unit in port_units:
            cells = []
            for port in range(4):
                entry = per_unit_port[(unit, port)]
                cells.append(f"{percent(entry['kept'], entry['cycles'])} / {percent(entry['gated'], entry['cycles'])}")
            rows.append([unit] + cells)
        note("")
        note(f"Per port, load {load}: kept % / gated off %")
        lines.extend(table(["unit", "port 0", "port 1", "port 2", "port 3"], rows))
        note("")

        # GROUPS
        groups = {}
        for name, result in results.items():
            group, kind, description, spec = group_of(name)
            entry = groups.setdefault(group, {"class": kind, "note": description, "bits": 0, "ticks": 0, "kept": 0,
                                              "cycles": 0, "valid_low": None, "valid_low_changed": 0,
                                              "clock": registers[name]["clock"], "unit": registers[name]["unit"]})
            entry["bits"] += 1
            entry["ticks"] += result["ticks"]
            entry["kept"] += result["kept"]
            entry["cycles"] += result["cycles"]
            if "valid_low" in result:
                entry["valid_low"] = (entry["valid_low"] or 0) + result["valid_low"]
                entry["valid_low_changed"] += result["valid_low_changed"]
        group_rows[load] = groups
        all_kept = sum(entry["kept"] for entry in groups.values())
        ranked = sorted(groups.items(), key=lambda item: -item[1]["kept"])
        rows = []
        for rank, (group, entry) in enumerate(ranked[:arguments.top], 1):
            rows.append([rank, group, entry["class"], entry["note"], entry["bits"], entry["kept"],
                         percent(entry["kept"], all_kept), percent(entry["kept"], entry["ticks"]),
                         "-" if entry["valid_low"] is None else entry["valid_low"]])
        note(f"Largest groups by ticks kept, load {load} (all kept ticks {all_kept})")
        lines.extend(table(["#", "register group", "class", "what", "bits", "ticks kept", "% of kept",
                            "% of its ticks", "valid-low ticks"], rows, ["<", "<", "<", "<"] + [">"] * 5))
        note("")
        rows = []
        for kind in CLASS_ORDER:
            members = [entry for entry in groups.values() if entry["class"] == kind]
            kept = sum(entry["kept"] for entry in members)
            ticks = sum(entry["ticks"] for entry in members)
            measured = [entry for entry in members if entry["valid_low"] is not None]
            valid_low = sum(entry["valid_low"] for entry in measured)
            valid_low_changed = sum(entry["valid_low_changed"] for entry in measured)
            idle = kept + valid_low_changed
            rows.append([kind, len(members), sum(entry["bits"] for entry in members), ticks, kept,
                         percent(kept, all_kept), valid_low if measured else "-",
                         valid_low_changed if measured else "-", idle])
        note(f"Totals per class, load {load}")
        lines.extend(table(["class", "groups", "bits", "ticks", "ticks kept", "% of kept", "valid-low ticks",
                            "valid-low, changed", "kept + valid-low changed"], rows))
        note("")
        kinds_other = defaultdict(Counter)
        for entry in groups.values():
            if entry["class"] == OTHER:
                kinds_other[entry["note"] or entry["unit"]].update(bits=entry["bits"], kept=entry["kept"])
        rows = [[what, value["bits"], value["kept"], percent(value["kept"], all_kept)]
                for what, value in sorted(kinds_other.items(), key=lambda item: -item[1]["kept"])]
        note(f"The class other by kind, load {load}")
        lines.extend(table(["kind", "bits", "ticks kept", "% of kept"], rows))
        note("")

        with open(os.path.join(arguments.out_dir, f"flops_{load}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "unit", "port", "kind", "clock", "gate", "group", "class", "cycles", "ticks",
                             "kept", "changed", "valid_low"])
            for name in sorted(results):
                register = registers[name]
                result = results[name]
                group, kind, _, _ = group_of(name)
                writer.writerow([name, register["unit"], "" if register["port"] is None else register["port"],
                                 register["kind"], register["clock"], register["gate"] or "", group, kind,
                                 result["cycles"], result["ticks"], result["kept"], result["changed"],
                                 result.get("valid_low", "")])
        with open(os.path.join(arguments.out_dir, f"groups_{load}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "class", "note", "unit", "clock", "bits", "cycles", "ticks", "kept", "valid_low",
                             "valid_low_changed"])
            for group, entry in ranked:
                writer.writerow([group, entry["class"], entry["note"], entry["unit"], entry["clock"], entry["bits"],
                                 entry["cycles"], entry["ticks"], entry["kept"],
                                 "" if entry["valid_low"] is None else entry["valid_low"],
                                 entry["valid_low_changed"]])

    note("Definitions: register-cycles = flops x rising edges of their clock's block input in the window "
         "(clk_reg and tck flops against their own clocks). A tick is a rising edge at the flop's clock pin. "
         "Kept % = ticks in which Q ends the edge's timestamp with the value it had before it, per register-cycle. "
         "Gated off % = register-cycles without a tick. Loaded new % = ticks in which Q changed. "
         "Valid-low ticks = ticks of a slot pipeline stage after which its valid bit is low.")
    with open(os.path.join(arguments.out_dir, "registers.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        for failure in failures:
            print(f"register_activity: {failure}", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    convert = commands.add_parser("events", help="convert a dump into per-net value changes")
    convert.add_argument("--vcd", required=True)
    convert.add_argument("--scope", required=True, help="scope of the design in the dump, a/b/c")
    convert.add_argument("--out", required=True)
    tables = commands.add_parser("report", help="register counts, clock gates and register activity")
    tables.add_argument("--netlist", required=True)
    tables.add_argument("--events", nargs="+", required=True, help="LOAD=FILE from the events command")
    tables.add_argument("--window", nargs="+", required=True, help="LOAD=FROM:TO with ns or ps on each")
    tables.add_argument("--out-dir", required=True)
    tables.add_argument("--top", type=int, default=20)
    arguments = parser.parse_args()
    try:
        if arguments.command == "events":
            header = write_events(arguments.vcd, arguments.scope, arguments.out)
            print(f"{arguments.out}: {len(header['nets'])} nets, {header['times']} timestamps, "
                  f"{header['start_ps']} ps to {header['end_ps']} ps")
            return 0
        return report(arguments)
    except (InputError, OSError) as error:
        print(f"register_activity: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
