#!/usr/bin/env python3
"""Plans release 1.5's metal-only patch on release 1.4's netlist: finds the nets that each change starts
from and writes a Tcl list of pin moves, spare gates and spare flops, which flow/eco_1_5.tcl carries out
on the database. It stops when the netlist is not shaped as the plan expects."""
import argparse
import re
import sys
from collections import Counter

from eco_nets import Expression, evaluate, plain, read_liberty, read_netlist

MAX_FANOUT = 8
HOLD_INVERTERS = 8
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_")
SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl")
OUTPUTS = ("Y", "X", "Q")


class Netlist:
    def __init__(self, path, liberty):
        self.cells = read_liberty(liberty)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.delta = Counter()
        self.place = {}
        self.taken = set()
        for master, name, pins in read_netlist(path):
            pins = {pin: plain(net) for pin, net in pins.items()}
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def register(self, base):
        found = [name for name in self.instances if re.sub(r"\$_[A-Z0-9_]+$", "", name) == base]
        if len(found) != 1:
            raise SystemExit(f"eco plan: {len(found)} registers named {base}")
        return found[0]

    def fanout(self, net):
        return len(self.loads.get(net, []))

    def room(self, net):
        return MAX_FANOUT - self.fanout(net) - self.delta[net]

    def read_places(self, path):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    self.place[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
                elif line.startswith("END COMPONENTS"):
                    break

    def free_spares(self, master):
        free = []
        for name, (cell, pins) in self.instances.items():
            if not name.startswith("spare_") or cell != master or name in self.taken:
                continue
            outputs = [pins[pin] for pin in OUTPUTS if pins.get(pin)]
            if not any(self.loads.get(net) for net in outputs):
                free.append(name)
        return free

    def centre(self, names):
        places = [self.place[name] for name in names if name in self.place]
        if not places:
            raise SystemExit(f"eco plan: no place for any of {names}")
        return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))

    def take_spare(self, master, near):
        x, y = self.centre(near)
        spares = self.free_spares(master)
        if not spares:
            raise SystemExit(f"eco plan: no free spare {master}")
        best = min(spares, key=lambda name: abs(self.place[name][0] - x) + abs(self.place[name][1] - y))
        self.taken.add(best)
        return best

    def distance(self, net, near):
        """From an instance to the nearest pin of a net, driver or load."""
        pins = [self.driver[net][0]] if net in self.driver else []
        pins += [name for name, _pin in self.loads.get(net, [])]
        places = [self.place[name] for name in pins if name in self.place]
        if not places or near not in self.place:
            return 0
        x, y = self.place[near]
        return min(abs(x - px) + abs(y - py) for px, py in places)

    def is_repeater(self, name):
        return self.master(name).startswith(REPEATERS)

    def is_sequential(self, name):
        return self.master(name).startswith(SEQUENTIAL)

    def repeater_output(self, name):
        pins = self.pins(name)
        return pins.get("X", pins.get("Y"))

    def copies(self, net):
        """Every net that repeats net through buffers and inverters, with its polarity (1 true)."""
        found = [(net, 1)]
        index = 0
        while index < len(found):
            current, polarity = found[index]
            index += 1
            for name, pin in self.loads.get(current, []):
                if self.is_repeater(name):
                    inverted = self.master(name).startswith("sg13g2_inv_")
                    found.append((self.repeater_output(name), polarity ^ inverted))
        return found

    def reaches(self, name):
        """Sequential pins that the output of a combinational instance reaches."""
        seen = set()
        stack = [name]
        ends = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in self.loads.get(self.repeater_output(current) if self.is_repeater(current)
                                            else self.output(current), []):
                if self.is_sequential(load) or self.master(load).startswith("RM_"):
                    ends.add((load, pin))
                else:
                    stack.append(load)
        return ends

    def output(self, name):
        pins = self.pins(name)
        for pin in OUTPUTS:
            if pin in pins:
                return pins[pin]
        raise SystemExit(f"eco plan: {name} has no output")


