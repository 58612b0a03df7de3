source flow/common.tcl
rdc::begin 3_1_spares
rdc::load $rdc::build/3_1_gpl.odb
rdc::read_constraints func

set block [rdc::block]
set prefix $cfg(spare_prefix)
set site $kit::site_width
set row_height $kit::row_height

# ------------------------------------------------------------------ free spans
# Rows less macros and blockages, the soft ones too: logic is kept off those.
proc covers {box y} {
    expr {[rdc::um [$box yMin]] < $y + $::kit::row_height && [rdc::um [$box yMax]] > $y}
}
set obstacles {}
set hard_obstacles {}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
    if {![$blockage isSoft]} { lappend hard_obstacles [$blockage getBBox] }
}
foreach inst [rdc::macros] {
    lappend obstacles [$inst getBBox]
    lappend hard_obstacles [$inst getBBox]
}
proc cut_out {free obstacles y} {
    foreach obstacle $obstacles {
        if {![covers $obstacle $y]} continue
        set ox0 [rdc::um [$obstacle xMin]]
        set ox1 [rdc::um [$obstacle xMax]]
        set cut {}
        foreach span $free {
            lassign $span x0 x1
            if {$ox1 <= $x0 || $ox0 >= $x1} { lappend cut $span; continue }
            if {$ox0 > $x0} { lappend cut [list $x0 $ox0] }
            if {$ox1 < $x1} { lappend cut [list $ox1 $x1] }
        }
        set free $cut
    }
    return $free
}

# free intervals of every row: less every obstacle, and less the hard ones only
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [rdc::um [$box yMin]]
    set whole [list [list [rdc::um [$box xMin]] [rdc::um [$box xMax]]]]
    lappend rows [list $y [$row getOrient] [cut_out $whole $obstacles $y] [cut_out $whole $hard_obstacles $y] [rdc::um [$box xMin]]]
}

# Spans: the same free interval over consecutive rows, merged by x.
set spans {}
foreach row $rows {
    lassign $row y orient free
    foreach interval $free {
        lassign $interval x0 x1
        if {$x1 - $x0 < $site} continue
        # rows that start together are one span, as wide as the narrowest
        set key [format "%.3f" $x0]
        if {[dict exists $spans $key]} {
            lassign [dict get $spans $key] y0 y1 right
            dict set spans $key [list [expr {min($y0, $y)}] [expr {max($y1, $y + $row_height)}] [expr {min($right, $x1)}]]
        } else {
            dict set spans $key [list $y [expr {$y + $row_height}] $x1]
        }
    }
}
# Short pieces (a row or two between blockages) are left to the spans around them.
set grid {}
dict for {x0 extent} $spans {
    lassign $extent y0 y1 x1
    if {$y1 - $y0 < $cfg(spare_span_least)} continue
    lappend grid [list $x0 $x1 $y0 $y1]
}
set grid [lsort -real -index 0 $grid]

# ------------------------------------------------------------------ planned centres
# n_c columns at about the pitch, and rows enough that no point of a division
# lies further than the reach from its centre.
set reach $cfg(spare_reach)
set flop_width 0.0
foreach {role cell} $cfg(spare_mix) {
    set width [rdc::um [[[ord::get_db] findMaster $cell] getWidth]]
    if {[string match flop* $role]} { set flop_width [expr {max($flop_width, $width)}] }
}
set plans {}
set column 0
foreach span $grid {
    lassign $span x0 x1 y0 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {max(1, round($width / $cfg(spare_pitch)))}]
    set half_x [expr {$width / (2.0 * $columns)}]
    if {$half_x >= $reach} { rdc::fail "span $x0..$x1 um is too wide for the reach"; continue }
    set rows_needed [expr {int(ceil($height / (2.0 * ($reach - $half_x))))}]
    set kind [expr {$width < $flop_width ? "strip" : "full"}]
    set letter [expr {$kind eq "strip" ? "s" : "c"}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows_needed} {incr j} {
            set x [expr {$x0 + ($i + 0.5) * $width / $columns}]
            set y [expr {$y0 + ($j + 0.5) * $height / $rows_needed}]
            lappend plans [list [format "%s%02dr%02d" $letter [expr {$column + $i}] $j] $kind $x $y $x0 $x1]
        }
    }
    rdc::log [format "span %.2f..%.2f x %.2f..%.2f um: %d x %d groups (%s)" $x0 $x1 $y0 $y1 $columns $rows_needed $kind]
    incr column $columns
}

