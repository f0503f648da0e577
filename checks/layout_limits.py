#!/usr/bin/env python3
import argparse
import re
import sys

HOLD_BUFFER_LIMIT_PCT = 8.0
ADVANCE_SLOW_RANGE_NS = (0.8, 1.4)
ADVANCE_FAST_MIN_NS = 0.0


def read_figures(path):
    text = open(path).read()
    figures = {}
    found = re.search(r"hold buffers [0-9.]+ um2 \(([0-9.]+)% of cell area\)", text)
    if found:
        figures["hold_buffer_pct"] = float(found.group(1))
    for corner in ("slow", "fast"):
        found = re.search(corner + r" macro clock advance after OCV: (\d+) pins, from (-?[0-9.]+) to (-?[0-9.]+) ns", text)
        if found:
            figures[f"advance_{corner}"] = (int(found.group(1)), float(found.group(2)), float(found.group(3)))
        for clock in ("clk_core", "clk_reg", "tck"):
            found = re.search(corner + " " + clock + r": (\d+) register clock pins, insertion mean (-?[0-9.]+) ns, "
                              r"from (-?[0-9.]+) to (-?[0-9.]+) ns \(spread (-?[0-9.]+) ns\)", text)
            if found:
                figures[f"insertion_{corner}_{clock}"] = (float(found.group(2)), float(found.group(5)))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="stage report of the final layout in func")
    arguments = parser.parse_args()

    figures = read_figures(arguments.report)
    misses = []

    # HOLD BUFFERS
    if "hold_buffer_pct" not in figures:
        misses.append(("layout_hold_buffers", "no hold-buffer line in the report"))
    else:
        share = figures["hold_buffer_pct"]
        print(f"hold buffers: {share:.2f}% of cell area (limit {HOLD_BUFFER_LIMIT_PCT}%)")
        if share >= HOLD_BUFFER_LIMIT_PCT:
            misses.append(("layout_hold_buffers", f"{share:.2f}%"))

    # MACRO CLOCK ADVANCE
    for corner in ("slow", "fast"):
        key = f"advance_{corner}"
        if key not in figures:
            misses.append((f"layout_macro_advance_{corner}", "no macro advance line in the report"))
            continue
        pins, low, high = figures[key]
        print(f"macro clock advance after OCV, {corner}: {pins} pins, {low:.3f} to {high:.3f} ns")
        if pins != 40:
            misses.append((f"layout_macro_advance_{corner}", f"{pins} macro clock pins, not 40"))
        if corner == "slow" and not (ADVANCE_SLOW_RANGE_NS[0] <= low and high <= ADVANCE_SLOW_RANGE_NS[1]):
            misses.append(("layout_macro_advance_slow", f"{low:.3f} to {high:.3f} ns"))
        if corner == "fast" and low <= ADVANCE_FAST_MIN_NS:
            misses.append(("layout_macro_advance_fast", f"{low:.3f} ns"))

    # CLOCK INSERTION AND SKEW
    for corner in ("slow", "fast"):
        for clock in ("clk_core", "clk_reg", "tck"):
            key = f"insertion_{corner}_{clock}"
            if key not in figures:
                misses.append((f"layout_clock_{clock}", f"no {corner} insertion line in the report"))
                continue
            mean, spread = figures[key]
            print(f"{clock} at {corner}: insertion {mean:.3f} ns, register spread {spread:.3f} ns")

    for key, text in misses:
        print(f"MISS {key} {text}")
    if misses:
        print(f"layout limits: {len(misses)} misses")
        return 1
    print("layout limits: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
