source flow/common.tcl
rdc::begin hold_pairs

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "FAIL: $text"
}
proc finish {} {
    if {[llength $::findings]} { exit 1 }
    exit 0
}

# ------------------------------------------------------------------ INPUTS
set odb $rdc::build/6_final.odb
set stages {4_1_cts 5_1_grt 5_2_route 5_3_hold}
if {[info exists ::env(RDC_SIGNOFF_PARASITICS)] && $::env(RDC_SIGNOFF_PARASITICS) ne ""} {
    set parasitics $::env(RDC_SIGNOFF_PARASITICS)
} else {
    set parasitics [file dirname $rdc::build]/signoff/$rdc::design/parasitics
}

if {![file readable $odb]} { finding "cannot read $odb" }
foreach stage $stages {
    if {![file readable $rdc::build/$stage.def]} { finding "stage DEF $rdc::build/$stage.def is missing" }
}
set spef_of {}
foreach corner $cfg(corners) {
    set spef $parasitics/[dict get $kit::corner_names $corner].spef
    if {![file readable $spef]} { finding "cannot read parasitics $spef" }
    dict set spef_of $corner $spef
}
if {[llength $findings]} finish

rdc::load_corners $odb $cfg(corners)
set block [rdc::block]

# ------------------------------------------------------------------ HOLD CELLS
set cells {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
    }
    dict set cells [$inst getName] [dict create master [$master getName] \
        area [expr {[rdc::um [$master getWidth]] * [rdc::um [$master getHeight]]}] output $output stage unknown]
}
if {![dict size $cells]} {
    finding "no hold cell (hold<N>) in $odb"
    finish
}
rdc::log "[dict size $cells] hold cells"

# The first stage whose DEF holds a cell's name is the stage that added it.
foreach stage $stages {
    set in [open $rdc::build/$stage.def]
    set text [read $in]
    close $in
    foreach {- name} [regexp -all -inline -line {^\s*-\s+(hold\d+)\s} $text] {
        if {[dict exists $cells $name] && [dict get $cells $name stage] eq "unknown"} {
            dict set cells $name stage $stage
        }
    }
}

# ------------------------------------------------------------------ TIMING
# The scenes and their wires come before the SDC, because the port budgets
# take their reference at the clocks' mean arrival through the extracted tree.
# The crossing margin that rdc::read_modes puts on shift is kept, since the
# repairs padded those paths against it.
set ::clock_tree_built 1
foreach mode $cfg(modes) {
    set_mode $mode
    foreach corner $rdc::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [kit::corner_libs $corner]
        if {[catch { read_spef -corner ${mode}_$corner [dict get $spef_of $corner] } why]} {
            finding "cannot read parasitics [dict get $spef_of $corner]: $why"
            finish
        }
    }
}
rdc::read_modes $cfg(modes)
foreach failure $rdc::failures { finding $failure }
if {[llength $findings]} finish

# Nets at hold cells without wires make the slack of those paths optimistic.
# The annotation report names such a net by its driver.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} { dict set unannotated $driver 1 }
}
set bare {}
dict for {name cell} $cells {
    foreach net [get_nets -quiet -of_objects [get_cells $name]] {
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                         [get_ports -quiet -of_objects $net -filter "direction == input"]]
        foreach driver $drivers {
            if {[dict exists $unannotated [get_full_name $driver]]} { dict set bare [get_full_name $net] 1 }
        }
    }
}
set bare [dict size $bare]

# ------------------------------------------------------------------ WORST PATH IN EACH MODE
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return "-" }
    return [get_name $clock]
}
set started [clock seconds]
foreach mode $cfg(modes) {
    set_mode $mode
    set scenes [lmap corner $rdc::corners { string cat ${mode}_$corner }]
    dict for {name cell} $cells {
        set pin [get_pins $name/[dict get $cell output]]
        set worst {- - - untimed}
        foreach end [find_timing_paths -through $pin -path_delay min -scenes $scenes \
                         -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            if {[lindex $worst 3] ne "untimed" && $slack >= [lindex $worst 3]} continue
            set worst [list [clock_name [get_property $end startpoint_clock]] \
                           [clock_name [get_property $end endpoint_clock]] \
                           [get_full_name [get_property $end endpoint]] $slack \
                           [get_full_name [get_property $end startpoint]]]
        }
        dict set cells $name $mode $worst
    }
    rdc::log "$mode: paths through [dict size $cells] cells, [expr {[clock seconds] - $started}] s"
}

# The mode that needs a cell most has the least slack. Shift and capture
# time most paths alike and part by fractions of a picosecond, so a mode
# within 1 ps of the least gives way to the earlier one in cfg(modes).
dict for {name cell} $cells {
    set slacks [lmap mode $cfg(modes) { lindex [dict get $cell $mode] 3 }]
    set timed [lsearch -all -inline -not $slacks untimed]
    set need untimed
    if {[llength $timed]} {
        set least [tcl::mathfunc::min {*}$timed]
        foreach mode $cfg(modes) slack $slacks {
            if {$slack ne "untimed" && $slack <= $least + 0.001} {
                set need $mode
                break
            }
        }
    }
    dict set cells $name need $need
    set only [expr {$need eq "capture"}]
    foreach mode $cfg(modes) slack $slacks {
        if {$mode ne "capture" && $slack ne "untimed" && $slack <= $least + 0.001} { set only 0 }
    }
    dict set cells $name capture_only $only
}

