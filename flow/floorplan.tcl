source flow/common.tcl
rdc::begin 2_1_floorplan

rdc::read_libraries
read_verilog $rdc::build/synth.v
# a level that builds another's module (a grade) names it in cfg(module)
link_design [expr {[info exists cfg(module)] ? $cfg(module) : $rdc::design}]
rdc::setup_layers
rdc::read_constraints func
rdc::check_constraints func

# ------------------------------------------------------------------ size
# Cell area now, and what the scan swap will add: each plain flop that has a
# scan twin grows by the difference of the two.
proc scan_growth {} {
    set growth 0.0
    set flops 0
    set db [ord::get_db]
    foreach inst [[rdc::block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match $kit::scan_from* $name]} continue
        set twin [$db findMaster [string map [list $kit::scan_from $kit::scan_to] $name]]
        if {$twin eq "NULL"} continue
        set master [$inst getMaster]
        set growth [expr {$growth + [rdc::um [$twin getWidth]] * [rdc::um [$twin getHeight]]
                          - [rdc::um [$master getWidth]] * [rdc::um [$master getHeight]]}]
        incr flops
    }
    return [list $growth $flops]
}

set cell_area [rdc::cell_area]
lassign [scan_growth] scan_area scan_flops
set macro_area 0.0
foreach inst [rdc::macros] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [rdc::um [$master getWidth]] * [rdc::um [$master getHeight]]}]
}
set planned_area [expr {$cell_area + $scan_area}]

if {[info commands ::cfg_die_area] ne ""} {
    # a die that the level's settings derive (the top); its core inside the margins
    lassign [::cfg_die_area $cell_area $scan_area] die_w die_h
    set die_w [expr {ceil($die_w / $kit::site_width) * $kit::site_width}]
    set die_h [expr {ceil($die_h / $kit::row_height) * $kit::row_height}]
    set rows [expr {int(floor(($die_h - $cfg(core_margin_y) - ceil($cfg(core_margin_y) / $kit::row_height - 1e-9) * $kit::row_height) / $kit::row_height))}]
    set sites [expr {int(floor(($die_w - 2 * $cfg(core_margin_x)) / $kit::site_width))}]
} else {
    # a strip of the given height, as wide as the cells need at the utilization,
    # or as wide as cfg(die_width) where a grade keeps a released outline
    set die_h $cfg(die_height)
    set rows [expr {int(floor(($die_h - $cfg(core_margin_y) - ceil($cfg(core_margin_y) / $kit::row_height - 1e-9) * $kit::row_height) / $kit::row_height))}]
    set core_h [expr {$rows * $kit::row_height}]
    set sites [expr {int(ceil($planned_area / $cfg(utilization) / $core_h / $kit::site_width))}]
    if {[info exists cfg(die_width)]} {
        set sites [expr {int(round($cfg(die_width) / $kit::site_width)) - 2 * int(ceil($cfg(core_margin_x) / $kit::site_width - 1e-9))}]
    }
    set die_w [expr {$sites * $kit::site_width + 2 * ceil($cfg(core_margin_x) / $kit::site_width - 1e-9) * $kit::site_width}]
}
# on the manufacturing grid
proc snap {value} { return [expr {round($value / $kit::grid) * $kit::grid}] }

# The free core: the rows that cells may take (after the rows are cut around
# macros) less the hard placement blockages on them.
proc free_area {} {
    set block [rdc::block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set length [expr {$x1 - $x0}]
        foreach b $boxes {
            lassign $b bx0 by0 bx1 by1
            if {$by0 >= $y1 || $by1 <= $y0} continue
            set length [expr {$length - max(0, min($x1, $bx1) - max($x0, $bx0))}]
        }
        set area [expr {$area + double($length) * ($y1 - $y0)}]
    }
    return [expr {$area / [rdc::dbu] / [rdc::dbu]}]
}

