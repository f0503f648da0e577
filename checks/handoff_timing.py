#!/usr/bin/env python3
import argparse
import re
import sys

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)\s*;", re.M)
CLOCKS = ("clk_core", "clk_reg", "tck")


# WRAPPER
def write_wrapper(netlist, path):
    text = open(netlist).read()
    end = text.find("endmodule")
    ports = PORT_DECLARATION.findall(text[:end])
    if not ports:
        sys.exit(f"handoff_timing: no ports read from {netlist}")
    names = [name for _, _, name in ports]
    lines = [f"module ldc_view ({', '.join(names)});"]
    lines += [f" {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f" ldc_top u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# LIBERTY
def group_body(text, header):
    """Text between the braces of the first group whose header matches."""
    match = re.search(header, text)
    if not match:
        return None
    start = text.index("{", match.end() - 1)
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    return None


def tree_delays(liberty, clock):
    """First table entry (ideal clock slew) of each clock tree delay of a clock pin, for the rising clock
    edge: {(sense, "min" or "max"): ns}. A positive-unate delay ends in a rising sink pin (cell_rise), a
    negative-unate one in a falling pin (cell_fall)."""
    pin = group_body(liberty, rf'\bpin\s*\(\s*"?{clock}"?\s*\)\s*\{{')
    if pin is None:
        raise ValueError(f"the model has no pin {clock}")
    delays = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
        body = group_body(pin[timing.start():], r"\btiming\s*\(\s*\)\s*\{")
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        sense = re.search(r"timing_sense\s*:\s*(positive|negative)_unate", body)
        if not sense:
            raise ValueError(f"{clock}: a clock tree delay without a positive or negative sense")
        table = "cell_rise" if sense.group(1) == "positive" else "cell_fall"
        value = re.search(table + r'\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"\s*(-?[0-9.eE+-]+)', body)
        if not value:
            raise ValueError(f"{clock}: {kind.group(1)} has no {table} table")
        key = (sense.group(1), kind.group(1)[:3])
        if key in delays:
            raise ValueError(f"{clock}: two {sense.group(1)}-unate {kind.group(1)} groups")
        delays[key] = float(value.group(1))
    return delays


# TABLES
def read_table(path):
    lines = [line.split("\t") for line in open(path).read().splitlines() if line.strip()]
    if len(lines) < 2:
        raise ValueError(f"{path} holds no rows")
    header = lines[0]
    rows = []
    for fields in lines[1:]:
        if len(fields) != len(header):
            raise ValueError(f"{path}: cannot read the line {chr(9).join(fields)!r}")
        rows.append(dict(zip(header, fields)))
    return rows


# The sign of a difference, model less block, that makes the model optimistic at the top.
OPTIMISTIC = {"setup": -1, "hold": -1, "clock_to_output_max": -1, "clock_to_output_min": 1, "assertion": -1}

# Groups that a mode holds by case analysis: only capture times the scan enable.
CASE_HELD = {"scan_enable": ("func", "mbist", "shift")}


def compare_arcs(block_rows, model_rows, optimism, pessimism, report, mode):
    failures = 0
    model = {(row["port"], row["arc"]): row["ns"] for row in model_rows}
    groups = {}
    report.append(f"{'group':17} {'port':16} {'clock':8} {'arc':20} {'block':>9} {'model':>9} {'diff ps':>8}")
    for row in block_rows:
        key = (row["port"], row["arc"])
        groups.setdefault(row["group"], 0)
        if key not in model:
            failures += 1
            report.append(f"FAIL {row['port']} {row['arc']}: not timed in the model session")
            continue
        block_value, model_value = row["ns"], model.pop(key)
        if block_value == "none" and model_value == "none":
            report.append(f"{row['group']:17} {row['port']:16} {row['clock']:8} {row['arc']:20} "
                          f"{'none':>9} {'none':>9}   no path in either view")
            continue
        if "none" in (block_value, model_value):
            failures += 1
            report.append(f"FAIL {row['port']} {row['arc']}: block {block_value}, model {model_value}")
            continue
        difference = (float(model_value) - float(block_value)) * 1000
        toward_optimism = difference * OPTIMISTIC[row["arc"]]
        mark = ""
        if toward_optimism > optimism:
            failures += 1
            mark = "  FAIL optimistic"
        elif -toward_optimism > pessimism:
            failures += 1
            mark = "  FAIL pessimistic"
        groups[row["group"]] += 1
        report.append(f"{row['group']:17} {row['port']:16} {row['clock']:8} {row['arc']:20} "
                      f"{float(block_value):9.4f} {float(model_value):9.4f} {difference:8.1f}{mark}")
    for key in model:
        failures += 1
        report.append(f"FAIL {key[0]} {key[1]}: timed in the model session alone")
    for group, count in groups.items():
        if count == 0 and mode in CASE_HELD.get(group, ()):
            report.append(f"{group}: held by case analysis in the {mode} mode, so no arc is expected")
        elif count == 0:
            failures += 1
            report.append(f"FAIL {group}: no arc of the group could be compared")
    return failures


def compare_tree(tree_rows, liberty, corner, tolerance, report, figures):
    failures = 0
    report.append("")
    report.append(f"{'clock':8} {'sense':8} {'model min':>9} {'tree min':>9} {'model max':>9} {'tree max':>9} "
                  f"{'reg mean':>9}  (ns)")
    seen = set()
    models = {}
    for row in tree_rows:
        clock, sense = row["clock"], row["sense"]
        if clock not in models:
            models[clock] = tree_delays(liberty, clock)
        seen.add((clock, sense))
        if (sense, "min") not in models[clock] or (sense, "max") not in models[clock]:
            failures += 1
            report.append(f"FAIL {clock}: the tree has {sense} sinks, the model no {sense}-unate tree delays")
            continue
        model_min, model_max = models[clock][(sense, "min")], models[clock][(sense, "max")]
        tree_min, tree_max = float(row["earliest"]), float(row["latest"])
        problems = []
        if abs(model_min - tree_min) * 1000 > tolerance:
            problems.append(f"min {1000 * (model_min - tree_min):+.1f} ps")
        if abs(model_max - tree_max) * 1000 > tolerance:
            problems.append(f"max {1000 * (model_max - tree_max):+.1f} ps")
        mean = row["register_mean"]
        if sense == "positive":
            if not model_min <= float(mean) <= model_max:
                problems.append("register mean outside the model's range")
            mean = f"{float(mean):.4f}"
        failures += len(problems)
        report.append(f"{clock:8} {sense:8} {model_min:9.4f} {tree_min:9.4f} {model_max:9.4f} {tree_max:9.4f} "
                      f"{mean:>9}" + (f"  FAIL {', '.join(problems)}" if problems else ""))
        figures.append(f"{corner}\t{clock}\t{sense}\t{mean if sense == 'positive' else '-'}\t{model_min:.3f}\t"
                       f"{model_max:.3f}\t{row['sinks']}\t{row['earliest_pin']}\t{row['latest_pin']}")
    for clock, delays in models.items():
        for sense, _ in delays:
            if (clock, sense) not in seen:
                failures += 1
                report.append(f"FAIL {clock}: the model has {sense}-unate tree delays, the tree no such sinks")
                seen.add((clock, sense))
    for clock in CLOCKS:
        if (clock, "positive") not in seen:
            failures += 1
            report.append(f"FAIL {clock}: no clock tree figures")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model with the routed block.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="netlist of the model alone, with the block's ports")
    wrapper.add_argument("netlist")
    wrapper.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help="port arcs of the model against the block")
    compare.add_argument("--block", required=True, help="arcs timed on the routed block")
    compare.add_argument("--model", required=True, help="the same arcs timed on the model")
    compare.add_argument("--optimism-ps", type=float, default=3.0, help="largest optimistic difference")
    compare.add_argument("--pessimism-ps", type=float, default=3.0, help="largest pessimistic difference")
    tree = commands.add_parser("tree", help="clock tree delays of the model against the routed tree")
    tree.add_argument("--tree", required=True, help="clock tree figures of the routed block")
    tree.add_argument("--tree-ps", type=float, default=3.0, help="largest clock tree difference")
    tree.add_argument("--figures", required=True, help="clock insertion rows of this corner")
    for command in (compare, tree):
        command.add_argument("--mode", required=True)
        command.add_argument("--corner", required=True)
        command.add_argument("--liberty", required=True)
        command.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.out)
        return

    report = [f"Timing model {args.liberty} against the routed block in the {args.mode} mode at the {args.corner} corner."]
    figures = []
    try:
        if args.command == "compare":
            report += [f"An arc may be {args.optimism_ps:g} ps optimistic or {args.pessimism_ps:g} ps pessimistic.", ""]
            failures = compare_arcs(read_table(args.block), read_table(args.model), args.optimism_ps,
                                    args.pessimism_ps, report, args.mode)
        else:
            report.append(f"A clock tree delay may be {args.tree_ps:g} ps off.")
            failures = compare_tree(read_table(args.tree), open(args.liberty).read(), args.corner,
                                    args.tree_ps, report, figures)
    except (OSError, ValueError, KeyError) as error:
        report.append(f"FAIL cannot compare: {error}")
        failures = 1
    what = "arc" if args.command == "compare" else "clock tree"
    report.append("")
    report.append(f"{'FAIL' if failures else 'PASS'}: {failures} {what} misses in the {args.mode} mode "
                  f"at the {args.corner} corner")
    open(args.report, "w").write("\n".join(report) + "\n")
    if args.command == "tree":
        open(args.figures, "w").write("\n".join(figures) + ("\n" if figures else ""))
    print(report[-1])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
