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

# ------------------------------------------------------------------ trees
# Here both middle partitions' regions arrive early and take pads, as well as
# their enable leaves: twenty pads at the middle channel's two free rows,
# beside the gates and the spare cells. Put on top of each other and left to
# legalization, they were strung up to 320 um along the channel, and those
# two regions arrived 0.42 and 0.20 ns after the others on extracted wires
# (sclk skew 0.817 ns with the derate, release 1.6). Each pad now goes to
# the nearest free site as it is tried.
set cfg(pad_free_sites) 1
# The burst controller's and packers' registers that stand in the west
# channels hang on long branches of the ungated and write trees. The tree
# builder's cells there take a larger size where their loads see a slower
# slew than this (ns) at the placement's estimate, which read 0.18 ns
# where extraction read 0.32 ns.
set cfg(tree_slew_limit) 0.10
# Before that, each of the write tree's cells that stands farther than this
# (um) from the centre of its loads moves to the free site nearest it.
set cfg(tree_cells_to_loads) 20.0
