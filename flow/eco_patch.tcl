source flow/common.tcl
rdc::begin 5_3_patch
set start $::env(RDC_ECO_START)
rdc::load_corners $start $cfg(corners)
set ::clock_tree_built 1
rdc::read_modes $cfg(modes)
source flow/trunk_lib.tcl
source flow/eco_lib.tcl
source flow/rdc_top_eco.tcl
set block [rdc::block]
set db [ord::get_db]
free_rows

# The cells' generated list: new cells with their pins, pins of start cells
# to join to new nets, registers to remove (eco_cones.py).
source $rdc::build/patch.tcl
set prefix $cfg(eco_prefix)
if {$eco(prefix) ne $prefix} { rdc::fail "the patch names its cells $eco(prefix), the settings $prefix"; rdc::stop_on_failures }

# ------------------------------------------------------------------ start
# Every start cell, its master and place, for the checks at the end.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [master_of $inst] {*}[$inst getLocation]]
}
set start_pins [net_pins]
global_route -start_incremental

# ------------------------------------------------------------------ new cells
# A new register is the scan twin of what synthesis gave. Pins on start nets
# wait in ::taps until the new cells have places.
set ::taps {}
set new_cells {}
set new_registers {}
set new_gates {}
foreach item $eco(cells) {
    lassign $item name master_name kind pins
    if {$kind eq "register" && [string match $kit::scan_from* $master_name]} {
        set master_name [string map [list $kit::scan_from $kit::scan_to] $master_name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { rdc::fail "no cell $master_name for $name"; continue }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    if {$kind eq "register"} {
        if {$master_name eq $kit::clock_gate} { lappend new_gates $inst } else { lappend new_registers $inst }
    }
    foreach {pin ref} $pins {
        # a clock gate's test enable is joined to the scan enable below
        if {$master_name eq $kit::clock_gate && $pin eq $kit::clock_gate_test} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { rdc::fail "$name: $master_name has no pin $pin"; continue }
        join_pin $iterm $ref
    }
}
rdc::stop_on_failures
rdc::log "[llength $new_cells] new cells, [llength $new_registers] of them flip-flops and [llength $new_gates] clock gates"

# ------------------------------------------------------------------ start cells' pins
set dead_nets {}
foreach item $eco(reconnect) {
    lassign $item name pin ref
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { rdc::fail "no start cell $name"; continue }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend dead_nets [$old getName]
        unheld_disconnect $iterm
    }
    join_pin $iterm $ref
}
rdc::log "[llength $eco(reconnect)] pins of start cells joined to new cones"

# ------------------------------------------------------------------ removed registers
# A removed register leaves its scan chain: the next link takes its scan input.
set removed_registers {}
foreach name $eco(remove) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { rdc::fail "no start register $name"; continue }
    set scan_in [[$inst findITerm $kit::scan_data] getNet]
    set q [[$inst findITerm Q] getNet]
    foreach link [chain_links $q] {
        unheld_disconnect $link
        $link connect $scan_in
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend dead_nets [$net getName]
        unheld_disconnect $iterm
    }
    lappend removed_registers [list $name [master_of $inst]]
    odb::dbInst_destroy $inst
}
rdc::log "[llength $removed_registers] registers removed"

# ------------------------------------------------------------------ dead logic
set removed_cells [sweep_dead $dead_nets]
rdc::log "[llength $removed_cells] cells left without a load removed"
lappend removed_cells {*}$removed_registers
rdc::stop_on_failures

# ------------------------------------------------------------------ places
# Each new cell starts at the mean place of the cells that it connects to.
# Global placement then spreads the new cells alone, every start cell locked,
# into the room around, and detailed placement finds them legal sites.
place_new_cells $new_cells
set locked [lock_start_cells $start_cells]
global_placement -incremental -density $cfg(eco_density) {*}[rdc::tool_options eco_spread]
rdc::connect_supplies
detailed_placement
unlock $locked
rdc::check_legal
rdc::stop_on_failures

# ------------------------------------------------------------------ start nets
# Pins on a start net join the nearest net of its buffer tree with a free
# load, the scan enable's too; clock pins join new leaf drivers of the tree.
foreach inst [concat $new_registers $new_gates] {
    set pin [expr {[lsearch -exact $new_gates $inst] >= 0 ? $kit::clock_gate_test : $kit::scan_enable}]
    lappend ::taps [list [$inst findITerm $pin] port:$cfg(scan_enable)]
}
set added [join_taps $prefix]
lappend new_cells {*}$added
rdc::log "[llength $added] cells added to join start nets"

# ------------------------------------------------------------------ scan chain
# The new flip-flops join their clock's chain after the nearest lone register.
set chain_report [insert_into_chain $new_registers]
rdc::write_report scan_chains.txt $chain_report

# ------------------------------------------------------------------ repair
# Only new nets and the start nets that gained loads break limits here, and
# only they may take buffers. Start cells stay as they are: dont_touch keeps
# the repair to new buffers, and locked, it moves no start cell aside.
estimate_parasitics -placement
set locked [lock_start_cells $start_cells]
set held [hold_start [touched_nets $start_pins] $start_cells]
repair_design_with_scan_enable
release $held
set renamed [name_new_cells $start_cells $prefix]
rdc::log "$renamed repair buffers named with $prefix"
rdc::connect_supplies
detailed_placement
unlock $locked

# ------------------------------------------------------------------ route
check_start_cells $start_cells
set rerouted [drop_changed_wires $start_pins]
set congestion $rdc::build/reports/5_3_patch.congestion.rpt
global_route -end_incremental -congestion_report_file $congestion
rdc::log "$rerouted nets to route"
set violations $rdc::build/reports/5_3_patch.drc.rpt
file delete $violations
detailed_route -output_drc $violations -top_routing_layer $cfg(route_max) -verbose 1
rdc::connect_supplies

# ------------------------------------------------------------------ checks
set markers [rdc::router_markers $violations]
rdc::log "router violations: $markers"
if {$markers} { rdc::fail "$markers router violations (see $violations)" }
rdc::check_legal
rdc::check_supplies
rdc::check_fanout
check_start_cells $start_cells
write_patch_report $rdc::build/reports/5_3_patch.cells.txt $start_cells $removed_cells $rerouted
rdc::save 5_3_patch