def signatures(netlist, variables, depth=12):
    """Every net in the fan-out of the variables that depends on them alone, as a truth table."""
    count = len(variables)
    size = 1 << count
    mask = (1 << size) - 1
    values = {}
    for index, net in enumerate(variables):
        word = 0
        for combination in range(size):
            if combination >> index & 1:
                word |= 1 << combination
        values[net] = word
    parsed = {}
    frontier = list(variables)
    for _ in range(depth):
        fresh = []
        for net in frontier:
            for name, _pin in netlist.loads.get(net, []):
                master = netlist.master(name)
                if master.startswith(SEQUENTIAL) or master not in netlist.cells:
                    continue
                inputs, functions = netlist.cells[master]
                pins = netlist.pins(name)
                if not all(pins.get(pin) in values for pin in inputs):
                    continue
                for output, function in functions.items():
                    out = pins.get(output)
                    if out is None or out in values:
                        continue
                    parsed.setdefault(function, Expression(function).parse())
                    values[out] = evaluate(parsed[function], {pin: values[pins[pin]] for pin in inputs}, mask)
                    fresh.append(out)
        frontier = fresh
    return values, mask


class Plan:
    def __init__(self, netlist):
        self.netlist = netlist
        self.steps = []
        self.notes = []

    def connect(self, instance, pin, net):
        self.netlist.delta[self.netlist.pins(instance)[pin]] -= 1
        self.netlist.delta[net] += 1
        self.steps.append(["connect", instance, pin, net])

    def gate(self, role, master, inputs, output, near):
        spare = self.netlist.take_spare(master, near)
        for _pin, net in inputs:
            self.netlist.delta[net] += 1
        self.steps.append(["spare", role, spare, " ".join(f"{pin} {{{net}}}" for pin, net in inputs), output])
        return spare

    def flop(self, role, data, clocks, resets, output, near):
        """A spare flop near the instances, clocked and reset from the candidate nets nearest to it."""
        spare = self.netlist.take_spare("sg13g2_sdfrbpq_1", near)
        clock = with_room(self.netlist, clocks, spare)
        self.netlist.delta[clock] += 1
        reset = with_room(self.netlist, resets, spare)
        self.netlist.delta[reset] += 1
        self.netlist.delta[data] += 1
        self.steps.append(["spare", role, spare, f"D {{{data}}} CLK {{{clock}}} RESET_B {{{reset}}}", output])
        return spare

    def rename(self, net, name):
        self.steps.append(["rename", net, name])

    def note(self, text):
        self.notes.append(text)
        print(text)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("set ::eco_plan {}\n")
            for step in self.steps:
                kind = step[0]
                if kind == "connect":
                    handle.write(f"lappend ::eco_plan [list connect {{{step[1]}}} {step[2]} {{{step[3]}}}]\n")
                elif kind == "spare":
                    handle.write(f"lappend ::eco_plan [list spare {step[1]} {{{step[2]}}} {{{step[3]}}} {{{step[4]}}}]\n")
                else:
                    handle.write(f"lappend ::eco_plan [list rename {{{step[1]}}} {{{step[2]}}}]\n")


def same_signal(netlist, net):
    """Every net that carries the same level as net through repeaters from their common source."""
    polarity = 1
    root = net
    while root in netlist.driver and netlist.is_repeater(netlist.driver[root][0]):
        polarity ^= netlist.master(netlist.driver[root][0]).startswith("sg13g2_inv_")
        root = netlist.pins(netlist.driver[root][0])["A"]
    return [copy for copy, level in netlist.copies(root) if level == polarity]


def clock_leaves(netlist, clock):
    """Leaf nets of a clock's tree that no clock gate lies behind."""
    return [net for net in netlist.loads if re.fullmatch(rf"clknet_leaf_\d+_{clock}", net)]


def with_room(netlist, candidates, near=None, loads=1):
    """The candidate net nearest to an instance that still takes the loads; the caller adds them."""
    ranked = sorted(candidates, key=lambda net: netlist.distance(net, near)) if near else candidates
    for net in ranked:
        if netlist.room(net) >= loads:
            return net
    raise SystemExit(f"eco plan: no room on any of {candidates}")


