source flow/common.tcl
rdc::begin 4_1_cts
rdc::load_corners $rdc::build/3_4_trunk.odb $cfg(corners)
rdc::read_modes func
estimate_parasitics -placement
source flow/trunk_lib.tcl
set block [rdc::block]
free_rows

# ------------------------------------------------------------------ roots
# The write gate is the regional gate on sclk that clocks no partition; the
# tap of the ungated branch shares the trunk's end with it. dclk and rclk
# start at their muxes.
set write_gate ""
set partition_gates {}
foreach inst [$block getInsts] {
    if {[master_of $inst] ne $kit::clock_gate} continue
    set clocks [lmap clock [get_property [sta_pin [$inst findITerm CLK]] clocks] { get_name $clock }]
    if {$cfg(trunk_clock) ni $clocks} continue
    set partition ""
    foreach load [loads_of [[output_of $inst] getNet]] {
        if {[master_of [$load getInst]] eq $cfg(partition)} { set partition [$load getInst] }
    }
    if {$partition eq ""} { set write_gate $inst } else { lappend partition_gates [list $inst $partition] }
}
if {$write_gate eq ""} { rdc::fail "no write gate on $cfg(trunk_clock)"; rdc::stop_on_failures }
set write_end [[$write_gate findITerm CLK] getNet]
set write_net [[output_of $write_gate] getNet]
set tap ""
foreach iterm [loads_of $write_end] { if {[$iterm getInst] ne $write_gate} { set tap [$iterm getInst] } }
set ungated_net [[output_of $tap] getNet]
set roots [list $cfg(trunk_clock) [list $write_net $ungated_net]]
# The tree builder builds trees only on the nets that it is given, so the
# nets behind a clock's own gates (the read port's word gates on dclk) are
# given too, after the mux's.
foreach clock $cfg(tree_clocks) {
    set loads [loads_of [[$block findBTerm $clock] getNet]]
    if {[llength $loads] != 1} { rdc::fail "$clock drives [llength $loads] pins, not its mux alone"; continue }
    set root [[output_of [[lindex $loads 0] getInst]] getNet]
    set nets [list $root]
    foreach iterm [loads_of $root] {
        if {[master_of [$iterm getInst]] eq $kit::clock_gate} { lappend nets [[output_of [$iterm getInst]] getNet] }
    }
    lappend roots $clock $nets
}
rdc::stop_on_failures

# ------------------------------------------------------------------ trees
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers at their pins. Their clock pins leave the roots
# before the trees are built and join the nearest leaf net after.
set srams {}
foreach {clock nets} $roots {
    foreach net $nets {
        foreach iterm [loads_of $net] {
            if {[master_of [$iterm getInst]] ne $cfg(sram)} continue
            lappend srams [list $iterm $net]
            $iterm disconnect
        }
    }
}
# The trees are balanced here with no skew on purpose, so the builder does not
# look at the data paths: looking, it split the write region's leaves to three
# or four sinks (191 leaf buffers for 704 sinks, against 103 in release 1.2),
# for 0.9 mW more clock power.
set tree_nets [concat {*}[dict values $roots]]
# The bound on skew, the clock-pin slew limit and the build without the data
# paths are the tool's own options.
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -sink_clustering_size $cfg(cts_cluster_size) \
    {*}[rdc::tool_options top_tree]
rdc::connect_supplies
report_cts -out_file $rdc::build/reports/4_1_cts.tree.txt
estimate_parasitics -placement

