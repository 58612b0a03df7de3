source flow/common.tcl
set corner $::env(RDC_CORNER)
set signoff $::env(RDC_SIGNOFF)
rdc::begin scan_enable_slack_$corner

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "FAIL: $text"
}
proc finish {} {
    if {[llength $::findings]} { exit 1 }
    exit 0
}

# ------------------------------------------------------------------ inputs
# The pins by class: a cell name pattern and the pin, read from RDC_ENABLE_PINS
# when it is given.
set pin_classes [list \
    scan_enable "$kit::scan_to*" $kit::scan_enable \
    test_enable $kit::clock_gate $kit::clock_gate_test]
if {[info exists ::env(RDC_ENABLE_PINS)] && $::env(RDC_ENABLE_PINS) ne ""} {
    source $::env(RDC_ENABLE_PINS)
}

set used_spares [expr {[info exists ::env(RDC_USED_SPARES)] ? $::env(RDC_USED_SPARES) : {}}]

set odb $rdc::build/final.odb
if {![file readable $odb]} {
    finding "$odb is missing"
    finish
}
rdc::load_corners $odb [list $corner]

# ------------------------------------------------------------------ pins
set pins_of {}
foreach {class cells pin} $pin_classes {
    set instances [get_cells -quiet -filter "ref_name =~ $cells" *]
    # Spare flip-flops are left out: their scan enable is tied, so it has no
    # path and its tie net no parasitics. Those that a metal-only change wires
    # in (RDC_USED_SPARES, the names from its connection list) are timed.
    if {[info exists cfg(spare_prefix)]} {
        set instances [lmap instance $instances {
            set name [get_full_name $instance]
            expr {[string match $cfg(spare_prefix)* $name] && $name ni $used_spares ? [continue] : $instance}
        }]
    }
    set found [get_pins -quiet -of_objects $instances -filter "name == $pin"]
    if {![llength $found]} {
        finding "$class: no pin $pin of a cell $cells in $rdc::design"
        continue
    }
    dict set pins_of $class $found
}
if {[llength $findings]} finish

# ------------------------------------------------------------------ parasitics and constraints
set spef $signoff/parasitics/[dict get $kit::corner_names $corner].spef
if {![file readable $spef]} {
    finding "$spef is missing"
    finish
}

# The scene and its wires come before the SDC, because the port budgets take
# their reference at the clocks' mean arrival through the extracted tree.
set ::clock_tree_built 1
set_mode capture
define_scene capture_$corner -mode capture -liberty [kit::corner_libs $corner]
if {[catch { read_spef -corner capture_$corner $spef } why]} {
    finding "$spef: $why"
    finish
}
rdc::read_modes capture
foreach failure $rdc::failures { finding $failure }
if {[llength $findings]} finish

# Every net of the trees must be annotated, or the slack comes from wires that
# the file does not hold.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend unannotated $name }
}
dict for {class pins} $pins_of {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction == output"]
    set missing [lmap driver $drivers { expr {[get_full_name $driver] in $unannotated ? [get_full_name $driver] : [continue]} }]
    if {[llength $missing]} {
        finding "$class: $spef leaves [llength $missing] nets of the tree unannotated, first [lindex $missing 0]"
    }
}
if {[llength $findings]} finish

# ------------------------------------------------------------------ slack
# The used spares' own pins get lines of their own as well.
set lines {}
dict for {class pins} $pins_of {
    set groups [list $class $pins]
    if {[llength $used_spares]} {
        set spare_pins [lmap pin $pins {
            expr {[regsub {/[^/]*$} [get_full_name $pin] {}] in $used_spares ? $pin : [continue]}
        }]
        if {[llength $spare_pins]} { lappend groups "$class (used spares)" $spare_pins }
    }
    foreach {label group} $groups {
        foreach {side check} {max setup min hold} {
            set ends [find_timing_paths -to $group -path_delay $side -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                finding "$label: no $check path ends at any of [llength $group] pins"
                continue
            }
            set end [lindex $ends 0]
            set start [get_full_name [[[$end path] start_path] pin]]
            lappend lines [format "%-5s %-12s %-5s %9.3f ns  %s (from %s, %d pins)" $corner $label $check \
                [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] $start [llength $group]]
        }
    }
}
foreach line $lines { puts $line }
rdc::write_report scan_enable_slack.$corner.txt "[join $lines \n]\n"
finish
