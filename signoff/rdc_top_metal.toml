include = ["signoff/rdc_top.limits.toml", "signoff/rdc_top.common.toml"]
design = "designs/rdc_top_metal.json"

# Release 1.3.1: CTRL.read_hold wired from spare cells into release 1.3's
# routed top. The reference netlist is the patched RTL synthesized again.
[files]
synth = "build/rdc_top_metal/synth.v"
def = "build/rdc_top_metal/final.def"
gds = "build/rdc_top_metal/final.gds"

[frozen]
start = "build/rdc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Metal5", "TopMetal1", "TopMetal2"]
reason = "a metal-only change: spare cells rewired on Metal1 to Metal4, with Metal5 and the layers above it held"

[[crossing]]
scheme = "synchroniser"
from = ["eco_read_hold_master"]
reason = "CTRL.read_hold, an rclk register, reaches the read port through a two-stage dclk synchronizer of spare flip-flops on one ungated leaf"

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
