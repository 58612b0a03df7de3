source flow/common.tcl
source flow/rdc_top_metal.tcl
source $::env(RDC_PNR_ECO_HOOK)
rdc::begin 6_final
rdc::load_corners $::env(RDC_ECO_START) $cfg(corners)
set ::clock_tree_built 1
rdc::read_modes $cfg(modes)
set block [rdc::block]
set prefix $cfg(eco_net_prefix)

# ------------------------------------------------------------------ queries
proc master_of {inst} { [$inst getMaster] getName }
proc place_of {inst} {
    set box [$inst getBBox]
    list [rdc::um [expr {([$box xMin] + [$box xMax]) / 2}]] [rdc::um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc find_inst {name} {
    set inst [[rdc::block] findInst $name]
    if {$inst eq "NULL"} { rdc::fail "no cell $name"; rdc::stop_on_failures }
    return $inst
}
proc find_net {name} {
    set net [[rdc::block] findNet $name]
    if {$net eq "NULL"} { rdc::fail "no net $name"; rdc::stop_on_failures }
    return $net
}
proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { rdc::fail "[$inst getName] has no pin $name"; rdc::stop_on_failures }
    return $iterm
}
proc net_on {ref} {
    lassign $ref name pin
    set net [[pin_of [find_inst $name] $pin] getNet]
    if {$net eq "NULL"} { rdc::fail "nothing on $name/$pin"; rdc::stop_on_failures }
    return $net
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
    return $loads
}
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_\d+$} [master_of $inst] }
proc is_inverter {inst} { regexp {^sg13g2_inv_\d+$} [master_of $inst] }

# Shapes on the held layers, wires and special wires, by net.
proc held_shapes {} {
    set held $::cfg(eco_held_layers)
    set shapes {}
    foreach net [[rdc::block] getNets] {
        set list {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set itr [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $itr begin $wire
            while {[$itr next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    set name [$via getName]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                    set name [lindex $layers 0]
                }
                foreach layer $layers {
                    if {$layer in $held} { lappend list [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]; break }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {$layer in $held} { lappend list [list special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]; break }
                }
            }
        }
        if {[llength $list]} { dict set shapes [$net getName] [lsort $list] }
    }
    return $shapes
}
proc held_count {net} {
    set count 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers { if {$layer in $::cfg(eco_held_layers)} { incr count; break } }
    }
    return $count
}

# ------------------------------------------------------------------ start
# Every cell with its master and place, and the held layers' shapes.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]
}
set start_held [held_shapes]
rdc::log "[dict size $start_cells] cells; [dict size $start_held] nets with shapes on $cfg(eco_held_layers)"

# ------------------------------------------------------------------ spares
# A spare is free while no net is on its output. Kinds by the name's last
# part (spare_<group>_<kind><n>).
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^$cfg(spare_prefix)(.+)_(\[a-z\]+)\\d*\$" $name -> group kind]} continue
    if {$kind in {tiehi tielo}} continue
    set out [output_of $inst]
    if {$out eq "" || [$out getNet] ne "NULL"} continue
    dict lappend spares $kind $inst
}
set used {}
proc take_spare {kind point function} {
    global spares used
    set best ""
    foreach inst [dict get $spares $kind] {
        if {[dict exists $used [$inst getName]]} continue
        set gap [distance $point [place_of $inst]]
        if {$best eq "" || $gap < $least} { set best $inst; set least $gap }
    }
    if {$best eq ""} { rdc::fail "no free spare $kind for $function"; rdc::stop_on_failures }
    dict set used [$best getName] $function
    rdc::log [format "%-28s %s (%s), %.1f um from its logic" $function [$best getName] [master_of $best] $least]
    return $best
}
# two flip-flops of one group, for the synchronizer's two stages
proc take_flop_pair {point function} {
    global spares used
    set groups {}
    foreach inst [dict get $spares flop] {
        if {[dict exists $used [$inst getName]]} continue
        regexp "^$::cfg(spare_prefix)(.+)_flop\\d+\$" [$inst getName] -> group
        dict lappend groups $group $inst
    }
    set best ""
    dict for {group insts} $groups {
        if {[llength $insts] < 2} continue
        set gap [distance $point [place_of [lindex $insts 0]]]
        if {$best eq "" || $gap < $least} { set best [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]; set least $gap }
    }
    if {$best eq ""} { rdc::fail "no spare group with two free flip-flops for $function"; rdc::stop_on_failures }
    foreach inst [lrange $best 0 1] stage {1 2} {
        dict set used [$inst getName] "$function stage $stage"
        rdc::log [format "%-28s %s, %.1f um from its logic" "$function stage $stage" [$inst getName] $least]
    }
    return [lrange $best 0 1]
}

