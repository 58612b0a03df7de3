# ------------------------------------------------------------------ every stage
set cfg(sdc_func)   constraints/rdc_top.func.sdc
set cfg(sdc_shift)  constraints/rdc_top.shift.sdc
set cfg(sdc_capture) constraints/rdc_top.capture.sdc
set cfg(modes)      {func shift capture}
set cfg(sram)       RM_IHPSG13_2P_512x32_c2_bm_bist
set cfg(partition)  rdc_channel
# the partition as the top sees it: its abstract, until the routed one
set cfg(macro_lefs) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$cfg(sram).lef \
                         build/rdc_channel/rdc_channel.lef]
set cfg(macro_libs) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$cfg(sram)_slow_1p08V_125C.lib \
                         build/rdc_channel/rdc_channel_slow_1p08V_125C.lib]
# inputs that no clock times, each with its reason (check_setup's list of
# inputs without a delay must hold these alone):
#   the resets, asserted asynchronously and bounded by set_max_delay to their
#   synchronizers; tck in func, where the clock muxes select the functional
#   clocks and no register sees it
set cfg(unclocked_inputs) {
    func  {sclk_rst_n dclk_rst_n rclk_rst_n tck}
    shift {sclk dclk rclk}
}
# signals Metal1 to Metal5 (routes on Metal2 to Metal5, Metal1 for the cells'
# pins); TopMetal1 and TopMetal2 are the grid's
set cfg(route_min)  Metal2
set cfg(route_max)  Metal5
set cfg(supply_nets) {VDD VSS}
# the SRAMs' array supply joins the core supply
set cfg(supply_pins) {
    VDD {^VDD$}      power
    VDD {^VDD!$}     {}
    VDD {^VDDARRAY!$} {}
    VSS {^VSS$}      ground
    VSS {^VSS!$}     {}
}
set cfg(write_def)  1

