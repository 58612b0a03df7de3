include = ["signoff/rdc_top_1k.limits.toml", "signoff/rdc_top.common.toml"]
design = "designs/rdc_top_1k.json"

# the routed layout before the hold stage is read with -D layout=5_2_route
[vars]
layout = "final"

[files]
synth = "build/rdc_top_1k/synth.v"
def = "build/rdc_top_1k/$layout.def"
gds = "build/rdc_top_1k/final.gds"

# The derivative keeps release 1.3's interface: its ports, and the pins in
# release 1.3's order on every edge. Its outline is derived again, so the
# pins' places are not kept here; the floorplan check holds the west and east
# pins at release 1.3's heights.
# The start is release 1.3's final DEF reduced to its header, die and pins
# (scripts/def_interface.py), which reads without release 1.3's SRAM views.
[frozen]
start = "build/rdc_top_1k/released_interface.def"
keep = ["ports", "pin_order"]
reason = "the derivative rdc_top_1k is release 1.3.1's interface around four 1024x32 SRAMs on an outline derived again"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.read_hold"]
reason = "CTRL.read_hold, an rclk register, reaches the read port through the block's two-stage synchronizer (rdc_sync) in dclk"

# Release 1.5's targets (specification, "Release 1.5"): release 1.3.1's power
# goal with the larger SRAMs' access energy at the typical corner and the
# spread of a new top's builds, the read port's rate, and hold at sign-off.
[[goal]]
figure = "power_mw"
max = 96.8

[[goal]]
figure = "bench_read_words_per_cycle"
min = 0.99

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# MODES, SRAM AND PARTITION

[[mode]]
name = "func"
sdc = ["constraints/rdc_top_1k.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_top_1k.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rdc_top_1k.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# release 1.3's partition as built, under its own level's name
[[macro]]
name = "rdc_channel"
lef = "build/rdc_channel/rdc_channel.lef"
gds = "build/rdc_channel/final.gds"
lib = { slow = "build/rdc_channel/rdc_channel_slow_1p08V_125C.lib", typical = "build/rdc_channel/rdc_channel_typ_1p20V_25C.lib", fast = "build/rdc_channel/rdc_channel_fast_1p32V_m40C.lib" }