# ------------------------------------------------------------------ TABLE
set header {cell master area_um2 stage}
foreach mode $cfg(modes) { lappend header ${mode}_launch ${mode}_capture ${mode}_end ${mode}_slack }
lappend header need capture_only
set rows [list [join $header \t]]
foreach name [lsort -dictionary [dict keys $cells]] {
    set cell [dict get $cells $name]
    set row [list $name [dict get $cell master] [format %.2f [dict get $cell area]] [dict get $cell stage]]
    foreach mode $cfg(modes) {
        lassign [dict get $cell $mode] launch capture end slack
        lappend row $launch $capture $end [expr {$slack eq "untimed" ? $slack : [format %.4f $slack]}]
    }
    lappend row [dict get $cell need] [expr {[dict get $cell capture_only] ? "yes" : "no"}]
    lappend rows [join $row \t]
}
rdc::write_report hold_pairs.tsv "[join $rows \n]\n"

# ------------------------------------------------------------------ SUMMARY
proc add {key area} {
    dict incr ::count $key
    dict set ::area $key [expr {([dict exists $::area $key] ? [dict get $::area $key] : 0.0) + $area}]
}
set count {}
set area {}
set total 0.0
set only_cells 0
set only_area 0.0
set only_enable 0
dict for {name cell} $cells {
    set cell_area [dict get $cell area]
    set total [expr {$total + $cell_area}]
    add "stage [dict get $cell stage]" $cell_area
    set need [dict get $cell need]
    if {$need eq "untimed"} {
        add "pair untimed" $cell_area
    } else {
        lassign [dict get $cell $need] launch capture
        add [list pair $need "$launch -> $capture"] $cell_area
    }
    if {[dict get $cell capture_only]} {
        incr only_cells
        set only_area [expr {$only_area + $cell_area}]
        if {[lindex [dict get $cell capture] 4] eq $cfg(scan_enable)} { incr only_enable }
    }
}

set lines [list [format "%s: %d hold cells, %.1f um2, on 6_final.odb with the parasitics in %s" \
    $rdc::design [dict size $cells] $total $parasitics]]
if {[info exists cfg(crossing_hold_margin)]} {
    lassign $cfg(crossing_hold_margin) - test_mode margin
    lappend lines "$test_mode times the crossings' capture registers with the repairs' hold margin of $margin ns"
}
if {$bare} {
    lappend lines "note: $bare nets at hold cells have no parasitics in that folder, so their slack is optimistic"
}
lappend lines "" [format "%-10s %6s %9s" "added by" cells um2]
foreach stage [concat $stages unknown] {
    if {![dict exists $count "stage $stage"]} continue
    lappend lines [format "%-10s %6d %9.1f" $stage [dict get $count "stage $stage"] [dict get $area "stage $stage"]]
}

lappend lines "" [format "%-8s %-26s %6s %9s" "needed in" "launch -> capture" cells um2]
foreach mode $cfg(modes) {
    set pairs [lmap key [dict keys $count [list pair $mode *]] { list [dict get $count $key] $key }]
    foreach item [lsort -integer -decreasing -index 0 [lsort -index {1 2} $pairs]] {
        lassign $item cells_of key
        lappend lines [format "%-8s %-26s %6d %9.1f" $mode [lindex $key 2] $cells_of [dict get $area $key]]
    }
}
if {[dict exists $count "pair untimed"]} {
    lappend lines [format "%-8s %-26s %6d %9.1f" untimed "no path in any mode" [dict get $count "pair untimed"] [dict get $area "pair untimed"]]
}

lappend lines "" [format "capture only: %d cells, %.1f um2 (func and shift untimed or more than 1 ps above capture)" \
    $only_cells $only_area]
set why "Func holds $cfg(scan_enable) at 0 and shift at 1 by case analysis, so capture alone times its tree\
to the scan flops' $kit::scan_enable and the clock gates' $kit::clock_gate_test pins."
set enable_ends [find_timing_paths -from [get_ports $cfg(scan_enable)] -path_delay min \
                     -scenes [lmap corner $rdc::corners { string cat capture_$corner }] -group_path_count 1 -sort_by_slack]
if {[llength $enable_ends]} {
    append why [format " Its worst hold slack in capture is %.3f ns, at %s." \
        [get_property [lindex $enable_ends 0] slack] [get_full_name [get_property [lindex $enable_ends 0] endpoint]]]
}
if {$only_cells} { append why " $only_enable of the $only_cells cells start their capture path at $cfg(scan_enable)." }
lappend lines $why
foreach line $lines { puts $line }
rdc::write_report hold_pairs.txt "[join $lines \n]\n"
finish