# Nets of a tree that drive registers, each with its driver's place.
proc leaf_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_register_clock $iterm]} {
                set leaf 1
            } elseif {[llength [inputs_of $inst]] == 1 && [output_of $inst] ne ""} {
                lappend queue [[output_of $inst] getNet]
            }
        }
        if {$leaf} { lappend found [list $net {*}[centre [driver_of $net]]] }
    }
    return $found
}
# Each SRAM clock pin on the nearest leaf net with room under the fan-out
# limit. Where none lies within the reach (full leaves gather at the read
# port), the pin gets a leaf cell of its own, the strong kind of the nearest
# leaf's driver, beside it and on the same net, so at the same level of the
# tree. Beside the SRAM instead, it put a 1,100 um wire on the net above and
# slowed every dclk leaf under it (setup -2.3 ns).
set own_leaves 0
foreach entry $srams {
    lassign $entry iterm root
    set box [$iterm getBBox]
    set px [rdc::um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [rdc::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    set nearest ""
    foreach leaf [leaf_nets $root] {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$nearest eq "" || $distance < $nearest_distance} { set nearest $net; set nearest_distance $distance }
        if {[llength [loads_of $net]] >= $cfg(cts_cluster_size)} continue
        if {$best eq "" || $distance < $least} { set best $net; set least $distance }
    }
    if {$best eq "" || $least > $cfg(sram_clock_reach)} {
        set model [driver_of $nearest]
        set parent [[input_of $model] getNet]
        while {[llength [loads_of $parent]] >= $cfg(cts_cluster_size) && [driver_of $parent] ne ""
               && [llength [inputs_of [driver_of $parent]]] == 1} {
            set parent [[input_of [driver_of $parent]] getNet]
        }
        set master [master_of $model]
        foreach {kind strong} $cfg(sram_leaf_drivers) { if {[string match $kind $master]} { set master $strong } }
        lassign [centre $model] mx my
        set cell [new_cell sram_leaf_[incr own_leaves] $master $mx $my]
        [input_of $cell] connect $parent
        set best [new_net sram_leaf_net_$own_leaves]
        [output_of $cell] connect $best
        set least [expr {abs($mx - $px) + abs($my - $py)}]
        # the leaf that it stands for, whose registers set its lead
        set own_model($iterm) $nearest
    }
    $iterm connect $best
    note [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $least]
    # The leaf's driver takes the strong size of its kind: dclk's leaves
    # gather at the read port, and with an SRAM pin up to 800 um away the wire
    # broke the SRAM's 0.6 ns clock slew limit, or the registers' 150 ps on a
    # leaf with two SRAM pins.
    set driver [driver_of $best]
    foreach {kind strong} $cfg(sram_leaf_drivers) {
        if {![string match $kind [master_of $driver]]} continue
        regexp {_(\d+)$} [master_of $driver] -> size
        regexp {_(\d+)$} $strong -> strong_size
        if {$size >= $strong_size} continue
        $driver swapMaster [[ord::get_db] findMaster $strong]
        note "[$driver getName] now $strong, for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
estimate_parasitics -placement

# A synchronizer's stages take no buffer between them (dont_touch), so hold
# between them rests on their clock arrivals alone: a later stage on another
# leaf of the tree saw up to 0.4 ns of skew and missed hold at the fast
# corner. Each later stage joins the leaf net of the stage before it, or
# that one joins the later stage's, where the fan-out limit leaves room and
# the leaf's driver is near.
proc leaf_room {net} { expr {[llength [loads_of $net]] < $::cfg(cts_cluster_size)} }
proc leaf_near {net inst} {
    lassign [centre [driver_of $net]] dx dy
    lassign [centre $inst] x y
    expr {abs($dx - $x) + abs($dy - $y) <= $::cfg(sync_leaf_reach)}
}
set joined 0
set apart {}
set sync_stages {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set first [driver_of $net]
    if {$first eq "" || ![string match $kit::scan_to* [master_of $first]]} continue
    foreach iterm [loads_of $net] {
        set next [$iterm getInst]
        if {![string match $kit::scan_to* [master_of $next]] || [[$iterm getMTerm] getName] ne "D"} continue
        set a [$first findITerm CLK]
        set b [$next findITerm CLK]
        lappend sync_stages $first $next
        if {[$a getNet] eq [$b getNet]} continue
        if {[leaf_room [$a getNet]] && [leaf_near [$a getNet] $next]} {
            set leaf [$a getNet]; $b disconnect; $b connect $leaf; incr joined
        } elseif {[leaf_room [$b getNet]] && [leaf_near [$b getNet] $first]} {
            set leaf [$b getNet]; $a disconnect; $a connect $leaf; incr joined
        } else {
            lappend apart "[$first getName] -> [$next getName]"
        }
    }
}
note "synchronizer stages moved onto one leaf: $joined; left apart: [llength $apart] [join $apart {, }]"

# The SRAMs hold their inputs 0.37 ns after the clock at the fast corner, so
# on the leaf net every data and address pin of the write port took a delay
# cell or two. Its clock pin moves up its leaf's branch instead, to the net
# of the leaf's polarity whose arrival comes nearest the lead before the
# leaf's, and never earlier: the lead counts into sclk's skew over all sinks
# (one pin that went 0.37 ns ahead made the skew 0.685 ns with the derate,
# against 0.6). The read port stays: an early clock there moves the hold
# misses to the registers that take its data.
proc inverts {inst} { string match *inv* [master_of $inst] }
foreach entry $srams {
    lassign $entry iterm root
    if {![dict exists $cfg(sram_clock_lead) [[$iterm getMTerm] getName]]} continue
    set lead [dict get $cfg(sram_clock_lead) [[$iterm getMTerm] getName]]
    set leaf [$iterm getNet]
    set want [expr {[arrival $iterm] - $lead}]
    # A pin on a leaf cell of its own leads the registers of the leaf that
    # the cell stands for: the strong cell with one pin came 0.17 ns before
    # them in the 128 MHz top, and the pin was the earliest sclk sink by
    # 0.1 ns.
    if {[info exists own_model($iterm)]} {
        set registers [lmap load [loads_of $own_model($iterm)] { if {![is_register_clock $load]} continue; set load }]
        if {[llength $registers]} {
            set want [expr {[tcl::mathop::+ {*}[lmap load $registers { arrival $load }]] / double([llength $registers]) - $lead}]
        }
    }
    set best $leaf
    set error [expr {abs([arrival $iterm] - $want)}]
    set net $leaf
    set parity 0
    while {$net ne $root} {
        set driver [driver_of $net]
        if {$driver eq "" || [llength [inputs_of $driver]] != 1} break
        if {[inverts $driver]} { set parity [expr {1 - $parity}] }
        set net [[input_of $driver] getNet]
        if {$parity || [llength [loads_of $net]] >= $cfg(cts_cluster_size)} continue
        # a far driver would slow the whole branch with the wire to the pin
        lassign [centre [driver_of $net]] dx dy
        set box [$iterm getBBox]
        set reach [expr {abs($dx - [rdc::um [expr {([$box xMin] + [$box xMax]) / 2}]]) \
                        + abs($dy - [rdc::um [expr {([$box yMin] + [$box yMax]) / 2}]])}]
        if {$reach > $cfg(sram_clock_reach)} continue
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set gap [expr {abs([arrival $iterm] - $want)}]
        if {[arrival $iterm] >= $want && $gap < $error} { set best $net; set error $gap }
        $iterm disconnect
        $iterm connect $leaf
    }
    if {$best ne $leaf} {
        $iterm disconnect
        $iterm connect $best
    }
    estimate_parasitics -placement
    # still early (a pin on a leaf of its own): pads in front of it
    if {[arrival $iterm] < $want - $cfg(region_tolerance)} {
        regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ pad_name
        set pads [pad ${pad_name}_pad [$iterm getNet] [list $iterm] [list arrival $iterm] $want \
            $cfg(region_tolerance) $cfg(long_pads)]
        note [format "%s/%s: %d pads" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [llength $pads]]
    }
    note [format "%s/%s on %s, %.3f ns (%.3f ns wanted)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [arrival $iterm] $want]
}

# ------------------------------------------------------------------ regions
# Pads that go to free sites (cfg(pad_free_sites)) need the tree's new
# buffers legal first: left where the builder put them, they hid the free
# sites, and took the pads' sites in the legalization after.
if {[info exists cfg(pad_free_sites)]} {
    rdc::connect_supplies
    detailed_placement
    estimate_parasitics -placement
    set ::pads_to_free_sites 1
}
# Where the tree builder's buffers landed far from where it planned them, a
# small one can drive a long wire: in the 128 MHz top a buf_1 legalized into
# the west margin fed two leaves of burst registers 100 um away, 0.3 ns late
# at each of the two stages. With cfg(tree_slew_limit), each of the tree
# builder's cells under the write gate and the ungated tap whose loads see a
# slower slew than the limit takes the next size of its kind, before the
# regions are balanced.
if {[info exists cfg(tree_slew_limit)]} {
    proc tree_cells {net} {
        set found {}
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[llength [inputs_of $inst]] != 1 || [output_of $inst] eq "" || [is_register_clock $iterm]} continue
                lappend found $inst
                lappend queue [[output_of $inst] getNet]
            }
        }
        return $found
    }
    # With cfg(tree_cells_to_loads), each of the write tree's cells first
    # moves to the free site nearest the centre of its loads, the leaves
    # first: the tree builder planned some of them over the partitions, and
    # legalization put them in the west margin, 100 to 300 um from their
    # registers in the channels. The ungated tree is left as built: moved
    # so, its first cell stood 1 mm from the tap, and its registers in the
    # west channels came later.
    if {[info exists cfg(tree_cells_to_loads)]} {
        set cells [tree_cells $write_net]
        set moved 0
        foreach inst [lreverse $cells] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set xs {}; set ys {}
            foreach iterm [loads_of [[output_of $inst] getNet]] {
                lassign [pin_place $iterm] lx ly
                lappend xs $lx; lappend ys $ly
            }
            if {![llength $xs]} continue
            set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
            lassign [centre $inst] ix iy
            if {abs($ix - $cx) + abs($iy - $cy) < $cfg(tree_cells_to_loads)} continue
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus NONE
            set place [free_spot $cx $cy [rdc::um [[$inst getMaster] getWidth]] 400.0 400.0]
            if {$place eq ""} { $inst setPlacementStatus $status; continue }
            lassign $place px py orient
            $inst setOrient $orient
            $inst setLocation [rdc::dbu_of $px] [rdc::dbu_of $py]
            $inst setPlacementStatus PLACED
            incr moved
        }
        note "tree cells moved to their loads: $moved"
        estimate_parasitics -placement
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
        set resized 0
        foreach inst [concat [tree_cells $write_net] [tree_cells $ungated_net]] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set worst 0.0
            foreach iterm [loads_of [[output_of $inst] getNet]] { set worst [expr {max($worst, [slew $iterm])}] }
            if {$worst <= $cfg(tree_slew_limit)} continue
            if {![regexp {^(.*)_(\d+)$} [master_of $inst] -> kind size]} continue
            foreach next {2 4 8 16} {
                if {$next <= $size} continue
                set bigger [[ord::get_db] findMaster ${kind}_$next]
                if {$bigger eq "NULL"} continue
                note [format "%s %s now %s: slew %.3f ns at its loads" [$inst getName] [master_of $inst] [$bigger getName] $worst]
                $inst swapMaster $bigger
                incr resized
                break
            }
        }
        estimate_parasitics -placement
        if {!$resized} break
    }
    rdc::connect_supplies
    detailed_placement
    estimate_parasitics -placement
}
# Every sclk region is brought to the latest one's mean leaf latency: pads
# behind an early gate, in front of the ungated tap, and in front of each
# partition's enable leaf. A partition's latency inside comes from its view,
# as the mean of its shortest and longest clock tree path.
unset_timing_derate
set partition_lib [lsearch -inline $cfg(macro_libs) *$cfg(partition)*]
proc sinks_of {net} {
    set found {}
    foreach leaf [leaf_nets $net] {
        foreach iterm [loads_of [lindex $leaf 0]] { if {[is_register_clock $iterm]} { lappend found $iterm } }
    }
    return $found
}
proc mean_arrival {iterms} {
    expr {[tcl::mathop::+ {*}[lmap iterm $iterms { arrival $iterm }]] / double([llength $iterms])}
}
proc partition_mean {pin} {
    set slew [slew $pin]
    expr {[arrival $pin] + ([view_latency $::partition_lib $::cfg(gate_pin) min $slew] \
                          + [view_latency $::partition_lib $::cfg(gate_pin) max $slew]) / 2.0}
}
set regions {}
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partition_gates] {
    lassign $entry gate partition
    set pin [$partition findITerm $cfg(gate_pin)]
    set net [$pin getNet]
    dict set regions [$partition getName] [list $net [loads_of $net] [list partition_mean $pin]]
}
dict set regions write [list $write_net [loads_of $write_net] [list mean_arrival [sinks_of $write_net]]]
dict set regions ungated [list $write_end [list [input_of $tap]] [list mean_arrival [sinks_of $ungated_net]]]
# the trunk's cells that get pads in front are freed for it, and held again after
set freed [list $tap]
foreach entry $partition_gates {
    set register [lindex [cfg_register_chain [[[lindex $entry 0] findITerm GATE] getNet]] end]
    lappend freed [driver_of [[$register findITerm CLK] getNet]]
}
foreach inst $freed { unset_dont_touch [get_cells [$inst getName]]; lappend clock_cells $inst }
set target [tcl::mathfunc::max {*}[lmap {name entry} $regions { {*}[lindex $entry 2] }]]
note [format "latest region %.3f ns (slow corner, nominal)" $target]
foreach {name entry} $regions {
    lassign $entry net loads measure
    set before [{*}$measure]
    set pads [pad sclk_region_$name $net $loads $measure $target $cfg(region_tolerance) $cfg(clock_pads)]
    note [format "region %-12s %.3f ns, pads %s: %.3f ns" $name $before [expr {[llength $pads] ? $pads : "none"}] [{*}$measure]]
}