# One group beside each regional gate, clear of the trunk's stops along the
# gap: the gate's change (its enable) is the likeliest after the read side.
foreach {group gate offset} $cfg(spare_gates) {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} { rdc::fail "no regional gate $gate"; continue }
    set box [$inst getBBox]
    set x [expr {[rdc::um [$box xMin]] + $offset}]
    set y [rdc::um [$box yMin]]
    lappend plans [list $group gate $x $y [expr {$x - $cfg(spare_gate_reach)}] [expr {$x + $cfg(spare_gate_reach)}]]
}

# ------------------------------------------------------------------ occupied sites
# Fixed cells at this stage (regional gates, their registers, port cells), and
# the spares as they are placed; the global placement's cells move later.
set taken {}
proc take {y x0 x1} { dict lappend ::taken [format %.3f $y] [list $x0 $x1] }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
    set box [$inst getBBox]
    for {set y [rdc::um [$box yMin]]} {$y < [rdc::um [$box yMax]] - 0.01} {set y [expr {$y + $row_height}]} {
        take $y [rdc::um [$box xMin]] [rdc::um [$box xMax]]
    }
}
# free pieces of an interval in a row, less what is taken
proc open_pieces {y x0 x1} {
    set pieces [list [list $x0 $x1]]
    set key [format %.3f $y]
    if {![dict exists $::taken $key]} { return $pieces }
    foreach used [dict get $::taken $key] {
        lassign $used u0 u1
        set cut {}
        foreach piece $pieces {
            lassign $piece p0 p1
            if {$u1 <= $p0 || $u0 >= $p1} { lappend cut $piece; continue }
            if {$u0 > $p0} { lappend cut [list $p0 $u0] }
            if {$u1 < $p1} { lappend cut [list $u1 $p1] }
        }
        set pieces $cut
    }
    return $pieces
}

# ------------------------------------------------------------------ groups
# The cells of a group in placing order, ties last; inputs are tied low but
# the flip-flops' RESET_B, which is tied high so that a flop taken into a
# change without a reset needs no edit of that pin.
proc group_cells {kind group} {
    set cells {}
    foreach {role cell} $::cfg(spare_mix) {
        if {$kind eq "strip" && [string match flop* $role]} continue
        lappend cells $role $cell
    }
    if {$kind ne "strip"} {
        foreach pattern $::cfg(spare_delay_groups) {
            if {[string match $pattern $group]} { lappend cells {*}$::cfg(spare_delay_mix); break }
        }
    }
    return $cells
}

# Rows nearest the centre first; in each, the piece nearest the centre takes
# as many of the cells in order as fit, centred on the point.
proc place_group {group kind cx cy x0 x1 cells} {
    set order {}
    foreach row $::rows {
        lassign $row y orient
        lappend order [list [expr {abs($y + $::kit::row_height / 2 - $cy)}] $row]
    }
    set placed {}
    set queue $cells
    foreach item [lsort -real -index 0 $order] {
        if {![llength $queue]} break
        lassign [lindex $item 1] y orient free free_hard origin
        # a gate's group stands under the soft blockage of the gaps
        set intervals [expr {$kind eq "gate" ? $free_hard : $free}]
        set candidates {}
        foreach interval $intervals {
            lassign $interval a b
            set a [expr {max($a, $x0)}]
            set b [expr {min($b, $x1)}]
            if {$b - $a < $::kit::site_width} continue
            foreach piece [open_pieces $y $a $b] {
                lassign $piece p0 p1
                set gap [expr {$cx < $p0 ? $p0 - $cx : ($cx > $p1 ? $cx - $p1 : 0)}]
                lappend candidates [list $gap $p0 $p1]
            }
        }
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate - p0 p1
            set width 0.0
            set fit {}
            foreach {role master} $queue {
                set w [rdc::um [$master getWidth]]
                if {$width + $w > $p1 - $p0 + 1e-6} break
                set width [expr {$width + $w}]
                lappend fit $role $master
            }
            if {![llength $fit]} continue
            # on the row's sites, inside the piece
            set start [expr {min(max($cx - $width / 2, $p0), $p1 - $width)}]
            set start [expr {$origin + ceil(($start - $origin) / $::kit::site_width - 1e-6) * $::kit::site_width}]
            if {$start + $width > $p1 + 1e-6} { set start [expr {$start - $::kit::site_width}] }
            if {$start < $p0 - 1e-6} continue
            set x $start
            foreach {role master} $fit {
                set inst [odb::dbInst_create [rdc::block] $master "$::prefix${group}_$role"]
                $inst setOrient $orient
                $inst setLocation [rdc::dbu_of $x] [rdc::dbu_of $y]
                $inst setPlacementStatus FIRM
                lappend placed $inst
                set x [expr {$x + [rdc::um [$master getWidth]]}]
            }
            take $y $start $x
            set queue [lrange $queue [llength $fit] end]
            if {![llength $queue]} break
        }
    }
    if {[llength $queue]} { rdc::fail "group $group: no room for [llength $queue] of its cells near $cx $cy" }
    return $placed
}

