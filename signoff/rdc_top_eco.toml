include = ["signoff/rdc_top.limits.toml", "signoff/rdc_top.common.toml", "signoff/rdc_top_eco.frozen.toml"]
design = "designs/rdc_top_eco.json"

[files]
synth = "build/rdc_top_eco/synth.v"
def = "build/rdc_top_eco/final.def"
gds = "build/rdc_top_eco/final.gds"

# The read port at one word per dclk cycle, patched into the released top's
# routed layout before fill.
[frozen]
start = "build/rdc_top/5_2_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch adds cells named eco_ and removes the skid buffer's registers and the logic that only they and the old cones read"

[[goal]]
figure = "bench_read_words_per_cycle"
min = 0.99
