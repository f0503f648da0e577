#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL = os.path.join(ROOT, "rtl")

# The kit's latch-based clock gate, by its function, for the scopes whose RTL instantiates it
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""
TIMEOUT_S = 900

# SCOPES
# Each scope names the RTL it reads, how the two copies are compared, and every assumption on its inputs.

REGISTER_PORT_HARNESS = """
module proof (
  input clk_core, input clk_reg, input rst_core_pin_n, input rst_reg_pin_n, input test_mode,
  input reg_req, input reg_we, input [15:0] reg_addr, input [27:0] reg_wdata,
  input core_done, input [31:0] core_rdata
);
  wire core_rst_n;
  wire reg_rst_n;
  wire [110:0] original;
  wire [110:0] mutant;

  ldc_reset_sync u_rst_core (.clk(clk_core), .rst_n_in(rst_core_pin_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  ldc_reset_sync u_rst_reg (.clk(clk_reg), .rst_n_in(rst_reg_pin_n), .test_mode(test_mode), .rst_n_out(reg_rst_n));

  ldc_reg_if u_original (.clk_reg(clk_reg), .rst_reg_n(reg_rst_n), .rst_core_pin_n(rst_core_pin_n),
    .test_mode(test_mode), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(original[0]), .reg_rdata(original[32:1]), .clk_core(clk_core), .rst_core_n(core_rst_n),
    .core_start(original[33]), .core_we(original[34]), .core_addr(original[50:35]),
    .core_wdata(original[78:51]), .core_done(core_done), .core_rdata(core_rdata));
  ldc_reg_if_mutant u_mutant (.clk_reg(clk_reg), .rst_reg_n(reg_rst_n), .rst_core_pin_n(rst_core_pin_n),
    .test_mode(test_mode), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(mutant[0]), .reg_rdata(mutant[32:1]), .clk_core(clk_core), .rst_core_n(core_rst_n),
    .core_start(mutant[33]), .core_we(mutant[34]), .core_addr(mutant[50:35]),
    .core_wdata(mutant[78:51]), .core_done(core_done), .core_rdata(core_rdata));
  assign original[110:79] = '0;
  assign mutant[110:79] = '0;

  // Clock and reset history
  reg started = 0;
  reg clk_core_before = 0;
  reg clk_reg_before = 0;
  reg rst_core_before = 0;
  reg rst_reg_before = 0;
  reg test_mode_before = 0;
  reg [1:0] core_edges = 0;
  reg [1:0] core_edges_in_reset = 0;
  reg [1:0] reg_edges_in_reset = 0;
  wire core_edge = clk_core && !clk_core_before;
  wire reg_edge = clk_reg && !clk_reg_before;

  always @($global_clock) begin
    started <= 1;
    clk_core_before <= clk_core;
    clk_reg_before <= clk_reg;
    rst_core_before <= rst_core_pin_n;
    rst_reg_before <= rst_reg_pin_n;
    test_mode_before <= test_mode;
    if (reg_edge) core_edges <= core_edge;
    else if (core_edge && core_edges != 2'd3) core_edges <= core_edges + 2'd1;
    if (rst_core_pin_n) core_edges_in_reset <= 0;
    else if (core_edge && core_edges_in_reset != 2'd3) core_edges_in_reset <= core_edges_in_reset + 2'd1;
    if (rst_reg_pin_n) reg_edges_in_reset <= 0;
    else if (reg_edge && reg_edges_in_reset != 2'd3) reg_edges_in_reset <= reg_edges_in_reset + 2'd1;
  end

  always @* begin
    if (!started) assume(!rst_core_pin_n && !rst_reg_pin_n);
    // ASSUMPTION clock_ratio
    if (started && reg_edge) assume(core_edges >= 2);
    // ASSUMPTION reset_length
    if (started && rst_core_pin_n && !rst_core_before) assume(core_edges_in_reset >= 2);
    if (started && rst_reg_pin_n && !rst_reg_before) assume(reg_edges_in_reset >= 2);
    // ASSUMPTION test_mode_static
    if (started) assume(test_mode == test_mode_before);
    if (started) assert(original == mutant);
  end
endmodule
"""

