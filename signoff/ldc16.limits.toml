kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # ceiling: twice the planned 33,000 placed instances at 16 containers

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the load, so 1.6% at the load itself

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 8.138                  # 122.88 MHz
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "mbist"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_core", "clk_reg", "tck"]
modes = ["shift", "capture"]
period_ns = 40.0                   # scan at 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORTS
# West streams and transmit strobes, east streams: absolute budgets in every mode.
[[timing.port]]
name = ["rx*", "txhf*"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["cmb*"]
modes = ["func", "mbist", "shift", "capture"]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20.0                     # the combiner is farther

# Register port, TAP and scan pins: 40% of their clock's period.
[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["tms", "tdi", "tdo*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Clocks and resets
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# GOALS
# One word per port per cycle, continuous, from the workload run's FIGURE line.
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# Fixed latency from the west pins to the east pins beyond the programmed delay.
[[goal]]
figure = "bench_latency_cycles"
max = 12.0

# Outline of the sixteen-container derivative: a rectangle about 1.6:1 wide at 52% utilization. With
# about 0.97 mm2 of placed cells beside the twelve macros' 1.407 mm2, 52% needs a core of about 4.57 mm2,
# and the supply ring's margins bring the die to about 5.05 mm2. Utilization itself is measured by the
# project's own check of the core.
[[goal]]
figure = "die_area_um2"
max = 5200000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.57
max = 1.63
