source flow/common.tcl
set stage $::env(RDC_STAGE)
rdc::begin ${stage}_units
rdc::load_corners $rdc::build/$stage.odb slow

# ------------------------------------------------------------------ timing
# Placement times with ideal clocks, later stages with their trees and the
# wires that the stage has: its own extraction where it wrote one.
if {$stage ni {3_3_place placed}} { set ::clock_tree_built 1 }
rdc::read_modes func
set spef $rdc::build/$stage.slow.spef
if {[file exists $spef]} {
    read_spef $spef
    set wires "extracted ($spef)"
} elseif {$stage ni {3_3_place placed} && ![catch { estimate_parasitics -global_routing }]} {
    set wires "global routes"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# ------------------------------------------------------------------ units
# Name and instance pattern of each class of path, by the endpoint's register
# (or port). The two detectors' add-compare-select recursions end in their
# path metrics.
set units(rdc_channel) {
    viterbi_acs   u_viterbi.*metric*
    viterbi       u_viterbi.*
    prelim_acs    u_prelim.*metric*
    prelim        u_prelim.*
    canceller     u_canceller.*
    gain_loop     u_gain.*
    timing_loop   u_timing.*
    interpolator  u_interp.*
    equalizer     u_equalizer.*
    ring_node     u_ring_node.*
}
set units(rdc_top) {
    read_port     u_read_port.*
    burst         u_burst.*
    packers       u_packer_*
    segments      u_segment_*
    ring_node     u_ring_node.*
    reset_sync    u_*_rst_sync.*
    gate_enables  u_sclk_gate_*
}
# the derivative's units are release 1.3's top's
set units(rdc_top_1k) $units(rdc_top)
set module [expr {[info exists cfg(module)] ? $cfg(module) : $rdc::design}]
if {![info exists units($module)]} { rdc::fail "no units named for $module" }
rdc::stop_on_failures

# register D pins by instance name, once; the asynchronous resets' recovery
# paths are a class of their own
set register_pins {}
set reset_pins {}
foreach pin [all_registers -data_pins] {
    switch [get_property $pin lib_pin_name] {
        D       { lappend register_pins [list [get_full_name [$pin instance]] $pin] }
        RESET_B { lappend reset_pins $pin }
    }
}
proc data_pins {pattern} {
    set pins {}
    foreach entry $::register_pins {
        if {[string match $pattern [lindex $entry 0]]} { lappend pins [lindex $entry 1] }
    }
    return $pins
}

# Cells of a path after its startpoint, as {instance master} pairs.
proc path_cells {path_end} {
    set cells {}
    set seen {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [$pin is_top_level_port]} continue
        set name [get_full_name $inst]
        if {$name in $seen} continue
        lappend seen $name
        if {[get_property $pin direction] eq "output"} {
            lappend cells [list $name [get_property $inst ref_name]]
        }
    }
    return $cells
}

set lines [list "Worst setup path by unit of $rdc::design at $stage, func, slow corner, $wires" ""]
# logic levels: the cells after the startpoint that are not buffers, inverters
# or delay cells, which stand apart
lappend lines [format "%-13s %8s %6s %7s  %-45s %s" unit slack logic buffers startpoint endpoint]
set cell_lines {}
set data_ends [lmap entry $register_pins { lindex $entry 1 }]
set classes $units($module)
lappend classes resets {} inputs {} outputs {}
foreach {unit pattern} $classes {
    switch $unit {
        resets  { set ends [find_timing_paths -to $reset_pins -path_delay max -group_path_count 1] }
        inputs  { set ends [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins $::data_ends] -path_delay max -group_path_count 1] }
        outputs { set ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1] }
        gate_enables {
            # the regional gates' enables, through the trunk to each gate
            set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern -filter "ref_name =~ sg13g2_*lgcp*"] -filter "direction == input"]
            set pins [lsearch -all -inline -not -regexp [lmap pin $pins { if {[get_property $pin is_clock]} continue; set pin }] {^$}]
            if {![llength $pins]} { lappend lines [format "%-13s %8s" $unit "no gates"]; continue }
            set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1]
        }
        default {
            set pins [data_pins $pattern]
            if {![llength $pins]} { lappend lines [format "%-13s %8s" $unit "no registers"]; continue }
            set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1]
        }
    }
    if {![llength $ends]} { lappend lines [format "%-13s %8s" $unit "unconstrained"]; continue }
    set worst [lindex $ends 0]
    foreach end $ends { if {[$end slack] < [$worst slack]} { set worst $end } }
    set cells [path_cells $worst]
    # the startpoint's own cell launches the path and is no level
    set start [get_full_name [$worst startpoint]]
    set levels 0
    set buffers 0
    foreach cell $cells {
        lassign $cell name master
        if {[string first "$name/" $start] == 0} continue
        incr levels
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { incr buffers }
        lappend cell_lines "$unit\t$name\t$master"
    }
    lappend lines [format "%-13s %8.3f %6d %7d  %-45s %s" $unit [sta::time_sta_ui [$worst slack]] [expr {$levels - $buffers}] $buffers \
        $start [get_full_name [$worst endpoint]]]
}
foreach line $lines { rdc::log $line }
rdc::write_report unit_paths.$stage.txt "[join $lines \n]\n"
rdc::write_report unit_paths.$stage.cells.tsv "[join $cell_lines \n]\n"
