include = ["signoff/rdc_top.limits.toml", "signoff/rdc_top.common.toml"]
design = "designs/rdc_top.json"

[files]
synth = "build/rdc_top/synth.v"
def = "build/rdc_top/final.def"
gds = "build/rdc_top/final.gds"

# Release 1.2's targets (specification, "Release 1.2"): release 1.0's top
# cell area and power on the workload, now with release 1.1's read port, and
# the read port's rate, which the overflow run prints.
[[goal]]
figure = "cell_area_um2"
max = 262353

[[goal]]
figure = "power_mw"
max = 95.33

[[goal]]
figure = "bench_read_words_per_cycle"
min = 0.99
