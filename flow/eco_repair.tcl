source flow/common.tcl
rdc::begin 5_4_repair
rdc::load_corners $rdc::build/5_3_patch.odb $cfg(corners)
set ::clock_tree_built 1
source flow/trunk_lib.tcl
source flow/eco_lib.tcl
source flow/rdc_top_eco.tcl
set block [rdc::block]
set prefix $cfg(eco_prefix)
free_rows

# ------------------------------------------------------------------ extracted timing
# The scenes get the patched layout's extracted wires before the SDC is read,
# as after the released route, since the port budgets take their reference
# at the clock's mean arrival.
foreach mode $cfg(modes) {
    set_mode $mode
    foreach corner $rdc::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [kit::corner_libs $corner]
    }
}
rdc::read_extracted
rdc::read_modes $cfg(modes)
foreach line [rdc::scene_slacks] { rdc::log "extracted: $line" }

set setup_misses {}
set hold_misses {}
foreach scene [get_scenes] {
    set name [$scene name]
    if {[worst_slack -max -scene $name] < $cfg(eco_setup_margin)} { lappend setup_misses $name }
    if {[worst_slack -min -scene $name] < $cfg(route_hold_floor)} { lappend hold_misses $name }
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
rdc::log "repair: setup in [expr {[llength $setup_misses] ? [join $setup_misses {, }] : "none"}],\
 hold in [expr {[llength $hold_misses] ? [join $hold_misses {, }] : "none"}], $electrical electrical limits broken"

# ------------------------------------------------------------------ repair
# The start cells of the released layout keep their masters and places:
# repairs add buffers and resize new cells only.
set start_cells {}
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} {
        dict set start_cells [$inst getName] [list [master_of $inst] {*}[$inst getLocation]]
    }
}
set before [net_pins]
global_route -start_incremental
set locked [lock_start_cells $start_cells]
set held [hold_start all $start_cells]
if {[llength $setup_misses]} { repair_timing -setup -setup_margin $cfg(eco_setup_margin) }
if {[llength $hold_misses]} { repair_timing -hold -hold_margin $cfg(route_hold_margin) }
repair_design_with_scan_enable
release $held
unlock $locked
rdc::log "[name_new_cells $start_cells $prefix] repair cells named with $prefix"
set locked [lock_start_cells $start_cells]
rdc::connect_supplies
detailed_placement -max_displacement {400 100}
unlock $locked
set rerouted [drop_changed_wires $before]
global_route -end_incremental -congestion_report_file $rdc::build/reports/5_4_repair.congestion.rpt
rdc::log "$rerouted nets to route again"
set violations $rdc::build/reports/5_4_repair.drc.rpt
file delete $violations
detailed_route -output_drc $violations -top_routing_layer $cfg(route_max) -verbose 1
rdc::connect_supplies

# ------------------------------------------------------------------ antennas
# Rerouted nets can break the antenna rules again: diodes and a new route,
# a few rounds at most.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $rdc::build/reports/5_4_repair.antenna.txt]
    rdc::log "antenna violations, round $round: $antennas"
    if {!$antennas} break
    set before [net_pins]
    global_route -start_incremental
    repair_antennas -ratio_margin $cfg(antenna_ratio_margin)
    rdc::log "[name_new_cells $start_cells $prefix] antenna cells named with $prefix"
    set locked [lock_start_cells $start_cells]
    rdc::connect_supplies
    detailed_placement -max_displacement {400 100}
    unlock $locked
    drop_changed_wires $before
    global_route -end_incremental
    detailed_route -output_drc $violations -top_routing_layer $cfg(route_max) -verbose 1
    rdc::connect_supplies
}

# ------------------------------------------------------------------ checks
set markers [rdc::router_markers $violations]
rdc::log "router violations: $markers"
if {$markers} { rdc::fail "$markers router violations (see $violations)" }
if {$antennas} { rdc::fail "$antennas antenna violations after the repair" }
rdc::check_legal
rdc::check_supplies
rdc::check_fanout
check_start_cells $start_cells
rdc::save 5_4_repair
file delete {*}[glob -nocomplain $rdc::build/5_4_repair.*.spef]
