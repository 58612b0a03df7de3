# ---------------------------------------------------------------- grade
# The 128 MHz grade: the level's constraints with the grade's sclk.
source [file join [file dirname [info script]] sclk_fast.sdc]
source [file join [file dirname [info script]] rdc_top.capture.sdc]