# ------------------------------------------------------------------ connections
# Each pin that the change connects or disconnects, for the connection list.
# Nets that lose a pin are routed again whole; nets that only gain keep
# their wires.
set rows {}
set lost_nets {}
set gained_nets {}
proc record {action iterm net function} {
    global rows
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend rows [list $action [$inst getName] [master_of $inst] [[$iterm getMTerm] getName] [$net getName] \
        [format %.3f [rdc::um $x]] [format %.3f [rdc::um $y]] $function]
}
# The spares' tie nets and gates are dont_touch, held for the edit alone.
proc unhook {iterm function} {
    global lost_nets
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    record disconnect $iterm $net $function
    set inst [$iterm getInst]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
    dict set lost_nets [$net getName] 1
}
proc hook {iterm net function} {
    global gained_nets
    unhook $iterm $function
    set inst [$iterm getInst]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
    record connect $iterm $net $function
    dict set gained_nets [$net getName] 1
}
proc new_net {name} {
    set net [odb::dbNet_create [rdc::block] $name]
    if {$net eq "NULL"} { rdc::fail "cannot create net $name"; rdc::stop_on_failures }
    return $net
}

# ------------------------------------------------------------------ trees
# The nets of a tree from a root net through repeaters, with the inversions
# from the root; a clock gate or any other cell ends a branch.
proc tree_nets {root} {
    set nets [list [list $root 0]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        lassign [lindex $nets $i] net inverted
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set out [[output_of $inst] getNet]
            if {$out eq "NULL"} continue
            lappend nets [list $out [expr {$inverted ^ [is_inverter $inst]}]]
        }
    }
    return $nets
}
# back from a pin's net through repeaters to the first other driver
proc tree_root {net} {
    while {[set driver [driver_of $net]] ne "" && [is_repeater $driver]} {
        set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    }
    return $net
}
proc room {net} { expr {8 - [llength [load_pins $net]] - [llength [$net getBTerms]]} }
# The tree's net with room for count loads that reaches nearest point, from
# its driver or one of its loads. A net with shapes on the held layers is
# passed by: its new branch could take them.
proc nearest_with_room {nets point count} {
    set best ""
    foreach item $nets {
        set net [lindex $item 0]
        if {[driver_of $net] eq "" || [room $net] < $count} continue
        set gap [lindex [lsort -real [lmap iterm [$net getITerms] { distance $point [place_of [$iterm getInst]] }]] 0]
        if {$best ne "" && $gap >= $least} continue
        if {[held_count $net]} continue
        set best $item
        set least $gap
    }
    return [list $best $least]
}

