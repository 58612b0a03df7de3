include = ["signoff/rdc_top.limits.toml", "signoff/rdc_top.common.toml"]
design = "designs/rdc_top.json"

[files]
synth = "build/rdc_top/synth.v"
def = "build/rdc_top/final.def"
gds = "build/rdc_top/final.gds"