# 1. EAST STOP
# The control word registers of the four remappers load while east_word is 0. The decode of east_word == 0
# reaches them, and the read sequencers, through one tree of repeaters. Each branch that serves the control
# registers alone takes the run level at its input, and loads of the read sequencers inside a gated branch
# move to an ungated copy.
def east_stop(netlist, plan, run_nets):
    words = [f"u_east.east_word[{bit}]" for bit in range(5)]
    values, mask = signatures(netlist, words)
    zero = 1
    decode = [net for net, value in values.items() if value in (zero, mask ^ zero) and net not in words]
    roots = [net for net in decode if not netlist.is_repeater(netlist.driver[net][0])]
    controls = {name for name in netlist.instances if ".u_remap.control_" in name and netlist.is_sequential(name)}
    if len(controls) != 68:
        raise SystemExit(f"eco plan: {len(controls)} control word registers, not 68")

    def serves(net):
        kinds = Counter()
        for name, _pin in netlist.loads.get(net, []):
            if netlist.is_repeater(name) and netlist.repeater_output(name) in values:
                continue
            ends = netlist.reaches(name)
            kinds["control" if all(end[0] in controls and end[1] == "D" for end in ends) else "other"] += 1
        return kinds

    tree = {}
    for root in roots:
        for net, _polarity in netlist.copies(root):
            tree[net] = root
    feeding = [root for root in roots if any(serves(net)["control"] for net in tree if tree[net] == root)]
    if len(feeding) != 1:
        raise SystemExit(f"eco plan: {len(feeding)} decode trees feed the control registers")
    root = feeding[0]

    def polarity(net):
        return 1 if values[net] == zero else 0

    def children(net):
        return [netlist.repeater_output(name) for name, _pin in netlist.loads.get(net, [])
                if netlist.is_repeater(name) and netlist.repeater_output(name) in values]

    def subtree(net):
        nets = [net]
        for child in children(net):
            nets += subtree(child)
        return nets

    def count(net, kind):
        return sum(serves(item)[kind] for item in subtree(net))

    # Branches to gate, from the root down: a branch that serves the control registers and at most a few
    # other loads is gated whole, and a branch with more is split at its children.
    gated = []
    pending = children(root)
    while pending:
        net = pending.pop(0)
        if count(net, "control") == 0:
            continue
        if count(net, "other") <= 4:
            gated.append(net)
        else:
            if serves(net)["control"]:
                raise SystemExit(f"eco plan: {net} serves the control registers and other loads directly")
            pending += children(net)
    ungated_true = [net for net in tree if polarity(net) == 1 and not any(net in subtree(g) for g in gated)]
    plan.note(f"east stop: decode root {root}, {len(tree)} nets, gated branches " + ", ".join(gated))

    for index, net in enumerate(gated):
        repeater = netlist.driver[net][0]
        source = netlist.pins(repeater)["A"]
        gated_net = f"eco_1_5_stop_gate{index}"
        run = with_room(netlist, run_nets, repeater)
        if polarity(source) == 1:
            # the mux's A0 stays tied low, so the output is the decode and the run level
            plan.gate(f"stop_gate{index}", "sg13g2_mux2_1", [("A1", source), ("S", run)], gated_net, [repeater])
        else:
            decode_true = with_room(netlist, ungated_true, repeater)
            plan.gate(f"stop_gate{index}", "sg13g2_nand2_1", [("A", decode_true), ("B", run)], gated_net, [repeater])
        plan.connect(repeater, "A", gated_net)

        # other loads inside the branch
        others = []
        for item in subtree(net):
            for name, pin in netlist.loads.get(item, []):
                if netlist.is_repeater(name) and netlist.repeater_output(name) in values:
                    continue
                ends = netlist.reaches(name)
                if not all(end[0] in controls and end[1] == "D" for end in ends):
                    others.append((name, pin, polarity(item)))
        if not others:
            continue
        inverted_root = [load for load in others if load[2] == polarity(root)]
        for name, pin, _ in inverted_root:
            plan.connect(name, pin, with_room(netlist, [root]))
        true_loads = [load for load in others if load[2] != polarity(root)]
        if true_loads:
            copy = f"eco_1_5_stop_ungated{index}"
            plan.gate(f"stop_ungated{index}", "sg13g2_inv_1", [("A", with_room(netlist, [root]))], copy,
                      [name for name, _pin, _ in true_loads])
            for name, pin, _ in true_loads:
                plan.connect(name, pin, copy)
        plan.note(f"east stop: {len(others)} read sequencer loads of branch {net} move to ungated copies")