# A clock leaf of the domain's tree, ungated: a net of the root's tree whose
# loads are register clock pins, with room for the new sinks within reach.
# Else a spare leaf driver on the nearest tree net with room, of the kind that
# gives the leaves' polarity.
proc clock_leaf {domain root flops function} {
    global prefix
    set point [place_of [lindex $flops 0]]
    set leaves {}
    set parents {}
    foreach item [tree_nets $root] {
        set net [lindex $item 0]
        set sinks [llength [lmap iterm [load_pins $net] {
            if {[$iterm isClocked] && [string match $kit::scan_to* [master_of [$iterm getInst]]]} { set iterm } else continue
        }]]
        if {$sinks} { lappend leaves $item } else { lappend parents $item }
    }
    lassign [nearest_with_room $leaves $point [llength $flops]] leaf gap
    if {$leaf ne "" && $gap <= $::cfg(eco_reach)} {
        set net [lindex $leaf 0]
        rdc::log [format "%s clock: leaf %s, %.1f um away, %d of 8 loads before" $domain [$net getName] $gap [llength [load_pins $net]]]
        foreach flop $flops { hook [pin_of $flop CLK] $net "$function clock" }
        return [list $net ""]
    }
    # the sinks' polarity is that of the leaves
    set polarity [lindex [lindex $leaves 0] 1]
    lassign [nearest_with_room $parents $point 1] parent gap
    if {$parent eq ""} { rdc::fail "no net of the $domain tree has room for a spare leaf driver"; rdc::stop_on_failures }
    lassign $parent net inverted
    set kind [expr {$inverted == $polarity ? "buf" : "inv"}]
    set driver [take_spare $kind [place_of [driver_of $net]] "$function clock leaf"]
    hook [pin_of $driver A] $net "$function clock leaf"
    set leaf [new_net ${prefix}_${domain}_leaf]
    hook [output_of $driver] $leaf "$function clock leaf"
    foreach flop $flops { hook [pin_of $flop CLK] $leaf "$function clock" }
    rdc::log [format "%s clock: no leaf within %.0f um has room; spare %s on %s (%.1f um) drives %s" \
        $domain $::cfg(eco_reach) [$driver getName] [$net getName] $gap [$leaf getName]]
    return [list $leaf [$driver getName]]
}
# reset or scan enable: the tree net nearest the flops with room
proc join_tree {root flops pin function} {
    lassign [nearest_with_room [tree_nets $root] [place_of [lindex $flops 0]] [llength $flops]] item gap
    if {$item eq ""} { rdc::fail "no net of [$root getName]'s tree has room for $function"; rdc::stop_on_failures }
    set net [lindex $item 0]
    rdc::log [format "%s: %s, %.1f um away" $function [$net getName] $gap]
    foreach flop $flops { hook [pin_of $flop $pin] $net $function }
}

# ------------------------------------------------------------------ scan chains
# The chain's links from its scan-in port: each a register whose scan data
# pin takes the previous register's output, directly or through repeaters.
proc chain_links {in_port} {
    set net [[[rdc::block] findBTerm $in_port] getNet]
    set links {}
    set seen {}
    while {1} {
        set next ""
        set nets [list $net]
        while {$next eq "" && [llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [load_pins $net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq $kit::scan_data && [string match $kit::scan_to* [master_of $inst]]} { set next $iterm; break }
                if {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} [master_of $inst]]} { lappend nets [[output_of $inst] getNet] }
            }
        }
        if {$next eq ""} break
        set inst [$next getInst]
        if {[dict exists $seen [$inst getName]]} { rdc::fail "chain from $in_port loops at [$inst getName]"; break }
        dict set seen [$inst getName] 1
        lappend links [list $inst $next]
        set net [[pin_of $inst Q] getNet]
        if {$net eq "NULL"} break
    }
    return $links
}
# The flops join at the link whose two ends lie nearest them, where the
# previous register drives the next link's scan data pin directly. A link
# whose net also drives the next register's data pin (a synchronizer's first
# stage) or has shapes on the held layers is passed by, since that net is
# routed again.
proc join_chain {index flops function} {
    global cfg
    set in ""
    foreach {chain clock port out} $cfg(scan_chains) { if {$chain == $index} { set in [lindex $port 0] } }
    if {$in eq ""} { rdc::fail "no scan chain $index"; rdc::stop_on_failures }
    set links [chain_links $in]
    set first [place_of [lindex $flops 0]]
    set last [place_of [lindex $flops end]]
    set best ""
    for {set i 1} {$i < [llength $links]} {incr i} {
        lassign [lindex $links [expr {$i - 1}]] previous
        lassign [lindex $links $i] next scan_pin
        set net [$scan_pin getNet]
        if {[driver_of $net] ne $previous} continue
        if {[[pin_of $next D] getNet] eq $net} continue
        if {[string match $cfg(spare_prefix)* [$previous getName]] || [string match $cfg(spare_prefix)* [$next getName]]} continue
        set cost [expr {[distance [place_of $previous] $first] + [distance $last [place_of $next]]}]
        if {$best ne "" && $cost >= $least} continue
        if {[held_count $net]} continue
        set best [list $previous $next $scan_pin $net]
        set least $cost
    }
    if {$best eq ""} { rdc::fail "no link of chain $index takes $function"; rdc::stop_on_failures }
    lassign $best previous next scan_pin net
    foreach flop $flops {
        hook [pin_of $flop $kit::scan_data] $net "$function scan chain"
        set net [[pin_of $flop Q] getNet]
    }
    hook $scan_pin $net "$function scan chain"
    rdc::log [format "chain %d: %s between %s and %s (%.1f um of new links), now %d links" \
        $index $function [$previous getName] [$next getName] $least [expr {[llength $links] + [llength $flops]}]]
    return [list $index [$previous getName] [$next getName] [expr {[llength $links] + [llength $flops]}]]
}

