proc edge_antennas {} {
    global cfg
    set block [rdc::block]
    set diode [[ord::get_db] findMaster $cfg(edge_antenna_cell)]
    if {$diode eq "NULL"} { rdc::fail "no cell $cfg(edge_antenna_cell)"; rdc::stop_on_failures }

    # GUARDED PINS
    set wanted {}
    set inputs {}
    foreach part [rdc::macros] {
        if {[master_of $part] ne $cfg(partition)} continue
        foreach iterm [$part getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            # a tied input: its tie cell stands at the pin and is kept as it is
            if {[$net isDoNotTouch]} continue
            if {[$iterm isInputSignal]} {
                dict lappend inputs [$net getName] $iterm
            } elseif {[$iterm isOutputSignal]} {
                # With a cell beside each load, a net of more than half the
                # fan-out limit in loads broke the limit: a buffer at the pin
                # takes the loads, and the cell stands beside it.
                set gates [lmap load [loads_of $net] {
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock] || [$inst getMaster] eq $diode} continue
                    set load
                }]
                if {2 * [llength $gates] > $cfg(edge_fanout_limit)} {
                    set box [$iterm getBBox]
                    insert_buffer -buffer_cell $kit::port_buffer -load_pins [lmap load $gates { sta_pin $load }] \
                        -buffer_name edge_buffer -net_name edge_buffer_net
                    set buffer [driver_of [[lindex $gates 0] getNet]]
                    move_to $buffer [rdc::um [expr {([$box xMin] + [$box xMax]) / 2}]] [rdc::um [expr {([$box yMin] + [$box yMax]) / 2}]]
                    rdc::log "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [llength $gates] loads behind [$buffer getName]"
                }
                foreach load [loads_of $net] {
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock] || [$inst getMaster] eq $diode} continue
                    lappend wanted [list $net {*}[centre $inst]]
                }
            }
        }
    }

    # A net that feeds several partitions' inputs takes a cell beside each of
    # them: where its other loads and those cells would break the fan-out
    # limit (a scan-enable net with three partition pins and three other
    # loads did), a buffer takes the partitions' pins and the cells stand on
    # its net.
    dict for {name pins} $inputs {
        set net [[lindex $pins 0] getNet]
        set others [lmap load [loads_of $net] {
            set inst [$load getInst]
            if {[$inst getMaster] eq $diode || $load in $pins} continue
            set load
        }]
        if {[llength $others] > 0 && [llength $others] + 2 * [llength $pins] > $cfg(edge_fanout_limit)} {
            insert_buffer -buffer_cell $kit::port_buffer -load_pins [lmap load $pins { sta_pin $load }] \
                -buffer_name edge_buffer -net_name edge_buffer_net
            set buffer [driver_of [[lindex $pins 0] getNet]]
            set box [[lindex $pins 0] getBBox]
            move_to $buffer [rdc::um [expr {([$box xMin] + [$box xMax]) / 2}]] [rdc::um [expr {([$box yMin] + [$box yMax]) / 2}]]
            rdc::log "$name: [llength $pins] partition pins behind [$buffer getName]"
        }
        foreach iterm $pins {
            set box [$iterm getBBox]
            lappend wanted [list [$iterm getNet] [rdc::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                [rdc::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }

    # CELLS IN PLACE
    set placed {}
    set last 0
    foreach inst [$block getInsts] {
        if {![regexp {^edge_antenna_(\d+)$} [$inst getName] -> number]} continue
        set last [expr {max($last, $number)}]
        set net [[input_of $inst] getNet]
        dict lappend placed [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
    }

    # NEW AND PARTED CELLS
    set added 0
    foreach pin $wanted {
        lassign $pin net x y
        set name [$net getName]
        if {[dict exists $placed $name] && [llength [dict get $placed $name]]} {
            dict set placed $name [lrange [dict get $placed $name] 1 end]
            continue
        }
        set inst [odb::dbInst_create $block $diode edge_antenna_[incr last]]
        [input_of $inst] connect $net
        move_to $inst $x $y
        incr added
    }
    set removed 0
    dict for {name cells} $placed {
        foreach inst $cells {
            drop_cell $inst
            incr removed
        }
    }
    rdc::log "antenna cells at the partitions' edges: [llength $wanted] pins, $added added, $removed removed"
    return $added
}
