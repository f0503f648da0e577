#!/usr/bin/env python3
"""Planted faults for the clock gate merge and the placed equivalence check, on a placed netlist.

enable: the first copy of a split gate takes the enable of another gate, which the merge must refuse.
register: one register on the first copy's gated clock moves to the gated clock of a gate with another
enable, which the merge accepts and the equivalence check must find."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_merge  # noqa: E402


def fail(message):
    print("gate merge plant FAIL: %s" % message)
    sys.exit(1)


def replace_pin(statement, pin, old, new):
    pattern = re.compile(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(old) + (r"(?=\s)" if old.startswith("\\") else "")))
    if len(pattern.findall(statement)) != 1:
        fail("pin %s on %s not found once" % (pin, old))
    return pattern.sub(".%s(%s)" % (pin, new + (" " if new.startswith("\\") else "")), statement)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("enable", "register"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy", default="", help="the first copy whose name holds this text")
    args = parser.parse_args()

    text = open(args.netlist).read()
    head, statements, tail, instances = gate_merge.parse(text)
    gates = {name: instance for name, instance in instances.items() if instance["master"] == gate_merge.GATE_CELL}
    copies = sorted(name for name in gates if gate_merge.SPLIT.match(name.lstrip("\\")))
    chosen = [name for name in copies if args.copy in name]
    if not chosen:
        fail("no split gate copy%s in %s" % (" holding " + args.copy if args.copy else "", args.netlist))
    copy_name = chosen[0]
    copy = gates[copy_name]
    other_name = next((name for name in sorted(gates) if gates[name]["pins"].get("GATE") != copy["pins"]["GATE"]
                       and name not in copies), None)
    if other_name is None:
        fail("no gate with another enable")
    other = gates[other_name]

    if args.fault == "enable":
        index = copy["index"]
        statements[index] = replace_pin(statements[index], "GATE", copy["pins"]["GATE"], other["pins"]["GATE"])
        print("plant enable: %s takes GATE %s of %s" % (copy_name, other["pins"]["GATE"], other_name))
    else:
        load_name = next((name for name, instance in sorted(instances.items())
                          if instance["pins"].get("CLK") == copy["pins"]["GCLK"]), None)
        if load_name is None:
            fail("no register on %s" % copy["pins"]["GCLK"])
        index = instances[load_name]["index"]
        statements[index] = replace_pin(statements[index], "CLK", copy["pins"]["GCLK"], other["pins"]["GCLK"])
        print("plant register: %s moves from %s (%s) to %s (%s)" % (load_name, copy["pins"]["GCLK"], copy_name,
                                                                    other["pins"]["GCLK"], other_name))
    with open(args.out, "w") as out:
        out.write(head + ";".join(statements) + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
