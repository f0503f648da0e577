# The block is well over 10,000 cells, so its DRC runs the kit's main rules as a release does.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# POWER
# The workload run's throughput window, in which every container of every port is open and carries
# traffic; the set-up before it is left out.
[power]
workload = "test=workload"
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldc_func.sdc"]

# Each configuration gives its mbist SDC: releases 1.2 and 1.3 keep the one they were signed off with.
[[mode]]
name = "mbist"
sdc = ["$mbist_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldc_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is 28 bits (RING_TARGET), so the top four write data bits have no register behind them"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_regif.core_ack", "u_regif.req_level", "u_tap.mbist_run"]
reason = "MBIST done into tck, the register acknowledge into clk_reg, the register request and MBIST run into clk_core, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regif.hold_we", "u_regif.hold_wdata", "u_regif.hold_addr"]
reason = "held in clk_reg while the request is high and taken into clk_core only when the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regif.reg_rdata"]
reason = "held in clk_core while the acknowledge is high and taken into clk_reg when the synchronised acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_port[*].u_lane.u_dbuf.u_bank0.u_collar.fail", "u_port[*].u_lane.u_dbuf.u_bank0.u_collar.fail_addr", "u_port[*].u_lane.u_dbuf.u_bank1.u_collar.fail", "u_port[*].u_lane.u_dbuf.u_bank1.u_collar.fail_addr", "u_port[*].u_lane.u_hitless.u_map.u_collar.fail", "u_port[*].u_lane.u_hitless.u_map.u_collar.fail_addr"]
to = ["u_tap.dr_shift"]
reason = "MBIST results are stable once done is set, and the TAP captures them only while the synchronised done is high"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_reg_n", "trst_n"]
reason = "in test mode the reset synchronisers are bypassed so that the tester controls every reset from its pin, and the resets are held inactive through each capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 resets the TAP asynchronously from trst_n; the TAP leaves Test-Logic-Reset only on a tck edge with tms low, well after the release"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["trst_n"]
to = ["u_rst_tck.rst_stage1", "u_rst_tck.rst_stage2"]
reason = "asynchronous assertion, release through two tck flops"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_reg_n"]
to = ["u_rst_reg.rst_stage1", "u_rst_reg.rst_stage2"]
reason = "asynchronous assertion, release through two clk_reg flops"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_core_n"]
to = ["u_regif.u_rst_core_reg.rst_stage1", "u_regif.u_rst_core_reg.rst_stage2", "u_rst_core.rst_stage1", "u_rst_core.rst_stage2"]
reason = "asynchronous assertion, release through two flops in clk_core, and in clk_reg for the acknowledge that the core reset clears"