# 2. EAST START
# One last level per txhf pin. The existing register keeps pin 0, three spare flops take pins 1 to 3,
# and a spare mux tree selects the last level of the source for the edge.
def east_start(netlist, plan):
    last = netlist.register("u_east.strobe_last")
    pins = netlist.pins(last)
    functional = [(name, pin) for name, pin in netlist.loads[pins["Q"]] if pin != "SCD"]
    if len(functional) != 1:
        raise SystemExit(f"eco plan: strobe_last has {len(functional)} functional loads")
    strobe = [netlist.pins(netlist.register(f"u_east.txhf_pin[{bit}]"))["Q"] for bit in range(4)]
    sources = []
    for bit in range(2):
        source = netlist.pins(netlist.register(f"u_regs.east_source[{bit}]"))["Q"]
        sources.append([net for net, polarity in netlist.copies(source) if polarity == 1])
    clocks = clock_leaves(netlist, "clk_core")
    if pins["CLK"] not in clocks:
        raise SystemExit(f"eco plan: {last} is not on a leaf of clk_core")
    resets = same_signal(netlist, pins["RESET_B"])

    plan.connect(last, "D", strobe[0])
    plan.rename(pins["Q"], "u_east.strobe_last[0]")
    levels = ["u_east.strobe_last[0]"]
    for bit in (1, 2, 3):
        level = f"u_east.strobe_last[{bit}]"
        plan.flop(f"strobe_last{bit}", strobe[bit], clocks, resets, level, [last])
        levels.append(level)
    near = [last, functional[0][0]]
    plan.gate("strobe_low", "sg13g2_mux2_1", [("A0", levels[0]), ("A1", levels[1]), ("S", with_room(netlist, sources[0]))],
              "eco_1_5_strobe_low", near)
    plan.gate("strobe_high", "sg13g2_mux2_1", [("A0", levels[2]), ("A1", levels[3]), ("S", with_room(netlist, sources[0]))],
              "eco_1_5_strobe_high", near)
    plan.gate("strobe_selected", "sg13g2_mux2_1", [("A0", "eco_1_5_strobe_low"), ("A1", "eco_1_5_strobe_high"),
                                                   ("S", with_room(netlist, sources[1]))], "eco_1_5_strobe_selected", near)
    plan.connect(functional[0][0], functional[0][1], "eco_1_5_strobe_selected")
    plan.note(f"east start: last level of pin 0 on {last}, pins 1 to 3 on spare flops, edge gate {functional[0][0]}")