# ------------------------------------------------------------------ start nets
set select       [net_on $cfg(eco_select)]
set ctrl_keep    [find_net $cfg(eco_ctrl_keep)]
set address_zero [find_net $cfg(eco_address_zero)]
set readback     [find_net $cfg(eco_readback)]
set data_bit_n   [find_net $cfg(eco_data_bit_n)]
set domain_reference {}
dict for {domain item} $cfg(eco_domains) {
    lassign $item name chain
    set reference [find_inst $name]
    dict set domain_reference $domain [list $reference $chain \
        [tree_root [[pin_of $reference CLK] getNet]] [tree_root [[pin_of $reference RESET_B] getNet]] \
        [tree_root [[pin_of $reference $kit::scan_enable] getNet]]]
}
foreach {name net} [list select $select readback $readback] {
    if {[held_count $net]} { rdc::fail "$name net [$net getName] has shapes on the held layers and cannot be routed again" }
}
rdc::stop_on_failures

global_route -start_incremental

# ------------------------------------------------------------------ master
# CTRL.read_hold by the ring node's CTRL register: its load multiplexer
# takes bit 4 of the ring's last stage while CTRL is written, and its output
# joins CTRL's read-back term of address 0x00.
set ctrl_place [place_of [find_inst [lindex [dict get $cfg(eco_domains) rclk] 0]]]
set master [take_spare flop $ctrl_place master]
set master_q [new_net ${prefix}_master]
set master_d [new_net ${prefix}_master_d]
hook [pin_of $master Q] $master_q master
hook [pin_of $master D] $master_d master

set data_bit [new_net ${prefix}_data]
set data_invert [take_spare inv [place_of [driver_of $data_bit_n]] "data inverter"]
hook [pin_of $data_invert A] $data_bit_n "data inverter"
hook [pin_of $data_invert Y] $data_bit "data inverter"
set load [take_spare mux [place_of $master] "master load"]
hook [pin_of $load A0] $data_bit "master load"
hook [pin_of $load A1] $master_q "master load"
hook [pin_of $load S] $ctrl_keep "master load"
hook [pin_of $load X] $master_d "master load"

set readback_driver [driver_of $readback]
set readback_raw [new_net ${prefix}_readback_raw]
set readback_n [new_net ${prefix}_readback_n]
hook [output_of $readback_driver] $readback_raw read-back
set term [take_spare aoi [place_of $readback_driver] read-back]
hook [pin_of $term A1] $address_zero read-back
hook [pin_of $term A2] $master_q read-back
hook [pin_of $term B1] $readback_raw read-back
hook [pin_of $term B2] $readback_raw read-back
hook [pin_of $term Y] $readback_n read-back
set invert [take_spare inv [place_of $term] "read-back inverter"]
hook [pin_of $invert A] $readback_n "read-back inverter"
hook [pin_of $invert Y] $readback "read-back inverter"

# ------------------------------------------------------------------ synchronizer and select
# Two flip-flops of one group by the read port's select; the second stage
# blocks the select through an inverter and a NOR gate.
set select_driver [driver_of $select]
lassign [take_flop_pair [place_of $select_driver] synchronizer] stage1 stage2
set sync1 [new_net ${prefix}_sync1]
set sync [new_net ${prefix}_sync]
hook [pin_of $stage1 Q] $sync1 "synchronizer stage 1"
hook [pin_of $stage2 D] $sync1 "synchronizer stage 2"
hook [pin_of $stage2 Q] $sync "synchronizer stage 2"

