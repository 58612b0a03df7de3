include = ["signoff/rdc_top_fast.limits.toml", "signoff/rdc_top.common.toml"]
design = "designs/rdc_top_fast.json"

# the routed layout before the hold stage is read with -D layout=5_2_route
[vars]
layout = "final"

[files]
synth = "build/rdc_top_fast/synth.v"
def = "build/rdc_top_fast/$layout.def"
gds = "build/rdc_top_fast/final.gds"

# Both grades share one footprint: release 1.3's ports, pins, pin order and
# outline.
[frozen]
start = "build/rdc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 128 MHz grade is a second implementation of release 1.3.1 in release 1.3's footprint"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.read_hold"]
reason = "CTRL.read_hold, an rclk register, reaches the read port through the block's two-stage synchronizer (rdc_sync) in dclk"

# Release 1.4's targets (specification, "Release 1.4"): release 1.3's power
# per sample at 128 MHz with the spread of its rebuilds, the read port's rate,
# and hold at sign-off.
[[goal]]
figure = "power_mw"
max = 107.1

[[goal]]
figure = "bench_read_words_per_cycle"
min = 0.99

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# MODES, SRAM AND PARTITION

[[mode]]
name = "func"
sdc = ["constraints/rdc_top_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_top_fast.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rdc_top_fast.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rdc_channel"
lef = "build/rdc_channel_fast/rdc_channel_fast.lef"
gds = "build/rdc_channel_fast/final.gds"
# the grade's partition signs off under its own level's name
report = "build/signoff/rdc_channel_fast/report.json"
lib = { slow = "build/rdc_channel_fast/rdc_channel_fast_slow_1p08V_125C.lib", typical = "build/rdc_channel_fast/rdc_channel_fast_typ_1p20V_25C.lib", fast = "build/rdc_channel_fast/rdc_channel_fast_fast_1p32V_m40C.lib" }
