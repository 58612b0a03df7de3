source flow/common.tcl
rdc::begin 3_2_stitch
rdc::load $rdc::build/3_1_spares.odb
rdc::read_constraints func
# arrivals, for the clocks that launch each register's data
sta::worst_slack_cmd max

set block [rdc::block]
set tie_cells [list [lindex $kit::tie_low 0] [lindex $kit::tie_high 0]]

source flow/scan_lib.tcl

# ------------------------------------------------------------------ domains
find_domains
rdc::stop_on_failures

# The die edge that a port's pin stands on.
proc port_edge {bterm} {
    set die [[rdc::block] getDieArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}] \
                   north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}]]
    set best ""
    foreach {edge gap} $gaps { if {$best eq "" || $gap < $least} { set best $edge; set least $gap } }
    return [list $best $x $y]
}
# Distance from the ports' edge (u) and place along it (v).
proc along {edge x y} {
    set die [[rdc::block] getDieArea]
    switch $edge {
        east  { list [expr {[$die xMax] - $x}] $y }
        west  { list [expr {$x - [$die xMin]}] $y }
        north { list [expr {[$die yMax] - $y}] $x }
        south { list [expr {$y - [$die yMin]}] $x }
    }
}

# Orders the units in a U: away from the ports' edge on the scan-in side, in
# bands that turn at each end, and back on the other side.
proc order_units {units in_pin out_pin} {
    lassign [port_edge $in_pin] edge inx iny
    lassign [along $edge $inx $iny] - in_v
    set band [rdc::dbu_of $::cfg(scan_band)]
    set placed {}
    set vs {}
    foreach unit $units {
        lassign [centre [lindex [lindex $unit 1] 0]] x y
        lassign [along $edge $x $y] u v
        lappend placed [list $u $v $unit]
        lappend vs $v
    }
    set vs [lsort -integer $vs]
    set mid [lindex $vs [expr {[llength $vs] / 2}]]
    set near {}
    set far {}
    foreach item $placed {
        lassign $item u v unit
        set side [expr {($v >= $mid) == ($in_v >= $mid) ? "near" : "far"}]
        set b [expr {$u / $band}]
        # serpentine within the bands: every other band runs the other way
        set key [expr {$b % 2 ? -$v : $v}]
        lappend $side [list $b $key $unit]
    }
    set out {}
    # band first: the outer sort is the main key
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $near]] { lappend out [lindex $item 2] }
    foreach item [lsort -integer -index 0 -decreasing [lsort -integer -index 1 -decreasing $far]] { lappend out [lindex $item 2] }
    # a synchronizer never ends the chain: the last plain flop goes last
    if {[llength $out] && [lindex [lindex $out end] 0] eq "sync"} {
        for {set i [expr {[llength $out] - 1}]} {$i >= 0} {incr i -1} {
            if {[lindex [lindex $out $i] 0] ne "sync"} break
        }
        if {$i < 0} { rdc::fail "a chain of synchronizers alone cannot end on a plain register" } else {
            set last [lindex $out $i]
            set out [lreplace $out $i $i]
            lappend out $last
        }
    }
    return $out
}

# ------------------------------------------------------------------ stitch
set report {}
foreach {chain clock in out} $cfg(scan_chains) {
    set in_pin [$block findBTerm $in]
    set out_pin [$block findBTerm $out]
    if {$in_pin eq "NULL" || $out_pin eq "NULL"} { rdc::fail "chain $chain: no port $in or $out"; continue }
    set units [order_units [units_of $clock] $in_pin $out_pin]
    set previous [$in_pin getNet]
    set count 0
    set syncs 0
    lappend report "chain $chain clock $clock in $in out $out"
    foreach unit $units {
        lassign $unit kind flops
        if {$kind eq "sync"} { incr syncs }
        foreach flop $flops {
            set scd [$flop findITerm $kit::scan_data]
            set tie [tie_of [$scd getNet]]
            if {$tie eq ""} { rdc::fail "[$flop getName]: its scan data are not tied; stitched before?"; continue }
            $scd disconnect
            drop_unread_tie $tie
            # a net between synchronizer stages is held (dont_touch) against
            # repairs, not against its own chain link
            set held [$previous isDoNotTouch]
            $previous setDoNotTouch 0
            $scd connect $previous
            $previous setDoNotTouch $held
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
                $q connect $net
            }
            set previous [$q getNet]
            incr count
            lappend report "  $count [$flop getName] $kind"
        }
    }
    # the port leaves its tie for the chain's last register
    set tie [tie_of [$out_pin getNet]]
    set old [$out_pin getNet]
    if {$tie eq "" && $old ne "NULL" && [driver_of $old] ne ""} {
        rdc::fail "chain $chain: $out is driven by [[[driver_of $old] getInst] getName], not a tie"
        continue
    }
    $out_pin disconnect
    if {$tie ne ""} { drop_unread_tie $tie } elseif {$old ne "NULL" && ![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    set held [$previous isDoNotTouch]
    $previous setDoNotTouch 0
    $out_pin connect $previous
    $previous setDoNotTouch $held
    rdc::log "chain $chain ($clock): $count registers, $syncs synchronizers, $in to $out"
}

# every scan flop on a chain
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[tie_of [[$inst findITerm $kit::scan_data] getNet]] ne ""} {
        rdc::fail "scan flop [$inst getName] is on no chain"
    }
}
rdc::write_report scan_chains.txt "[join $report \n]\n"
rdc::connect_supplies
rdc::save 3_2_stitch
