#!/usr/bin/env python3
"""Finds nets of a gate-level netlist that already compute a wanted function of a few registers, so that
a metal-only patch can start from them instead of rebuilding the logic on spares. Every net in the fan-out
of the registers is evaluated on all input combinations, and a net matches a target when it equals it or
its complement. Writes a Tcl file that sets eco_net(TARGET) to a list of {net polarity} for each target found."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def read_liberty(path):
    """Cell name -> (input pins, {output pin: function})"""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*{', text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    body = text[start:index]
                    break
        inputs = []
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split("pin (")[0])
                if function:
                    functions[pin.group(1)] = function.group(1)
        cells[name] = (inputs, functions)
    return cells


class Expression:
    """Liberty boolean function: ! and ' invert, & * and a space are AND, | + are OR, ^ is XOR."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!&*|+^()']|[01]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError("trailing tokens")
        return tree

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("or", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_not()
        while self.peek() in ("&", "*") or (self.peek() not in (None, "|", "+", "^", ")", "'")):
            if self.peek() in ("&", "*"):
                self.take()
            tree = ("and", tree, self.parse_not())
        return tree

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            tree = ("not", self.parse_not())
        else:
            tree = self.parse_atom()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def parse_atom(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def read_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--depth", type=int, default=14)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)

    # REGISTERS
    variables = [f"u_regif.core_addr[{bit}]" for bit in range(16)] + ["u_regif.core_start", "u_regif.core_we"]
    count = len(variables)
    size = 1 << count
    mask = (1 << size) - 1
    patterns = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        word = 0
        period = 2 * block
        repeat = unit
        span = period
        while span < size:
            repeat |= repeat << span
            span *= 2
        word = repeat & mask
        patterns.append(word)
    signature = {}
    for master, name, pins in instances:
        base = re.sub(r"\$_[A-Z0-9_]+$", "", plain(name))
        if base in variables and "Q" in pins:
            signature[plain(pins["Q"])] = patterns[variables.index(base)]
    missing = [name for name in variables if patterns[variables.index(name)] not in signature.values()]
    if missing:
        raise SystemExit(f"eco_nets: no register output for {missing[0]}")

    # FORWARD EVALUATION
    loads = {}
    for instance in instances:
        for pin, net in instance[2].items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(plain(net), []).append(instance)
    parsed = {}
    frontier = list(signature)
    for _ in range(args.depth):
        fresh = []
        for net in frontier:
            for master, name, pins in loads.get(net, []):
                if master not in cells or master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dl")):
                    continue
                inputs, functions = cells[master]
                if not all(plain(pins.get(pin, "")) in signature for pin in inputs if pin in pins):
                    continue
                if any(pin not in pins for pin in inputs):
                    continue
                values = {pin: signature[plain(pins[pin])] for pin in inputs}
                for output, function in functions.items():
                    if output not in pins:
                        continue
                    out_net = plain(pins[output])
                    if out_net in signature:
                        continue
                    if function not in parsed:
                        parsed[function] = Expression(function).parse()
                    signature[out_net] = evaluate(parsed[function], values, mask)
                    fresh.append(out_net)
        frontier = fresh

    # TARGETS
    address = patterns[:16]
    start, write = patterns[16], patterns[17]

    def low(bit):
        return mask ^ address[bit]

    port_space = address[8]
    for bit in (15, 14, 13, 12, 11, 10, 9, 7, 6):
        port_space &= low(bit)
    offset_zero = low(3) & low(2) & low(1) & low(0)
    targets = {
        "write_port": start & write & port_space,
        "write_port_offset0": start & write & port_space & offset_zero,
        "offset0": offset_zero,
        "offset0_low": low(1) & low(0),
        "offset0_high": low(3) & low(2),
    }
    for port in range(4):
        select = (address[5] if port & 2 else low(5)) & (address[4] if port & 1 else low(4))
        targets[f"select{port}"] = select
        targets[f"offset0_select{port}"] = offset_zero & select
    by_signature = {}
    for net, value in signature.items():
        by_signature.setdefault(value, []).append(net)
    with open(args.tcl, "w") as handle:
        handle.write(f"# {len(signature)} nets evaluated on {size} input combinations of {count} registers\n")
        for target, value in targets.items():
            found = [(net, 1) for net in by_signature.get(value, [])] + \
                    [(net, 0) for net in by_signature.get(mask ^ value, [])]
            found = [item for item in found if item[0] not in set(variables)]
            if found:
                found.sort(key=lambda item: (-item[1], item[0]))
                handle.write(f"set ::eco_net({target}) {{" + " ".join(f"{{{{{net}}} {polarity}}}" for net, polarity in found) + "}\n")
                print(f"{target}: " + ", ".join(f"{net} ({'true' if polarity else 'inverted'})" for net, polarity in found))
            else:
                print(f"{target}: none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
