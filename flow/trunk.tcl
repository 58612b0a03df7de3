source flow/common.tcl
rdc::begin 3_4_trunk
rdc::load_corners $rdc::build/placed.odb {slow}
rdc::read_modes func
set_propagated_clock [all_clocks]
# nominal delays
unset_timing_derate
estimate_parasitics -placement
source flow/trunk_lib.tcl
set block [rdc::block]

# ------------------------------------------------------------------ the clock's cells
set port [$block findBTerm $cfg(trunk_clock)]
set port_loads [loads_of [$port getNet]]
if {[llength $port_loads] != 1} { rdc::fail "$cfg(trunk_clock) drives [llength $port_loads] pins, not its mux alone" }
rdc::stop_on_failures
set mux [[lindex $port_loads 0] getInst]
set root_net [[output_of $mux] getNet]
set test_input ""
foreach iterm [inputs_of $mux] {
    if {[port_behind [$iterm getNet]] eq $cfg(test_clock)} { set test_input $iterm }
}
if {$test_input eq ""} { rdc::fail "no input of [$mux getName] comes from $cfg(test_clock)" }

# The regional gates on the mux's net, each with the partition that it clocks
# (none for the write region) and its enable register. Every other load is a
# register of the ungated branch.
set partition_gates {}
set write_gate ""
set ungated {}
foreach iterm [loads_of $root_net] {
    set inst [$iterm getInst]
    if {[master_of $inst] ne $kit::clock_gate} {
        if {![is_register_clock $iterm]} {
            rdc::fail "[$inst getName]/[[$iterm getMTerm] getName] on the sclk root is neither a gate nor a register"
        }
        lappend ungated $iterm
        continue
    }
    set partition ""
    foreach load [loads_of [[output_of $inst] getNet]] {
        if {[master_of [$load getInst]] eq $cfg(partition)} { set partition [$load getInst] }
    }
    set enable_chain [cfg_register_chain [[$inst findITerm GATE] getNet]]
    if {![llength $enable_chain]} { rdc::fail "no enable register found for [$inst getName]"; continue }
    if {$partition ne ""} {
        lappend partition_gates [list $inst $partition [lindex $enable_chain end]]
    } elseif {$write_gate ne ""} {
        rdc::fail "two gates clock no partition: [$write_gate getName] and [$inst getName]"
    } else {
        set write_gate $inst
        set write_chain $enable_chain
    }
}
if {$write_gate eq ""} { rdc::fail "no gate of the write region on the sclk root" }
set partition_count [llength [lmap m [rdc::macros] { if {[master_of $m] ne $cfg(partition)} continue; set m }]]
if {[llength $partition_gates] != $partition_count} {
    rdc::fail "[llength $partition_gates] partition gates on the sclk root for $partition_count partitions"
}
rdc::stop_on_failures
set enables [lmap entry $partition_gates { lindex $entry 2 }]
set ungated [lmap iterm $ungated { if {[$iterm getInst] in $enables} continue; set iterm }]
note "sclk root [$root_net getName]: [llength $partition_gates] partition gates, write gate [$write_gate getName],\
 [llength $ungated] registers of the ungated branch"