set select_raw [new_net ${prefix}_select_raw]
set select_n [new_net ${prefix}_select_n]
hook [output_of $select_driver] $select_raw select
set select_invert [take_spare inv [place_of $select_driver] "select inverter"]
hook [pin_of $select_invert A] $select_raw "select inverter"
hook [pin_of $select_invert Y] $select_n "select inverter"
set select_gate [take_spare nor [place_of $select_driver] "select gate"]
hook [pin_of $select_gate A] $select_n "select gate"
hook [pin_of $select_gate B] $sync "select gate"
hook [pin_of $select_gate Y] $select "select gate"

# The master's output reaches the synchronizer through a spare buffer beside
# the master when the first stage lies beyond an ECO net's reach.
if {[distance [place_of $master] [place_of $stage1]] > $cfg(eco_reach)} {
    set repeater [take_spare buf [place_of $master] "master repeater"]
    set far [new_net ${prefix}_master_far]
    hook [pin_of $repeater A] $master_q "master repeater"
    hook [pin_of $repeater X] $far "master repeater"
    hook [pin_of $stage1 D] $far "synchronizer stage 1"
} else {
    hook [pin_of $stage1 D] $master_q "synchronizer stage 1"
}

# ------------------------------------------------------------------ clocks, resets, scan
set chains {}
set leaf_drivers {}
foreach {domain flops function} [list rclk [list $master] master dclk [list $stage1 $stage2] synchronizer] {
    lassign [dict get $domain_reference $domain] reference chain clock_root reset_root enable_root
    lassign [clock_leaf $domain $clock_root $flops $function] leaf leaf_driver
    if {$leaf_driver ne ""} { lappend leaf_drivers $leaf_driver }
    join_tree $reset_root $flops RESET_B "$function reset"
    join_tree $enable_root $flops $kit::scan_enable "$function scan enable"
    lappend chains [join_chain $chain $flops $function]
}
rdc::stop_on_failures

# ------------------------------------------------------------------ room
# Every net that gained a pin keeps its fan-out, slew and capacitance limits
# on placement estimates before any wire is drawn; release 1.3's layout
# breaks none of them there.
estimate_parasitics -placement
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
rdc::log "limits broken on placement estimates after the edit (slew, capacitance, fan-out): $limits"
if {[tcl::mathop::+ {*}$limits]} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $rdc::build/reports/6_final.room.txt
    rdc::fail "the edit breaks electrical limits before routing (see reports/6_final.room.txt)"
}
foreach name [dict keys $gained_nets] {
    set net [find_net $name]
    if {[room $net] < 0} { rdc::fail "$name drives [llength [load_pins $net]] pins, over the fan-out limit of 8" }
}
rdc::stop_on_failures

