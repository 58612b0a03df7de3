source flow/common.tcl
set corner $::env(RDC_CORNER)
rdc::begin views_$corner
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output, which hides hold misses at the level above.
rdc::load_corners $rdc::build/6_final.odb [list $corner]
set ::clock_tree_built 1
# The view would count the clock port's driving cell into every arc.
set ::rdc_no_driving_cell 1
rdc::read_modes $cfg(modes)
rdc::read_extracted
foreach line [rdc::scene_slacks] { rdc::log $line }
rdc::stop_on_failures

# ------------------------------------------------------------------ a view of each mode
# The functional view keeps the level's own name; another mode's carries it.
set corner_name [dict get $kit::corner_names $corner]
foreach mode $cfg(modes) {
    set name [expr {$mode eq "func" ? "${rdc::design}_$corner_name" : "${rdc::design}_${mode}_$corner_name"}]
    write_timing_model -scene ${mode}_$corner -library_name $name $rdc::build/$name.lib.tmp
    file rename -force $rdc::build/$name.lib.tmp $rdc::build/$name.lib
    rdc::log "wrote $rdc::build/$name.lib ($mode)"
}

# the abstract: layers in use blocked whole, the pins open
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $rdc::build/$rdc::design.lef.tmp
    file rename -force $rdc::build/$rdc::design.lef.tmp $rdc::build/$rdc::design.lef
    rdc::log "wrote $rdc::build/$rdc::design.lef"
}
file delete {*}[glob -nocomplain $rdc::build/$rdc::stage.*.spef]