# ------------------------------------------------------------------ geometry
# The free strip of the west margin, the strip between the stack and the
# first SRAM column, and the west edge of the first logic channel.
set partitions [lmap m [rdc::macros] { if {[master_of $m] ne $cfg(partition)} continue; set m }]
set srams [lmap m [rdc::macros] { if {[master_of $m] ne $cfg(sram)} continue; set m }]
set partition_halo [rdc::macro_halo [[lindex $partitions 0] getName]]
set sram_halo [rdc::macro_halo [[lindex $srams 0] getName]]
set core [$block getCoreArea]
set columns [lsort -real -unique [lmap m $srams { rdc::um [[$m getBBox] xMin] }]]
set column_0 [lmap m $srams { if {[rdc::um [[$m getBBox] xMin]] != [lindex $columns 0]} continue; set m }]
set west_x [expr {([rdc::um [$core xMin]] + [extreme $partitions xMin] - $partition_halo) / 2.0}]
set strip_x [expr {([extreme $partitions xMax] + $partition_halo + [lindex $columns 0] - $sram_halo) / 2.0}]
set channel_x [expr {[extreme $column_0 xMax] + $sram_halo}]
set port_box [$port getBBox]
set port_y [rdc::um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
free_rows

# ------------------------------------------------------------------ root
# The mux and the root buffer stand at the west margin beside the clock pin.
foreach iterm [loads_of $root_net] { $iterm disconnect }
move_to $mux $west_x $port_y
lappend clock_cells $mux
lassign [centre $mux] mux_x mux_y
set root_y [expr {$mux_y + $kit::row_height}]
set trunk_net [new_stage sclk_trunk_root $cfg(trunk_buffer) $west_x $root_y $root_net]
note [format "mux %s at %.1f %.1f, root buffer sclk_trunk_root (%s) above it" [$mux getName] $mux_x $mux_y $cfg(trunk_buffer)]

# ------------------------------------------------------------------ branches
# Gates that stand together (the two of the middle channel) share an end. The
# channel nearest the pin carries the trunk on to the write gate; the others
# are reached along the west margin.
set ends {}
foreach entry [lsort -real -decreasing -index 1 [lmap entry $partition_gates { list $entry [lindex [centre [lindex $entry 0]] 1] }]] {
    lassign $entry gate_entry y
    set joined 0
    for {set i 0} {$i < [llength $ends]} {incr i} {
        lassign [lindex $ends $i] end_y members
        if {abs($end_y - $y) < 3 * $kit::row_height} {
            lset ends $i [list $end_y [concat $members [list $gate_entry]]]
            set joined 1
        }
    }
    if {!$joined} { lappend ends [list $y [list $gate_entry]] }
}
set middle [lindex [lsort -real -index 0 [lmap end $ends { list [expr {abs([lindex $end 0] - $port_y)}] $end }]] 0 1]
set end_nets {}
foreach end $ends {
    lassign $end y members
    set gate_x [lindex [centre [lindex $members 0 0]] 0]
    set names [join [lmap member $members { regsub {^u_sclk_gate_(\w+)\..*} [[lindex $member 0] getName] {\1} }] _]
    if {$end eq $middle} {
        note "branch middle to the gates $names and on to the write gate:"
        set path [list [list $west_x $y] [list $gate_x $y] [list $strip_x $y] [list $channel_x $y]]
        set nets [chain sclk_trunk_middle $cfg(trunk_buffer) $path $cfg(trunk_step) $trunk_net]
        # the gates' end hangs on the net into the stage beside them
        set before [llength [stops [lrange $path 0 1] $cfg(trunk_step)]]
        set tap_net [expr {$before > 1 ? [lindex $nets [expr {$before - 2}]] : $trunk_net}]
        set end_net [new_stage sclk_end_$names $cfg(trunk_buffer) [expr {$gate_x - 20.0}] $y $tap_net]
        note "  sclk_end_$names on the net into sclk_trunk_middle_$before"
        set write_end [lindex $nets end]
    } else {
        set side [expr {$y > $root_y ? "north" : "south"}]
        note "branch $side to the gate $names:"
        set path [list [list $west_x $root_y] [list $west_x $y] [list [expr {$gate_x - 20.0}] $y]]
        set end_net [lindex [chain sclk_trunk_$side $cfg(trunk_buffer) $path $cfg(trunk_step) $trunk_net] end]
    }
    # each gate, and beside its enable register a leaf buffer of the
    # ungated branch, which the tree stage pads to the leaves' latency
    foreach member $members {
        lassign $member gate partition enable
        [$gate findITerm CLK] connect $end_net
        lassign [centre $enable] ex ey
        regsub {^u_sclk_gate_(\w+)\..*} [$gate getName] {sclk_enable_\1} leaf
        [$enable findITerm CLK] connect [new_stage $leaf $cfg(enable_leaf) [expr {$ex + 6.0}] $ey $end_net]
    }
    lappend end_nets [list $names $end_net]
}

# ------------------------------------------------------------------ write end
# The write gate and its enable register move to the trunk's end, and the
# ungated branch starts from a tap buffer beside them.
lassign [centre [driver_of $write_end]] wx wy
lassign [spot [expr {$wx + 8.0}] [expr {$wy + $kit::row_height}] [rdc::um [[$write_gate getMaster] getWidth]]] gx gy
cfg_put $write_gate [rdc::dbu_of $gx] [rdc::dbu_of $gy]
set x [expr {[rdc::dbu_of $gx] + [[$write_gate getMaster] getWidth]}]
foreach cell $write_chain {
    cfg_put $cell $x [rdc::dbu_of $gy]
    set x [expr {$x + [[$cell getMaster] getWidth]}]
}
[$write_gate findITerm CLK] connect $write_end
note [format "write gate %s at %.1f %.1f with its enable register" [$write_gate getName] $gx $gy]
set ungated_net [new_stage sclk_ungated $cfg(trunk_buffer) [expr {$wx + 8.0}] [expr {$wy - $kit::row_height}] $write_end]
foreach iterm $ungated { $iterm connect $ungated_net }
note "ungated branch: tap buffer sclk_ungated beside it, [llength $ungated] registers"
lappend end_nets [list wr $write_end]

# ------------------------------------------------------------------ test clock
# Repeaters from the test clock's pin along the south and west margins to the
# mux: shift would otherwise clock through a 3 mm wire.
set test_port [$block findBTerm $cfg(test_clock)]
set test_box [$test_port getBBox]
set test_x [rdc::um [expr {([$test_box xMin] + [$test_box xMax]) / 2}]]
set test_y [rdc::um [expr {([$test_box yMin] + [$test_box yMax]) / 2}]]
set south_y [expr {[rdc::um [$core yMin]] + 1.0}]
$test_input disconnect
note "test clock $cfg(test_clock) to the mux:"
set path [list [list $test_x $test_y] [list $test_x $south_y] [list $west_x $south_y] [list $west_x [expr {$mux_y - $kit::row_height}]]]
$test_input connect [lindex [chain $cfg(test_clock)_repeater $cfg(test_clock_buffer) $path $cfg(test_clock_step) [$test_port getNet]] end]

# A cell to be fixed where it stands must not cover a fixed one (a spare
# cell): it moves along its row, and to the rows beside it, to the nearest
# place that is clear.
proc clear_of_fixed {inst} {
    set block [rdc::block]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set reach [rdc::dbu_of 60.0]
    set fixed {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
        set b [$other getBBox]
        if {[$b xMax] < [$box xMin] - $reach || [$b xMin] > [$box xMax] + $reach ||
            [$b yMax] < [$box yMin] - $reach || [$b yMin] > [$box yMax] + $reach} continue
        lappend fixed [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    set site [rdc::dbu_of $kit::site_width]
    set best ""
    foreach dy [list 0 $height [expr {-$height}] [expr {2 * $height}] [expr {-2 * $height}]] {
        for {set k 0} {$k <= 100} {incr k} {
            foreach dx [list [expr {$k * $site}] [expr {-$k * $site}]] {
                set x0 [expr {[$box xMin] + $dx}]
                set y0 [expr {[$box yMin] + $dy}]
                set clear 1
                foreach b $fixed {
                    lassign $b bx0 by0 bx1 by1
                    if {$x0 < $bx1 && $x0 + $width > $bx0 && $y0 < $by1 && $y0 + $height > $by0} { set clear 0; break }
                }
                if {!$clear} continue
                set cost [expr {abs($dx) + abs($dy)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x0 $y0 $dy] }
                break
            }
            if {$best ne "" && [lindex $best 0] <= abs($dy) + $k * $site} break
        }
    }
    if {$best eq ""} { rdc::fail "no clear place near [$inst getName]"; return }
    lassign $best cost x0 y0 dy
    if {$cost == 0} return
    # a row above or below flips the orientation with the rails
    if {($dy / $height) % 2} { $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}] }
    $inst setLocation $x0 $y0
    note [format "%s moved %.2f um clear of fixed cells" [$inst getName] [rdc::um $cost]]
}

# The other muxes get repeaters of their own, east along the middle channel
# and on to the mux. Left to the repairs, tck reached the dclk mux through a
# 2.5 mm wire from one small buffer, 1 ns later at the fast corner than the
# slow corner's balance allowed for.
set middle_y [lindex $middle 0]
foreach clock $cfg(tree_clocks) {
    set loads [loads_of [[$block findBTerm $clock] getNet]]
    if {[llength $loads] != 1} { rdc::fail "$clock drives [llength $loads] pins, not its mux alone"; continue }
    set clock_mux [[lindex $loads 0] getInst]
    set clock_input ""
    foreach iterm [inputs_of $clock_mux] {
        if {[port_behind [$iterm getNet]] eq $cfg(test_clock)} { set clock_input $iterm }
    }
    if {$clock_input eq ""} { rdc::fail "no input of [$clock_mux getName] comes from $cfg(test_clock)"; continue }
    $clock_input disconnect
    # The mux stands at the centre of what it clocks. Left where the placer
    # put it, the dclk and rclk muxes of release 1.2's first builds stood
    # beside the test clock's pin at the west margin, and tck then reached
    # their registers up to 1.1 ns after the ungated sclk registers, later
    # than the pads below can make up for.
    set xs {}; set ys {}
    foreach iterm [loads_of [[output_of $clock_mux] getNet]] {
        lassign [centre [$iterm getInst]] lx ly
        lappend xs $lx; lappend ys $ly
    }
    move_to $clock_mux [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    clear_of_fixed $clock_mux
    # fixed in place, but not held against the tree stage's pads on its tck input
    $clock_mux setPlacementStatus FIRM
    lassign [centre $clock_mux] cx cy
    note [format "%s mux %s at %.1f %.1f, the centre of its %d loads" $clock [$clock_mux getName] $cx $cy [llength $xs]]
    note "test clock $cfg(test_clock) to the $clock mux:"
    set path [list [list $test_x $test_y] [list $west_x $middle_y] [list $cx $middle_y] [list $cx $cy]]
    $clock_input connect [lindex [chain ${clock}_$cfg(test_clock)_repeater $cfg(test_clock_buffer) $path \
                                      $cfg(test_clock_step) [$test_port getNet]] end]
}
# the buffers that carried tck before, now driving nothing
proc drop_unloaded {net} {
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[llength [inputs_of $inst]] != 1 || [output_of $inst] eq "" || [$inst getName] in [lmap c $::clock_cells { $c getName }]} continue
        set out [[output_of $inst] getNet]
        drop_unloaded $out
        if {![llength [loads_of $out]] && ![llength [$out getBTerms]]} {
            $inst setDoNotTouch 0
            drop_cell $inst
            odb::dbNet_destroy $out
        }
    }
}
drop_unloaded [$test_port getNet]

