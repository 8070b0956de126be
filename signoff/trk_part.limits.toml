# Limits of the partition, trk_part, from the specification of the
# tracking correlator array. It is hardened once and placed four times
# in trk_top. Locked: the implementation follows them.
kind = "block"
kit = "ihp-sg13g2"
# Planned size 26,000 cells with four lanes. The ceiling is twice the estimate.
cells = 52000

[limits]
# 2% static drop per rail at 1.25 times the heavier load is 1.6% at the
# measured load. Of that, 0.4% is the partition's and 1.2% the top grid's.
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The partition has one clock. Uncertainty is [hold, setup] = [50 ps, 240 ps].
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
name = "*"
uncertainty_ns = [0.05, 0.24]

# Outline, at RTL freeze: the partition at its 62% utilization, as placed
# four times in the L. It may shrink, never grow.
[[goal]]
figure = "die_area_um2"
max = 1463300
