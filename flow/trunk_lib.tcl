set notes {}
proc note {text} {
    rdc::log $text
    lappend ::notes $text
}
set clock_cells {}

# ------------------------------------------------------------------ queries
proc loads_of {net} {
    lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}
proc inputs_of {inst} {
    lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}
proc input_of {inst} { lindex [inputs_of $inst] 0 }
proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc master_of {inst} { [$inst getMaster] getName }
proc centre {inst} {
    set box [$inst getBBox]
    list [rdc::um [expr {([$box xMin] + [$box xMax]) / 2}]] [rdc::um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A load's pin, where a macro's pin lies far from the macro's centre. Pads
# for a macro's pin start cfg(macro_pad_offset) um east of it, clear of the
# gate and its enable pads: in the 128 MHz top eight pads and twelve enable
# pads at the middle channel's two free rows by the gates pushed three pads
# into the next channel, 355 um away.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [centre [$iterm getInst]] }
    set x [rdc::um $x]
    if {[[[$iterm getInst] getMaster] isBlock] && [info exists ::cfg(macro_pad_offset)]} {
        set x [expr {$x + $::cfg(macro_pad_offset)}]
    }
    list $x [rdc::um $y]
}
proc sta_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc is_register_clock {iterm} { get_property [sta_pin $iterm] is_register_clock }
# latest rising arrival (ns)
proc arrival {iterm} {
    set time [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        rdc::fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock arrival"
        return 0.0
    }
    return $time
}
proc slew {iterm} { get_property [sta_pin $iterm] slew_max_rise }
# driving port, through buffers
# The port behind a net, through single-input cells: the placement's repair
# strung 21 buffers between tck and the dclk mux in one build.
proc port_behind {net} {
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inputs [inputs_of $driver]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
proc extreme {insts side} {
    set values [lmap m $insts { rdc::um [[$m getBBox] $side] }]
    expr {$side in {xMin yMin} ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}

# ------------------------------------------------------------------ places
# rows and hard blockages (um)
proc free_rows {} {
    set ::rows {}
    foreach row [[rdc::block] getRows] {
        set box [$row getBBox]
        lappend ::rows [list [rdc::um [$box yMin]] [rdc::um [$box xMin]] [rdc::um [$box xMax]] [$row getOrient]]
    }
    set ::blockages {}
    foreach blockage [[rdc::block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend ::blockages [list [rdc::um [$box xMin]] [rdc::um [$box yMin]] [rdc::um [$box xMax]] [rdc::um [$box yMax]]]
    }
}
# The nearest place {x y orient} in a row for a cell of this width, clear of
# blockages; detailed placement then settles it among the other cells.
proc spot {x y width} {
    set best ""
    foreach row $::rows {
        lassign $row ry rx0 rx1 orient
        set dy [expr {abs($ry - $y)}]
        if {$best ne "" && $dy >= $least} continue
        # beside the point, or just clear of a blockage that covers it
        set tries [list $x [expr {$x - $width}]]
        foreach b $::blockages {
            lassign $b bx0 by0 bx1 by1
            if {$ry < $by1 && $ry + $kit::row_height > $by0} { lappend tries $bx1 [expr {$bx0 - $width}] }
        }
        foreach cx $tries {
            set cx [expr {min(max($cx, $rx0), $rx1 - $width)}]
            set cx [expr {$rx0 + round(($cx - $rx0) / $kit::site_width) * $kit::site_width}]
            if {$cx < $rx0 || $cx + $width > $rx1} continue
            set clear 1
            foreach b $::blockages {
                lassign $b bx0 by0 bx1 by1
                if {$cx < $bx1 && $cx + $width > $bx0 && $ry < $by1 && $ry + $kit::row_height > $by0} { set clear 0; break }
            }
            if {!$clear} continue
            set cost [expr {$dy + abs($cx - $x)}]
            if {$best eq "" || $cost < $least} { set best [list $cx $ry $orient]; set least $cost }
        }
    }
    return $best
}
# The nearest site {x y orient} where a cell of this width overlaps no placed
# cell and no hard blockage, in a row within rise um of the point and within
# reach um of it along the row, or "" if there is none. The rise keeps a pad
# in its own channel: searched as far up as along, one pad of the south
# partition's region went to the middle channel, 360 um away.
proc free_spot {x y width {reach 400.0} {rise 20.0}} {
    set block [rdc::block]
    set site $kit::site_width
    set x0 [expr {$x - $reach}]
    set x1 [expr {$x + $reach}]
    set y0 [expr {$y - $rise}]
    set y1 [expr {$y + $rise}]
    # the rows in reach, and what covers each of them
    set taken {}
    foreach row $::rows {
        lassign $row ry rx0 rx1 orient
        if {$ry + $kit::row_height < $y0 || $ry > $y1 || $rx1 < $x0 || $rx0 > $x1} continue
        dict set taken $ry {}
    }
    foreach b $::blockages {
        lassign $b bx0 by0 bx1 by1
        if {$bx1 < $x0 || $bx0 > $x1} continue
        dict for {ry spans} $taken {
            if {$ry < $by1 && $ry + $kit::row_height > $by0} { dict lappend taken $ry [list $bx0 $bx1] }
        }
    }
    # cells are gathered a cell's width beyond the reach, so that a site at
    # its end is judged against them too
    set dx0 [rdc::dbu_of [expr {$x0 - $width}]]; set dx1 [rdc::dbu_of [expr {$x1 + $width}]]
    set dy0 [rdc::dbu_of $y0]; set dy1 [rdc::dbu_of [expr {$y1 + $kit::row_height}]]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set b [$inst getBBox]
        if {[$b xMax] <= $dx0 || [$b xMin] >= $dx1 || [$b yMax] <= $dy0 || [$b yMin] >= $dy1} continue
        set bx0 [rdc::um [$b xMin]]; set bx1 [rdc::um [$b xMax]]
        set by0 [rdc::um [$b yMin]]; set by1 [rdc::um [$b yMax]]
        dict for {ry spans} $taken {
            if {$ry < $by1 - 1e-3 && $ry + $kit::row_height > $by0 + 1e-3} { dict lappend taken $ry [list $bx0 $bx1] }
        }
    }
    set best ""
    foreach row $::rows {
        lassign $row ry rx0 rx1 orient
        if {![dict exists $taken $ry]} continue
        set dy [expr {abs($ry - $y)}]
        if {$best ne "" && $dy >= $least} continue
        set spans [dict get $taken $ry]
        # the point itself, and each side of everything in the row
        set tries [list [expr {$rx0 + round(($x - $rx0) / $site) * $site}]]
        foreach span $spans {
            lassign $span sx0 sx1
            lappend tries [expr {$rx0 + ceil(($sx1 - $rx0) / $site - 1e-6) * $site}] \
                          [expr {$rx0 + floor(($sx0 - $width - $rx0) / $site + 1e-6) * $site}]
        }
        foreach cx $tries {
            if {$cx < $rx0 - 1e-6 || $cx + $width > $rx1 + 1e-6 || $cx < $x0 || $cx + $width > $x1} continue
            set cost [expr {$dy + abs($cx - $x)}]
            if {$best ne "" && $cost >= $least} continue
            set clear 1
            foreach span $spans {
                lassign $span sx0 sx1
                if {$cx < $sx1 - 1e-6 && $cx + $width > $sx0 + 1e-6} { set clear 0; break }
            }
            if {$clear} { set best [list $cx $ry $orient]; set least $cost }
        }
    }
    return $best
}
proc move_to {inst x y} {
    set place [spot $x $y [rdc::um [[$inst getMaster] getWidth]]]
    if {$place eq ""} { rdc::fail "no free row near $x $y for [$inst getName]"; return }
    lassign $place px py orient
    $inst setOrient $orient
    $inst setLocation [rdc::dbu_of $px] [rdc::dbu_of $py]
    $inst setPlacementStatus PLACED
}

# A cell moved from where it stands to the nearest free site (free_spot),
# and held there (FIRM): legalization moves the cells around it instead.
proc move_free {inst x y} {
    set width [rdc::um [[$inst getMaster] getWidth]]
    # off the rows while the free sites are found
    $inst setPlacementStatus NONE
    set place [free_spot $x $y $width]
    if {$place eq ""} {
        $inst setPlacementStatus PLACED
        rdc::fail "no free site within reach of $x $y for [$inst getName]"
        return
    }
    lassign $place px py orient
    $inst setOrient $orient
    $inst setLocation [rdc::dbu_of $px] [rdc::dbu_of $py]
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------ new cells
# Every cell made here is noted in ::clock_cells, to be fixed once legal.
proc new_net {name} {
    set net [odb::dbNet_create [rdc::block] $name]
    $net setSigType CLOCK
    return $net
}
proc new_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { rdc::fail "no cell $master_name"; rdc::stop_on_failures }
    set inst [odb::dbInst_create [rdc::block] $master $name]
    move_to $inst $x $y
    lappend ::clock_cells $inst
    return $inst
}
proc drop_cell {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    set ::clock_cells [lsearch -all -inline -not -exact $::clock_cells $inst]
    odb::dbInst_destroy $inst
}
# buffer from a net to a new one
proc new_stage {name master x y in_net} {
    set inst [new_cell $name $master $x $y]
    [input_of $inst] connect $in_net
    set out [new_net ${name}_net]
    [output_of $inst] connect $out
    return $out
}
# Places along a path of points (um): each leg cut into equal pieces no longer
# than step, with a stop {x y length} at the end of each piece.
proc stops {points step} {
    set found {}
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length < 1.0} continue
        set pieces [expr {max(1, int(ceil($length / $step - 1e-6)))}]
        for {set i 1} {$i <= $pieces} {incr i} {
            lappend found [list [expr {$x0 + ($x1 - $x0) * $i / $pieces}] [expr {$y0 + ($y1 - $y0) * $i / $pieces}] \
                                [expr {$length / $pieces}]]
        }
        lassign $point x0 y0
    }
    return $found
}
# buffer chain along a path
proc chain {name master points step in_net} {
    set nets {}
    set n 0
    foreach stop [stops $points $step] {
        lassign $stop x y length
        set in_net [new_stage ${name}_[incr n] $master $x $y $in_net]
        lappend nets $in_net
        note [format "  %-24s %-14s at %7.1f %7.1f after %6.1f um" ${name}_$n $master $x $y $length]
    }
    return $nets
}

# ------------------------------------------------------------------ pads
# Pads between a net and some of its loads until the command 'measure' gives
# the target: each time the first cell of the list that does not overshoot
# it by more than the tolerance. Where every cell overshoots, the last one is
# kept if it ends nearer the target. Returns the masters of the pads kept.
# While ::pads_to_free_sites is 1 (the sclk trunk's ends, regions and enable
# leaves of a level that sets cfg(pad_free_sites)), each pad goes to the
# nearest free site at once and is held there, so that what is measured is
# where it stays; the cells around must then be legal.
set ::pads_to_free_sites 0
proc pad {name net loads measure target tolerance masters} {
    set kept {}
    set head $loads
    lassign [pin_place [lindex $loads 0]] x y
    while {[set now [{*}$measure]] < $target - $tolerance} {
        set added 0
        foreach master $masters {
            set cell [new_cell ${name}_[expr {[llength $kept] + 1}] $master [expr {$x - 4.0}] $y]
            if {$::pads_to_free_sites} { move_free $cell [expr {$x - 4.0}] $y }
            set cell_net [new_net [$cell getName]_net]
            foreach iterm $head { $iterm disconnect; $iterm connect $cell_net }
            [input_of $cell] connect $net
            [output_of $cell] connect $cell_net
            set after [{*}$measure]
            if {$after <= $target + $tolerance
                || ($master eq [lindex $masters end] && $after - $target < $target - $now)} {
                lappend kept $master
                set head [list [input_of $cell]]
                set added [expr {$after <= $target + $tolerance}]
                break
            }
            foreach iterm $head { $iterm disconnect; $iterm connect $net }
            drop_cell $cell
            odb::dbNet_destroy $cell_net
        }
        if {!$added} break
    }
    return $kept
}

# ------------------------------------------------------------------ slack by clock
# Worst setup and hold slack of each clock in each scene, and recovery and
# removal at the resets, as report lines.
proc clock_slacks {} {
    set lines [list [format "%-12s %-12s %10s %10s" group scene setup hold]]
    foreach mode $::cfg(modes) {
        set_mode $mode
        foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
            foreach scene [get_scenes -modes $mode] {
                set slacks {}
                foreach delay {max min} {
                    set ends [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1 \
                                  -sort_by_slack -scenes [$scene name]]
                    if {[llength $ends]} {
                        lappend slacks [format %10.3f [get_property [lindex $ends 0] slack]]
                    } else {
                        lappend slacks [format %10s -]
                    }
                }
                if {[lsearch -exact $slacks [format %10s -]] >= 0 && [lsearch -not -exact $slacks [format %10s -]] < 0} continue
                lappend lines [format "%-12s %-12s %s %s" $group [$scene name] {*}$slacks]
            }
        }
    }
    set_mode [lindex $::cfg(modes) 0]
    return $lines
}

# ------------------------------------------------------------------ partition views
# The clock latency inside a partition from its Liberty view: the min or max
# clock tree path of a clock pin at the slew that reaches it (ns).
proc view_latency {lib pin kind slew} {
    set in [open $lib]
    set text [read $in]
    close $in
    set pin_pattern [string map [list PIN $pin] {pin\("?PIN"?\)\s*\{}]
    if {![regexp -indices $pin_pattern $text at]} { error "$lib has no pin $pin" }
    set body [string range $text [lindex $at 1] end]
    set arc_pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $arc_pattern $body -> template values]} { error "$lib: $pin has no ${kind}_clock_tree_path" }
    set template_pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $template_pattern $text -> index]} { error "$lib: no template $template" }
    set slews [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}
