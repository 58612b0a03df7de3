source flow/common.tcl
rdc::begin 3_1_gpl
rdc::load $rdc::build/2_3_pdn.odb
rdc::read_constraints func

# ------------------------------------------------------------------ registers at macro pins
# A register that alone takes a macro output named by cfg(pin_registers)
# stands at that pin, on the row of the pin's height by the halo's edge, and
# is held there: the SRAMs' read data go straight into the read port's
# capture registers at the pins (specification, "Clock trunk"). Left to the
# placement, whose routability mode spreads the crowded logic channels,
# release 1.3's first build put two capture words in the die's west margin,
# 2 mm from their SRAMs, and two more in the other channel.
proc place_pin_registers {pattern} {
    set block [rdc::block]
    set site [rdc::dbu_of $kit::site_width]
    set rows [$block getRows]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set next {}
    set placed 0
    foreach macro [rdc::macros] {
        set box [$macro getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || ![string match $pattern [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]
            if {![llength $loads] || [llength [lmap load $loads { if {[[$load getMTerm] getName] eq "D"} continue; set load }]]} continue
            lassign [$iterm getAvgXY] ok px py
            set east [expr {$px > $middle}]
            # A pin that feeds several registers (one SRAM word read into the
            # capture words of two buffers) stacks them on the rows above its
            # own, so that they take no more of the channel's width.
            set step 0
            foreach load $loads {
                set y [expr {$py + $step * [rdc::dbu_of $kit::row_height]}]
                incr step
                # the row of that height nearest the macro on the pins' side
                set best ""
                foreach row $rows {
                    set r [$row getBBox]
                    if {$y < [$r yMin] || $y >= [$r yMax]} continue
                    if {$east && [$r xMin] >= [$box xMax] && ($best eq "" || [$r xMin] < [[$best getBBox] xMin])} { set best $row }
                    if {!$east && [$r xMax] <= [$box xMin] && ($best eq "" || [$r xMax] > [[$best getBBox] xMax])} { set best $row }
                }
                if {$best eq ""} { rdc::fail "no row by [$macro getName]/[[$iterm getMTerm] getName]"; continue }
                set r [$best getBBox]
                # past the halo's hard blockage on the row
                set low [$r xMin]
                set high [$r xMax]
                foreach blockage $hard {
                    lassign $blockage bx0 by0 bx1 by1
                    if {$by0 >= [$r yMax] || $by1 <= [$r yMin]} continue
                    if {$east && $bx0 <= $low && $bx1 > $low} { set low $bx1 }
                    if {!$east && $bx1 >= $high && $bx0 < $high} { set high $bx0 }
                }
                set low [expr {$low + (($site - ($low - [$r xMin]) % $site) % $site)}]
                set key [list [$best getName] [$r xMin] [$r yMin] $east]
                set register [$load getInst]
                set width [[$register getMaster] getWidth]
                if {$east} {
                    set x [expr {[dict exists $next $key] ? [dict get $next $key] : $low}]
                    dict set next $key [expr {$x + $width}]
                } else {
                    set x [expr {([dict exists $next $key] ? [dict get $next $key] : $high) - $width}]
                    set x [expr {$x - ($x - [$r xMin]) % $site}]
                    dict set next $key $x
                }
                $register setOrient [$best getOrient]
                $register setLocation $x [$r yMin]
                $register setPlacementStatus FIRM
                incr placed
            }
        }
    }
    return $placed
}
if {[info exists cfg(pin_registers)]} {
    rdc::log "registers at the pins $cfg(pin_registers): [place_pin_registers $cfg(pin_registers)]"
    rdc::stop_on_failures
}

set args [list -density $cfg(place_density) -random_seed $cfg(place_seed)]
if {$cfg(place_timing_driven)} { lappend args -timing_driven }
if {$cfg(place_routability_driven)} { lappend args -routability_driven }
global_placement {*}$args
rdc::connect_supplies
rdc::save 3_1_gpl