# the enable leaves at the partition gates, to the same latency
foreach entry $partition_gates {
    lassign $entry gate partition
    set register [lindex [cfg_register_chain [[$gate findITerm GATE] getNet]] end]
    set clock_pin [$register findITerm CLK]
    set leaf [driver_of [$clock_pin getNet]]
    set pads [pad [$leaf getName]_pad [[input_of $leaf] getNet] [list [input_of $leaf]] [list arrival $clock_pin] \
        $target $cfg(region_tolerance) $cfg(long_pads)]
    note [format "enable %-40s %d pads: %.3f ns" [$register getName] [llength $pads] [arrival $clock_pin]]
}
# The other clocks' pads go where legalization puts them: around the read
# port no free site lies within reach of the dclk mux.
set ::pads_to_free_sites 0
rdc::connect_supplies
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
estimate_parasitics -placement

# ------------------------------------------------------------------ gated branches
# The tree builder does not balance the trees behind a clock's own gates (the
# read port's word gates on dclk) with the clock's other registers: with the
# gates on leaves, the gated registers came 0.4 to 1.0 ns after the others and
# dclk skew reached 0.8 ns. Moving each gate up its leaf's branch to a net
# with room under the fan-out limit left gates where the nets ahead were full
# (dclk skew 0.58 ns in release 1.3's first build), and a gate's move changed
# the arrival on the nets that the others chose from.
#
# The gates leave the tree instead, for feed buffers of their own on the
# clock's root: gates with like latency inside (their registers' mean after
# their clock pin) share a feed, as many as the fan-out limit lets, and the
# feed stands at their centre. The latest feed's registers set the target:
# the clock's other registers get pads in front of the tree's first buffer up
# to it, and each feed then gets pads in front of it up to the other
# registers' mean.
proc inner_latency {gate sinks} { expr {[mean_arrival $sinks] - [arrival [$gate findITerm CLK]]} }
# The tree's cells left with no load once the gates are gone, up to the root.
proc drop_dead_cells {nets root} {
    set dropped 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq $root || [llength [loads_of $net]] || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver eq "" || [llength [inputs_of $driver]] != 1} continue
        set above [[input_of $driver] getNet]
        drop_cell $driver
        odb::dbNet_destroy $net
        incr dropped
        lappend nets $above
    }
    return $dropped
}
set feed_count 0
foreach {clock nets} $roots {
    if {$clock eq $cfg(trunk_clock) || [llength $nets] < 2} continue
    set root [lindex $nets 0]
    set ungated [sinks_of $root]
    set first [lmap iterm [loads_of $root] { if {[master_of [$iterm getInst]] eq $kit::clock_gate} continue; set iterm }]
    set ranked {}
    foreach gated_net [lrange $nets 1 end] {
        set gate [driver_of $gated_net]
        set sinks [sinks_of $gated_net]
        lappend ranked [list [inner_latency $gate $sinks] $gate $sinks]
    }
    set ranked [lsort -real -index 0 $ranked]
    set groups [expr {int(ceil([llength $ranked] / double($cfg(cts_cluster_size))))}]
    set size [expr {int(ceil([llength $ranked] / double($groups)))}]
    set feeds {}
    set left {}
    for {set i 0} {$i < [llength $ranked]} {incr i $size} {
        set group [lrange $ranked $i [expr {$i + $size - 1}]]
        set xs [lmap entry $group { lindex [centre [lindex $entry 1]] 0 }]
        set ys [lmap entry $group { lindex [centre [lindex $entry 1]] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set feed [new_cell ${clock}_gate_feed_[incr feed_count] $cfg(gate_feed_cell) $x $y]
        [input_of $feed] connect $root
        set feed_net [new_net [$feed getName]_net]
        [output_of $feed] connect $feed_net
        set sinks {}
        foreach entry $group {
            lassign $entry latency gate gate_sinks
            set pin [$gate findITerm CLK]
            lappend left [$pin getNet]
            $pin disconnect
            $pin connect $feed_net
            lappend sinks {*}$gate_sinks
        }
        lappend feeds [list $feed $sinks [lmap entry $group { lindex $entry 1 }]]
    }
    set dropped [drop_dead_cells [lsort -unique $left] $root]
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap entry $feeds { mean_arrival [lindex $entry 1] }]]
    set before [mean_arrival $ungated]
    note [format "%s: %d gates on %d feeds (%d tree cells left without load dropped), ungated registers %.3f ns, latest feed's registers %.3f ns" \
        $clock [llength $ranked] [llength $feeds] $dropped $before $latest]
    if {$latest > $before + $cfg(region_tolerance)} {
        set pads [pad ${clock}_tree_pad $root $first [list mean_arrival $ungated] $latest $cfg(region_tolerance) $cfg(long_pads)]
        note [format "%s: %d pads in front of the tree: ungated registers %.3f ns" $clock [llength $pads] [mean_arrival $ungated]]
    }
    set target [mean_arrival $ungated]
    foreach entry $feeds {
        lassign $entry feed sinks feed_gates
        set before [mean_arrival $sinks]
        set pads [pad [$feed getName]_pad $root [list [input_of $feed]] [list mean_arrival $sinks] $target \
            $cfg(region_tolerance) $cfg(long_pads)]
        note [format "%s %s (%s): registers %.3f ns, %d pads: %.3f ns (target %.3f ns)" $clock [$feed getName] \
            [master_of $feed] $before [llength $pads] [mean_arrival $sinks] $target]
        foreach gate $feed_gates {
            set gated_net [[output_of $gate] getNet]
            note [format "%s gate %s: registers %.3f ns" $clock [$gate getName] [mean_arrival [sinks_of $gated_net]]]
        }
    }
}
rdc::connect_supplies
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
estimate_parasitics -placement

