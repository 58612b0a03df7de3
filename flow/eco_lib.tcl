# ------------------------------------------------------------------ queries
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_\d+$} [master_of $inst] }
# cells that a chain link may pass: repeaters and the hold repair's delay cells
proc is_link_cell {inst} { regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} [master_of $inst] }
proc is_buffer {inst} { regexp {^sg13g2_buf_\d+$} [master_of $inst] }
proc is_diode {inst} { expr {[master_of $inst] eq $::cfg(antenna_diode)} }
proc is_scan_flop {inst} { string match $kit::scan_to* [master_of $inst] }
proc is_clocked {inst} { expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} }
proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} continue
        lappend loads $iterm
    }
    return $loads
}
proc place_of {inst} { centre $inst }
proc driving_pin {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc bterm_place {bterm} {
    set box [$bterm getBBox]
    list [rdc::um [expr {([$box xMin] + [$box xMax]) / 2}]] [rdc::um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# where a net is driven from
proc source_place {net} {
    set driver [driver_of $net]
    if {$driver ne ""} { return [place_of $driver] }
    foreach bterm [$net getBTerms] { return [bterm_place $bterm] }
    return ""
}

# Pins and places of every signal net, to find the nets that a change touched.
proc net_pins {} {
    set pins {}
    foreach net [[rdc::block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [master_of $inst] {*}[$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}

# ------------------------------------------------------------------ joining
# A net held between synchronizer stages is let go for the change alone.
proc unheld_disconnect {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}
proc unheld_connect {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# A pin of the patch: on a new net now, on a start net once it has a place.
proc join_pin {iterm ref} {
    if {[string match new:* $ref]} {
        set name $::prefix[string range $ref 4 end]
        set net [[rdc::block] findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create [rdc::block] $name] }
        $iterm connect $net
    } else {
        lappend ::taps [list $iterm $ref]
    }
}

# The start cells that the patch reads from: a sweep must keep them.
proc tapped_cells {} {
    set names {}
    foreach tap $::taps {
        lassign $tap iterm ref
        if {[regexp {^(cell|clock):(.*)/[^/]+$} $ref -> kind name]} { dict set names $name 1 }
    }
    return $names
}

# Scan data pins that take a register's output as their chain link, through
# repeaters, and scan-out port buffers at a chain's end.
proc chain_links {net} {
    set links {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [real_loads $net] {
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq $kit::scan_data} {
                lappend links $iterm
            } elseif {[is_link_cell $inst]} {
                set out [output_of $inst]
                if {[$out getNet] eq "NULL"} continue
                set bterms [[$out getNet] getBTerms]
                if {[llength $bterms] && [string match scan_out* [[lindex $bterms 0] getName]]} {
                    lappend links $iterm
                } else {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $links
}

# ------------------------------------------------------------------ dead logic
# Cells whose outputs nobody reads go, back through their inputs, with the
# antenna cells of their nets. Registers, macros, clock gates, held cells and
# the cells that the patch reads from stay.
proc sweep_dead {net_names} {
    set block [rdc::block]
    set keep [tapped_cells]
    set removed {}
    while {[llength $net_names]} {
        set net_names [lassign $net_names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [real_loads $net]] || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_diode $inst]} {
                lappend removed [list [$inst getName] [master_of $inst]]
                odb::dbInst_destroy $inst
            }
        }
        set driver [driving_pin $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock] || [is_clocked $inst] || [$inst isDoNotTouch] || [dict exists $keep [$inst getName]]} continue
            set read 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set read 1 }
            }
            if {$read} continue
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {$input eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                if {$input ne $net} { lappend net_names [$input getName] }
                unheld_disconnect $iterm
            }
            lappend removed [list [$inst getName] [master_of $inst]]
            odb::dbInst_destroy $inst
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    return $removed
}

# ------------------------------------------------------------------ places
proc place_new_cells {cells} {
    set block [rdc::block]
    # anchors: start cells on a cell's nets and the start cells it reads
    set fixed {}
    set links {}
    set all {}
    foreach inst $cells { dict set fixed $inst {}; dict set links $inst {} }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $fixed $peer]} {
                    dict lappend links $inst $peer
                } else {
                    dict lappend fixed $inst [place_of $peer]
                }
            }
            foreach bterm [$net getBTerms] { dict lappend fixed $inst [bterm_place $bterm] }
        }
    }
    foreach tap $::taps {
        lassign $tap iterm ref
        set inst [$iterm getInst]
        if {![dict exists $fixed $inst]} continue
        if {[regexp {^cell:(.*)/[^/]+$} $ref -> name]} {
            set peer [$block findInst $name]
            if {$peer ne "NULL"} { dict lappend fixed $inst [place_of $peer] }
        } elseif {[regexp {^port:(.*)$} $ref -> name]} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} { dict lappend fixed $inst [bterm_place $bterm] }
        }
    }
    foreach inst $cells { lappend all {*}[dict get $fixed $inst] }
    if {![llength $all]} { rdc::fail "the new cells touch no start cell"; return }
    set middle [mean $all]
    set place {}
    foreach inst $cells {
        set points [dict get $fixed $inst]
        dict set place $inst [expr {[llength $points] ? [mean $points] : $middle}]
    }
    # relaxation: each cell to the mean of its anchors and new neighbours
    for {set round 0} {$round < 40} {incr round} {
        set next {}
        foreach inst $cells {
            set points [dict get $fixed $inst]
            foreach peer [dict get $links $inst] { lappend points [dict get $place $peer] }
            dict set next $inst [expr {[llength $points] ? [mean $points] : [dict get $place $inst]}]
        }
        set place $next
    }
    foreach inst $cells {
        lassign [dict get $place $inst] x y
        move_to $inst $x $y
    }
}
proc mean {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# Start cells locked around a legalization, so that only new cells move.
proc lock_start_cells {start_cells} {
    set locked {}
    foreach inst [[rdc::block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
proc unlock {insts} {
    foreach inst $insts { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------ start nets
# ::taps holds {pin ref}. A data pin joins the nearest net of its signal's
# buffer tree that has a load to spare. Clock pins join new leaf drivers, in
# groups of at most eight, each a copy of the nearest leaf driver of the tree
# and on the nearest net that feeds leaf drivers, so the new registers sit
# as deep in the tree as the others. Constants get a tie cell each.
proc join_taps {prefix} {
    set block [rdc::block]
    set added {}
    set data {}
    set clocks {}
    set count 0
    foreach tap $::taps {
        lassign $tap iterm ref
        switch -glob $ref {
            const:* {
                lassign [expr {[string index $ref end] eq "0" ? $kit::tie_low : $kit::tie_high}] master pin
                lassign [place_of [$iterm getInst]] x y
                set tie [new_eco_cell ${prefix}tie_[incr count] $master $x $y]
                set net [odb::dbNet_create $block ${prefix}tie_net_$count]
                [$tie findITerm $pin] connect $net
                $iterm connect $net
                lappend added $tie
            }
            clock:* { dict lappend clocks [string range $ref 6 end] $iterm }
            default { dict lappend data $ref $iterm }
        }
    }
    foreach ref [dict keys $data] {
        set root [tap_root $ref]
        if {$root eq "NULL"} continue
        lappend added {*}[join_data_tree $root [dict get $data $ref] $prefix]
    }
    foreach ref [dict keys $clocks] {
        set root [tap_root cell:$ref]
        if {$root eq "NULL"} continue
        lappend added {*}[join_clock_tree $root [dict get $clocks $ref] $prefix]
    }
    set ::taps {}
    return $added
}
proc tap_root {ref} {
    set block [rdc::block]
    if {[regexp {^port:(.*)$} $ref -> name]} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { rdc::fail "no port net $name"; return NULL }
        return [$bterm getNet]
    }
    if {![regexp {^cell:(.*)/([^/]+)$} $ref -> name pin]} { rdc::fail "cannot read $ref"; return NULL }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { rdc::fail "no start cell $name"; return NULL }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { rdc::fail "$name has no pin $pin"; return NULL }
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block ${::prefix}[string map {/ _} $name]_$pin]
    }
    return [$iterm getNet]
}
# the root and every net behind its buffers
proc buffer_tree {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [real_loads [lindex $nets $i]] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set out [[output_of $inst] getNet]
            if {$out ne "NULL" && ![$out isDoNotTouch]} { lappend nets $out }
        }
    }
    return $nets
}
# Pins in groups of eight at most, by place. A group joins a net of the
# tree that drives from within cfg(eco_tap_reach) of it and has room for the
# whole group. A small group joins the nearest net with room. Else a new
# buffer at the group, on the nearest net with a load to spare, drives it.
# The scan enable is constant in both timing modes, so the flow sees no slew
# on it: its groups always take a buffer when no net is in reach.
proc join_data_tree {root pins prefix} {
    set nets [buffer_tree $root]
    set room {}
    set places {}
    foreach net $nets {
        dict set room $net [expr {8 - [llength [real_loads $net]] - [llength [$net getBTerms]]}]
        dict set places $net [source_place $net]
    }
    set added {}
    foreach group [clusters $pins 8] {
        set here [mean [lmap iterm $group { place_of [$iterm getInst] }]]
        set best ""
        set nearest ""
        foreach net $nets {
            if {[dict get $places $net] eq "" || [dict get $room $net] < 1} continue
            set gap [distance $here [dict get $places $net]]
            if {$nearest eq "" || $gap < $near} { set nearest $net; set near $gap }
            if {[dict get $room $net] < [llength $group] || $gap > $::cfg(eco_tap_reach)} continue
            if {$best eq "" || $gap < $least} { set best $net; set least $gap }
        }
        # a few loads of a timed signal join the nearest net, and the repair
        # on the extracted layout buffers them if they need it
        if {$best eq "" && $nearest ne "" && [llength $group] < $::cfg(eco_tap_group) && ![$root isDoNotTouch] \
                && [$root getName] ne $::cfg(scan_enable)} {
            set best $nearest
        }
        if {$best eq ""} {
            if {$nearest eq ""} { set nearest $root }
            lassign $here x y
            set name ${prefix}tap_[incr ::tap_count]
            set buffer [new_eco_cell $name $::cfg(eco_tap_buffer) $x $y]
            unheld_connect [input_of $buffer] $nearest
            dict incr room $nearest -1
            set best [odb::dbNet_create [rdc::block] ${name}_net]
            [output_of $buffer] connect $best
            dict set room $best [expr {8 - [llength $group]}]
            lappend added $buffer
        } else {
            dict incr room $best [expr {-[llength $group]}]
        }
        foreach iterm $group { unheld_connect $iterm $best }
    }
    return $added
}
proc join_clock_tree {root pins prefix} {
    # leaf drivers: tree cells whose output reaches register clock pins
    set leaves {}
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [real_loads [lindex $nets $i]] {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set out [[output_of $inst] getNet]
                if {$out eq "NULL"} continue
                lappend nets $out
                foreach load [real_loads $out] {
                    if {[is_clocked [$load getInst]] && ![is_repeater [$load getInst]]} { dict set leaves $inst 1; break }
                }
            }
        }
    }
    set leaves [dict keys $leaves]
    if {![llength $leaves]} { rdc::fail "no leaf driver under [$root getName]"; return {} }
    set parents {}
    foreach leaf $leaves {
        set net [[input_of $leaf] getNet]
        dict set parents $net [expr {8 - [llength [real_loads $net]]}]
    }
    set added {}
    set count 0
    foreach group [clusters $pins 8] {
        set here [mean [lmap iterm $group { place_of [$iterm getInst] }]]
        set nearest ""
        foreach leaf $leaves {
            set gap [distance $here [place_of $leaf]]
            if {$nearest eq "" || $gap < $least} { set nearest $leaf; set least $gap }
        }
        set parent ""
        foreach net [dict keys $parents] {
            if {[dict get $parents $net] < 1} continue
            set gap [distance $here [source_place $net]]
            if {$parent eq "" || $gap < $least} { set parent $net; set least $gap }
        }
        if {$parent eq ""} { rdc::fail "no net of the [$root getName] tree has a load to spare"; return $added }
        dict incr parents $parent -1
        lassign $here x y
        set name ${prefix}clkbuf_leaf_[incr count]_[$root getName]
        set leaf [new_eco_cell $name [master_of $nearest] $x $y]
        [input_of $leaf] connect $parent
        set net [odb::dbNet_create [rdc::block] ${prefix}clknet_leaf_${count}_[$root getName]]
        $net setSigType CLOCK
        [output_of $leaf] connect $net
        foreach iterm $group { $iterm connect $net }
        lappend added $leaf
        rdc::log "$name ([master_of $leaf]) on [$parent getName] for [llength $group] clock pins"
    }
    return $added
}
proc new_eco_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { rdc::fail "no cell $master_name"; rdc::stop_on_failures }
    set inst [odb::dbInst_create [rdc::block] $master $name]
    move_to $inst $x $y
    return $inst
}
# Groups of at most size pins by place: the pin furthest from the middle
# starts a group and takes its nearest neighbours.
proc clusters {pins size} {
    set left {}
    foreach iterm $pins { lappend left [list $iterm [place_of [$iterm getInst]]] }
    set groups {}
    while {[llength $left]} {
        set middle [mean [lmap item $left { lindex $item 1 }]]
        set far [lindex [lsort -real -decreasing -index 0 [lmap item $left { list [distance $middle [lindex $item 1]] $item }]] 0 1]
        set by_gap [lsort -real -index 0 [lmap item $left { list [distance [lindex $far 1] [lindex $item 1]] $item }]]
        set group [lmap item [lrange $by_gap 0 [expr {$size - 1}]] { lindex $item 1 }]
        lappend groups [lmap item $group { lindex $item 0 }]
        set taken [lmap item $group { lindex $item 0 }]
        set left [lmap item $left { expr {[lindex $item 0] in $taken ? [continue] : $item} }]
    }
    return $groups
}

