source flow/common.tcl
rdc::begin handoff
rdc::load_corners $rdc::build/6_final.odb $cfg(corners)
set ::clock_tree_built 1
rdc::read_modes func
rdc::stop_on_failures

# ------------------------------------------------------------------ netlists and DEF
write_verilog $rdc::build/$rdc::design.v
write_verilog -include_pwr_gnd $rdc::build/$rdc::design.pg.v
write_def $rdc::build/$rdc::design.def
rdc::log "wrote $rdc::design.v, $rdc::design.pg.v and $rdc::design.def"

# ------------------------------------------------------------------ parasitics
# The flow's extraction: the kit's rules once (nominal), the capacitance then
# scaled for the slow and fast scenes. Each file is read back into its scene.
rdc::read_extracted
foreach line [rdc::scene_slacks] { rdc::log $line }
rdc::stop_on_failures
rdc::log "wrote [join [lsort [glob $rdc::build/handoff.*.spef]] {, }]"