# ------------------------------------------------------------------ floorplan
# The die follows from the macros and the top's own cells: the partitions'
# stack and the SRAM columns fix the height and most of the width; the two
# logic channels between facing SRAM pin edges take the width that the
# synthesized cells with their scan flip-flops need at the starting
# utilization, and no less than room for the SRAMs' pins.
set cfg(utilization)    0.52
# Release 1.2 keeps release 1.0's outline (3,022.56 x 1,432.62 um), whose
# channels the derivation above gave at 147.15 um: the channels keep that
# width, and the starting utilization is what the larger read port comes to.
set cfg(channel_width_kept) 147.15
set cfg(core_margin_x)  4.8
set cfg(core_margin_y)  3.78
# channel between stacked partitions, and the margins from the die's edge.
# North and south the margin is small: rows there, above and below the
# partitions, lie far from the logic channels and took only stray cells.
set cfg(partition_gap)  30.0
set cfg(margin_west)    30.0
set cfg(margin_east)    30.0
set cfg(margin_ns)      10.0
# SRAM pin channels: the least width for the pins' wires
set cfg(channel_least)  80.0
# halos (um): no cell closer to a macro (hard placement blockages); the rows
# are cut around the macros
set cfg(macro_halo) {
    u_channel_*      10.0
    u_sram_*         20.0
}
# The partitions (instances of cfg(partition), in name order = head order)
# stack north to south in these orientations. The SRAMs (instances of
# cfg(sram), u_sram_<head>_<buffer>) stand in four columns of two, turned so
# that the pins of columns 0 and 1 face the first logic channel and those of
# columns 2 and 3 the second. A head's two buffers face each other across a
# channel at the same height: heads 0 and 2 across the first channel, heads 1
# and 3 across the second, so each packer sits between its own two buffers.
set cfg(partition_orients) {R0 R0 MX MX}
set cfg(sram_column_orients) {R90 R270 R90 R270}
# head buffer column row
set cfg(sram_places) {
    0 0 0 north    0 1 1 north
    2 0 0 south    2 1 1 south
    1 0 2 north    1 1 3 north
    3 0 2 south    3 1 3 south
}
set cfg(macro_orient) {
    u_channel_0 R0  u_channel_1 R0  u_channel_2 MX  u_channel_3 MX
    u_sram_*_0.*  R90 u_sram_*_1.*  R270
}
# each partition's regional sclk gate (the cell that drives its sclk pin) at
# that pin, with the register that holds its enable beside it
set cfg(gate_pin) sclk
# Tied macro inputs a tie cell: up to eight neighbouring pins of one
# polarity, and no more than 55 um of the pin edge from the first to the
# last. With eight pins a cell and no bound on the span, one tie net's
# Metal2 along an SRAM's pin edge reached an antenna ratio of 216 against
# 200 after routing; four pins a cell routed clean but took 257 tie cells
# more. The wire along the edge grows with the span and the gate area with
# the pins: eight pins of a kind that stands once in each bit slice (17.68 um
# apart) span 124 um, four of them 53 um, and eight of the kinds that stand
# six to a slice about 20 um. The route stage's antenna check and
# sign-off's judge the result.
set cfg(macro_tie_group) 8
set cfg(macro_tie_span)  55.0
# the burst controller's request registers, which feed the enable registers:
# shares of the first logic channel's width and of the die's height
set cfg(request_place) {0.5 0.4}
# Pins: samples of each head along its partition (shares of the west edge,
# north to south), the clock in the middle channel; then the edges.
set cfg(pin_spans) {
    sclk       {left 0.492 0.508}
    sclk_rst_n {left 0.492 0.508}
    tck        {left 0.47 0.49}
}
set cfg(pin_groups) {
    {left 0.76 0.97 {sample0_data* sample0_valid}}
    {left 0.52 0.73 {sample1_data* sample1_valid}}
    {left 0.27 0.48 {sample2_data* sample2_valid}}
    {left 0.03 0.24 {sample3_data* sample3_valid}}
}
set cfg(pin_edges) {
    bottom {head_switch tck test_mode scan_en scan_in* scan_out*}
    right  {dclk dclk_rst_n rd_*}
    top    {rclk rclk_rst_n ring_in_* ring_out_*}
}
set cfg(pin_hor_layer) Metal3
set cfg(pin_ver_layer) Metal2
# Release 1.2 keeps every pin of release 1.0: the list that
# scripts/pin_places.py wrote from release 1.0's floorplan. The placer above
# put the read port's pins by the netlist, which moved 47 of them once the
# read port grew. (The edges and spans above still say where the pins are.)
set cfg(pin_places) flow/rdc_top.pins.tcl

# ------------------------------------------------------------------ scan
# The top's own registers, one chain a domain (specification, "Test"); the
# partitions' chains pass through their own ports.
set cfg(scan_enable) scan_en
set cfg(scan_chains) {
    8  sclk {scan_in[8]}  {scan_out[8]}
    9  dclk {scan_in[9]}  {scan_out[9]}
    10 rclk {scan_in[10]} {scan_out[10]}
}
set cfg(sync_stages) 2
set cfg(scan_band)   20.0

# ------------------------------------------------------------------ power grid
# Rails on Metal1; straps on TopMetal1 and TopMetal2, whose TopMetal2 straps
# are the supply pins. Partitions: their TopMetal1 pins joined from
# TopMetal2. SRAMs: their Metal4 supply pins, which run across the turned
# macro, crossed by TopMetal1 straps over it with stacked vias through Metal5.
set cfg(pdn_pins) {TopMetal2}
set cfg(pdn_core) {
    {stripe Metal1    -width 0.44 -followpins}
    {stripe TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6}
    {stripe TopMetal2 -width 2.2 -pitch 50.4 -offset 12.6}
    {connect Metal1 TopMetal1}
    {connect TopMetal1 TopMetal2}
}
set cfg(pdn_macros) {
    {partitions {-instances {u_channel_.*} -grid_over_boundary} {
        {connect TopMetal1 TopMetal2}
    }}
    {srams {-cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0} {
        {stripe TopMetal1 -width 2.2 -pitch 21.0 -offset 5.0}
        {connect Metal4 TopMetal1}
        {connect TopMetal1 TopMetal2}
    }}
}
set cfg(ir_limit_pct) 1.5