# ------------------------------------------------------------------ test clock
# In shift tck reaches every register through the three muxes, and sclk's
# trunk and regions make it late at the sclk registers. The test inputs of
# the other muxes get pads until their registers see tck as late, so that
# shift needs no hold repair between the domains.
set ::clock_tree_built 1
rdc::read_modes $cfg(modes)
set_mode shift
unset_timing_derate
set target [mean_arrival [sinks_of $ungated_net]]
note [format "test clock at the ungated sclk registers %.3f ns" $target]
foreach {clock nets} $roots {
    if {$clock eq $cfg(trunk_clock)} continue
    set mux [driver_of [lindex $nets 0]]
    set test_input ""
    foreach iterm [inputs_of $mux] { if {[port_behind [$iterm getNet]] eq $cfg(test_clock)} { set test_input $iterm } }
    set sinks [sinks_of [lindex $nets 0]]
    set before [mean_arrival $sinks]
    set pads [pad ${clock}_test_pad [$test_input getNet] [list $test_input] [list mean_arrival $sinks] \
        $target $cfg(region_tolerance) $cfg(long_pads)]
    note [format "test clock at the %s registers %.3f ns, %d pads: %.3f ns" $clock $before [llength $pads] [mean_arrival $sinks]]
}
# A partition's constraints take tck at its clock ports as balanced in shift
# (within the derate of the two branches), and its trees have equal
# latencies, so the ports follow from the registers. A port still early
# gets pads until tck reaches it with the sclk port.
foreach entry $partition_gates {
    lassign $entry gate partition
    set target [arrival [$partition findITerm $cfg(gate_pin)]]
    foreach name $cfg(partition_clock_pins) {
        set pin [$partition findITerm $name]
        set before [arrival $pin]
        set pads [pad [$partition getName]_${name}_pad [$pin getNet] [list $pin] [list arrival $pin] \
            $target $cfg(region_tolerance) $cfg(long_pads)]
        note [format "test clock at %s/%s %.3f ns, %d pads: %.3f ns (%s %.3f ns)" [$partition getName] $name \
            $before [llength $pads] [arrival $pin] $cfg(gate_pin) $target]
    }
}
rdc::connect_supplies
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus FIRM; set_dont_touch [get_cells [$inst getName]] }
rdc::write_report 4_1_cts.regions.txt "[join $notes \n]\n"

