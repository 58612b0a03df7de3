include = ["signoff/rdc_channel.limits.toml", "signoff/rdc_channel.common.toml"]
design = "designs/rdc_channel.json"

# the routed layout before the hold stage is read with -D layout=5_2_route
[vars]
layout = "final"

[files]
synth = "build/rdc_channel/synth.v"
def = "build/rdc_channel/$layout.def"
gds = "build/rdc_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_channel.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rdc_channel.capture.sdc"]

# Release 1.3's hold target (specification, "Release 1.3").
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# PORT BUDGETS
# The top's own sclk paths at release 1.3's 8.68 ns.

[[timing.port]]
name = "on_tape"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "sclk_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 4.0]