# ------------------------------------------------------------------ placement
# test inputs and their value in func (the func SDC's case analysis), which
# the electrical repair buffers with the hold lifted
set cfg(test_inputs) {test_mode 0 scan_en 0}
# Timing-driven and packed to 0.80. By wire length alone at 0.60 the burst
# controller spread into the empty channels between the partitions, and its
# worst sclk path moved by several ns from one seed to the next.
set cfg(place_density) 0.80
# the SRAMs' read data, each into its capture register at the pin
set cfg(pin_registers) B_DOUT*
set cfg(place_seed)    1
set cfg(place_timing_driven) 1
set cfg(place_routability_driven) 1

# ------------------------------------------------------------------ spares
# Groups of spare cells after global placement (spares.tcl), for later
# metal-only changes; the specification's "Spare cells" derives the mix and grid.
set cfg(spare_prefix) spare_
set cfg(spare_mix) {
    inv0 sg13g2_inv_1      inv1 sg13g2_inv_1
    nand0 sg13g2_nand2_1   nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1     nor1 sg13g2_nor2_1
    aoi sg13g2_a22oi_1     oai sg13g2_o21ai_1
    xor sg13g2_xor2_1      mux sg13g2_mux2_1
    buf sg13g2_buf_4
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
}
set cfg(spare_delay_mix) {dly0 sg13g2_dlygate4sd3_1 dly1 sg13g2_dlygate4sd3_1}
set cfg(spare_high_pins)  {RESET_B}
set cfg(spare_tie_fanout) 8
# every row point within this of a group's planned centre (um), 3 um under
# the 100 um rule for the group's own extent and legal places
set cfg(spare_reach)      97.0
set cfg(spare_pitch)      113.28
# free spans shorter than this are left to the spans around them (um)
set cfg(spare_span_least) 50.0
# a gate's group stays within this of its centre (um)
set cfg(spare_gate_reach) 60.0
# delay cells in the logic channels' groups, for hold at the SRAM inputs
set cfg(spare_delay_groups) {c*}
# A group beside each partition's regional gate, in the gap: group, gate,
# offset of its centre from the gate's west edge (um), west of the region
# buffers. The write region's gate moves to the trunk's end in the middle of
# logic channel 1 at the trunk stage, where grid group c01r08 stands.
set cfg(spare_gates) {
    gate0  u_sclk_gate_0.u_cell  -70.0
    gate1  u_sclk_gate_1.u_cell  -70.0
    gate2  u_sclk_gate_2.u_cell  -70.0
    gate3  u_sclk_gate_3.u_cell  -70.0
}

# ------------------------------------------------------------------ procedures of the floorplan
# Geometry of the top in um, from the partition's and the SRAM's sizes.
proc cfg_geometry {} {
    global cfg
    set db [ord::get_db]
    set p [$db findMaster $cfg(partition)]
    set s [$db findMaster $cfg(sram)]
    set pw [rdc::um [$p getWidth]];  set ph [rdc::um [$p getHeight]]
    # turned: the SRAM's height becomes its width
    set sw [rdc::um [$s getHeight]]; set sh [rdc::um [$s getWidth]]
    set hp [rdc::macro_halo u_channel_0]
    set hs [rdc::macro_halo u_sram_0_0.u_macro]
    set stack [expr {4 * $ph + 3 * $cfg(partition_gap)}]
    set srams [expr {2 * $sh + 2 * $hs}]
    set height [expr {max($stack, $srams) + 2 * $cfg(margin_ns)}]
    # partitions to the first column: both halos and a little room
    set g1 [expr {$hp + $hs + 10.0}]
    # back to back (columns 1 and 2): both halos
    set g2 [expr {2 * $hs}]
    set fixed [expr {$cfg(margin_west) + $pw + $g1 + 4 * $sw + $g2 + $cfg(margin_east)}]
    return [dict create pw $pw ph $ph sw $sw sh $sh hp $hp hs $hs stack $stack height $height g1 $g1 g2 $g2 fixed $fixed]
}

