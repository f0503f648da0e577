#!/usr/bin/env python3
"""Fold the copies of split clock gates back into their gates, for the equivalence check of a placement.

A copy named <gate>_split<N> must be the same cell as <gate>, and its clock, enable and test enable must
reach the same nets as the gate's through plain buffers alone. Its loads then see the gate's own gated
clock, so the copy is removed and its loads are connected to the gate's output. Anything else fails."""
import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
GATE_INPUTS = ("CLK", "GATE", "SCE")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
SPLIT = re.compile(r"^(.*)_split(\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
WIRE = re.compile(r"^\s*wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*$")


def fail(message):
    print("gate merge FAIL: %s" % message)
    sys.exit(1)


def parse(text):
    if text.count("endmodule") != 1:
        fail("expected one module in the netlist, found %d" % text.count("endmodule"))
    head, body = text.split(");", 1)
    body, tail = body.rsplit("endmodule", 1)
    statements = body.split(";")
    instances = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("wire", "input", "output", "assign", "inout"):
            continue
        master, name, pins = match.groups()
        connections = {pin: (net or "").strip() for pin, net in PIN.findall(pins)}
        instances[name.strip()] = {"master": master, "pins": connections, "index": index}
    return head + ");", statements, "endmodule" + tail, instances


def buffer_drivers(instances):
    drivers = {}
    for instance in instances.values():
        if BUFFER.match(instance["master"]):
            pins = instance["pins"]
            if not pins.get("X"):
                continue
            if not pins.get("A"):
                fail("buffer driving %s has no input" % pins["X"])
            drivers[pins["X"]] = pins["A"]
    return drivers


def root(net, drivers):
    path = []
    while net in drivers:
        if len(path) > 64:
            fail("buffer loop at %s" % net)
        path.append(net)
        net = drivers[net]
    return net, len(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    head, statements, tail, instances = parse(text)
    gates = [name for name, instance in instances.items() if instance["master"] == GATE_CELL]
    if not gates:
        fail("no %s in %s" % (GATE_CELL, args.netlist))
    drivers = buffer_drivers(instances)

    # COPIES AND THEIR GATES
    renamed = {}
    removed = set()
    lines = []
    buffered = 0
    for name in sorted(gates):
        match = SPLIT.match(name.lstrip("\\"))
        if not match:
            continue
        copy = instances[name]
        gate_name = ("\\" if name.startswith("\\") else "") + match.group(1)
        gate = instances.get(gate_name)
        if gate is None:
            fail("copy %s has no gate %s" % (name, gate_name))
        if gate["master"] != copy["master"]:
            fail("copy %s is %s, its gate %s" % (name, copy["master"], gate["master"]))
        for pin in GATE_INPUTS + ("GCLK",):
            if not copy["pins"].get(pin) or not gate["pins"].get(pin):
                fail("%s of %s or of its gate is not connected" % (pin, name))
        through_buffers = False
        for pin in GATE_INPUTS:
            copy_root, copy_depth = root(copy["pins"][pin], drivers)
            gate_root, gate_depth = root(gate["pins"][pin], drivers)
            if copy_root != gate_root:
                fail("%s of %s reaches %s, its gate's reaches %s" % (pin, name, copy_root, gate_root))
            through_buffers |= copy["pins"][pin] != gate["pins"][pin]
        buffered += through_buffers
        output = copy["pins"]["GCLK"]
        if output in renamed or output == gate["pins"]["GCLK"]:
            fail("output %s of %s is shared" % (output, name))
        renamed[output] = gate["pins"]["GCLK"]
        removed.add(copy["index"])
        lines.append("%s -> %s" % (name, gate_name))

    # REWRITE
    def connection(match):
        net = (match.group(2) or "").strip()
        if net in renamed:
            return ".%s(%s)" % (match.group(1), renamed[net] + (" " if renamed[net].startswith("\\") else ""))
        return match.group(0)

    kept = []
    rewired = 0
    for index, statement in enumerate(statements):
        if index in removed:
            continue
        wire = WIRE.match(statement)
        if wire and wire.group(1).strip() in renamed:
            continue
        if INSTANCE.match(statement):
            new = PIN.sub(connection, statement)
            rewired += new != statement
            statement = new
        kept.append(statement)
    merged = head + ";".join(kept) + tail

    # NOTHING LEFT ON A COPY'S OUTPUT
    for net in renamed:
        pattern = re.escape(net) + (r"(?=\s)" if net.startswith("\\") else r"\b")
        if re.search(pattern, head + ";".join(kept)):
            fail("%s still appears after the merge" % net)
    with open(args.out, "w") as out:
        out.write(merged)
    with open(args.report, "w") as out:
        out.write("gates %d, copies folded %d, loads rewired in %d instances, copies whose inputs differ from their gate's before buffers %d\n"
                  % (len(gates), len(renamed), rewired, buffered))
        out.write("\n".join(lines) + ("\n" if lines else ""))
    print("gate merge: %d gates, %d copies folded into their gates, %d instances rewired, %d with inputs "
          "on other buffers of the same nets" % (len(gates), len(renamed), rewired, buffered))
    return 0


if __name__ == "__main__":
    sys.exit(main())