SCOPES = {
    "register port": {
        "files": ["ldc_sync.sv", "ldc_reset_sync.sv", "ldc_reg_if.sv"],
        "top": "ldc_reg_if",
        "extra_tops": ["ldc_reset_sync"],
        "method": "sby",
        "harness": REGISTER_PORT_HARNESS,
        "text": "ldc_reg_if with the top's reset synchronizers of rst_core_n (on clk_core) and rst_reg_n "
                "(on clk_reg), as ldc_top connects them; two asynchronous clocks and asynchronous resets "
                "modelled on a global step; all outputs of ldc_reg_if compared at every step; core_done and "
                "core_rdata free; PDR proof of the miter",
        "assumptions": {
            "start": "both copies start with rst_core_n and rst_reg_n low at the first step (same reset)",
            "clock_ratio": "at least two clk_core rising edges between two clk_reg rising edges "
                           "(Pieris-LDC interface, Ports: clk_core 122.88 MHz, clk_reg 50 MHz)",
            "reset_length": "a pin reset stays low over at least two rising edges of its own clock "
                            "(Pieris-LDC interface, Resets: minimum length 2 clk_core and 2 clk_reg cycles)",
            "test_mode_static": "test_mode does not change (Pieris-LDC interface, Test mode: "
                                "'test_mode, which is static during test')",
        },
    },
    "front end": {
        "files": ["ldc_pkg.sv", "ldc_front_end.sv"],
        "top": "ldc_front_end",
        "extra_tops": [],
        "method": "equiv",
        "text": "ldc_front_end alone, every input free; the registers and outputs of the two copies are "
                "paired by name and proved equal in every cycle by induction (equal in one cycle implies "
                "equal in the next), so equal from any common start, a common reset included",
        "assumptions": {},
    },
    "front end with gates": {
        "files": ["ldc_pkg.sv", "ldc_clock_gate.sv", "sg13g2_slgcp_1.v", "ldc_front_end.sv"],
        "top": "ldc_front_end",
        "extra_tops": [],
        "method": "equiv",
        "text": "ldc_front_end alone with its clock gates (the kit cell by its function), every input free; "
                "the registers and outputs of the two copies are paired by name and proved equal in every "
                "cycle by induction, so equal from any common start, a common reset included",
        "assumptions": {},
    },
}

# MUTANTS
# The change text is the one in mutants.csv; the patch makes that change alone in a scratch copy.


def patch_hold_addr(text):
    old = ("        R_IDLE: begin\n"
           "          if (req_pin) begin\n"
           "            hold_we <= reg_we;\n"
           "            hold_addr <= reg_addr;\n")
    new = ("        R_IDLE: begin\n"
           "          hold_addr <= reg_addr;\n"
           "          if (req_pin) begin\n"
           "            hold_we <= reg_we;\n")
    return replace_once(text, old, new)


def patch_realign(text):
    # The decision block is copied with 'if (locked)' taken as true, and only its realign drives the count,
    # so that locked_next, candidate_next and lock_lost keep the original logic.
    start = text.index("  always_comb begin\n    locked_next = locked;")
    end = text.index("  always_ff", start)
    copy = replace_once(text[start:end], "    if (locked) begin\n", "    if (1'b1) begin\n")
    names = ("locked_next", "candidate_next", "realign", "lock_lost")
    for name in names:
        copy = re.sub(r"\b%s\b" % name, name + "_mutant", copy)
    declarations = "".join("  logic %s_mutant;\n" % name for name in names)
    text = text[:end] + declarations + "\n" + copy + text[end:]
    return replace_once(text, "      if (realign) begin\n", "      if (realign_mutant) begin\n")


def patch_core_we(text):
    return replace_once(text, "        core_we <= hold_we;\n", "        core_we <= 1'b0;\n")


MUTANTS = {
    "hold_addr": {
        "change": "rtl/ldc_reg_if.sv:79: u_regif.req_pin stuck at 1 as the condition of 'if (req_pin) begin', "
                  "in the logic of u_regif.hold_addr",
        "scope": "register port",
        "patch": patch_hold_addr,
        "claimed": True,
    },
    "realign": {
        "change": "rtl/ldc_front_end.sv:74: u_port[0].u_lane.u_front.locked stuck at 1 as the condition of "
                  "'if (is_comma && !hyperframe_start) begin', in the logic of u_port[0].u_lane.u_front.realign",
        "scope": "front end",
        "patch": patch_realign,
        "claimed": True,
    },
    "realign_2_0": {
        "change": "rtl/ldc_front_end.sv:75: u_port[0].u_lane.u_front.locked stuck at 1 as the condition of "
                  "'if (is_comma && !hyperframe_start) begin', in the logic of u_port[0].u_lane.u_front.realign",
        "scope": "front end with gates",
        "patch": patch_realign,
        "claimed": False,
    },
    "core_we": {
        "change": "rtl/ldc_reg_if.sv:132: the value after 'if (!core_busy && !core_ack && req_synced) begin' "
                  "stuck at 0, in the logic of u_regif.core_we",
        "scope": "register port",
        "patch": patch_core_we,
        "claimed": False,
    },
}


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise ValueError("patch text found %d times: %r" % (text.count(old), old.strip()))
    return text.replace(old, new)


def mutant_row(rows, change):
    for row in rows:
        if row["change"] == change:
            return row
    return None


# PROOF RUNS

def write_sby(work, scope, dropped):
    harness = scope["harness"]
    for name in dropped:
        marker = "    // ASSUMPTION %s\n" % name
        if marker not in harness:
            raise ValueError("no assumption named %s in this scope" % name)
        start = harness.index(marker) + len(marker)
        end = harness.index("    //", start) if "    //" in harness[start:] else harness.index("    if (started) assert")
        harness = harness[:start] + harness[end:]
    with open(os.path.join(work, "harness.v"), "w") as out:
        out.write(harness)
    tops = " ".join("--top %s" % top for top in [scope["top"], scope["top"] + "_mutant"] + scope["extra_tops"])
    files = scope["files"] + ["mutant.sv", "harness.v"]
    with open(os.path.join(work, "proof.sby"), "w") as out:
        out.write("[options]\nmode prove\nmulticlock on\ntimeout %d\n\n" % TIMEOUT_S)
        out.write("[engines]\nabc pdr\n\n")
        out.write("[script]\nread_slang %s %s\n" % (" ".join(scope["files"] + ["mutant.sv"]), tops))
        out.write("read_verilog -formal harness.v\nprep -top proof\n\n")
        out.write("[files]\n%s\n" % "\n".join(files))


