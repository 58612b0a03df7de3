namespace eval rdc {
    variable design  $::env(RDC_DESIGN)
    variable build   $::env(RDC_BUILD)
    variable threads [expr {[info exists ::env(RDC_THREADS)] ? $::env(RDC_THREADS) : 8}]
    variable stage   ""
    variable failures {}
    variable unmatched {}
    variable started [clock milliseconds]
}

source flow/kit.tcl
# the level's settings, arranged by stage: fills the array ::cfg
array set ::cfg {}
source flow/$rdc::design.tcl
if {[info exists ::env(RDC_PNR_HOOK)] && $::env(RDC_PNR_HOOK) ne ""} {
    source $::env(RDC_PNR_HOOK)
}
if {[info commands ::rdc_pnr_hook] eq ""} { proc ::rdc_pnr_hook {stage} {} }

# The place-and-route tool's own options of a command for a purpose, from its
# hook; none where the hook gives none.
proc rdc::tool_options {purpose} {
    if {[info commands ::rdc_pnr_options] eq ""} { return {} }
    return [::rdc_pnr_options $purpose]
}
# A trial that can be taken back (begin, undo), which only the tool's hook
# can give.
proc rdc::trial {action} {
    if {[info commands ::rdc_pnr_trial] eq ""} {
        puts "RDC-ERROR: the place-and-route tool's hook has no trials"
        exit 1
    }
    ::rdc_pnr_trial $action
}
set_thread_count $rdc::threads

proc rdc::log {text} { puts "RDC: \[$rdc::stage\] $text" }

# A check that fails is noted; rdc::finish stops the run before saving.
proc rdc::fail {text} {
    variable failures
    puts "RDC-ERROR: \[$rdc::stage\] $text"
    lappend failures $text
}
proc rdc::stop_on_failures {} {
    variable failures
    if {[llength $failures]} {
        puts "RDC-ERROR: \[$rdc::stage\] [llength $failures] check(s) failed; nothing saved"
        exit 1
    }
}

proc rdc::begin {stage} {
    set rdc::stage $stage
    file mkdir $rdc::build/reports
    rdc::log "begin ($rdc::design, $rdc::threads threads)"
    ::rdc_pnr_hook $stage
}

# ------------------------------------------------------------------ reading
proc rdc::read_libraries {} {
    read_lef $kit::tech_lef
    read_lef $kit::cell_lef
    foreach lef $::cfg(macro_lefs) { read_lef $lef }
    rdc::read_timing_libs
}
proc rdc::read_timing_libs {} {
    read_liberty $kit::cell_lib
    foreach lib $::cfg(macro_libs) { read_liberty $lib }
}

# The previous stage's database, with Liberty for timing.
proc rdc::load {odb} {
    if {![file exists $odb]} { puts "RDC-ERROR: $odb is missing"; exit 1 }
    read_db $odb
    rdc::read_timing_libs
    rdc::setup_layers
}

# Wire values and barred cells; the routing layers once tracks exist.
proc rdc::setup_layers {} {
    source $kit::set_rc
    set_dont_use $kit::dont_use
    if {[llength [[rdc::block] getTrackGrids]]} {
        set_routing_layers -signal $::cfg(route_min)-$::cfg(route_max)
    }
}

# Reads a mode's SDC, and notes every query in it that matches nothing.
proc rdc::read_constraints {{mode func}} {
    variable unmatched
    set unmatched {}
    set file $::cfg(sdc_$mode)
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::rdc::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::rdc::plain_QUERY {*}$args]
            if {"-quiet" ni $args} {
                if {![llength $found]} {
                    lappend ::rdc::unmatched "QUERY $args"
                } else {
                    foreach pattern [::rdc::dead_patterns QUERY $args] {
                        lappend ::rdc::unmatched "QUERY $pattern"
                    }
                }
            }
            return $found
        }]
    }
    set failed [catch { read_sdc $file } why]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::rdc::plain_$query ::$query
    }
    if {$failed} { rdc::fail "$file: $why" }
    foreach query $unmatched { rdc::fail "$file: '$query' matches nothing" }
    rdc::log "read $file ($mode)"
}

