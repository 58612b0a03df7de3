source flow/common.tcl
rdc::begin 3_3_place
rdc::load $rdc::build/3_2_stitch.odb
rdc::read_constraints func
estimate_parasitics -placement

# A buffer at each port that switches (signoff's electrical check). Clock
# ports are left to the tree, and inputs under case analysis to repair_design
# below, which buffers the scan enable's fan-out.
# Test inputs held by case analysis get neither a port buffer nor a tree under
# it: both are made with the hold lifted, which is then set again.
foreach {port value} $cfg(test_inputs) { unset_case_analysis [get_ports $port] }
set before [lmap inst [[rdc::block] getInsts] { $inst getName }]
buffer_ports -buffer_cell $kit::port_buffer
# The input ports' buffers stay at their pins: once a repair had taken one
# out, the long wire from a reset port to its next buffer broke the antenna
# rule. (The scan order stage still moves the outputs' buffers.)
foreach inst [[rdc::block] getInsts] {
    if {[$inst getName] in $before} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            $inst setDoNotTouch 1
        }
    }
}
# Legal places first: where rows are cut (the top's channels) they can lie far
# from the global ones, and the repair is to see the wires as they will be.
rdc::connect_supplies
detailed_placement
estimate_parasitics -placement
repair_design
foreach {port value} $cfg(test_inputs) { set_case_analysis $value [get_ports $port] }
rdc::connect_supplies
detailed_placement
if {[catch { optimize_mirroring } why]} { rdc::log "optimize_mirroring: $why" }
estimate_parasitics -placement

# ------------------------------------------------------------------ checks
rdc::check_legal
rdc::check_supplies
rdc::check_grid
rdc::check_macros
rdc::check_constraints func
# the test enable reaches every scan flop through a tree within the fan-out limit
# (clock nets are left to the tree)
set worst 0
set worst_net none
foreach net [[rdc::block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads 0
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[$iterm isClocked]} { set clocked 1 }
    }
    if {!$clocked && $loads > $worst} { set worst $loads; set worst_net [$net getName] }
}
rdc::log "largest fan-out of a data net: $worst ($worst_net)"
if {$worst > 8} { rdc::fail "$worst_net drives $worst pins, over the fan-out limit of 8" }

# ------------------------------------------------------------------ reports
# Worst setup slack of each clock (slow corner, ideal clocks, derates and
# uncertainty in), and the longest paths with their logic depth.
proc path_line {end} {
    set drivers 0
    foreach pin [[$end path] pins] {
        if {![sta::is_clock $pin] && [$pin is_driver]} { incr drivers }
    }
    # cells between the launching register (or port) and the end
    format "  %7.3f ns  %3d levels  %s -> %s" [sta::time_sta_ui [$end slack]] [expr {$drivers - 1}] \
        [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]
}
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { lappend lines "clock $name: no path"; continue }
    set end [lindex $ends 0]
    lappend lines [format "clock %-5s period %6.2f ns  worst setup slack %7.3f ns" $name \
        [sta::time_sta_ui [$clock period]] [sta::time_sta_ui [$end slack]]]
}
lappend lines [format "total negative setup slack %.3f ns" [total_negative_slack -max]]
set clock_lines [llength $lines]
lappend lines "" "longest paths (slack, logic levels, start -> end), one an end:"
foreach end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [path_line $end]
}
rdc::write_report 3_3_place.timing.txt "[join $lines \n]\n"
foreach line [lrange $lines 0 [expr {$clock_lines - 1}]] { rdc::log $line }
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $rdc::build/reports/3_3_place.paths.txt
report_design_area > $rdc::build/reports/3_3_place.area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rdc::build/reports/3_3_place.electrical.txt

# static drop with the grid fed at the level's supply pins
foreach net [lindex $cfg(supply_nets) 0] {
    if {[catch {
        with_output_to_variable text { analyze_power_grid -net $net }
    } why]} {
        rdc::log "analyze_power_grid -net $net: $why"
    } else {
        rdc::write_report 3_3_place.ir.$net.txt $text
        if {[regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $text -> drop]} {
            set pct [expr {100.0 * $drop / 1.08}]
            rdc::log [format "static IR drop on %s: %.3f%% (limit %s%%)" $net $pct $cfg(ir_limit_pct)]
            if {$pct > $cfg(ir_limit_pct)} { rdc::fail "IR drop on $net is [format %.2f $pct]%, over $cfg(ir_limit_pct)%" }
        }
    }
}

rdc::save 3_3_place
