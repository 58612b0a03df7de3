source flow/common.tcl
rdc::begin 5_2_eco
rdc::load_corners $rdc::build/5_2_route.odb $cfg(corners)
set ::clock_tree_built 1
source flow/trunk_lib.tcl
source flow/edge_antennas.tcl
set block [rdc::block]
free_rows

# ------------------------------------------------------------------ extracted timing
# The scenes get the route's extracted wires before the SDC is read, because
# the port budgets take their reference pin at the clock's mean arrival as it
# is then. Read ahead of the wires, the shift reference lay 0.4 ns later than
# sign-off's, and a hold miss of 0.24 ns from head_switch read as 0.21 ns of
# slack.
foreach mode $cfg(modes) {
    set_mode $mode
    foreach corner $rdc::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [kit::corner_libs $corner]
    }
}
foreach scene [get_scenes] {
    set name [$scene name]
    read_spef -corner $name $rdc::build/5_2_route.[lindex [split $name _] end].spef
}
rdc::read_modes $cfg(modes)
foreach line [rdc::scene_slacks] { rdc::log "extracted: $line" }

# ------------------------------------------------------------------ what is left
# Setup under its floor and every electrical limit that a wire broke are
# repaired on the routed layout. Hold is left to the next stage, which reads
# sign-off's own parasitics and pads only the ends under its margin: repaired
# here to 0.1 ns on the flow's extraction once one end read -0.010 ns, hold
# took 810 cells at 194 ends.
set setup_misses {}
foreach scene [get_scenes] {
    set name [$scene name]
    if {[worst_slack -max -scene $name] < $cfg(route_setup_floor)} { lappend setup_misses $name }
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
if {![llength $setup_misses] && !$electrical} {
    rdc::log "no repair needed"
    exit 0
}
rdc::log "repair: setup in [expr {[llength $setup_misses] ? [join $setup_misses {, }] : "none"}],\
 $electrical electrical limits broken"

# ------------------------------------------------------------------ repair
# The cells that were there stay put while the new and resized ones are
# legalized, the antenna cells among them. Every net whose pins change or
# move loses its wires and is routed again.
proc net_pins {} {
    set pins {}
    foreach net [[rdc::block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}
set before [net_pins]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set held [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
}

global_route -start_incremental
if {[llength $setup_misses]} { repair_timing -setup -setup_margin 0.0 {*}[rdc::tool_options setup_few_cells] }
# last, for the loads that new cells drive
repair_design
# A net held between synchronizer stages takes no buffer: a driver over its
# limits there takes the next size up.
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
foreach line [split $limits \n] {
    if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch]} continue
    set bigger [[ord::get_db] findMaster [regsub {_1$} [[$inst getMaster] getName] _2]]
    if {$bigger eq "NULL" || $bigger eq [$inst getMaster]} continue
    $inst swapMaster $bigger
    rdc::log "held net [[$iterm getNet] getName]: [$inst getName] now [$bigger getName]"
}
edge_antennas
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held $name] && [dict get $held $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
rdc::connect_supplies
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set after [net_pins]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
set congestion $rdc::build/reports/5_2_eco.congestion.rpt
global_route -end_incremental -congestion_report_file $congestion
rdc::log "$rerouted nets to route again"

set violations $rdc::build/reports/5_2_eco.drc.rpt
file delete $violations
detailed_route -output_drc $violations -top_routing_layer $cfg(route_max) -verbose 1
rdc::connect_supplies

# ------------------------------------------------------------------ checks
set markers [rdc::router_markers $violations]
rdc::log "router violations: $markers"
if {$markers} { rdc::fail "$markers router violations (see $violations)" }
set antennas [check_antennas -report_file $rdc::build/reports/5_2_eco.antenna.txt]
if {$antennas} { rdc::fail "$antennas antenna violations after the repair" }
rdc::check_legal
rdc::check_supplies
rdc::check_fanout
rdc::save 5_2_route

# the extracted wires of the layout before the repair
file delete {*}[glob -nocomplain $rdc::build/5_2_route.*.spef]
