# Sizing of the repair classes on a stage's database (RDC_SIZING_STAGE:
# 3_3_place or 5_1_grt), as that stage times it: the placement with ideal
# clocks in func, the global route with the trees in both modes and both
# corners. Nothing is saved; the reports go to reports/sizing_STAGE.*.
#
# Timing and electrical repair: each buffer is taken out alone, in a trial
# that is then undone, and its net's driver then drives all its loads. The
# report gives the worst setup slack through the buffer, the worst setup
# slack at that driver with the buffer out, the change in the counts of
# slew, capacitance and fan-out violations, and the joined net's half
# perimeter against the longest wire that repair allows. Cells that are no
# buffers (rebuilt logic, inverters) get their slack alone. A buffer "can go"
# if the slack stays at or above the stage's setup margin (or does not fall
# where it was already under it) and no limit is newly broken; the verdicts
# are of each buffer alone, not of any set of them taken out together.
#
# The routed layout (6_final) gets the hold part alone, on its extracted
# parasitics.
#
# Hold cells (global route and routed): the stage that added each (from the
# DEFs of the stages before, by name), and the class of the ends it pads:
# SRAM write inputs, SRAM read inputs, partition inputs, a crossing timed
# under the test clock in shift (by the functional clocks of start and end),
# or the rest.
source flow/common.tcl
source flow/trunk_lib.tcl
set stage $::env(RDC_SIZING_STAGE)
# RDC_SIZING_SHARD k/n: this run tries every n-th repair cell from the k-th,
# so that n runs side by side share the trials; the hold cells go with shard 0.
lassign [split [expr {[info exists ::env(RDC_SIZING_SHARD)] ? $::env(RDC_SIZING_SHARD) : "0/1"}] /] shard shards
rdc::begin sizing_$stage

if {$stage eq "3_3_place"} {
    rdc::load $rdc::build/3_3_place.odb
    rdc::read_constraints func
    estimate_parasitics -placement
    set margin 0.0
} elseif {$stage eq "5_1_grt"} {
    rdc::load_corners $rdc::build/5_1_grt.odb $cfg(corners)
    set ::clock_tree_built 1
    rdc::read_modes $cfg(modes)
    estimate_parasitics -global_routing
    set margin $cfg(grt_setup_margin)
} elseif {$stage eq "6_final"} {
    # the routed layout, with the extracted parasitics of its final stage
    rdc::load_corners $rdc::build/6_final.odb $cfg(corners)
    set ::clock_tree_built 1
    rdc::read_modes $cfg(modes)
    foreach scene [get_scenes] {
        set name [$scene name]
        set spef $rdc::build/6_final.[lindex [split $name _] end].spef
        if {![file exists $spef]} { rdc::fail "$spef is missing"; rdc::stop_on_failures }
        read_spef -corner $name $spef
    }
    set margin 0.0
} else {
    rdc::fail "RDC_SIZING_STAGE is $stage: 3_3_place, 5_1_grt or 6_final"
    rdc::stop_on_failures
}
set block [rdc::block]

# the growth report's classes, by the names that the repairs give their cells
set classes {
    electrical {^(max_length|load_slew|fanout|max_cap|wire|slew)\d+$}
    timing     {^(rebuffer|remap|split|clone|gate_clone|place|resize)\d*$}
    hold       {^hold\d+$}
}
proc class_of {name} {
    foreach {class pattern} $::classes { if {[regexp $pattern $name]} { return $class } }
    return ""
}

# worst setup slack at a pin over the scenes of every mode read
proc setup_slack {pin} {
    set worst 1e9
    foreach mode [expr {$::stage eq "3_3_place" ? {func} : $::cfg(modes)}] {
        if {$::stage ne "3_3_place"} { set_mode $mode }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    if {$::stage ne "3_3_place"} { set_mode func }
    return $worst
}
proc violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
proc half_perimeter {net} {
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]; lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} { return 0.0 }
    rdc::um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
# the longest wire that the kit's port buffer drives within the slew limit
# (the repair's own figure, in metres)
set longest [expr {[rsz::find_buffer_max_wire_length [get_lib_cells $kit::port_buffer]] * 1e6}]
rdc::log [format "longest wire that repair allows: %.0f um; setup margin %.3f ns" $longest $margin]