# ------------------------------------------------------------------ legal places
proc settle {} {
    rdc::connect_supplies
    detailed_placement
    foreach inst $::clock_cells { $inst setPlacementStatus FIRM }
    estimate_parasitics -placement
}
settle

# ------------------------------------------------------------------ balance
# An early end gets pads in front of its end buffer until its gates see the
# latest end's arrival.
proc end_arrival {net} {
    set latest 0.0
    foreach iterm [loads_of $net] {
        if {[master_of [$iterm getInst]] eq $kit::clock_gate} { set latest [expr {max($latest, [arrival $iterm])}] }
    }
    return $latest
}
set target [tcl::mathfunc::max {*}[lmap end $end_nets { end_arrival [lindex $end 1] }]]
note [format "latest end %.3f ns" $target]
set ::pads_to_free_sites [info exists cfg(pad_free_sites)]
foreach end $end_nets {
    lassign $end names net
    set buffer [driver_of $net]
    set in [input_of $buffer]
    set pads [pad sclk_pad_$names [$in getNet] [list $in] [list end_arrival $net] $target $cfg(trunk_tolerance) $cfg(clock_pads)]
    note [format "end %-4s pads: %s" $names [expr {[llength $pads] ? $pads : "none"}]]
}
settle

# ------------------------------------------------------------------ report
set arrivals {}
note "arrival at the gates (slow corner, nominal, placed wires):"
foreach end $end_nets {
    foreach iterm [loads_of [lindex $end 1]] {
        set inst [$iterm getInst]
        if {[master_of $inst] ne $kit::clock_gate} continue
        lappend arrivals [arrival $iterm]
        note [format "  %-22s %.3f ns" [$inst getName] [arrival $iterm]]
    }
}
note [format "pin to root buffer output %.3f ns; gates %.3f to %.3f ns, spread %.3f ns" \
    [arrival [output_of [driver_of $trunk_net]]] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
rdc::write_report 3_4_trunk.txt "[join $notes \n]\n"

foreach inst $clock_cells { set_dont_touch [get_cells [$inst getName]] }
rdc::check_legal
rdc::check_supplies
rdc::stop_on_failures

rdc::save 3_4_trunk