# 3. REGISTER PORT WAIT
# core_engaged = req_synced | core_busy | core_ack, registered in clk_core and synchronised into clk_reg.
# While reg_state is R_WAIT_IDLE (00, its reset value) and the synchronised level is high, the state holds.
def register_wait(netlist, plan, core_reg_resets):
    def q(base):
        return netlist.pins(netlist.register(base))["Q"]

    busy = q("u_regif.core_busy")
    ack = q("u_regif.core_ack")
    request = q("u_regif.u_req_sync.sync_stage2")
    ack_flop = netlist.register("u_regif.core_ack")
    state = [netlist.register(f"u_regif.reg_state[{bit}]") for bit in range(2)]
    ack_sync = netlist.register("u_regif.u_ack_sync.sync_stage2")
    near_core = [ack_flop, netlist.register("u_regif.core_busy")]

    plan.gate("engaged_idle", "sg13g2_nor2_1", [("A", with_room(netlist, [request])),
                                                ("B", with_room(netlist, [busy]))], "eco_1_5_engaged_idle", near_core)
    plan.gate("ack_low", "sg13g2_inv_1", [("A", with_room(netlist, [ack]))], "eco_1_5_ack_low", near_core)
    plan.gate("engaged_next", "sg13g2_nand2_1", [("A", "eco_1_5_engaged_idle"), ("B", "eco_1_5_ack_low")],
              "eco_1_5_engaged_next", near_core)
    ack_pins = netlist.pins(ack_flop)
    engaged = plan.flop("core_engaged", "eco_1_5_engaged_next", clock_leaves(netlist, "clk_core"),
              same_signal(netlist, ack_pins["RESET_B"]), "u_regif.core_engaged", near_core)

    # The test modes time the crossing, and clk_reg reaches the synchroniser about 0.3 ns after clk_core
    # reaches core_engaged, so the level passes four spare inverter pairs on its way for hold.
    level = "u_regif.core_engaged"
    for index in range(HOLD_INVERTERS):
        delayed = f"eco_1_5_engaged_delay{index}"
        plan.gate(f"engaged_delay{index}", "sg13g2_inv_1", [("A", level)], delayed, [engaged])
        level = delayed

    # each stage on the clk_reg leaf nearest to it, which keeps the leaves' clock slew within the limit
    first = plan.flop("engaged_stage1", level, clock_leaves(netlist, "clk_reg"), core_reg_resets,
                      "u_regif.u_engaged_sync.sync_stage1", [ack_sync])
    plan.flop("engaged_stage2", "u_regif.u_engaged_sync.sync_stage1", clock_leaves(netlist, "clk_reg"), core_reg_resets,
              "u_regif.u_engaged_sync.sync_stage2", [first])

    state_q = [netlist.pins(name)["Q"] for name in state]
    plan.gate("wait_state", "sg13g2_nor2_1", [("A", with_room(netlist, [state_q[0]])),
                                              ("B", with_room(netlist, [state_q[1]]))], "eco_1_5_wait_state", state)
    # the mux's A0 stays tied low
    plan.gate("wait_hold", "sg13g2_mux2_1", [("A1", "eco_1_5_wait_state"), ("S", "u_regif.u_engaged_sync.sync_stage2")],
              "eco_1_5_wait_hold", state)
    for bit, name in enumerate(state):
        old = netlist.pins(name)["D"]
        if netlist.fanout(old) != 1:
            raise SystemExit(f"eco plan: the next state of {name} has {netlist.fanout(old)} loads")
        # the mux's A1 stays tied low: the state stays 00 while the core is engaged
        plan.gate(f"state_next{bit}", "sg13g2_mux2_1", [("A0", old), ("S", "eco_1_5_wait_hold")],
                  f"eco_1_5_state_next{bit}", [name])
        plan.connect(name, "D", f"eco_1_5_state_next{bit}")
    plan.note("register port: core_engaged, its synchroniser and the R_WAIT_IDLE hold on spares")


