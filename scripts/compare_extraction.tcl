source flow/common.tcl
rdc::begin compare_extraction

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# INPUTS
if {![info exists ::env(RDC_SIGNOFF)]} { fail "RDC_SIGNOFF names no sign-off folder" }
set signoff $::env(RDC_SIGNOFF)
set odb [setting RDC_COMPARE_ODB $rdc::build/6_final.odb]
set mode [setting RDC_COMPARE_MODE func]
set corner [setting RDC_COMPARE_CORNER fast]
set count [setting RDC_COMPARE_PATHS 20]
if {$mode ni $cfg(modes)} { fail "no mode $mode in the settings of $rdc::design" }
if {![dict exists $kit::corner_names $corner]} { fail "no corner $corner" }
set corner_name [dict get $kit::corner_names $corner]
set scene ${mode}_$corner

set signoff_spef $signoff/parasitics/$corner_name.spef
set signoff_facts $signoff/timing/$mode/$corner_name/sta.tsv
set signoff_timing $signoff/timing/$mode/$corner_name/sta.tcl
set signoff_extraction [lsort [glob -nocomplain $signoff/parasitics/*.tcl]]
if {![llength $signoff_extraction]} { fail "cannot read sign-off's extraction script in $signoff/parasitics" }
set libraries [concat {*}[lmap each $cfg(corners) { kit::corner_libs $each }]]
foreach file [list $odb $signoff_spef $signoff_facts $signoff_timing {*}$signoff_extraction {*}$libraries] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# sign-off's settings, as its own scripts set them
set settings [interp create -safe]
$settings eval { namespace eval ::so {} }
foreach file [concat $signoff_extraction [list $signoff_timing]] {
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^set ::so::(cuts|rules|odb|libs|sdc) } $line]} {
            if {[catch { $settings eval $line } why]} { fail "$file: $why" }
        }
    }
    close $in
}
foreach name {cuts rules odb libs sdc} {
    if {![$settings eval [list info exists ::so::$name]]} { fail "cannot read ::so::$name in sign-off's scripts" }
    set signoff_$name [$settings eval [list set ::so::$name]]
}

# sign-off's worst early checks: {slack role endpoint startpoint}
set in [open $signoff_facts]
set checks {}
foreach line [split [read $in] \n] {
    set fields [split $line \t]
    if {[lrange $fields 0 1] ne {slack min}} continue
    lassign $fields - - role - slack end start
    lappend checks [list $slack $role $end $start]
}
close $in
set checks [lrange [lsort -real -index 0 $checks] 0 [expr {$count - 1}]]
if {![llength $checks]} { fail "cannot read a hold slack in $signoff_facts" }

# THE FLOW'S EXTRACTION
# As the repair after routing reads it: every scene gets its wires before the
# constraints, because the port budgets take their reference pin at the
# clock's mean arrival.
rdc::load_corners $odb $cfg(corners)
set ::clock_tree_built 1
foreach each $cfg(modes) {
    set_mode $each
    foreach each_corner $rdc::corners {
        define_scene ${each}_$each_corner -mode $each -liberty [kit::corner_libs $each_corner]
    }
}
if {[catch { rdc::read_extracted } why]} { fail "the flow's extraction: $why" }
if {[llength $rdc::failures]} { fail "the flow's extraction: [join $rdc::failures {; }]" }
set flow_spef $rdc::build/compare_extraction.$corner.spef
if {![file readable $flow_spef]} { fail "cannot read $flow_spef" }
set flow_cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { dict set flow_cuts [$layer getName] [$layer getResistance] }
}
rdc::read_modes $cfg(modes)
if {[llength $rdc::failures]} { fail "the constraints: [join $rdc::failures {; }]" }
set_mode $mode

# PATHS
proc exact {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }

# One check's path as report_checks prints it, read back: the slack, and a
# point a pin {section pin delay arrival net}, where the section is launch or
# capture and the net is the one that the pin drives on the path.
proc path_points {scene start end} {
    if {[string first / $start] < 0} {
        set from [get_ports [exact $start]]
    } else {
        set from [get_cells [exact [string range $start 0 [string last / $start]-1]]]
    }
    with_output_to_variable text {
        report_checks -from $from -to [get_pins [exact $end]] -path_delay min -scenes $scene \
            -format full_clock_expanded -fields {input_pin net} -digits 6 -no_line_splits
    }
    set points {}
    set section launch
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
            if {[llength $points]} { lset points end 4 $net }
        } elseif {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin]} {
            lappend points [list $section $pin $delay $time ""]
        } elseif {[string match {*data arrival time*} $line]} {
            set section capture
        } elseif {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack]} {
            break
        }
    }
    return [list $slack $points]
}

# The delay of each net's stage, from the driving cell's input (a port: from
# its own delay) to the next pin on the path, and the part of the path:
# launch (clock), data, capture (clock), or common where both clock paths
# pass the net, so that the clock reconvergence takes most of its change off.
# {section:net {net part delay}}
proc stage_delays {start points} {
    set stages {}
    set part launch
    for {set i 0} {$i < [llength $points]} {incr i} {
        lassign [lindex $points $i] section pin delay time net
        if {$section eq "launch" && $pin eq $start} { set part data }
        if {$net eq "" || $i + 1 >= [llength $points]} continue
        if {[string first / $pin] < 0 || $i == 0 || [lindex $points $i-1 0] ne $section} {
            set before [expr {$time - $delay}]
        } else {
            set before [lindex $points $i-1 3]
        }
        set stage_part [expr {$section eq "capture" ? "capture" : $part}]
        dict set stages $section:$net [list $net $stage_part [expr {[lindex $points $i+1 3] - $before}]]
    }
    dict for {key stage} $stages {
        set net [lindex $stage 0]
        if {![string match capture:* $key] || ![dict exists $stages launch:$net]} continue
        if {[lindex [dict get $stages launch:$net] 1] ne "launch"} continue
        dict set stages launch:$net [lreplace [dict get $stages launch:$net] 1 1 common]
        dict unset stages $key
    }
    return $stages
}

# the endpoint's pin capacitance in the scene, as the timer has it from Liberty
proc pin_capacitance {scene pin} {
    set net [get_nets -quiet -of_objects [get_pins [exact $pin]]]
    if {![llength $net]} { return "" }
    with_output_to_variable text { report_net -scene $scene -digits 5 [get_full_name $net] }
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq $pin && [lindex $words 1] eq "input"} { return [lindex $words 3] }
    }
    return ""
}

# The same scene on the flow's wires and then on sign-off's, so that only the
# wires change.
set flow_paths {}
set pin_caps {}
foreach check $checks {
    lassign $check - - end start
    dict set flow_paths $end [path_points $scene $start $end]
    dict set pin_caps $end [pin_capacitance $scene $end]
}
if {[catch { read_spef -corner $scene $signoff_spef } why]} { fail "cannot read $signoff_spef: $why" }
set signoff_paths {}
foreach check $checks {
    lassign $check - - end start
    dict set signoff_paths $end [path_points $scene $start $end]
}

# PARASITICS
# The nets' total capacitance (fF, with the file's corner scaling), its
# coupling part, and their total resistance (ohm): {c coupling r}.
proc spef_nets {file wanted} {
    set in [open $file]
    set names {}
    set found {}
    set c_scale 1.0
    set r_scale 1.0
    set section ""
    set net ""
    while {[gets $in line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -glob -- [lindex $words 0] {
            {\*C_UNIT} {
                set c_scale [expr {[lindex $words 1] * [dict get {PF 1000.0 FF 1.0} [lindex $words 2]]}]
                continue
            }
            {\*R_UNIT} {
                set r_scale [expr {[lindex $words 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $words 2]]}]
                continue
            }
            {\*NAME_MAP} { set section map; continue }
            {\*D_NET} {
                set section ""
                set id [lindex $words 1]
                set name [string map {\\ {}} [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
                set net [expr {[dict exists $wanted $name] ? $name : ""}]
                if {$net ne ""} { dict set found $net [list [expr {[lindex $words 2] * $c_scale}] 0.0 0.0] }
                continue
            }
            {\*CAP} { set section cap; continue }
            {\*RES} { set section res; continue }
            {\*END} { set net ""; continue }
        }
        if {$section eq "map"} {
            if {[llength $words] == 2} { dict set names {*}$words } elseif {[llength $words]} { set section "" }
            continue
        }
        if {$net eq "" || [llength $words] != 4} continue
        lassign [dict get $found $net] c coupling r
        if {$section eq "cap"} {
            dict set found $net [list $c [expr {$coupling + [lindex $words 3] * $c_scale}] $r]
        } elseif {$section eq "res"} {
            dict set found $net [list $c $coupling [expr {$r + [lindex $words 3] * $r_scale}]]
        }
    }
    close $in
    return [list $c_scale $r_scale $found]
}

set wanted {}
dict for {end path} $flow_paths {
    foreach point [lindex $path 1] { if {[lindex $point 4] ne ""} { dict set wanted [lindex $point 4] 1 } }
}
lassign [spef_nets $flow_spef $wanted] flow_c_scale flow_r_scale flow_nets
lassign [spef_nets $signoff_spef $wanted] signoff_c_scale signoff_r_scale signoff_nets

# REPORT
set lines [list "Extraction of $rdc::design at $corner_name in $mode, the flow's against sign-off's" ""]
lappend lines "flow      [file normalize $odb], extracted by rdc::read_extracted"
lappend lines "sign-off  $signoff_odb, extracted by its own script"
lappend lines "rules     flow [file tail $kit::rcx_rules], sign-off [file tail $signoff_rules]"
lappend lines [format "scaling   flow C x%.3g R x%.3g, sign-off C x%.3g R x%.3g" \
    [expr {$flow_c_scale / 1000.0}] $flow_r_scale [expr {$signoff_c_scale / 1000.0}] $signoff_r_scale]

set cut_pairs {}
set cut_misses {}
dict for {layer ohms} $signoff_cuts {
    set flow_ohms [expr {[dict exists $flow_cuts $layer] ? [dict get $flow_cuts $layer] : "none"}]
    lappend cut_pairs "$layer $flow_ohms/$ohms"
    if {![string is double -strict $flow_ohms] || abs($flow_ohms - $ohms) > 1e-6 * $ohms} { lappend cut_misses $layer }
}
lappend lines "cuts      ohm a cut, flow/sign-off: [join $cut_pairs {, }]"

# A library that sign-off reads for no cell of the layout (the SRAM's at the
# partition) is only noted.
set flow_tails [lmap lib [kit::corner_libs $corner] { file tail $lib }]
set signoff_tails [lmap lib $signoff_libs { file tail $lib }]
set lib_misses [lmap tail $flow_tails { if {$tail in $signoff_tails} continue; set tail }]
set unused {}
foreach tail $signoff_tails {
    if {$tail in $flow_tails} continue
    set used 0
    foreach inst [rdc::macros] { if {[string match [[$inst getMaster] getName]* $tail]} { set used 1 } }
    if {$used} { lappend lib_misses $tail } else { lappend unused $tail }
}
if {[llength $lib_misses]} {
    lappend lines "libraries differ: [join $lib_misses {, }]"
} else {
    lappend lines "libraries the same files: [join $flow_tails {, }]"
}
if {[llength $unused]} { lappend lines "          sign-off also reads [join $unused {, }], for no cell of the layout" }
set sdc_tails [lmap file $signoff_sdc { file tail $file }]
set sdc [file tail $cfg(sdc_$mode)]
lappend lines "SDC       [expr {$sdc in $sdc_tails ? "the same file" : "differs"}]: flow $sdc, sign-off [join $sdc_tails {, }]"
lappend lines ""

# paths
lappend lines [format "%-3s %-8s %-58s %9s %9s %9s %9s  %s" # check endpoint flow sign-off flow-s/o "on s/o" "pin fF"]
set index 0
set slack_gaps {}
set timer_gaps {}
set path_nets {}
set parts {launch 0.0 data 0.0 capture 0.0 common 0.0}
foreach check $checks {
    lassign $check signoff_slack role end start
    incr index
    set flow_slack [lindex [dict get $flow_paths $end] 0]
    set on_signoff [lindex [dict get $signoff_paths $end] 0]
    if {$flow_slack eq "" || $on_signoff eq ""} {
        lappend lines [format "%-3d %-8s %-58s   no such path in the flow's timing" $index $role $end]
        continue
    }
    lappend slack_gaps [expr {$flow_slack - $signoff_slack}]
    lappend timer_gaps [expr {$on_signoff - $signoff_slack}]
    lappend lines [format "%-3d %-8s %-58s %9.4f %9.4f %+9.4f %9.4f  %s" $index $role $end $flow_slack $signoff_slack \
        [expr {$flow_slack - $signoff_slack}] $on_signoff [dict get $pin_caps $end]]
    set flow_stages [stage_delays $start [lindex [dict get $flow_paths $end] 1]]
    set signoff_stages [stage_delays $start [lindex [dict get $signoff_paths $end] 1]]
    dict for {key stage} $flow_stages {
        if {![dict exists $signoff_stages $key]} continue
        lassign $stage net part delay
        set change [expr {$delay - [lindex [dict get $signoff_stages $key] 2]}]
        dict set parts $part [expr {[dict get $parts $part] + $change}]
        if {![dict exists $path_nets $key]} { dict set path_nets $key [list $index $net $part $change] }
    }
}
lappend lines ""
lappend lines "Slack in ns: the flow's on its own wires, sign-off's own, their difference, and the flow's timer on"
lappend lines "sign-off's wires. The pin capacitance is the endpoint's in the flow's scene."
lappend lines ""

# nets
lappend lines [format "%-3s %-8s %-40s %8s %8s %5s %5s %9s %9s %8s" # part net "C flow" "C s/o" cc% cc% "R flow" "R s/o" ps]
set sums {flow_c 0.0 signoff_c 0.0 flow_r 0.0 signoff_r 0.0}
dict for {key stage} $path_nets {
    lassign $stage index net part change
    if {![dict exists $flow_nets $net] || ![dict exists $signoff_nets $net]} {
        lappend lines [format "%-3d %-8s %-40s   not in both SPEF files" $index $part $net]
        continue
    }
    lassign [dict get $flow_nets $net] flow_c flow_coupling flow_r
    lassign [dict get $signoff_nets $net] signoff_c signoff_coupling signoff_r
    lappend lines [format "%-3d %-8s %-40s %8.3f %8.3f %5.0f %5.0f %9.1f %9.1f %+8.2f" $index $part $net $flow_c $signoff_c \
        [expr {$flow_c > 0 ? 100.0 * $flow_coupling / $flow_c : 0}] \
        [expr {$signoff_c > 0 ? 100.0 * $signoff_coupling / $signoff_c : 0}] $flow_r $signoff_r [expr {1000.0 * $change}]]
    foreach {name value} [list flow_c $flow_c signoff_c $signoff_c flow_r $flow_r signoff_r $signoff_r] {
        dict set sums $name [expr {[dict get $sums $name] + $value}]
    }
}
lappend lines ""
lappend lines "Each net once, at the first path that passes it: its capacitance in fF with the coupling share in per"
lappend lines "cent, its resistance in ohm, and how much later its stage is on the flow's wires than on sign-off's (ps)."
lappend lines ""

# summary
proc spread {values} {
    if {![llength $values]} { return "none" }
    set sorted [lsort -real $values]
    format "%+.1f to %+.1f ps (mean %+.1f)" [expr {1000 * [lindex $sorted 0]}] [expr {1000 * [lindex $sorted end]}] \
        [expr {1000 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}
set r_ratio [expr {[dict get $sums signoff_r] > 0 ? [dict get $sums flow_r] / [dict get $sums signoff_r] : 0}]
set c_ratio [expr {[dict get $sums signoff_c] > 0 ? [dict get $sums flow_c] / [dict get $sums signoff_c] : 0}]
set timer_mean [expr {[llength $timer_gaps] ? abs([tcl::mathop::+ {*}$timer_gaps]) / [llength $timer_gaps] : 0}]
set causes {}
if {[llength $cut_misses]} { lappend causes "cut resistance ([join $cut_misses {, }])" }
if {abs($r_ratio - 1.0) > 0.02} { lappend causes [format "wire resistance x%.2f" $r_ratio] }
if {abs($c_ratio - 1.0) > 0.01} { lappend causes [format "wire capacitance x%.3f" $c_ratio] }
if {[llength $lib_misses]} { lappend causes "libraries" }
if {$timer_mean > 0.001} { lappend causes [format "the timing itself (%.1f ps on sign-off's wires)" [expr {1000 * $timer_mean}]] }
set paths [expr {max(1, [llength $slack_gaps])}]
lappend lines "flow - sign-off slack           [spread $slack_gaps]"
lappend lines "flow's timer on sign-off wires  [spread $timer_gaps] from sign-off's own"
lappend lines [format "wires of these paths' nets      R x%.3f, C x%.3f of sign-off's" $r_ratio $c_ratio]
lappend lines [format "stage delays of a path (mean)   launch %+.1f ps, data %+.1f ps, capture %+.1f ps, common %+.1f ps" \
    [expr {1000 * [dict get $parts launch] / $paths}] [expr {1000 * [dict get $parts data] / $paths}] \
    [expr {1000 * [dict get $parts capture] / $paths}] [expr {1000 * [dict get $parts common] / $paths}]]
lappend lines "SUMMARY: $rdc::design, [llength $slack_gaps] paths, flow - sign-off [spread $slack_gaps],\
 from [expr {[llength $causes] ? [join $causes {, }] : "nothing above the noise"}]"

set text "[join $lines \n]\n"
puts -nonewline $text
rdc::write_report compare_extraction.txt $text
file delete {*}[glob -nocomplain $rdc::build/compare_extraction.*.spef]