# The die {width height}: the channels as wide as the top's cells need.
proc cfg_die_area {cell_area scan_area} {
    global cfg
    set g [cfg_geometry]
    dict with g {}
    set need [expr {($cell_area + $scan_area) / $cfg(utilization)}]
    set core_h [expr {$height - 2 * $cfg(core_margin_y)}]
    # free core: all but the partitions' stack with its halo, and the SRAMs with theirs
    set stack_box [expr {($pw + 2 * $hp) * ($stack + 2 * $hp)}]
    set sram_box [expr {8 * ($sw + 2 * $hs) * ($sh + 2 * $hs)}]
    set width_need [expr {($need + $stack_box + $sram_box) / $core_h + 2 * $cfg(core_margin_x)}]
    set channel [expr {max($cfg(channel_least), ($width_need - $fixed) / 2.0)}]
    if {[info exists cfg(channel_width_kept)]} { set channel $cfg(channel_width_kept) }
    set cfg(channel_width) $channel
    rdc::log [format "top: partitions %.2f x %.2f, channels %.1f um (%.0f um2 of cells at %.2f need %.0f um2 free)" \
        $pw $ph $channel [expr {$cell_area + $scan_area}] $cfg(utilization) $need]
    return [list [expr {$fixed + 2 * $channel}] $height]
}

# The ring's pins on the north edge over the first logic channel, where the
# ring node is placed, and the test pins and head_switch below it. tck
# stands beside sclk on the west edge, at the sclk mux.
proc cfg_pin_groups {} {
    global cfg
    set g [cfg_geometry]
    dict with g {}
    set die_w [rdc::um [[[rdc::block] getDieArea] xMax]]
    set x0 [expr {$cfg(margin_west) + $pw + $g1 + $sw}]
    set x1 [expr {$x0 + $cfg(channel_width)}]
    set from [expr {$x0 / $die_w}]
    set to [expr {$x1 / $die_w}]
    return [list [list top $from $to {ring_in_* rclk rclk_rst_n ring_out_*}] \
                 [list bottom $from $to {head_switch test_mode scan_en scan_in* scan_out*}]]
}

proc cfg_snap {um pitch} { return [expr {round($um / $pitch) * $pitch}] }