# 4. HELD REQUEST RESET
# The held request's flops leave the register port's reset tree for the core reset as seen in clk_reg.
# A repeater whose loads are all held-request flops takes the core reset at its input; single pins on
# mixed nets change places with pins of the other kind.
def held_reset(netlist, plan):
    holds = [name for name in netlist.instances if re.match(r"u_regif\.hold_(we|addr|wdata)", name)
             and netlist.is_sequential(name)]
    if len(holds) != 45:
        raise SystemExit(f"eco plan: {len(holds)} held request flops, not 45")
    hold_set = set(holds)

    # the side reset: the AND of the two synchronised resets, and its input from the core reset
    gates = {netlist.driver[net][0] for net in (netlist.pins(name)["RESET_B"] for name in holds)}
    roots = set()
    for name in gates:
        current = name
        while netlist.is_repeater(current):
            current = netlist.driver[netlist.pins(current)["A"]][0]
        roots.add(current)
    if len(roots) != 1:
        raise SystemExit(f"eco plan: the held request's resets come from {len(roots)} gates")
    side_gate = roots.pop()
    core_input = None
    for pin, net in netlist.pins(side_gate).items():
        if pin in OUTPUTS:
            continue
        current = net
        while netlist.is_repeater(netlist.driver[current][0]):
            current = netlist.pins(netlist.driver[current][0])["A"]
        driver = netlist.driver[current][0]
        for input_net in (net_name for input_pin, net_name in netlist.pins(driver).items() if input_pin not in OUTPUTS):
            while input_net in netlist.driver and netlist.is_repeater(netlist.driver[input_net][0]):
                input_net = netlist.pins(netlist.driver[input_net][0])["A"]
            if input_net.startswith("u_regif.u_rst_core_reg."):
                core_input = net
    if core_input is None:
        raise SystemExit(f"eco plan: no input of {side_gate} comes from the core reset synchroniser")
    side = netlist.output(side_gate)

    def resets(net):
        return [(name, pin) for name, pin in netlist.loads.get(net, []) if pin == "RESET_B"]

    def repeaters(net):
        return [name for name, _pin in netlist.loads.get(net, []) if netlist.is_repeater(name)]

    def pure(net):
        return all(name in hold_set for name, _pin in resets(net)) and all(pure(netlist.repeater_output(name))
                                                                          for name in repeaters(net))

    def holds_under(net):
        return sum(1 for name, _pin in resets(net) if name in hold_set) + \
            sum(holds_under(netlist.repeater_output(name)) for name in repeaters(net))

    # whole branches of held flops take the core reset at their repeater's input
    redriven = []
    mixed = []
    stack = [side]
    while stack:
        net = stack.pop()
        for name in repeaters(net):
            out = netlist.repeater_output(name)
            if pure(out) and holds_under(out):
                redriven.append(name)
            elif holds_under(out):
                mixed.append(out)
                stack.append(out)

    # a mixed net with no repeaters and more held flops than others is taken whole, and its other pins move
    # to a net of the side reset; held pins of the other mixed nets move to a net of the core reset
    moves_out = []
    moves_in = []
    for net in mixed:
        hold_pins = [load for load in resets(net) if load[0] in hold_set]
        other_pins = [load for load in resets(net) if load[0] not in hold_set]
        if len(hold_pins) >= len(other_pins) and not repeaters(net):
            redriven.append(netlist.driver[net][0])
            moves_out += other_pins
        else:
            moves_in += hold_pins
    core_nets = [netlist.repeater_output(name) for name in redriven]
    side_nets = [net for net in netlist.loads if net not in core_nets and
                 any(name not in hold_set for name, _pin in resets(net)) and
                 net in {net for net, _polarity in netlist.copies(side)}]
    for name in redriven:
        plan.connect(name, "A", with_room(netlist, [core_input], name))
    for name, pin in moves_in:
        plan.connect(name, pin, with_room(netlist, core_nets, name))
    for name, pin in moves_out:
        plan.connect(name, pin, with_room(netlist, side_nets, name))
    plan.note(f"held request reset: core reset {core_input}, repeaters {', '.join(redriven)} take it, "
              f"{len(moves_in)} held pins and {len(moves_out)} other pins change nets")
    return [core_input] + core_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the distances")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    netlist = Netlist(args.netlist, args.liberty)
    netlist.read_places(args.def_file)
    plan = Plan(netlist)

    run = netlist.pins(netlist.register("u_east.east_run"))["Q"]
    run_nets = [net for net, polarity in netlist.copies(run) if polarity == 1]
    core_reg_resets = held_reset(netlist, plan)
    east_stop(netlist, plan, run_nets)
    east_start(netlist, plan)
    register_wait(netlist, plan, core_reg_resets)
    plan.write(args.tcl)
    for net, change in sorted(netlist.delta.items()):
        if netlist.fanout(net) + change > MAX_FANOUT:
            raise SystemExit(f"eco plan: {net} would have {netlist.fanout(net) + change} loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
