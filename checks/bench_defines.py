#!/usr/bin/env python3
"""Reads the logs of the bench define cases and fails unless each case failed as it must."""
import argparse
import re
import sys
from pathlib import Path

# case: (must fail at time 0, failure keys allowed, a key that must be among them, text that must appear)
CASES = {
    "missing": (True, {"bench_define"}, "bench_define", "LDC_EXPECT_ID is not defined"),
    "malformed": (True, {"bench_define"}, "bench_define", "LDC_EXPECT_IDCODE_VERSION is '2x'"),
    "wrong_id": (False, {"ldc_id", "ro_write", "first_access"}, "ldc_id", "expected 0x4c440201"),
    "clear_on_1_2": (False, {"lock_loss_clear"}, "lock_loss_clear", "clear by a PORT_STATUS write: 1"),
    "count_missing": (True, {"bench_define"}, "bench_define", "LDC_CONTAINERS is not defined"),
    "count_malformed": (True, {"bench_define"}, "bench_define", "LDC_CONTAINERS is '1x'"),
    "count_range": (True, {"bench_define"}, "bench_define", "LDC_CONTAINERS is '17'"),
    # 15-bit fields read as 16-bit ones decode to no sample pair
    "count_12_on_16": (False, {"decode", "range", "coverage"}, "decode", "match no sample pair"),
    # the 12-container design never opens containers 12 to 15, and its 16-bit fields do not decode
    "count_16_on_12": (False, {"open_reg", "closed", "decode", "range", "coverage"}, "open_reg",
                       "reads 0x0fff: container 12 closed while it must be open"),
    "part_missing": (True, {"bench_define"}, "bench_define", "LDC_EXPECT_IDCODE_PART is not defined"),
    "part_malformed": (True, {"bench_define"}, "bench_define", "LDC_EXPECT_IDCODE_PART is '4C1'"),
    "part_4C44_on_16": (False, {"idcode", "trst", "tms_reset"}, "idcode", "expected 5a04c44001"),
}

FAIL_LINE = re.compile(r"^BENCH FAIL t=(\d+) cycle (-?\d+) (\w+): (.*)$")
SUMMARY_LINE = re.compile(r"^BENCH FAIL summary (\w+): (\d+)$")


def check_case(name, log):
    at_zero, allowed, required, text = CASES[name]
    if not log.is_file():
        return [f"no log {log}"]
    lines = log.read_text(errors="replace").splitlines()
    problems = []
    if not any(line.startswith("simulator exit ") for line in lines):
        problems.append("the simulator's exit status is missing")
    if any(line == "BENCH PASS" for line in lines):
        problems.append("the bench passed")
    if not any(re.match(r"^BENCH FAIL \d+ failed checks in test ", line) for line in lines):
        problems.append("the bench did not finish with its fail line")
    failures = [FAIL_LINE.match(line) for line in lines if line.startswith("BENCH FAIL t=")]
    summaries = {m.group(1) for m in (SUMMARY_LINE.match(line) for line in lines) if m}
    if not failures:
        problems.append("no failed check was reported")
    if any(m is None for m in failures):
        problems.append("a fail line could not be read")
        failures = [m for m in failures if m]
    keys = {m.group(3) for m in failures} | summaries
    if required not in keys:
        problems.append(f"no failure of {required}")
    if keys - allowed:
        problems.append("failures of other checks: " + ", ".join(sorted(keys - allowed)))
    if at_zero and any(m.group(1) != "0" for m in failures):
        problems.append("a failure after time 0")
    if not any(text in line for line in lines):
        problems.append(f"no line says '{text}'")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    args = parser.parse_args()
    status = 0
    for name in CASES:
        problems = check_case(name, args.dir / f"{name}.log")
        if problems:
            status = 1
            print(f"bench-defines {name}: FAIL ({'; '.join(problems)})")
        else:
            print(f"bench-defines {name}: failed as it must")
    print("bench-defines: PASS" if status == 0 else "bench-defines: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