# ------------------------------------------------------------------ budgets against the trees
# The SDC again, now that the trees exist: each port delay gets its
# reference pin, and the derates come back.
rdc::read_modes $cfg(modes)
rdc::check_mode_constraints $cfg(modes)
estimate_parasitics -placement
foreach line [rdc::scene_slacks] { rdc::log "before repair: $line" }

# ------------------------------------------------------------------ repair
# A top may hold the buffers behind its input ports (cells of the pattern
# cfg(keep_port_buffers)) out of the repair: in
# rdc_top_1k the repair's remapping took rd_ready's buffer into the logic
# behind it and left the port driving that logic, which sign-off refuses.
if {[info exists cfg(keep_port_buffers)]} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [loads_of $net] {
            if {[string match $cfg(keep_port_buffers) [master_of [$iterm getInst]]]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
    }
}
repair_timing -setup_margin $cfg(cts_setup_margin) -hold_margin $cfg(cts_hold_margin)
rdc::connect_supplies
detailed_placement

# ------------------------------------------------------------------ synchronizer leaves
# A leaf whose driver stands far from a synchronizer's stage, once the
# repair has moved cells, takes the strong size of its kind: two stages that
# the repairs' cell moves carried 285 um apart, on an inverter of size 1,
# came 0.28 ns after the other ungated leaves and broke sclk's derated skew.
foreach inst [lsort -unique $sync_stages] {
    set leaf [[$inst findITerm CLK] getNet]
    set driver [driver_of $leaf]
    if {$driver eq "" || [leaf_near $leaf $inst]} continue
    foreach {kind strong} $cfg(sram_leaf_drivers) {
        if {![string match $kind [master_of $driver]] || [master_of $driver] eq $strong} continue
        $driver swapMaster [[ord::get_db] findMaster $strong]
        rdc::log "[$driver getName] now $strong, for the synchronizer stages that stand apart on its leaf"
    }
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------ checks
rdc::check_legal
rdc::check_supplies
rdc::check_fanout
rdc::check_slack $cfg(cts_setup_floor) $cfg(cts_hold_floor)

# ------------------------------------------------------------------ reports
set lines [clock_slacks]
foreach line $lines { rdc::log $line }
rdc::write_report 4_1_cts.clocks.txt "[join $lines \n]\n"
rdc::report_stage

rdc::save 4_1_cts