def run_sby(work, scope, dropped):
    write_sby(work, scope, dropped)
    shutil.rmtree(os.path.join(work, "proof"), ignore_errors=True)
    with open(os.path.join(work, "proof.out"), "w") as log:
        code = subprocess.call(["sby", "-f", "proof.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                               env=dict(os.environ, TMPDIR="/tmp"))
    text = open(os.path.join(work, "proof.out")).read()
    detail = [line.split("] ", 1)[-1] for line in text.splitlines() if "summary:" in line or "DONE" in line]
    return code == 0 and "DONE (PASS" in text, detail[-4:]


def run_equiv(work, scope):
    top = scope["top"]
    script = ("read_slang %s --top %s --top %s_mutant\nproc\nasync2sync\nopt_clean\n"
              "equiv_make %s %s_mutant equiv\nhierarchy -top equiv\n"
              "equiv_simple -seq 2\nequiv_induct -seq 2\nequiv_status -assert\n"
              % (" ".join(scope["files"] + ["mutant.sv"]), top, top, top, top))
    with open(os.path.join(work, "proof.ys"), "w") as out:
        out.write(script)
    try:
        result = subprocess.run(["yosys", "-l", "proof.log", "proof.ys"], cwd=work, capture_output=True,
                                text=True, timeout=TIMEOUT_S, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        return False, ["timed out after %d s" % TIMEOUT_S]
    lines = [line.strip() for line in open(os.path.join(work, "proof.log"))
             if "are proven" in line or "Unproven $equiv" in line or "ERROR" in line]
    return result.returncode == 0, lines[:8]


def prove(name, mutant, rows, build, dropped):
    scope = SCOPES[mutant["scope"]]
    row = mutant_row(rows, mutant["change"])
    print("mutant %s: %s" % (name, mutant["change"]))
    if row is None:
        print("  FAIL: change not in the mutant list")
        return False
    print("  number %s, verdict in the list: %s" % (row["number"], row["verdict"]))
    print("  scope: %s" % scope["text"])
    for key, text in scope["assumptions"].items():
        print("  assumption %s: %s%s" % (key, text, " (DROPPED)" if key in dropped else ""))
    if not scope["assumptions"]:
        print("  assumptions: none")

    work = os.path.join(build, "_without_".join([name] + dropped))
    os.makedirs(work, exist_ok=True)
    for file in scope["files"]:
        if file == "sg13g2_slgcp_1.v":
            with open(os.path.join(work, file), "w") as out:
                out.write(CLOCK_GATE_MODEL)
        else:
            shutil.copy(os.path.join(RTL, file), work)
    source = open(os.path.join(RTL, scope["files"][-1])).read()
    try:
        changed = mutant["patch"](source)
    except ValueError as error:
        print("  FAIL: %s" % error)
        return False
    changed = replace_once(changed, "module %s" % scope["top"], "module %s_mutant" % scope["top"])
    with open(os.path.join(work, "mutant.sv"), "w") as out:
        out.write(changed)

    began = time.time()
    if scope["method"] == "sby":
        passed, detail = run_sby(work, scope, dropped)
    else:
        passed, detail = run_equiv(work, scope)
    for line in detail:
        print("  %s" % line)
    print("  %s: outputs %s in %.0f s (%s)" % ("PASS" if passed else "FAIL",
          "proved equal" if passed else "not proved equal", time.time() - began, work))
    return passed


def main():
    global RTL
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants to prove; default: the claimed equivalent ones")
    parser.add_argument("--mutants", required=True, help="mutants.csv of the sign-off mutant run")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("--drop", action="append", default=[], help="leave out one named assumption")
    parser.add_argument("--rtl", default=RTL, help="folder of the release's RTL")
    args = parser.parse_args()
    RTL = os.path.abspath(args.rtl)
    if not os.path.isdir(RTL):
        print("FAIL: no RTL folder %s" % RTL)
        return 1

    names = args.names or [name for name, mutant in MUTANTS.items() if mutant["claimed"]]
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        print("FAIL: unknown mutant %s" % ", ".join(unknown))
        return 1
    with open(args.mutants) as handle:
        rows = list(csv.DictReader(handle))
    print("mutant list: %s" % args.mutants)

    failed = [name for name in names if not prove(name, MUTANTS[name], rows, args.build, args.drop)]
    if failed:
        print("MUTANT PROOFS FAIL: %s" % ", ".join(failed))
        return 1
    print("MUTANT PROOFS PASS: %s" % ", ".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
