#!/usr/bin/env python3
import argparse
import csv
import json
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

RECEIVE_STAMP_HARNESS = """
module proof (
  input clk, input rst_n, input test_enable, input [31:0] cycle_count,
  input [15:0] rx_data, input [1:0] rx_k, input [4:0] rx_comma, input [5:0] rx_phase, input [3:0] rx_fill,
  input txhf, input mbist_active, input lock_losses_clear
);
  wire [50:0] original;
  wire [50:0] mutant;
  wire [47:0] original_held;   // meas_found, meas_delta, meas_comma, meas_phase, meas_fill
  wire [47:0] mutant_held;

  ldc_front_end u_original (.clk(clk), .rst_n(rst_n), .test_enable(test_enable), .cycle_count(cycle_count),
    .rx_data(rx_data), .rx_k(rx_k), .rx_comma(rx_comma), .rx_phase(rx_phase), .rx_fill(rx_fill),
    .txhf(txhf), .mbist_active(mbist_active), .lock_losses_clear(lock_losses_clear),
    .word_data(original[15:0]), .word_position(original[30:16]), .locked(original[31]),
    .filled(original[32]), .tx_synced(original[33]), .lock_losses(original[41:34]),
    .rx_hfn(original[49:42]), .meas_valid(original[50]),
    .meas_found(original_held[0]), .meas_delta(original_held[32:1]), .meas_comma(original_held[37:33]),
    .meas_phase(original_held[43:38]), .meas_fill(original_held[47:44]));
  ldc_front_end_mutant u_mutant (.clk(clk), .rst_n(rst_n), .test_enable(test_enable), .cycle_count(cycle_count),
    .rx_data(rx_data), .rx_k(rx_k), .rx_comma(rx_comma), .rx_phase(rx_phase), .rx_fill(rx_fill),
    .txhf(txhf), .mbist_active(mbist_active), .lock_losses_clear(lock_losses_clear),
    .word_data(mutant[15:0]), .word_position(mutant[30:16]), .locked(mutant[31]),
    .filled(mutant[32]), .tx_synced(mutant[33]), .lock_losses(mutant[41:34]),
    .rx_hfn(mutant[49:42]), .meas_valid(mutant[50]),
    .meas_found(mutant_held[0]), .meas_delta(mutant_held[32:1]), .meas_comma(mutant_held[37:33]),
    .meas_phase(mutant_held[43:38]), .meas_fill(mutant_held[47:44]));

  // Internal signals, driven by the script
  (* keep *) wire [STATE_MSB:0] original_state;
  (* keep *) wire [STATE_MSB:0] mutant_state;
  (* keep *) wire [31:0] original_rx_time;
  (* keep *) wire [31:0] mutant_rx_time;
  (* keep *) wire original_candidate;
  (* keep *) wire original_hfn_strobe;
  (* keep *) wire original_pair_strobe;

  reg started = 0;
  reg held_read;

  always @($global_clock) started <= 1;

  always @* begin
    if (!started) assume(!rst_n);
    held_read = 1;
    // ASSUMPTION held_reader
    held_read = original[31] && original[50];
    if (started) assert(original == mutant && (!held_read || original_held == mutant_held));
    // LEMMAS
    if (started) assert(original_state == mutant_state);
    if (started) assert(!original[31] || original_rx_time == mutant_rx_time
      && original_held[47:33] == mutant_held[47:33]);
    if (started) assert(!original_hfn_strobe || original_rx_time == mutant_rx_time
      && (original[31] || original_candidate));
    if (started) assert(!original_pair_strobe || original_rx_time == mutant_rx_time);
    if (started) assert(!original[50] || original_held[32:0] == mutant_held[32:0]);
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
    "receive stamp": {
        "files": ["ldc_pkg.sv", "ldc_clock_gate.sv", "sg13g2_slgcp_1.v", "ldc_front_end.sv"],
        "top": "ldc_front_end",
        "extra_tops": [],
        "method": "sby",
        "harness": RECEIVE_STAMP_HARNESS,
        # PDR did not converge on the two copies in 900 s. The lemmas make the miter inductive, so
        # k-induction proves it, over 8 steps where 4 were enough. A lemma is proved, never assumed.
        "engine": "smtbmc yices",
        "depth": 8,
        "cone": ["rx_time", "meas_comma", "meas_phase", "meas_fill", "meas_delta", "meas_found"],
        "probes": {"original_rx_time": "u_original.rx_time", "mutant_rx_time": "u_mutant.rx_time",
                   "original_candidate": "u_original.candidate",
                   "original_hfn_strobe": "u_original.hfn_strobe",
                   "original_pair_strobe": "u_original.pair_strobe"},
        "text": "ldc_front_end with its clock gates (the kit cell by its function), every input free, the "
                "clock and the reset modelled on a global step; every output compared at every step except "
                "meas_found, meas_delta, meas_comma, meas_phase and meas_fill; k-induction over 8 steps with "
                "five lemmas, each proved: the registers outside the stamp's cone are equal in both copies, "
                "locked gives equal stamps, hfn_strobe gives an equal rx_time and locked or candidate, "
                "pair_strobe gives an equal rx_time, and meas_valid gives equal meas_delta and meas_found",
        "assumptions": {
            "start": "both copies start with rst_n low at the first step (same reset)",
            "held_reader": "the five measurement outputs are compared only while locked and meas_valid are "
                           "both high, because their only reader, ldc_delay_calc's held registers, loads "
                           "them through a clock gate enabled by locked && meas_valid of the port; in scan "
                           "shift, where test_enable opens that gate, the held registers take scan data",
        },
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


def patch_rx_stamp(text):
    return replace_once(text, "  assign rx_stamp = is_comma && hyperframe_start && (locked || candidate);\n",
                        "  assign rx_stamp = is_comma && hyperframe_start && 1'b1;\n")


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
    "rx_stamp_2_0": {
        "change": "rtl/ldc_front_end.sv:155: 'locked || candidate' stuck at 1 in 'is_comma && hyperframe_start "
                  "&& (locked || candidate)', in the logic of u_port[1].u_lane.u_front.rx_stamp",
        "scope": "receive stamp",
        "patch": patch_rx_stamp,
        "claimed": False,
    },
}


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise ValueError("patch text found %d times: %r" % (text.count(old), old.strip()))
    return text.replace(old, new)


def same_change(listed, wanted):
    # The list names a file by the path that the sign-off read it from, which for a patched copy lies in
    # the build folder, so the folders are left out of the comparison.
    strip = lambda text: re.sub(r"^\S*/(ldc_\w+\.sv:)", r"\1", text)
    return strip(listed) == strip(wanted)


def mutant_row(rows, change):
    for row in rows:
        if same_change(row["change"], change):
            return row
    return None


# PROOF RUNS

def state_registers(work, scope):
    # Registers of one copy by name. Latches are left out because a latch keeps its start value while the
    # clock stays high, and so is the cone, where the copies differ.
    sources = " ".join(scope["files"])
    subprocess.run(["yosys", "-q", "-p", "read_slang %s --top %s; proc; opt_clean; write_json state.json"
                    % (sources, scope["top"])], cwd=work, check=True, capture_output=True,
                   env=dict(os.environ, TMPDIR="/tmp"))
    module = json.load(open(os.path.join(work, "state.json")))["modules"][scope["top"]]
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            names.setdefault(tuple(net["bits"]), []).append(name)
    registers = []
    for cell in module["cells"].values():
        if cell["type"] in ("$dlatch", "$adlatch"):
            continue
        if "Q" not in cell["connections"]:
            continue
        bits = tuple(cell["connections"]["Q"])
        found = sorted(names.get(bits, []))
        if not found:
            raise ValueError("register without a name in %s" % scope["top"])
        if not set(found) & set(scope["cone"]):
            registers.append((found[0], len(bits)))
    return sorted(registers)


def write_sby(work, scope, dropped):
    harness = scope["harness"]
    for name in dropped:
        marker = "    // ASSUMPTION %s\n" % name
        if marker not in harness:
            raise ValueError("no assumption named %s in this scope" % name)
        start = harness.index(marker) + len(marker)
        ends = [harness.find(pattern, start) for pattern in ("\n    //", "\n    if (started) assert")]
        end = min(index for index in ends if index >= 0) + 1
        harness = harness[:start] + harness[end:]

    connections = []
    if "cone" in scope:
        low = 0
        for name, width in state_registers(work, scope):
            for copy in ("original", "mutant"):
                connections.append("connect -set %s_state[%d:%d] u_%s.%s" % (copy, low + width - 1, low, copy, name))
            low += width
        harness = harness.replace("STATE_MSB", str(low - 1))
        connections += ["connect -set %s %s" % item for item in scope["probes"].items()]
    with open(os.path.join(work, "harness.v"), "w") as out:
        out.write(harness)

    tops = " ".join("--top %s" % top for top in [scope["top"], scope["top"] + "_mutant"] + scope["extra_tops"])
    files = scope["files"] + ["mutant.sv", "harness.v"]
    with open(os.path.join(work, "proof.sby"), "w") as out:
        out.write("[options]\nmode prove\nmulticlock on\ntimeout %d\n" % TIMEOUT_S)
        out.write("depth %d\n\n" % scope["depth"] if "depth" in scope else "\n")
        out.write("[engines]\n%s\n\n" % scope.get("engine", "abc pdr"))
        out.write("[script]\nread_slang %s %s\n" % (" ".join(scope["files"] + ["mutant.sv"]), tops))
        out.write("read_verilog -formal harness.v\n")
        if connections:
            out.write("hierarchy -top proof\nproc\nflatten\ncd proof\n%s\ncd ..\n" % "\n".join(connections))
        out.write("prep -top proof\n\n")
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
    try:
        for file in scope["files"]:
            if file == "sg13g2_slgcp_1.v":
                with open(os.path.join(work, file), "w") as out:
                    out.write(CLOCK_GATE_MODEL)
            else:
                shutil.copy(os.path.join(RTL, file), work)
        source = open(os.path.join(RTL, scope["files"][-1])).read()
        changed = mutant["patch"](source)
    except (ValueError, OSError) as error:
        print("  FAIL: %s" % error)
        return False
    changed = replace_once(changed, "module %s" % scope["top"], "module %s_mutant" % scope["top"])
    with open(os.path.join(work, "mutant.sv"), "w") as out:
        out.write(changed)

    began = time.time()
    try:
        if scope["method"] == "sby":
            passed, detail = run_sby(work, scope, dropped)
        else:
            passed, detail = run_equiv(work, scope)
    except (ValueError, KeyError, OSError, subprocess.CalledProcessError) as error:
        print("  FAIL: the proof could not be set up: %s" % error)
        return False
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
    if not os.path.isfile(args.mutants):
        print("FAIL: no mutant list %s" % args.mutants)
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