proc lay_out {die_w die_h rows sites} {
    global cfg
    set core_w [expr {$sites * $kit::site_width}]
    set core_h [expr {$rows * $kit::row_height}]
    # the core's corner on the site and row grid, from the die's corner
    set x0 [snap [expr {ceil($cfg(core_margin_x) / $kit::site_width - 1e-9) * $kit::site_width}]]
    set y0 [snap [expr {ceil($cfg(core_margin_y) / $kit::row_height - 1e-9) * $kit::row_height}]]
    initialize_floorplan -site $kit::site \
        -die_area [list 0 0 [snap $die_w] [snap $die_h]] \
        -core_area [list $x0 $y0 [expr {$x0 + $core_w}] [expr {$y0 + $core_h}]]

    dict for {layer pitches} $kit::tracks {
        lassign $pitches xo xp yo yp
        make_tracks $layer -x_offset $xo -x_pitch $xp -y_offset $yo -y_pitch $yp
    }
    rdc::setup_layers

    # the level's own placement of its macros (the top), rows cut around them
    if {[info commands ::cfg_place_macros] ne ""} { ::cfg_place_macros }
}

lay_out $die_w $die_h $rows $sites
set free_area [free_area]

# The top's derivation estimates the free core that the macros and halos
# leave. The die is laid out again once with its logic channels corrected by
# the measured shortfall, which every row of the core crosses once a channel
# (two unless the level says), unless the level keeps the width of its channels.
if {[info commands ::cfg_die_area] ne "" && ![info exists cfg(channel_width_kept)]} {
    set core_h [expr {$rows * $kit::row_height}]
    set channels [expr {[info exists cfg(logic_channels)] ? $cfg(logic_channels) : 2}]
    set shift [expr {($planned_area / $cfg(utilization) - $free_area) / (double($channels) * $core_h)}]
    set shift [expr {round($shift / $kit::site_width) * $kit::site_width}]
    if {$shift != 0} {
        rdc::log [format "free core %.0f um2 against %.0f: channels %+.2f um" $free_area [expr {$planned_area / $cfg(utilization)}] $shift]
        foreach blockage [[rdc::block] getBlockages] { odb::dbBlockage_destroy $blockage }
        foreach inst [[rdc::block] getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
        }
        set cfg(channel_width) [expr {$cfg(channel_width) + $shift}]
        set die_w [expr {$die_w + $channels * $shift}]
        set sites [expr {$sites + int(round($channels * $shift / $kit::site_width))}]
        lay_out $die_w $die_h $rows $sites
        set free_area [free_area]
    }
}
# ------------------------------------------------------------------ macro ties
# A tied macro input gets a tie cell of a group of neighbouring pins, kept
# from the repairs. Left to them, every SRAM pin got a tie cell of its own
# (2,065 cells, 15,000 um2 at the pins).
proc tie_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in [list [lindex $kit::tie_low 0] [lindex $kit::tie_high 0]]} { return [$iterm getInst] }
    }
    return ""
}
proc share_macro_ties {group span} {
    set block [rdc::block]
    set db [ord::get_db]
    set old {}
    set count 0
    foreach inst [rdc::macros] {
        set tied {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set tie [tie_of $net]
            if {$tie eq ""} continue
            lappend old $tie
            lassign [$iterm getAvgXY] ok x y
            dict lappend tied [[$tie getMaster] getName] [list [expr {$x + $y}] $iterm]
        }
        dict for {master pins} $tied {
            set pins [lsort -integer -index 0 $pins]
            set pin [expr {$master eq [lindex $kit::tie_low 0] ? [lindex $kit::tie_low 1] : [lindex $kit::tie_high 1]}]
            # runs of neighbouring pins along the edge, each at most group
            # pins and span um from its first pin to its last
            set runs {}
            set run {}
            foreach item $pins {
                if {[llength $run] == $group
                    || ([llength $run] && [rdc::um [expr {[lindex $item 0] - [lindex $run 0 0]}]] > $span)} {
                    lappend runs $run
                    set run {}
                }
                lappend run $item
            }
            if {[llength $run]} { lappend runs $run }
            foreach run $runs {
                set name tie_[incr count]
                set cell [odb::dbInst_create $block [$db findMaster $master] $name]
                set net [odb::dbNet_create $block ${name}_net]
                [$cell findITerm $pin] connect $net
                foreach item $run {
                    set iterm [lindex $item 1]
                    $iterm disconnect
                    $iterm connect $net
                }
                $cell setDoNotTouch 1
                $net setDoNotTouch 1
            }
        }
    }
    # the synthesized ties that nothing reads any more
    foreach tie [lsort -unique $old] {
        set net [[$tie findITerm [expr {[[$tie getMaster] getName] eq [lindex $kit::tie_low 0] ? [lindex $kit::tie_low 1] : [lindex $kit::tie_high 1]}]] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $tie
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    return $count
}
if {[info exists cfg(macro_tie_group)]} {
    rdc::log "macro ties: [share_macro_ties $cfg(macro_tie_group) $cfg(macro_tie_span)] cells of up to $cfg(macro_tie_group) pins within $cfg(macro_tie_span) um"
}

set core_w [expr {$sites * $kit::site_width}]
set core_h [expr {$rows * $kit::row_height}]
set lines [list \
    "cell_area_um2 $cell_area" \
    "scan_flops $scan_flops" \
    "scan_growth_um2 $scan_area" \
    "planned_area_um2 $planned_area" \
    "macro_area_um2 $macro_area" \
    "die_um [snap $die_w] [snap $die_h]" \
    "core_um $core_w $core_h" \
    "rows $rows" \
    "free_core_um2 $free_area" \
    "utilization_target $cfg(utilization)" \
    "utilization_planned [expr {$planned_area / $free_area}]" \
    "utilization_now [expr {$cell_area / $free_area}]"]
rdc::write_report floorplan.txt "[join $lines \n]\n"
rdc::log "die [snap $die_w] x [snap $die_h] um, free core $free_area um2, cells $cell_area um2 (+$scan_area scan), planned utilization [format %.3f [expr {$planned_area / $free_area}]]"

# ------------------------------------------------------------------ pins
proc edge_span {edge from to} {
    set die [[rdc::block] getDieArea]
    if {$edge in {top bottom}} {
        set lo [rdc::um [$die xMin]]; set hi [rdc::um [$die xMax]]
    } else {
        set lo [rdc::um [$die yMin]]; set hi [rdc::um [$die yMax]]
    }
    set a [expr {$lo + $from * ($hi - $lo)}]
    set b [expr {$lo + $to * ($hi - $lo)}]
    return "$edge:[format %.2f $a]-[format %.2f $b]"
}
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach name [rdc::port_names [list $pattern]] {
            if {$name ni $names} { lappend names $name }
        }
    }
    return $names
}
# Supply ports are the grid's; place_pins leaves them alone.
set signal_ports {}
foreach bterm [[rdc::block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}
set taken {}
if {[info exists cfg(pin_spans)]} {
    foreach {pattern spec} $cfg(pin_spans) {
        lassign $spec edge from to
        set names [ordered_ports [list $pattern]]
        if {![llength $names]} { rdc::fail "pin_spans: $pattern names no port"; continue }
        set_io_pin_constraint -pin_names $names -region [edge_span $edge $from $to]
        lappend taken {*}$names
    }
}
# groups whose places follow from the macros' (the top)
if {[info commands ::cfg_pin_groups] ne ""} { lappend cfg(pin_groups) {*}[::cfg_pin_groups] }
if {[info exists cfg(pin_groups)]} {
    foreach group $cfg(pin_groups) {
        lassign $group edge from to patterns
        set names [lmap name [ordered_ports $patterns] { if {$name in $taken} continue; set name }]
        if {![llength $names]} { rdc::fail "pin_groups: $patterns name no port"; continue }
        set_io_pin_constraint -pin_names $names -region [edge_span $edge $from $to]
        set_io_pin_constraint -group -order -pin_names $names
        lappend taken {*}$names
    }
}
foreach {edge patterns} $cfg(pin_edges) {
    set names {}
    foreach name [ordered_ports $patterns] {
        if {$name in $taken || $name ni $signal_ports} continue
        lappend names $name
    }
    if {![llength $names]} continue
    set_io_pin_constraint -pin_names $names -region $edge:*
    lappend taken {*}$names
}
foreach name $signal_ports {
    if {$name ni $taken} { rdc::fail "port $name has no edge in cfg(pin_edges)" }
}
if {[info exists cfg(pin_places)]} {
    # Every signal pin where a released floorplan put it (a generated list of
    # place_pin commands), so that the block keeps its pins; or where the
    # level's own procedure moves them from there.
    if {[info commands ::cfg_place_pins] ne ""} { ::cfg_place_pins $cfg(pin_places) } else { source $cfg(pin_places) }
    foreach name $signal_ports {
        set bterm [[rdc::block] findBTerm $name]
        if {[llength [$bterm getBPins]] != 1 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            rdc::fail "port $name has no place in $cfg(pin_places)"
        }
    }
} else {
    place_pins -hor_layers $cfg(pin_hor_layer) -ver_layers $cfg(pin_ver_layer) \
        -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
}

rdc::save 2_1_floorplan
