include = ["signoff/rdc_top.limits.toml", "signoff/rdc_top.common.toml"]
design = "designs/rdc_top.json"

# the routed layout before the hold stage is read with -D layout=5_2_route
[vars]
layout = "final"

[files]
synth = "build/rdc_top/synth.v"
def = "build/rdc_top/$layout.def"
gds = "build/rdc_top/final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.read_hold"]
reason = "CTRL.read_hold, an rclk register, reaches the read port through the block's two-stage synchronizer (rdc_sync) in dclk"

# The top's targets (specification, "Release 1.6", "Targets"): release
# 1.3's power goal on the workload, the read port's rate, and hold at
# sign-off with the margin that flat timing reads less.
[[goal]]
figure = "power_mw"
max = 95.33

[[goal]]
figure = "bench_read_words_per_cycle"
min = 0.99

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# MODES, SRAM AND PARTITION

[[mode]]
name = "func"
sdc = ["constraints/rdc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rdc_top.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rdc_channel"
lef = "build/rdc_channel/rdc_channel.lef"
gds = "build/rdc_channel/final.gds"
lib = { slow = "build/rdc_channel/rdc_channel_slow_1p08V_125C.lib", typical = "build/rdc_channel/rdc_channel_typ_1p20V_25C.lib", fast = "build/rdc_channel/rdc_channel_fast_1p32V_m40C.lib" }
