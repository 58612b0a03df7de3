kind = "block"
kit = "ihp-sg13g2"
# a ceiling, twice the estimate of 17,000 cells
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

# sclk of the 128 MHz grade
[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.235]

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

# The 115.2 MHz grade's outline, kept so that both grades share one
# footprint: at 58% starting utilization, 316,607 um2 of synthesized cells
# with scan flip-flops need a core of 545,900 um2, about 1,709 by 330 um as
# a die.
[[goal]]
figure = "die_area_um2"
max = 575000
