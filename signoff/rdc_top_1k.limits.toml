kind = "block"
kit = "ihp-sg13g2"
# a ceiling, twice the estimate of 12,000 cells
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "dclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# capture: tck in place of every clock, test_mode at 1, scan_en free on its
# tck budget
[[timing.clock]]
name = "tck"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "sample*"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "head_switch"
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_buffer_bits_per_cycle"
min = 4.0

# The derivative's outline, derived again at 52% starting utilization of the
# free core around the four partitions at their released outline and four
# 1024x32 SRAMs: about 2,840 to 2,900 by 1,433 um (2:1), 4.07 to 4.15 mm2.
# The ceiling lies below release 1.3's outline of 4.33 mm2.
[[goal]]
figure = "die_area_um2"
max = 4200000
