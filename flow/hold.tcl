source flow/common.tcl
rdc::begin 5_3_hold
rdc::load_corners $rdc::build/5_2_route.odb $cfg(corners)
set ::clock_tree_built 1
set block [rdc::block]

# ------------------------------------------------------------------ sign-off's parasitics
# The routed layout as sign-off extracts it, a file a corner. The scenes take
# the wires before the SDC is read, so that the port budgets' reference pins
# see the routed clock arrivals.
foreach mode $cfg(modes) {
    set_mode $mode
    foreach corner $rdc::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [kit::corner_libs $corner]
    }
}
proc read_signoff {folder} {
    set ::signoff_folder $folder
    foreach scene [get_scenes] {
        set name [$scene name]
        set spef $folder/[dict get $kit::corner_names [lindex [split $name _] end]].spef
        if {![file exists $spef]} { rdc::fail "no parasitics $spef"; rdc::stop_on_failures }
        read_spef -corner $name $spef
    }
}
# sign-off's extraction of a layout that this stage saved
proc signoff_parasitics {layout} {
    set out $rdc::build/hold_parasitics
    if {[catch {
        exec {*}$::env(RDC_SIGNOFF) run signoff/$rdc::design.toml --only parasitics -D layout=$layout \
            --out $out -j $rdc::threads 2>@1
    } text]} { rdc::fail "sign-off's parasitics of $layout: $text"; rdc::stop_on_failures }
    if {![regexp -line {^PASS  parasitics} $text]} { rdc::fail "sign-off's parasitics of $layout:\n$text"; rdc::stop_on_failures }
    return $out/parasitics
}
read_signoff $::env(RDC_SIGNOFF_PARASITICS)
rdc::read_modes $cfg(modes)
set report {}
proc hold_lines {tag} {
    set lines {}
    foreach scene [get_scenes] {
        set name [$scene name]
        set worst [worst_slack -min -scene $name]
        set ends [find_timing_paths -path_delay min -scene $name -group_path_count 1 -sort_by_slack]
        set end [expr {[llength $ends] ? [get_full_name [[lindex $ends 0] endpoint]] : "-"}]
        lappend lines [format "%-8s %-14s hold %7.3f ns  setup %7.3f ns  %s" $tag $name $worst [worst_slack -max -scene $name] $end]
    }
    return $lines
}
proc under_margin {} {
    set under {}
    foreach scene [get_scenes] {
        if {[worst_slack -min -scene [$scene name]] < $::cfg(hold_stage_margin)} { lappend under [$scene name] }
    }
    return $under
}
lappend report {*}[hold_lines before]