# Places the partitions and SRAMs, cuts the rows, blocks the SRAMs' halos,
# and puts each regional gate at its partition's sclk pin.
proc cfg_place_macros {} {
    global cfg
    set g [cfg_geometry]
    dict with g {}
    set block [rdc::block]
    set die [$block getDieArea]
    set die_h [rdc::um [$die yMax]]
    set row [set kit::row_height]
    set site [set kit::site_width]
    # partitions, north to south, centred in the height
    set parts [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap m [rdc::macros] { if {[[$m getMaster] getName] ne $cfg(partition)} continue; set m }]]
    if {[llength $parts] != [llength $cfg(partition_orients)]} {
        rdc::fail "[llength $parts] instances of $cfg(partition), [llength $cfg(partition_orients)] orientations"
    }
    set y_top [expr {($die_h + $stack) / 2.0}]
    set x [cfg_snap $cfg(margin_west) $site]
    set h 0
    foreach part $parts orient $cfg(partition_orients) {
        set y [cfg_snap [expr {$y_top - ($h + 1) * $ph - $h * $cfg(partition_gap)}] $row]
        place_macro -macro_name [$part getName] -location [list $x $y] -orientation $orient -exact
        incr h
    }
    # SRAM columns: each head's buffers, buffer 0 to the north
    set srams {}
    foreach m [rdc::macros] {
        if {[[$m getMaster] getName] ne $cfg(sram)} continue
        # u_sram_<head>_<buffer>, or u_sram_<head> where one SRAM holds both buffers
        if {![regexp {u_sram_(\d+)(?:_(\d+))?\.} [$m getName] -> head buffer]} {
            rdc::fail "SRAM [$m getName] is named for no head and buffer"; continue
        }
        if {$buffer eq ""} { set buffer 0 }
        dict set srams $head $buffer $m
    }
    # column edges: across a logic channel (0 to 1, 2 to 3) or back to back (1 to 2)
    set cx [expr {$cfg(margin_west) + $pw + $g1}]
    set column_x {}
    foreach column {0 1 2 3} {
        lappend column_x $cx
        set cx [expr {$cx + $sw + ($column % 2 == 0 ? $cfg(channel_width) : $g2)}]
    }
    set y_mid [expr {$die_h / 2.0}]
    set row_y [dict create north [expr {$y_mid + $hs}] south [expr {$y_mid - $hs - $sh}]]
    foreach {head buffer column row_name} $cfg(sram_places) {
        if {![dict exists $srams $head $buffer]} { rdc::fail "no SRAM for head $head, buffer $buffer"; continue }
        set name [[dict get $srams $head $buffer] getName]
        set x [lindex $column_x $column]
        set y [dict get $row_y $row_name]
        set orient [lindex $cfg(sram_column_orients) $column]
        place_macro -macro_name $name -location [list [cfg_snap $x $site] [cfg_snap $y $row]] -orientation $orient -exact
    }
    foreach inst [rdc::macros] { $inst setPlacementStatus FIRM }
    # Rows are cut around the macros (at half the partitions' halo above and
    # below, which leaves rows in the 30 um channels between partitions), and
    # hard placement blockages keep each macro's own halo free of cells.
    cut_rows -halo_width_x $hp -halo_width_y [expr {$hp / 2.0}]
    foreach inst [rdc::macros] {
        set box [$inst getBBox]
        set d [rdc::dbu_of [rdc::macro_halo [$inst getName]]]
        odb::dbBlockage_create $block [expr {[$box xMin] - $d}] [expr {[$box yMin] - $d}] \
            [expr {[$box xMax] + $d}] [expr {[$box yMax] + $d}]
    }
    # The channels between the partitions and the strips above and below them
    # carry the sclk trunk, the regional gates and their enable registers
    # alone. Left open, they drew the ring node and the burst controller west,
    # and global routing overflowed there. A soft blockage keeps the placer
    # out and still lets the legalizer use the rows.
    set core [$block getCoreArea]
    set stack_x0 [expr {[[[lindex $parts 0] getBBox] xMin] - [rdc::dbu_of $hp]}]
    set stack_x1 [rdc::dbu_of [expr {[lindex $column_x 0] - $hs}]]
    set soft [odb::dbBlockage_create $block $stack_x0 [$core yMin] $stack_x1 [$core yMax]]
    $soft setSoft
    # the regional gates at the partitions' sclk pins, just outside the halo,
    # with the register that holds the enable beside them
    set enables {}
    foreach part $parts {
        set part_name [$part getName]
        # the gate: the cell that drives the partition's clock pin
        set net [[$part findITerm $cfg(gate_pin)] getNet]
        set gate ""
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $kit::clock_gate} { set gate [$iterm getInst] }
            }
        }
        if {$gate eq ""} { rdc::fail "no $kit::clock_gate drives $part_name/$cfg(gate_pin)"; continue }
        set pin [$part findITerm $cfg(gate_pin)]
        set box [$pin getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set pbox [$part getBBox]
        set halo [rdc::dbu_of $hp]
        # the pin's edge: south in R0, north when mirrored
        if {[$part getOrient] eq "MX"} {
            set gy [expr {[$pbox yMax] + $halo}]
        } else {
            set gy [expr {[$pbox yMin] - $halo - [[$gate getMaster] getHeight]}]
        }
        # onto a row, away from the partition
        set rows_dbu [rdc::dbu_of $row]
        if {[$part getOrient] eq "MX"} {
            set gy [expr {(($gy + $rows_dbu - 1) / $rows_dbu) * $rows_dbu}]
        } else {
            set gy [expr {($gy / $rows_dbu) * $rows_dbu}]
        }
        set sites_dbu [rdc::dbu_of $site]
        set gx [expr {(($px - [[$gate getMaster] getWidth] / 2) / $sites_dbu) * $sites_dbu}]
        cfg_put $gate $gx $gy
        # The enable register beside it, found back from the gate's GATE pin.
        # An enable that resets to 1 is kept inverted by synthesis and reaches
        # the pin through an inverter, which then stands between the two.
        set chain [cfg_register_chain [[$gate findITerm GATE] getNet]]
        if {![llength $chain]} { rdc::fail "no register drives [$gate getName]/GATE through one inverter at most"; continue }
        set x [expr {$gx + [[$gate getMaster] getWidth]}]
        foreach cell $chain {
            cfg_put $cell $x $gy
            set x [expr {$x + [[$cell getMaster] getWidth]}]
        }
        lappend enables [lindex $chain end]
    }
    # The burst controller's request registers, each found back from an enable
    # register's D pin, stand together in the first logic channel. Left free,
    # they and the controller's logic drift toward the gates, because a wire
    # from the controller to a gate is as long wherever along it they lie.
    lassign $cfg(request_place) share_x share_y
    set channel_x [expr {$cfg(margin_west) + $pw + $g1 + $sw}]
    set x [expr {$channel_x + $share_x * $cfg(channel_width)}]
    set y [expr {$share_y * $die_h}]
    foreach enable $enables {
        set chain [cfg_register_chain [[$enable findITerm D] getNet]]
        if {![llength $chain]} { rdc::fail "no register drives [$enable getName]/D through one inverter at most"; continue }
        set cx $x
        foreach cell $chain {
            cfg_put $cell [rdc::dbu_of $cx] [rdc::dbu_of $y]
            set cx [expr {$cx + [rdc::um [[$cell getMaster] getWidth]]}]
        }
        set y [expr {$y - $row}]
    }
}

