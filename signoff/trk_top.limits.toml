# Limits of the top level, trk_top, from the specification of the
# tracking correlator array. Locked: the implementation follows them.
kind = "block"
kit = "ihp-sg13g2"
# Planned size 27,000 cells (top level only; the four partitions are
# hardened blocks). The ceiling is twice the estimate.
cells = 54000

[limits]
# 2% static drop per rail at 1.25 times the heavier load is 1.6% at the
# measured load. Of that, 1.2% is the top grid's and 0.4% the partition's.
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks. Uncertainty is [hold, setup] = [50 ps, 240 ps] everywhere.
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "aclk"
modes = ["func", "capture", "mbist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.24]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "dump_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = ["tap_tms", "tap_tdi"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tap_tdo"
modes = ["func", "mbist"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Throughput: one replay pass of 8,192 snapshot samples re-correlates one
# channel in each partition (four channels) in 8,192 cycles.
[[goal]]
figure = "bench_replay_cycles"
max = 8192

# Memory test: all 16 SRAMs pass within 40,000 core cycles.
[[goal]]
figure = "bench_mbist_cycles"
max = 40000

# Outline, at RTL freeze: the L, SRAMs included, within 7.0 mm2. With the
# notch at 15% of the bounding box, the box is at most 7.0 / 0.85 mm2. The
# L's own area, notch share and aspect are the project's own measure.
[[goal]]
figure = "die_area_um2"
max = 8235300