# The patterns of a query that match nothing on their own, with the query's
# options kept. A query of several patterns finds something as long as one of
# them does, so a misspelt name beside a good one would pass unseen.
proc rdc::dead_patterns {query arguments} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $arguments [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {[llength $patterns] < 2 || "-of_objects" in $options} { return {} }
    set dead {}
    foreach pattern $patterns {
        if {![llength [::rdc::plain_$query -quiet {*}$options $pattern]]} { lappend dead $pattern }
    }
    return $dead
}

# check_setup must be clean: every endpoint constrained, every register clocked,
# no loop, no input without its delay.
# Inputs that the settings name in cfg(unclocked_inputs) for the mode, each
# with its reason there, may lack an input delay; nothing else may.
proc rdc::check_constraints {mode} {
    set report $rdc::build/reports/${rdc::stage}.check_setup.$mode.txt
    with_output_to_variable text {
        check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
            -loops -generated_clocks
    }
    set text [rdc::drop_spare_pins $text]
    with_output_to_variable inputs { check_setup -verbose -no_input_delay }
    set allowed {}
    # capture is clocked as shift is, so it takes shift's list unless it has one
    set entry $mode
    if {$mode eq "capture" && [info exists ::cfg(unclocked_inputs)] && ![dict exists $::cfg(unclocked_inputs) capture]} {
        set entry shift
    }
    if {[info exists ::cfg(unclocked_inputs)] && [dict exists $::cfg(unclocked_inputs) $entry]} {
        set allowed [dict get $::cfg(unclocked_inputs) $entry]
    }
    set missing {}
    foreach line [split $inputs \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name] || [string match {\[*} $name]} continue
        if {$name ni $allowed} { lappend missing $name }
    }
    set out [open $report w]; puts -nonewline $out "$text$inputs"; close $out
    # check_setup's findings are its 'Warning: There are N ...' lines; tool
    # messages in brackets ([WARNING STA-..]) only inform
    if {[regexp -line {^Warning: There (is|are) } $text]} {
        rdc::fail "check_setup in mode $mode is not clean (see $report):\n$text"
    }
    if {[llength $missing]} {
        rdc::fail "mode $mode: inputs without a delay that the settings do not name: $missing"
    }
}

# The spare flip-flops' clock pins are tied, so check_setup lists them as
# unclocked; a finding that names spare pins alone is dropped, and spare pins
# are taken out of the others.
proc rdc::drop_spare_pins {text} {
    if {![info exists ::cfg(spare_prefix)]} { return $text }
    set out {}
    set section {}
    foreach line [concat [split $text \n] [list "Warning: end"]] {
        if {[string match "Warning: *" $line]} {
            if {[llength $section]} {
                set items [lsearch -all -inline -not -glob [lrange $section 1 end] "$::cfg(spare_prefix)*"]
                set items [lsearch -all -inline -not -glob $items "*/$::cfg(spare_prefix)*"]
                if {[llength $items]} { lappend out [lindex $section 0] {*}$items }
            }
            set section [list $line]
        } elseif {[llength $section]} {
            if {[string trim $line] ne ""} { lappend section [string trim $line] }
        } else {
            lappend out $line
        }
    }
    return [join $out \n]
}

# Reads each mode's SDC in turn and holds it to check_setup and to matching;
# the mode named last stays loaded (func).
proc rdc::check_modes {} {
    foreach mode $::cfg(modes) {
        if {$mode eq "func"} continue
        rdc::read_constraints $mode
        rdc::check_constraints $mode
        # a fresh set of constraints for the next mode
        sta::remove_constraints
    }
    rdc::read_constraints func
    rdc::check_constraints func
}

# ------------------------------------------------------------------ saving
proc rdc::save {name} {
    # a failed stage leaves its state for a look, under another name
    if {[llength $rdc::failures]} {
        write_def $rdc::build/$name.failed.def
    }
    rdc::stop_on_failures
    file delete $rdc::build/$name.failed.def
    set odb $rdc::build/$name.odb
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
    if {$::cfg(write_def)} {
        write_def $rdc::build/$name.def.tmp
        file rename -force $rdc::build/$name.def.tmp $rdc::build/$name.def
    }
    rdc::log "saved $odb ([expr {([clock milliseconds] - $rdc::started) / 1000.0}] s)"
}

