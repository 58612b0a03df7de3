# ---------------------------------------------------------------- derivative
# The derivative rdc_top_1k: release 1.3's top constraints, whose ports,
# clocks and budgets it keeps.
source [file join [file dirname [info script]] rdc_top.capture.sdc]
