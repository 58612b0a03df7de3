include = ["signoff/rdc_channel_fast.limits.toml", "signoff/rdc_channel.common.toml"]
design = "designs/rdc_channel_fast.json"

# the routed layout before the hold stage is read with -D layout=5_2_route
[vars]
layout = "final"

[files]
synth = "build/rdc_channel_fast/synth.v"
def = "build/rdc_channel_fast/$layout.def"
gds = "build/rdc_channel_fast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdc_channel_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_channel_fast.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rdc_channel_fast.capture.sdc"]

# Both grades share one footprint: release 1.3's ports, pins, pin order and
# outline.
[frozen]
start = "build/rdc_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 128 MHz grade is a second implementation of release 1.3's partition in its footprint"

# Release 1.4's hold target (specification, "Release 1.4").
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# PORT BUDGETS
# The top's own sclk paths at the grade's 7.8125 ns: release 1.3's budgets
# scaled by 7.8125 / 8.68, as the grade's constraints take them.

[[timing.port]]
name = "on_tape"
modes = ["func"]
input_ns = [0.0, 3.15]

[[timing.port]]
name = "sclk_rst_n"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 3.6]