# ------------------------------------------------------------------ queries
proc rdc::block {} { return [[[ord::get_db] getChip] getBlock] }
proc rdc::dbu {} { return [[rdc::block] getDbUnitsPerMicron] }
proc rdc::um {value} { return [expr {double($value) / [rdc::dbu]}] }
proc rdc::dbu_of {um} { return [expr {round($um * [rdc::dbu])}] }

# Names of the top ports that match glob patterns, in name order with bus bits
# in index order.
proc rdc::port_names {patterns} {
    set names {}
    foreach bterm [[rdc::block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}

# Instances whose master is a block (macros and partitions).
proc rdc::macros {} {
    set found {}
    foreach inst [[rdc::block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc rdc::cell_area {{filter {}}} {
    set area 0.0
    foreach inst [[rdc::block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [rdc::um [$master getWidth]] * [rdc::um [$master getHeight]]}]
    }
    return $area
}

# The cells' supply pins on the level's supply nets; again after cells are added.
proc rdc::connect_supplies {} {
    foreach {net pattern type} $::cfg(supply_pins) {
        add_global_connection -net $net -pin_pattern $pattern {*}[expr {$type eq "" ? "" : "-$type"}]
    }
    global_connect
}

# ------------------------------------------------------------------ checks
# Every supply pin of every instance is on a net of its kind, after
# global_connect.
proc rdc::check_supplies {} {
    set open 0
    set wrong 0
    foreach inst [[rdc::block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {[incr open] <= 10} { rdc::fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
            } elseif {[$net getSigType] ne $type} {
                if {[incr wrong] <= 10} { rdc::fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])" }
            }
        }
    }
    if {$open + $wrong} {
        rdc::fail "$open unconnected and $wrong misconnected supply pins"
    } else {
        rdc::log "supplies: every supply pin connected"
    }
}

# The grid of each supply net is whole and reaches every instance.
proc rdc::check_grid {{floorplanning 0}} {
    foreach net $::cfg(supply_nets) {
        set args [list -net $net -error_file $rdc::build/reports/${rdc::stage}.$net.grid.rpt]
        if {$floorplanning} { lappend args -floorplanning }
        if {[catch { check_power_grid {*}$args } why]} {
            rdc::fail "check_power_grid -net $net: $why"
        }
    }
}

# Macros: inside the core, on the manufacturing grid, in an allowed
# orientation, placed and fixed, overlapping neither each other nor their halos.
proc rdc::check_macros {} {
    set block [rdc::block]
    set core [$block getCoreArea]
    set grid [rdc::dbu_of $kit::grid]
    set boxes {}
    foreach inst [rdc::macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {![$inst isPlaced]} { rdc::fail "macro $name is not placed"; continue }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
            rdc::fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            rdc::fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} { rdc::fail "macro $name is off the manufacturing grid" }
        if {[info exists ::cfg(macro_orient)]} {
            set orient [$inst getOrient]
            foreach {pattern allowed} $::cfg(macro_orient) {
                if {[string match $pattern $name] && $orient ni $allowed} {
                    rdc::fail "macro $name stands in $orient, not in $allowed"
                }
            }
        }
        set halo [rdc::dbu_of [rdc::macro_halo $name]]
        lappend boxes [list $name [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] $x0 $y0 $x1 $y1]
    }
    # a macro may not reach into another one's halo
    foreach a $boxes {
        foreach b $boxes {
            if {[string compare [lindex $a 0] [lindex $b 0]] >= 0} continue
            lassign $a na hx0 hy0 hx1 hy1
            lassign $b nb - - - - bx0 by0 bx1 by1
            if {$bx0 < $hx1 && $bx1 > $hx0 && $by0 < $hy1 && $by1 > $hy0} {
                rdc::fail "macros $na and $nb are closer than their halos"
            }
        }
    }
    rdc::log "macros: [llength $boxes] checked"
}
proc rdc::macro_halo {name} {
    foreach {pattern halo} $::cfg(macro_halo) {
        if {[string match $pattern $name]} { return $halo }
    }
    return 0.0
}

# Legal placement of every cell.
proc rdc::check_legal {} {
    if {[catch { check_placement -verbose -report_file_name $rdc::build/reports/${rdc::stage}.placement.rpt } why]} {
        rdc::fail "check_placement: $why"
    }
}

proc rdc::write_report {name text} {
    set out [open $rdc::build/reports/$name w]
    puts -nonewline $out $text
    close $out
}

# ------------------------------------------------------------------ corners and modes
# From the clock tree on, each mode is timed at the slow and the fast corner
# in one session (setup at slow, hold at both); a timing view has a session of
# its own with one corner. A macro's view for a corner is its slow view's
# file with the corner's name in place of the slow one's.
namespace eval kit {
    variable corner_names {
        slow slow_1p08V_125C
        typ  typ_1p20V_25C
        fast fast_1p32V_m40C
    }
    # The kit's extraction rules are nominal. Sign-off spreads the extracted
    # capacitance by the kit's other rule sets, 12% up at slow and down at fast.
    variable rc_scale {slow 1.12 typ 1.0 fast 0.88}
}
proc kit::corner_libs {which} {
    variable platform
    variable corner
    set name [dict get $kit::corner_names $which]
    set libs [list $platform/lib/sg13g2_stdcell_$name.lib]
    foreach lib $::cfg(macro_libs) { lappend libs [string map [list $corner $name] $lib] }
    # a macro whose views the kit names for another temperature (cfg(corner_views))
    if {[info exists ::cfg(corner_views)]} { set libs [string map $::cfg(corner_views) $libs] }
    return $libs
}

namespace eval rdc { variable corners {} }

# The database with the Liberty of each corner named; scenes follow per mode.
proc rdc::load_corners {odb corners} {
    if {![file exists $odb]} { puts "RDC-ERROR: $odb is missing"; exit 1 }
    read_db $odb
    foreach corner $corners {
        foreach lib [kit::corner_libs $corner] {
            if {![file exists $lib]} { puts "RDC-ERROR: $lib is missing"; exit 1 }
            read_liberty $lib
        }
    }
    set rdc::corners $corners
    rdc::setup_layers
}

# Each mode's constraints, read in a scene for each corner (MODE_CORNER). The
# scenes come first: the port budgets in the SDC measure the tree in them.
proc rdc::read_modes {modes} {
    foreach mode $modes {
        set_mode $mode
        set named [lmap scene [get_scenes] { $scene name }]
        foreach corner $rdc::corners {
            if {"${mode}_$corner" in $named} continue
            define_scene ${mode}_$corner -mode $mode -liberty [kit::corner_libs $corner]
        }
        rdc::read_constraints $mode
        if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    }
    if {[info exists ::cfg(crossing_hold_margin)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
        rdc::crossing_margin $modes
    }
    set_mode [lindex $modes 0]
}

# In shift one clock enters every clock port, and the paths between the
# functional domains are timed as paths of that clock. The top brings it to
# each port by its own branch, whose derate the level cannot see, so the
# repairs here give those paths' capture registers a larger hold margin
# (cfg(crossing_hold_margin): func clock pairs and the margin). Sign-off
# reads the constraints alone.
proc rdc::crossing_margin {modes} {
    lassign $::cfg(crossing_hold_margin) pairs test_mode margin
    if {"func" ni $modes || $test_mode ni $modes} return
    set_mode func
    set names {}
    foreach {from to} $pairs {
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                         -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set inst [[$end endpoint] instance]
            if {$inst ne "NULL"} { lappend names [get_full_name $inst] }
        }
    }
    set pins {}
    foreach name [lsort -unique $names] {
        foreach pin [get_pins -quiet $name/*] {
            if {[get_property $pin is_register_clock]} { lappend pins $pin }
        }
    }
    set_mode $test_mode
    if {[llength $pins]} { set_clock_uncertainty -hold $margin $pins }
    rdc::log "crossing hold margin $margin ns at [llength $pins] registers in $test_mode"
}

# check_setup of each mode, with the modes' scenes in place.
proc rdc::check_mode_constraints {modes} {
    foreach mode $modes {
        set_mode $mode
        rdc::check_constraints $mode
    }
    set_mode [lindex $modes 0]
}

# Setup and hold of every scene, as lines of a report.
proc rdc::scene_slacks {} {
    set lines [list [format "%-12s %9s %10s %9s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach scene [get_scenes] {
        set name [$scene name]
        lappend lines [format "%-12s %9.3f %10.3f %9.3f %10.3f" $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
    return $lines
}

# The stage's timing reports: slack of every scene (also in the log), the
# worst paths, area and the electrical limits.
proc rdc::report_stage {{tag ""}} {
    set name $rdc::stage
    set lines [rdc::scene_slacks]
    foreach line $lines { rdc::log "$tag$line" }
    rdc::write_report $name.timing.txt "[join $lines \n]\n"
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $rdc::build/reports/$name.paths.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $rdc::build/reports/$name.hold.txt
    report_clock_skew > $rdc::build/reports/$name.skew.txt
    report_design_area > $rdc::build/reports/$name.area.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $rdc::build/reports/$name.electrical.txt
}

# The markers in a router's violation report (none if it is missing).
proc rdc::router_markers {report} {
    if {![file exists $report]} { return 0 }
    set in [open $report]
    set markers [regexp -all -line {^violation type} [read $in]]
    close $in
    return $markers
}

# Fails where setup or hold in any scene is worse than the stage allows.
proc rdc::check_slack {setup_floor hold_floor} {
    foreach scene [get_scenes] {
        set name [$scene name]
        set setup [worst_slack -max -scene $name]
        set hold [worst_slack -min -scene $name]
        if {$setup < $setup_floor} { rdc::fail [format "%s: setup slack %.3f ns, under %.3f ns" $name $setup $setup_floor] }
        if {$hold < $hold_floor} { rdc::fail [format "%s: hold slack %.3f ns, under %.3f ns" $name $hold $hold_floor] }
    }
}

# No net drives more than the fan-out limit of 8, the scan enable's tree
# included, and clock nets too once the tree is built (with_clocks). Output
# ports count as loads.
proc rdc::check_fanout {{limit 8} {with_clocks 1}} {
    set worst 0
    set worst_net none
    set over 0
    foreach net [[rdc::block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads 0
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {[$iterm isClocked]} { set clocked 1 }
        }
        if {!$with_clocks && ($clocked || [$net getSigType] eq "CLOCK")} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
        }
        if {$loads > $worst} { set worst $loads; set worst_net [$net getName] }
        if {$loads > $limit && [incr over] <= 10} { rdc::fail "[$net getName] drives $loads pins, over the fan-out limit of $limit" }
    }
    rdc::log "largest fan-out: $worst ($worst_net)"
}

# Extracted parasitics for every scene, the capacitance scaled for its
# corner. Call it only once the database and the DEF are written: extraction
# drops the router's patches.
# The cut layers get the technology LEF's resistance before the extraction,
# as in sign-off's. The platform's wire values (kit::set_rc) leave a tenth of
# it in the database, and the extracted nets then lost about two thirds of
# their resistance.
proc rdc::read_extracted {} {
    set tech [ord::get_db_tech]
    set layer NULL
    set in [open $kit::tech_lef]
    foreach line [split [read $in] \n] {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} { set layer [$tech findLayer $name] }
        if {[regexp {^END\s} $line]} { set layer NULL }
        if {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
        }
    }
    close $in
    extract_parasitics -ext_model_file $kit::rcx_rules
    set nominal $rdc::build/$rdc::stage.nominal.spef
    write_spef $nominal
    set in [open $nominal]
    set text [read $in]
    close $in
    if {[string first "*C_UNIT 1 PF" $text] < 0} { rdc::fail "$nominal has no '*C_UNIT 1 PF' line to scale" }
    foreach scene [get_scenes] {
        set name [$scene name]
        set corner [lindex [split $name _] end]
        set spef $rdc::build/$rdc::stage.$corner.spef
        if {![file exists $spef] || [file mtime $spef] < [file mtime $nominal]} {
            set out [open $spef w]
            puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $kit::rc_scale $corner] PF"] $text]
            close $out
        }
        read_spef -corner $name $spef
    }
}