# ------------------------------------------------------------------ scan chains
proc chain_next {net} {
    set links [chain_links $net]
    foreach iterm $links {
        if {[is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq $kit::scan_data} { return $iterm }
    }
    return ""
}
# the registers of a chain, from its scan-in port
proc walk_chain {in_port} {
    set net [[[rdc::block] findBTerm $in_port] getNet]
    set flops {}
    while {[set link [chain_next $net]] ne ""} {
        set inst [$link getInst]
        if {$inst in $flops} { rdc::fail "the chain from $in_port loops at [$inst getName]"; break }
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    return $flops
}
# New flip-flops go into the chain of their clock after the nearest
# register whose output is no synchronizer's link (a held net), in the order
# of a nearest-neighbour walk. The stitching report covers every chain.
proc insert_into_chain {flops} {
    global cfg
    set block [rdc::block]
    set report {}
    if {[llength $flops]} {
        set clock [clock_of [lindex $flops 0]]
        set chain ""
        foreach {index name in out} $cfg(scan_chains) { if {$name eq $clock} { set chain [list $index $in $out] } }
        if {$chain eq ""} { rdc::fail "no scan chain of clock $clock"; return "" }
        lassign $chain index in out
        foreach flop $flops {
            if {[clock_of $flop] ne $clock} { rdc::fail "new registers on clocks $clock and [clock_of $flop]" }
        }
        set here [mean [lmap flop $flops { place_of $flop }]]
        set after ""
        foreach flop [walk_chain $in] {
            set q [[$flop findITerm Q] getNet]
            if {[$q isDoNotTouch]} continue
            set next [chain_next $q]
            if {$next eq "" || [[$next getNet] isDoNotTouch]} continue
            set gap [distance $here [place_of $flop]]
            if {$after eq "" || $gap < $least} { set after $flop; set link $next; set least $gap }
        }
        if {$after eq ""} { rdc::fail "no place in chain $index for the new registers"; return "" }
        set order {}
        set point [place_of $after]
        set left $flops
        while {[llength $left]} {
            set best [lindex [lsort -real -index 0 [lmap flop $left { list [distance $point [place_of $flop]] $flop }]] 0 1]
            lappend order $best
            set point [place_of $best]
            set left [lsearch -all -inline -not -exact $left $best]
        }
        set previous [$link getNet]
        unheld_disconnect $link
        foreach flop $order {
            [$flop findITerm $kit::scan_data] connect $previous
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"] }
            set previous [$q getNet]
        }
        $link connect $previous
        rdc::log "chain $index: [llength $order] new registers after [$after getName]"
    }
    foreach {index name in out} $cfg(scan_chains) {
        set chain [walk_chain $in]
        lappend report "chain $index clock $name in $in out $out"
        set count 0
        foreach flop $chain { lappend report "  [incr count] [$flop getName] flop" }
        rdc::log "chain $index ($name): [llength $chain] registers"
    }
    return "[join $report \n]\n"
}
proc clock_of {inst} {
    global cfg
    if {![info exists ::register_clock]} {
        set ::register_clock {}
        foreach {index clock in out} $cfg(scan_chains) {
            foreach cell [all_registers -clock $clock -cells -edge_triggered] {
                dict set ::register_clock [string map {\\ {}} [get_full_name $cell]] $clock
            }
        }
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::register_clock $name]} { return [dict get $::register_clock $name] }
    return ""
}

# ------------------------------------------------------------------ names and checks
# Cells that the repair added take the patch's prefix too.
proc name_new_cells {start_cells prefix} {
    set renamed 0
    foreach inst [[rdc::block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] || [string match $prefix* $name]} continue
        $inst rename $prefix$name
        incr renamed
    }
    return $renamed
}
# Names of the signal nets whose pins changed since the start.
proc touched_nets {before} {
    set after [net_pins]
    set touched {}
    foreach name [dict keys $after] {
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} { dict set touched $name 1 }
    }
    return $touched
}
# dont_touch on start cells and on every start net that the patch left
# alone (none with touched "all"); returns what it set, for release.
proc hold_start {touched start_cells} {
    set held {}
    foreach inst [[rdc::block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    if {$touched eq "all"} { return $held }
    foreach net [[rdc::block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}
proc release {held} {
    foreach object $held { $object setDoNotTouch 0 }
}
proc drop_changed_wires {before} {
    set after [net_pins]
    set rerouted 0
    foreach net [[rdc::block] getNets] {
        set name [$net getName]
        if {![dict exists $after $name]} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    return $rerouted
}
# No start cell moved or changed master.
proc check_start_cells {start_cells} {
    set moved 0
    foreach name [dict keys $start_cells] {
        set inst [[rdc::block] findInst $name]
        if {$inst eq "NULL"} continue
        if {[list [master_of $inst] {*}[$inst getLocation]] ne [dict get $start_cells $name]} {
            if {[incr moved] <= 10} { rdc::fail "start cell $name moved or changed: [dict get $start_cells $name] -> [master_of $inst] [$inst getLocation]" }
        }
    }
    rdc::log "start cells moved or resized: $moved"
}
proc write_patch_report {path start_cells removed rerouted} {
    set added {}
    foreach inst [[rdc::block] getInsts] {
        if {![dict exists $start_cells [$inst getName]]} { dict incr added [master_of $inst] }
    }
    set out [open $path w]
    puts $out "cells added: [tcl::mathop::+ 0 {*}[dict values $added]]"
    foreach master [lsort [dict keys $added]] { puts $out [format "  %5d %s" [dict get $added $master] $master] }
    puts $out "cells removed: [llength $removed]"
    foreach item $removed { puts $out "  [lindex $item 0] [lindex $item 1]" }
    puts $out "nets routed again: $rerouted"
    close $out
}

# ------------------------------------------------------------------ scan enable
# Both modes hold the scan enable by case analysis (0 in func, 1 in shift),
# so timing sees no slew on its tree, while sign-off judges every net. The
# electrical repair runs with the case let go, and the case is put back.
proc repair_design_with_scan_enable {} {
    set port [get_ports $::cfg(scan_enable)]
    foreach mode $::cfg(modes) {
        set_mode $mode
        unset_case_analysis $port
    }
    set_mode [lindex $::cfg(modes) 0]
    repair_design
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value $port
    }
    set_mode [lindex $::cfg(modes) 0]
}
