# ------------------------------------------------------------------ every stage
# The 128 MHz grade of the top: release 1.3's settings, with the grade's
# constraints and the grade's partition.
source flow/rdc_top.tcl
set cfg(module)      rdc_top
set cfg(sdc_func)    constraints/rdc_top_fast.func.sdc
set cfg(sdc_shift)   constraints/rdc_top_fast.shift.sdc
set cfg(sdc_capture) constraints/rdc_top_fast.capture.sdc
set cfg(macro_lefs) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$cfg(sram).lef \
                         build/rdc_channel_fast/rdc_channel_fast.lef]
set cfg(macro_libs) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$cfg(sram)_slow_1p08V_125C.lib \
                         build/rdc_channel_fast/rdc_channel_fast_slow_1p08V_125C.lib]