set base [violations]
set tried 0
set index -1
set started [clock seconds]
set rows [list [join {stage cell class master area_um2 slack_through slack_removed d_slew d_cap d_fanout joined_um verdict} \t]]
set summary [dict create]
foreach inst [$block getInsts] {
    if {$stage eq "6_final"} break
    set name [$inst getName]
    set class [class_of $name]
    if {$class ni {timing electrical}} continue
    if {[incr index] % $shards != $shard} continue
    if {[incr tried] % 500 == 0} { rdc::log "$tried cells, [expr {[clock seconds] - $started}] s" }
    set master [$inst getMaster]
    set area [expr {[rdc::um [$master getWidth]] * [rdc::um [$master getHeight]]}]
    set cell [get_cells $name]
    set lib [lindex [get_lib_cells -of_objects $cell] 0]
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set out_pin [get_pins $name/[[[lindex $outputs 0] getMTerm] getName]]
    set through [setup_slack $out_pin]
    set removed ""; set dv {"" "" ""}; set joined ""
    if {![get_property $lib is_buffer] || [llength $inputs] != 1 || [$inst isDoNotTouch]} {
        set verdict "not a buffer"
    } else {
        set in_net [[lindex $inputs 0] getNet]
        rdc::trial begin
        remove_buffers [list $cell]
        set driver ""
        foreach iterm [$in_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver ne ""} {
            set removed [setup_slack [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        } elseif {[llength [$in_net getBTerms]]} {
            set removed [setup_slack [get_ports [[lindex [$in_net getBTerms] 0] getName]]]
        }
        set now [violations]
        set dv [lmap a $now b $base { expr {$a - $b} }]
        set joined [half_perimeter $in_net]
        rdc::trial undo
        set reasons {}
        if {$removed eq "" || $removed >= 1e9} {
            lappend reasons "untimed"
        } elseif {$removed < $margin && $removed < $through - 0.001} {
            lappend reasons "path"
        }
        foreach d $dv limit {slew cap fanout} { if {$d > 0} { lappend reasons $limit } }
        if {$joined > $longest} { lappend reasons length }
        set verdict [expr {[llength $reasons] ? "holds: [join $reasons ,]" : "can go"}]
    }
    dict incr summary "$class|$verdict|cells"
    dict set summary "$class|$verdict|area" [expr {[dict exists $summary "$class|$verdict|area"] ? [dict get $summary "$class|$verdict|area"] + $area : $area}]
    lappend rows [join [list $stage $name $class [$master getName] [format %.2f $area] \
        [expr {$through >= 1e9 ? "untimed" : [format %.3f $through]}] \
        [expr {$removed eq "" ? "-" : ($removed >= 1e9 ? "untimed" : [format %.3f $removed])}] \
        {*}[lmap d $dv { expr {$d eq "" ? "-" : $d} }] \
        [expr {$joined eq "" ? "-" : [format %.0f $joined]}] $verdict] \t]
}
set out [open $rdc::build/reports/sizing_$stage.$shard.tsv w]
puts $out [join $rows \n]
close $out
set lines [list [format "%-11s %-28s %7s %10s" class verdict cells um2]]
foreach key [lsort [dict keys $summary *|cells]] {
    lassign [split $key |] class verdict
    lappend lines [format "%-11s %-28s %7d %10.0f" $class $verdict [dict get $summary $key] [dict get $summary "$class|$verdict|area"]]
}

# ------------------------------------------------------------------ hold cells
if {$stage in {5_1_grt 6_final} && $shard == 0} {
    # the stage that added each: the first of these DEFs that holds its name
    set added [dict create]
    foreach earlier [expr {$stage eq "6_final" ? {4_1_cts 5_1_grt 6_final} : {4_1_cts 5_1_grt}}] {
        set path $rdc::build/$earlier.def
        if {![file exists $path]} { rdc::fail "$path is missing"; continue }
        set in [open $path]
        set text [read $in]
        close $in
        foreach {- name} [regexp -all -inline -line {^\s*-\s+(hold\d+)\s} $text] {
            if {![dict exists $added $name]} { dict set added $name $earlier }
        }
    }
    # each register's functional clock
    set_mode func
    set domain [dict create]
    foreach clock [all_clocks] {
        foreach reg [all_registers -clock $clock -cells] { dict set domain [get_full_name $reg] [get_name $clock] }
    }
    set hold_rows [list [join {cell area_um2 added end_class end start func_hold shift_hold} \t]]
    set hold_summary [dict create]
    # hold slack at each hold cell's output, a mode at a time
    set hold_insts [lmap inst [$block getInsts] { if {[class_of [$inst getName]] ne "hold"} continue; set inst }]
    set hold_slack [dict create]
    foreach mode $cfg(modes) {
        set_mode $mode
        foreach inst $hold_insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict lappend hold_slack [$inst getName] [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
                }
            }
        }
    }
    # the worst hold path through each, in the mode where its slack is least
    set path_ends [dict create]
    foreach mode $cfg(modes) {
        set_mode $mode
        set index [lsearch $cfg(modes) $mode]
        foreach inst $hold_insts {
            set name [$inst getName]
            set slacks [lmap v [dict get $hold_slack $name] { expr {$v eq "" ? 1e9 : $v} }]
            set least [lindex [lsort -real -indices $slacks] 0]
            if {$least != $index} continue
            set pin [get_pins $name/[[[lindex [lmap i [$inst getITerms] { if {![$i isOutputSignal]} continue; set i }] 0] getMTerm] getName]]
            set path [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path eq ""} { dict set path_ends $name {{} {}}; continue }
            dict set path_ends $name [list [get_full_name [$path endpoint]] [get_full_name [$path startpoint]]]
        }
    }
    set_mode func
    # the class of a path's end: an SRAM's write or read port, a partition, an
    # output port, or a register, whose functional clock against the start's
    # makes a crossing (timed in shift under the test clock alone)
    proc pin_clock {pin_name} {
        set slash [string last / $pin_name]
        if {$slash < 0} { return port }
        set inst [[rdc::block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { return "" }
        set pin [string range $pin_name [expr {$slash + 1}] end]
        set master [[$inst getMaster] getName]
        if {$master eq $::cfg(sram)} { return [expr {[string match A_* $pin] ? "sclk" : "dclk"}] }
        if {$master eq $::cfg(partition)} { return [expr {[string match ring_* $pin] ? "rclk" : "sclk"}] }
        if {[dict exists $::domain [$inst getName]]} { return [dict get $::domain [$inst getName]] }
        return ""
    }
    proc end_class_of {end_name start_name} {
        if {$end_name eq ""} { return "untimed" }
        set slash [string last / $end_name]
        if {$slash < 0} { return "output ports" }
        set inst [[rdc::block] findInst [string range $end_name 0 [expr {$slash - 1}]]]
        set pin [string range $end_name [expr {$slash + 1}] end]
        set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
        if {$master eq $::cfg(sram)} { return [expr {[string match A_* $pin] ? "SRAM write inputs" : "SRAM read inputs"}] }
        if {$master eq $::cfg(partition)} { return "partition inputs" }
        set to [pin_clock $end_name]
        set from [pin_clock $start_name]
        if {$from eq "port"} { return "registers, from input ports" }
        if {$from ne "" && $to ne "" && $from ne $to} { return "shift crossing $from to $to" }
        return "registers, one clock"
    }
    foreach inst $hold_insts {
        set name [$inst getName]
        set master [$inst getMaster]
        set area [expr {[rdc::um [$master getWidth]] * [rdc::um [$master getHeight]]}]
        lassign [dict get $path_ends $name] end_name start_name
        set end_class [end_class_of $end_name $start_name]
        lassign [dict get $hold_slack $name] func_hold shift_hold
        set stage_added [expr {[dict exists $added $name] ? [dict get $added $name] : "?"}]
        dict incr hold_summary "$end_class|$stage_added|cells"
        dict set hold_summary "$end_class|$stage_added|area" [expr {[dict exists $hold_summary "$end_class|$stage_added|area"] ? [dict get $hold_summary "$end_class|$stage_added|area"] + $area : $area}]
        lappend hold_rows [join [list $name [format %.2f $area] $stage_added $end_class $end_name $start_name \
            [expr {$func_hold eq "" || $func_hold >= 1e9 ? "untimed" : [format %.3f $func_hold]}] \
            [expr {$shift_hold eq "" || $shift_hold >= 1e9 ? "untimed" : [format %.3f $shift_hold]}]] \t]
    }
    set out [open $rdc::build/reports/sizing_$stage.hold.tsv w]
    puts $out [join $hold_rows \n]
    close $out
    lappend lines "" [format "%-40s %-8s %7s %10s" "hold cells: end class" added cells um2]
    foreach key [lsort [dict keys $hold_summary *|cells]] {
        lassign [split $key |] class stage_added
        lappend lines [format "%-40s %-8s %7d %10.0f" $class $stage_added [dict get $hold_summary $key] [dict get $hold_summary "$class|$stage_added|area"]]
    }
}
rdc::write_report sizing_$stage.$shard.txt "[join $lines \n]\n"
foreach line $lines { rdc::log $line }
rdc::stop_on_failures
