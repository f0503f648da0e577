#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "mbist", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C")
CHECKS = (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min"))
LARGEST_STAGES = 3

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
CLOCK_EDGE = re.compile(r"clock ([\w']+) \((rise|fall) edge\)")
PIN_ROW = re.compile(r"^\S+ \([\w]+\)$")
TERMS = re.compile(r"^(clock source latency|clock network delay \((propagated|ideal)\)|input external delay|"
                   r"output external delay|clock uncertainty|clock reconvergence pessimism|"
                   r"(library|clock gating) \w+ time|data arrival time|data required time|max_delay|min_delay|"
                   r"time borrowed from endpoint|time given to startpoint|slack \((MET|VIOLATED)\))$")
BORROW = re.compile(r"^[A-Za-z][\w ]*?\s+-?\d+\.\d+$")


class ReportError(Exception):
    pass


def parse_row(line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if not numbers:
        return None
    edge = ""
    if words and words[0] in ("^", "v"):
        edge = words.pop(0)
    text = " ".join(words)
    delay = numbers[-2] if len(numbers) >= 2 else None
    return {"line": line.rstrip(), "time": numbers[-1], "delay": delay, "edge": edge, "text": text,
            "columns": len(numbers)}


def parse_path(lines, path, start):
    found = {"rows": [], "borrow": []}
    waiting = None
    in_borrow = False
    for number, line in lines:
        where = f"{path}:{number}"
        stripped = line.strip()
        point = POINT.match(stripped)
        if point:
            key = point.group(1).lower()
            found[key] = point.group(2)
            found[key + "_kind"] = point.group(3)
            waiting = None if point.group(3) else key
            continue
        if waiting and stripped.startswith("(") and stripped.endswith(")"):
            found[waiting + "_kind"] = stripped[1:-1]
            waiting = None
            continue
        if stripped.startswith("Path Group: "):
            found["group"] = stripped[len("Path Group: "):]
            continue
        if stripped.startswith("Path Type: "):
            found["type"] = stripped[len("Path Type: "):]
            continue
        if stripped == "" or set(stripped) == {"-"} or stripped.startswith("Fanout "):
            continue
        if stripped == "Time Borrowing Information":
            in_borrow = True
            continue
        if in_borrow and BORROW.match(stripped):
            found["borrow"].append(stripped)
            continue
        row = parse_row(line)
        known = row and (TERMS.match(row["text"]) or CLOCK_EDGE.match(row["text"])
                         or PIN_ROW.match(row["text"]) and row["columns"] >= 3)
        if not known:
            raise ReportError(f"{where}: line not understood: {stripped}")
        found["rows"].append(row)
    for key in ("startpoint", "endpoint", "group", "type"):
        if key not in found:
            raise ReportError(f"{path}:{start}: path without its {key} line")
    texts = [row["text"] for row in found["rows"]]
    for needed in ("data arrival time", "data required time"):
        if needed not in texts:
            raise ReportError(f"{path}:{start}: path without '{needed}'")
    slack = [row for row in found["rows"] if row["text"].startswith("slack (")]
    if len(slack) != 1:
        raise ReportError(f"{path}:{start}: path with {len(slack)} slack lines")
    found["slack"] = slack[0]["time"]
    found["line"] = start
    return found


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such report")
    paths = []
    block = None
    start = 0
    with open(path) as handle:
        numbered = list(enumerate(handle, 1))
    for number, line in numbered:
        if line.startswith("Startpoint: "):
            if block is not None:
                paths.append(parse_path(block, path, start))
            block, start = [], number
        if block is None:
            if line.startswith("[WARNING") or not line.strip():
                continue
            raise ReportError(f"{path}:{number}: line before the first path not understood: {line.strip()}")
        block.append((number, line))
    if block is not None:
        paths.append(parse_path(block, path, start))
    if not paths:
        raise ReportError(f"{path}: no path in the report")
    return paths


def clock_of(kind):
    found = re.search(r"clock(?:ed by)? ([\w']+)\)?$", kind or "")
    return found.group(1) if found else None


def sections(path):
    rows = path["rows"]
    texts = [row["text"] for row in rows]
    arrival = texts.index("data arrival time")
    required = texts.index("data required time")
    return rows[:arrival + 1], rows[arrival + 1:required + 1], rows[required + 1:]


def clocks(path):
    launch, capture, _ = sections(path)
    edges = [CLOCK_EDGE.match(row["text"]) for row in launch]
    launched = next((edge.group(1) for edge in edges if edge), None) or clock_of(path["startpoint_kind"])
    edges = [CLOCK_EDGE.match(row["text"]) for row in capture]
    captured = next((edge.group(1) for edge in edges if edge), None)
    if captured is None:
        constraint = next((row["text"] for row in capture if row["text"] in ("max_delay", "min_delay")), None)
        captured = constraint or clock_of(path["endpoint_kind"]) or "none"
    return launched or "none", captured


def excerpt(path):
    launch, capture, tail = sections(path)
    keep = {0}
    start = path["startpoint"]
    pins = [index for index, row in enumerate(launch) if row["text"].startswith(start + "/")]
    ports = [index for index, row in enumerate(launch) if row["text"] == start + " (in)"]
    start_pin = pins[0] if pins else ports[-1] if ports else 0
    for index, row in enumerate(launch):
        if CLOCK_EDGE.match(row["text"]):
            keep.add(index)
        if row["text"] == "input external delay":
            keep.update((index - 1, index))
    keep.add(start_pin)
    stages = [index for index in range(start_pin + 1, len(launch) - 2) if launch[index]["delay"] is not None]
    stages.sort(key=lambda index: -launch[index]["delay"])
    keep.update(stages[:LARGEST_STAGES])
    keep.update((len(launch) - 2, len(launch) - 1))
    lines = pick(launch, keep)

    # The capture latency is the last clock row before the first adjustment.
    adjustments = [index for index, row in enumerate(capture) if index > 0 and row["columns"] <= 2
                   and row["text"] != "clock source latency"]
    first = adjustments[0] if adjustments else len(capture) - 1
    keep = {0, first - 1} | set(range(first, len(capture)))
    lines += pick(capture, {index for index in keep if index >= 0})
    lines += [row["line"] for row in tail if row["text"].startswith("slack (")]
    return lines


def pick(rows, keep):
    lines = []
    last = -1
    for index in sorted(keep):
        if index > last + 1:
            lines.append("    ...")
        lines.append(rows[index]["line"])
        last = index
    return lines


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder, <mode>/<corner>/")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--out", help="write the tables and excerpts here as well")
    arguments = parser.parse_args()

    worst = {}
    by_corner = {}
    try:
        for mode in arguments.modes:
            for check, name, kind in CHECKS:
                for corner in arguments.corners:
                    path_file = os.path.join(arguments.timing, mode, corner, name)
                    paths = read_report(path_file)
                    wrong = [path for path in paths if path["type"] != kind]
                    if wrong:
                        raise ReportError(f"{path_file}:{wrong[0]['line']}: path type {wrong[0]['type']}, expected {kind}")
                    path = min(paths, key=lambda item: item["slack"])
                    path["corner"], path["file"] = corner, path_file
                    by_corner[(mode, check, corner)] = path["slack"]
                    if (mode, check) not in worst or path["slack"] < worst[(mode, check)]["slack"]:
                        worst[(mode, check)] = path
    except ReportError as error:
        sys.exit(f"timing excerpts: {error}")

    # SUMMARY
    rows = []
    for (mode, check), path in worst.items():
        launched, captured = clocks(path)
        clock = launched if launched == captured else f"{launched} to {captured}"
        rows.append([mode, check, path["corner"], f"``{path['startpoint']}``", f"``{path['endpoint']}``", clock,
                     f"{path['slack']:+.4f}"])
    text = table(["mode", "check", "corner", "start", "end", "clock", "slack ns"], rows)
    text.append("")
    rows = [[mode, check] + [f"{by_corner[(mode, check, corner)]:+.4f}" for corner in arguments.corners]
            for mode in arguments.modes for check, _, _ in CHECKS]
    text += table(["mode", "check"] + list(arguments.corners), rows)

    # EXCERPTS
    # A path whose lines repeat those of an earlier mode is named, not printed again.
    shown = {}
    for (mode, check), path in worst.items():
        where = f"``{os.path.relpath(path['file'], arguments.timing)}``, line {path['line']}"
        lines = excerpt(path)
        if tuple(lines) in shown:
            text += ["", f"{mode}, {check}, {path['corner']} ({where}): the same path and figures as "
                     f"{shown[tuple(lines)]}."]
            continue
        shown[tuple(lines)] = f"{mode} {check}"
        text += ["", f"{mode}, {check}, {path['corner']}, path group {path['group']} ({where})::", ""]
        text += ["    " + line for line in lines]
    output = "\n".join(text) + "\n"
    print(output, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(output)


if __name__ == "__main__":
    main()