# The cells from a net's driver back to the register that drives it, through
# one single-input cell at most, or none.
proc cfg_register_chain {net} {
    set cells {}
    foreach step {first second} {
        if {$net eq "NULL"} { return {} }
        set cell ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
        }
        if {$cell eq ""} { return {} }
        lappend cells $cell
        set name [[$cell getMaster] getName]
        if {[string match $kit::scan_from* $name] || [string match $kit::scan_to* $name]} { return $cells }
        set inputs [lmap iterm [$cell getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] != 1} { return {} }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Puts a cell, fixed, on the site and row at or below x y (dbu), in the row's
# orientation so that its supply pins meet the rails.
proc cfg_put {inst x y} {
    set block [rdc::block]
    set sites [rdc::dbu_of $kit::site_width]
    set rows [rdc::dbu_of $kit::row_height]
    set x [expr {($x / $sites) * $sites}]
    set y [expr {($y / $rows) * $rows}]
    set orient R0
    foreach r [$block getRows] {
        set box [$r getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} { set orient [$r getOrient]; break }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# TopMetal2 straps along the channels between the partitions, so that the rails
# of the rows there (where the regional gates stand) reach the grid. The
# core's own TopMetal2 straps (VDD and VSS alternating every half pitch) may
# cross a channel: each net that has none over the channel's rows gets one
# there, clear of the others.
proc cfg_pdn_core_items {} {
    global cfg
    set block [rdc::block]
    set parts [lmap m [rdc::macros] { if {[[$m getMaster] getName] ne $cfg(partition)} continue; set m }]
    set core_y [rdc::um [[$block getCoreArea] yMin]]
    set core_top [rdc::um [[$block getCoreArea] yMax]]
    set width 2.2
    set clearance 3.0
    foreach item $cfg(pdn_core) {
        if {[lrange $item 0 1] eq {stripe TopMetal2}} {
            set pitch [dict get [lrange $item 2 end] -pitch]
            set offset [dict get [lrange $item 2 end] -offset]
        }
    }
    set nets $cfg(supply_nets)
    set items {}
    foreach m $parts {
        set top [rdc::um [[$m getBBox] yMax]]
        foreach other $parts {
            set bottom [rdc::um [[$other getBBox] yMin]]
            if {$bottom <= $top || $bottom - $top > $cfg(partition_gap) + 1.0} continue
            # the rows' span in the channel
            set lo $bottom; set hi $top
            foreach row [$block getRows] {
                set box [$row getBBox]
                set y0 [rdc::um [$box yMin]]; set y1 [rdc::um [$box yMax]]
                if {$y0 >= $top && $y1 <= $bottom} { set lo [expr {min($lo, $y0)}]; set hi [expr {max($hi, $y1)}] }
            }
            if {$hi <= $lo} continue
            # the core's straps near the channel: {centre net}
            set straps {}
            for {set k 0} {$core_y + $offset + $k * $pitch / 2.0 < $core_top} {incr k} {
                set centre [expr {$core_y + $offset + $k * $pitch / 2.0 + $width / 2.0}]
                if {$centre > $lo - $pitch && $centre < $hi + $pitch} { lappend straps [list $centre [lindex $nets [expr {$k % 2}]]] }
            }
            foreach net $nets {
                set covered 0
                foreach strap $straps {
                    lassign $strap centre owner
                    if {$owner eq $net && $centre - $width / 2.0 >= $lo && $centre + $width / 2.0 <= $hi} { set covered 1 }
                }
                if {$covered} continue
                # the place over the rows farthest from every other strap
                set best ""
                set best_gap -1
                for {set c [expr {$lo + $width / 2.0}]} {$c <= $hi - $width / 2.0} {set c [expr {$c + 0.05}]} {
                    set gap 1e9
                    foreach strap $straps { set gap [expr {min($gap, abs($c - [lindex $strap 0]) - $width)}] }
                    if {$gap > $best_gap} { set best_gap $gap; set best $c }
                }
                if {$best eq "" || $best_gap < $clearance} {
                    rdc::fail [format "no room for a %s strap in the channel at %.2f to %.2f um" $net $top $bottom]
                    continue
                }
                lappend straps [list $best $net]
                lappend items [list stripe TopMetal2 -width $width -pitch 1000.0 -nets $net \
                                   -offset [expr {$best - $width / 2.0 - $core_y}] -number_of_straps 1]
            }
        }
    }
    return $items
}

# ------------------------------------------------------------------ corners
# Setup at slow, hold at slow and fast, from the trunk on.
set cfg(corners) {slow fast}
# The kit has the SRAM's fast view at -55 C, where the cells' is at -40 C.
set cfg(corner_views) [list $cfg(sram)_fast_1p32V_m40C $cfg(sram)_fast_1p32V_m55C]

# ------------------------------------------------------------------ clock trunk
# sclk runs from its pin through the test clock mux and a root buffer at the
# west margin, then east along the channels between the partitions to the
# regional gates, the middle channel on to the write region's gate in the
# first logic channel. The ungated branch starts beside that gate.
set cfg(trunk_clock)  sclk
set cfg(test_clock)   tck
set cfg(trunk_buffer) sg13g2_buf_16
# longest wire between two trunk buffers (um)
set cfg(trunk_step)   400.0
# Cells that pad an early trunk end or region, tried in this order, each
# kept where it does not overshoot the latest one by more than the
# tolerance (ns).
set cfg(clock_pads)      {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set cfg(trunk_tolerance) 0.01
# the leaf buffer of the ungated branch beside each partition's enable register
set cfg(enable_leaf)     sg13g2_buf_2
# the test clock's repeaters from its pin to the sclk mux
set cfg(test_clock_buffer) sg13g2_buf_8
set cfg(test_clock_step)   500.0

# ------------------------------------------------------------------ clock trees
# The tree builder works below the write gate, on the ungated branch and on
# dclk and rclk. A region holds 0.3 ns of skew, and the fan-out limit of 8
# binds the leaves. The clock-pin slew limit (150 ps at typical) is asked of
# the tree at the slow corner.
set cfg(cts_max_skew)      0.3
set cfg(cts_cluster_size)  8
set cfg(cts_max_sink_slew) 0.15
# the clocks whose trees start at their muxes
set cfg(tree_clocks)       {dclk rclk}
# the partitions' other clock pins, brought to their sclk pin in shift
set cfg(partition_clock_pins) {rclk}
# SRAM clock pins ahead of their leaf (ns), for their inputs' hold: the
# write port's alone, and at most 0.1 ns, which the sclk skew limit leaves
# beside the partitions' own spread (0.17 ns), the 5% derate on the uncommon
# path (about 0.2 ns) and the regions' means, which the padding leaves up to
# 0.13 ns apart on the extracted top
set cfg(sram_clock_lead)   {A_CLK 0.1}
# and no farther from the driver of the net they move to (um)
set cfg(sram_clock_reach)  150.0
# the leaf driver of an SRAM clock pin, by kind
set cfg(sram_leaf_drivers) {sg13g2_buf_* sg13g2_buf_8 sg13g2_inv_* sg13g2_inv_8}
set cfg(region_tolerance) 0.02
# pads for a partition's clock pin start this far east of it (um)
set cfg(macro_pad_offset) 30.0
# the feed buffer of the gates behind a tree's root (the read port's word
# gates), up to eight gate clock pins over about 150 um
set cfg(gate_feed_cell)   sg13g2_buf_8
# a synchronizer's later stage joins its first stage's clock leaf (or the
# other way round) where the leaf's driver is within this reach (um)
set cfg(sync_leaf_reach)   100.0
# the buffer of a scan hop that leaves a synchronizer's held net
set cfg(scan_hop_buffer)   sg13g2_buf_1
# The long waits (a partition's enable register, alone on its leaf, and the
# test clock into the dclk and rclk muxes) take delay cells first, to keep
# the count of cells down.
set cfg(long_pads) [concat sg13g2_dlygate4sd3_1 $cfg(clock_pads)]
# Repair: hold with a margin for the extracted wires to come.
set cfg(cts_setup_margin)  0.0
set cfg(cts_hold_margin)   0.08
set cfg(cts_setup_floor)   -0.05
set cfg(cts_hold_floor)    0.0

# ------------------------------------------------------------------ global route
# Capacity taken off each layer: Metal2 most, which takes the pins' access,
# then Metal3; Metal5 is the top signal layer here.
set cfg(grt_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set cfg(antenna_diode)        sg13g2_antennanp
set cfg(antenna_ratio_margin) 30
set cfg(grt_setup_margin)     0.0
set cfg(grt_hold_margin)      0.08
set cfg(grt_setup_floor)      -0.05
set cfg(grt_hold_floor)       0.0

# ------------------------------------------------------------------ detailed route
# An antenna cell stands beside each input pin of a partition and beside each
# cell that a partition's output drives. The router and check_antennas see
# only the abstract's figures for the metal inside, while the GDS holds gates
# that the top's long wires charge.
set cfg(edge_antenna_cell) $cfg(antenna_diode)
# the fan-out limit that the cells beside a partition output's loads keep to
set cfg(edge_fanout_limit) 8
# Repair after routing, on the extracted layout: setup under its floor. Hold
# is the hold stage's, below. The functional ECO's repair (eco_repair.tcl)
# still repairs hold under its floor to the margin on the flow's extraction.
set cfg(route_setup_floor) 0.0
set cfg(route_hold_floor)  0.0
set cfg(route_hold_margin) 0.1

# ------------------------------------------------------------------ hold on sign-off's parasitics
# The ends under this take hold cells after the route (hold.tcl): the
# specification's 0.05 ns at sign-off, and the 5 ps by which flat timing
# reads less.
set cfg(hold_stage_margin) 0.055
# rounds of repair, each checked on sign-off's extraction of its layout
set cfg(hold_stage_rounds) 3

# ------------------------------------------------------------------ finish
# Filler cells alone: the kit's decap cells break rule M1.b.
set cfg(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