# ------------------------------------------------------------------ repair
# Only the ends under the margin take cells: where the slack is already above
# it, no margin is bought. A round's new wires can leave an end a few ps
# under, so sign-off extracts each round's layout again, up to
# cfg(hold_stage_rounds) rounds.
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
if {[info exists cfg(edge_antenna_cell)]} {
    source flow/trunk_lib.tcl
    source flow/edge_antennas.tcl
    free_rows
}
# The drivers whose output breaks a slew or capacitance limit on the flow's
# own extraction, by which the final stage judges the limits. A buffer that
# the hold repair put on a long wire read 0.30 pF against its 0.30 pF limit
# there, though not on sign-off's parasitics, and the final stage stopped
# (the 128 MHz top, release 1.6.1's first build). Sign-off's parasitics are
# read again after.
proc electrical_drivers {} {
    set block [rdc::block]
    set drivers {}
    rdc::read_extracted
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    foreach line [split $limits \n] {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} continue
        # a load's slew is its driver's to mend
        if {![$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set inst ""
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set inst [$other getInst] } }
            if {$inst eq ""} continue
        }
        if {$inst ni $drivers} { lappend drivers $inst }
    }
    read_signoff $::signoff_folder
    return $drivers
}
set added 0
set rerouted 0
set rounds 0
# A round runs while hold is under the margin, or while a driver breaks an
# electrical limit: that driver then takes the next size of its kind.
while {([llength [set under [under_margin]]] || [llength [set weak [electrical_drivers]]]) && $rounds < $cfg(hold_stage_rounds)} {
    incr rounds
    if {[llength $under]} {
        rdc::log "round $rounds: hold under [format %.3f $cfg(hold_stage_margin)] ns in [join $under {, }]"
    } else {
        rdc::log "round $rounds: electrical limits broken at [join [lmap inst $weak { $inst getName }] {, }]"
    }
    set before [net_pins]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set held [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
    }
    set cells_before [llength [$block getInsts]]

    global_route -start_incremental
    if {[llength $under]} {
        repair_timing -hold -hold_margin $cfg(hold_stage_margin)
        # for the loads that the new cells drive: a delay cell at an SRAM data
        # input broke the SRAM's 0.6 ns slew limit
        repair_design
    } else {
        foreach inst $weak {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_(\d+)$} $master -> kind size]} {
                rdc::fail "[$inst getName] ($master) breaks an electrical limit and has no larger size"
                continue
            }
            set bigger ""
            foreach next {2 4 8 16} {
                if {$next <= $size} continue
                set bigger [[ord::get_db] findMaster ${kind}_$next]
                if {$bigger ne "NULL"} break
                set bigger ""
            }
            if {$bigger eq ""} { rdc::fail "[$inst getName] ($master) breaks an electrical limit and has no larger size"; continue }
            $inst swapMaster $bigger
            rdc::log "round $rounds: [$inst getName] $master now [$bigger getName]"
        }
        rdc::stop_on_failures
    }
    set new [expr {[llength [$block getInsts]] - $cells_before}]
    incr added $new
    rdc::log "round $rounds: hold cells added: $new"
    if {[info exists cfg(edge_antenna_cell)]} { edge_antennas }

    # Cells that were there stay put while the new ones are legalized; every
    # net whose pins change or move loses its wires and is routed again.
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
    set nets 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $after $name]} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr nets
    }
    incr rerouted $nets
    global_route -end_incremental -congestion_report_file $rdc::build/reports/5_3_hold.congestion.rpt
    rdc::log "round $rounds: $nets nets to route again"
    set violations $rdc::build/reports/5_3_hold.drc.rpt
    file delete $violations
    detailed_route -output_drc $violations -top_routing_layer $cfg(route_max) -verbose 1
    rdc::connect_supplies

    # ---------------------------------------------------------------- checks
    set markers [rdc::router_markers $violations]
    rdc::log "router violations: $markers"
    if {$markers} { rdc::fail "$markers router violations (see $violations)" }
    set antennas [check_antennas -report_file $rdc::build/reports/5_3_hold.antenna.txt]
    if {$antennas} { rdc::fail "$antennas antenna violations after the repair" }
    rdc::check_legal
    rdc::check_supplies
    rdc::check_fanout
    rdc::save 5_3_hold

    read_signoff [signoff_parasitics 5_3_hold]
    lappend report "" "round $rounds: $new hold cells, $nets nets routed again" {*}[hold_lines "round $rounds"]
}

if {!$rounds} {
    file copy -force $rdc::build/5_2_route.odb $rdc::build/5_3_hold.odb
    if {$cfg(write_def)} { file copy -force $rdc::build/5_2_route.def $rdc::build/5_3_hold.def }
    lappend report "" [format "every scene's hold is at least %.3f ns: nothing to repair, the route kept" $cfg(hold_stage_margin)]
} elseif {[llength [under_margin]]} {
    lappend report "" "still under [format %.3f $cfg(hold_stage_margin)] ns after $rounds rounds in [join [under_margin] {, }]"
}
lappend report "" "hold cells added: $added, nets routed again: $rerouted"
foreach line $report { rdc::log $line }
rdc::write_report 5_3_hold.txt "[join $report \n]\n"