# Each input pin on a tie net of its own group, eight pins a tie at most.
proc tie_group {group insts} {
    set low {}
    set high {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in $::cfg(spare_high_pins)} { lappend high $iterm } else { lappend low $iterm }
        }
    }
    set ties {}
    foreach {pins kind cell pin} [list $low lo {*}$::kit::tie_low $high hi {*}$::kit::tie_high] {
        set count [expr {int(ceil([llength $pins] / double($::cfg(spare_tie_fanout))))}]
        for {set i 0} {$i < $count} {incr i} {
            lappend ties "$kind$i" $cell $pin [lrange $pins [expr {$i * $::cfg(spare_tie_fanout)}] [expr {($i + 1) * $::cfg(spare_tie_fanout) - 1}]]
        }
    }
    return $ties
}

set db [ord::get_db]
set report {}
set spare_count 0
set spare_area 0.0
foreach plan $plans {
    lassign $plan group kind cx cy x0 x1
    set cells {}
    foreach {role cell} [group_cells $kind $group] {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { rdc::fail "no cell $cell"; continue }
        lappend cells $role $master
    }
    rdc::stop_on_failures

    # the ties are placed with the group, so they are counted first
    set inputs_low 0
    set inputs_high 0
    foreach {role master} $cells {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] in $cfg(spare_high_pins)} { incr inputs_high } else { incr inputs_low }
        }
    }
    for {set i 0} {$i < ceil($inputs_low / double($cfg(spare_tie_fanout)))} {incr i} {
        lappend cells tielo$i [$db findMaster [lindex $kit::tie_low 0]]
    }
    for {set i 0} {$i < ceil($inputs_high / double($cfg(spare_tie_fanout)))} {incr i} {
        lappend cells tiehi$i [$db findMaster [lindex $kit::tie_high 0]]
    }
    set insts [place_group $group $kind $cx $cy $x0 $x1 $cells]
    if {![llength $insts]} continue

    # tie nets
    set gates {}
    set ties {}
    foreach inst $insts {
        if {[[$inst getMaster] getName] in [list [lindex $kit::tie_low 0] [lindex $kit::tie_high 0]]} {
            dict set ties [lindex [split [$inst getName] _] end] $inst
        } else {
            lappend gates $inst
        }
    }
    foreach {role cell pin pins} [tie_group $group $gates] {
        # a net never takes its tie cell's name: sign-off's parasitics check
        # then finds the net without its wires
        if {![dict exists $ties tie$role]} { rdc::fail "group $group: no tie tie$role"; continue }
        set tie [dict get $ties tie$role]
        set net [odb::dbNet_create $block "$prefix${group}_$role"]
        [$tie findITerm $pin] connect $net
        foreach iterm $pins { $iterm connect $net }
        $net setDoNotTouch 1
    }
    # Gates and ties are kept from the optimizer; a flop is not, because a
    # dont_touch flop stops the tree builder.
    set xs {}
    set ys {}
    foreach inst $insts {
        if {![string match *sdfrbp* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        set box [$inst getBBox]
        lappend xs [rdc::um [$box xMin]] [rdc::um [$box xMax]]
        lappend ys [rdc::um [$box yMin]] [rdc::um [$box yMax]]
        incr spare_count
        set spare_area [expr {$spare_area + [rdc::um [[$inst getMaster] getWidth]] * $row_height}]
    }
    set placed_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set placed_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lappend report [format "%-8s %-5s %9.2f %9.2f %9.2f %9.2f %3d" $group $kind $cx $cy $placed_x $placed_y [llength $insts]]
}
rdc::write_report spare_groups.txt "# group kind planned_x planned_y placed_x placed_y cells (um)\n[join $report \n]\n"
rdc::log [format "%d groups, %d cells, %.1f um2" [llength $report] $spare_count $spare_area]

# ------------------------------------------------------------------ logic around them
# The logic spreads once more from its places around the fixed groups.
# Legalized over them at once, the cells of the dense west margin moved by
# tens of um, and repair then buffered 40% more long wires.
rdc::connect_supplies
set args [list -incremental -density $cfg(place_density) -random_seed $cfg(place_seed)]
if {$cfg(place_routability_driven)} { lappend args -routability_driven }
global_placement {*}$args

rdc::connect_supplies
rdc::check_supplies
rdc::check_constraints func
rdc::save 3_1_spares