# ------------------------------------------------------------------ route
# Nets that lost a pin are routed again whole, so none may have shapes on
# the held layers; new nets and nets that only gained pins keep or get wires
# on the ECO's layers alone.
set rerouted {}
set dropped {}
foreach name [dict keys $lost_nets] {
    set net [find_net $name]
    if {[held_count $net]} { rdc::fail "$name lost a pin and has shapes on the held layers" }
    # a spare group's tie net whose every load the change took goes, and its
    # tie cell stays with its output open, as the spares' outputs were
    if {[llength [load_pins $net]] == 0} {
        set tie [driver_of $net]
        if {$tie eq "" || ![regexp {^sg13g2_tie(lo|hi)$} [master_of $tie]]} { rdc::fail "$name has no load left"; continue }
        unhook [output_of $tie] "tie without loads"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        lappend dropped $name
        continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $net
}
rdc::stop_on_failures
set changed [lsort -unique [lmap name [concat [dict keys $lost_nets] [dict keys $gained_nets]] { if {$name in $dropped} continue; set name }]]
# A net that keeps shapes on the held layers keeps its wires as they are;
# held to the ECO's layers, the router would take it off them whole.
set restricted [lmap name $changed { set net [find_net $name]; if {[held_count $net]} continue; set net }]
rdc_pnr_route_layers $restricted {*}$cfg(eco_route_layers)
rdc::log "[llength $changed] nets changed, [llength $rerouted] of them routed again whole, [expr {[llength $changed] - [llength $restricted]}] with held shapes left to keep them"

set congestion $rdc::build/reports/6_final.congestion.rpt
global_route -end_incremental -congestion_report_file $congestion
set violations $rdc::build/reports/6_final.drc.rpt
file delete $violations
detailed_route -output_drc $violations {*}[rdc::tool_options antenna_bridges] -verbose 1
rdc::connect_supplies

# ------------------------------------------------------------------ checks
set markers [rdc::router_markers $violations]
rdc::log "router violations: $markers"
if {$markers} { rdc::fail "$markers router violations (see $violations)" }
set antennas [check_antennas -report_file $rdc::build/reports/6_final.antenna.txt]
if {$antennas} { rdc::fail "$antennas antenna violations" }

# no cell added, removed, moved, turned or resized
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { rdc::fail "cell $name added"; incr changed_cells; continue }
    if {[dict get $start_cells $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
        rdc::fail "cell $name changed: [dict get $start_cells $name] -> [master_of $inst] [$inst getLocation] [$inst getOrient]"
        incr changed_cells
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { rdc::fail "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed" }
rdc::log "cells changed: $changed_cells"

# the held layers' shapes as they were
set end_held [held_shapes]
set moved {}
foreach name [lsort -unique [concat [dict keys $start_held] [dict keys $end_held]]] {
    set before [expr {[dict exists $start_held $name] ? [dict get $start_held $name] : {}}]
    set after [expr {[dict exists $end_held $name] ? [dict get $end_held $name] : {}}]
    if {$before ne $after} { lappend moved $name }
}
rdc::log "nets with other shapes on the held layers: [llength $moved]"
foreach name [lrange $moved 0 19] { rdc::fail "$name changed on the held layers" }

rdc::check_legal
rdc::check_supplies
rdc::check_fanout

# ------------------------------------------------------------------ connection list
set out [open $rdc::build/reports/connections.csv w]
puts $out "# generated by flow/metal_eco.tcl from release 1.3's routed top; make eco-connections copies it to eco/"
puts $out "action,instance,cell,pin,net,x_um,y_um,function"
foreach row $rows { puts $out [join $row ,] }
close $out
set lines [list "used spares: [dict size $used]"]
dict for {name function} $used { lappend lines "  $name [master_of [find_inst $name]] $function" }
lappend lines "scan chains:" {*}[lmap chain $chains { format "  chain %d: between %s and %s, %d links" {*}$chain }]
lappend lines "nets changed: [llength $changed], routed again whole: [llength $rerouted], tie nets removed: $dropped" "spare leaf drivers: $leaf_drivers"
rdc::write_report eco.txt "[join $lines \n]\n"

rdc::save 6_final
write_verilog $rdc::build/6_final.v

# ------------------------------------------------------------------ timing
rdc::read_extracted
rdc::report_stage "extracted: "
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
rdc::log "electrical limits broken on the extracted layout: $electrical"
if {$electrical} { rdc::fail "$electrical electrical limits broken (see reports/6_final.electrical.txt)" }
foreach name [lsort -unique [concat [dict keys $used] $changed]] {
    if {[string match $prefix* $name]} { lappend new_nets $name }
}
set lines {}
foreach scene [get_scenes] {
    set scene_name [$scene name]
    foreach delay {max min} {
        foreach path [find_timing_paths -through [get_nets $new_nets] -path_delay $delay -scene $scene_name -group_path_count 20 -endpoint_path_count 1] {
            lappend lines [format "%-14s %s %8.3f  %s -> %s" $scene_name [expr {$delay eq "max" ? "setup" : "hold "}] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
rdc::write_report eco_paths.txt "[join $lines \n]\n"
rdc::stop_on_failures
